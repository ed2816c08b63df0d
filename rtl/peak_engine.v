module peak_engine #(
  parameter FILTER_TAPS = 8,
  parameter BIN_BITS = 9
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     scan_en,
  input  wire                     readout_start,
  input  wire                     calib,
  input  wire [15:0]              shots,
  input  wire [4:0]               separation,
  input  wire [8*16-1:0]          early_count,
  input  wire [FILTER_TAPS*8-1:0] weights,
  output reg                      scan_valid,
  output reg  [2:0]               scan_chan,
  output reg  [BIN_BITS-1:0]      scan_bin,
  input  wire [8*16-1:0]          bank_rdata,
  output wire                     reads_done,
  output wire                     frame_done,
  output wire                     push,
  output wire [63:0]              push_data,
  input  wire [4:0]               free_words
);

  function integer log2_ceiling;
    input integer value;
    integer k;
    begin
      log2_ceiling = 0;
      for (k = 0; k < 5; k = k + 1)
        if ((1 << k) < value)
          log2_ceiling = k + 1;
    end
  endfunction

  localparam SUM_WIDTH = 24 + log2_ceiling(FILTER_TAPS);
  localparam SCORE_WIDTH = SUM_WIDTH - 1;
  localparam META_BITS = BIN_BITS + 5;

  // engine parent gate, open from readout_start to frame_done. Every gate in the engine is
  // also open during reset, since a register behind a closed gate would miss a reset that is
  // low from time zero.
  reg  engine_active;
  wire engine_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      engine_active <= 1'b0;
    else if (readout_start)
      engine_active <= 1'b1;
    else if (frame_done)
      engine_active <= 1'b0;
  end

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (~rst_n | readout_start | engine_active),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // scan order and FIFO room
  reg        scan_busy;
  reg [BIN_BITS+2:0] next_read;
  reg [4:0]  in_flight;
  reg        last_read;
  reg        scan_first;
  reg        scan_last;

  wire       scan_running = readout_start | scan_busy;
  wire       channel_start = next_read[BIN_BITS-1:0] == {BIN_BITS{1'b0}};
  wire       final_read = &next_read;
  wire [4:0] channel_words = calib ? 5'd8 : 5'd2;
  wire [5:0] words_needed = {1'b0, in_flight} + {1'b0, channel_words};
  wire       room = {1'b0, free_words} >= words_needed;
  wire       issue = scan_running & (room | !channel_start);
  wire [4:0] words_started = (issue & channel_start) ? channel_words : 5'd0;

  always @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_busy <= 1'b0;
      next_read <= {(BIN_BITS+3){1'b0}};
      in_flight <= 5'd0;
      scan_valid <= 1'b0;
      last_read <= 1'b0;
    end else begin
      scan_busy <= scan_running & !(issue & final_read);
      if (issue)
        next_read <= next_read + 1'b1;
      in_flight <= in_flight + words_started - {4'd0, push};
      scan_valid <= issue;
      last_read <= issue & final_read;
    end
  end

  assign reads_done = last_read;

  wire scan_clk;

  clock_gate u_scan_gate (
    .clk         (engine_clk),
    .enable      (~rst_n | issue),
    .test_enable (scan_en),
    .gated_clk   (scan_clk)
  );

  always @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_chan <= 3'd0;
      scan_bin <= {BIN_BITS{1'b0}};
      scan_first <= 1'b0;
      scan_last <= 1'b0;
    end else begin
      scan_chan <= next_read[BIN_BITS+2:BIN_BITS];
      scan_bin <= next_read[BIN_BITS-1:0];
      scan_first <= channel_start;
      scan_last <= &next_read[BIN_BITS-1:0];
    end
  end

  // marks {chan, bin, first, last} follow the read through the macro and its read register
  reg        read_valid;
  reg        capture_valid;
  reg        gather_valid;
  reg        select_valid;
  reg        accumulate_valid;
  reg [META_BITS-1:0] read_meta;
  reg [META_BITS-1:0] capture_meta;
  reg [META_BITS-1:0] gather_meta;
  reg [META_BITS-1:0] select_meta;
  reg [META_BITS-1:0] accumulate_meta;

  wire accumulate = select_valid & !calib;

  always @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      gather_valid <= 1'b0;
      select_valid <= 1'b0;
      accumulate_valid <= 1'b0;
    end else begin
      read_valid <= scan_valid;
      capture_valid <= read_valid;
      gather_valid <= capture_valid;
      select_valid <= gather_valid;
      accumulate_valid <= accumulate;
    end
  end

  wire read_clk;
  wire capture_clk;
  wire gather_clk;
  wire select_clk;
  wire accumulate_clk;

  clock_gate u_read_gate (
    .clk         (engine_clk),
    .enable      (~rst_n | scan_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_capture_gate (
    .clk         (engine_clk),
    .enable      (~rst_n | read_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  clock_gate u_gather_gate (
    .clk         (engine_clk),
    .enable      (~rst_n | capture_valid),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  clock_gate u_select_gate (
    .clk         (engine_clk),
    .enable      (~rst_n | gather_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  clock_gate u_accumulate_gate (
    .clk         (engine_clk),
    .enable      (~rst_n | accumulate),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n)
      read_meta <= {META_BITS{1'b0}};
    else
      read_meta <= {scan_chan, scan_bin, scan_first, scan_last};
  end

  always @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n)
      capture_meta <= {META_BITS{1'b0}};
    else
      capture_meta <= read_meta;
  end

  always @(posedge gather_clk or negedge rst_n) begin
    if (!rst_n)
      gather_meta <= {META_BITS{1'b0}};
    else
      gather_meta <= capture_meta;
  end

  // gather, one register per bank column
  wire [2:0]  capture_chan = capture_meta[META_BITS-1:META_BITS-3];
  wire [63:0] gather_data;

  genvar column;
  generate
    for (column = 0; column < 4; column = column + 1) begin : g_column
      wire       column_clk;
      reg [15:0] column_data;

      clock_gate u_column_gate (
        .clk         (engine_clk),
        .enable      (~rst_n | (capture_valid & (capture_chan[2:1] == column))),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
      );

      always @(posedge column_clk or negedge rst_n) begin
        if (!rst_n)
          column_data <= 16'd0;
        else if (capture_chan[0])
          column_data <= bank_rdata[32*column+16 +: 16];
        else
          column_data <= bank_rdata[32*column +: 16];
      end

      assign gather_data[16*column +: 16] = column_data;
    end
  endgenerate

  // column select
  // The channel's early count is taken here, a stage before the sum needs it, because its bus
  // comes from the front ends across the die.
  reg [15:0] select_count;
  reg [15:0] select_early;

  always @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_meta <= {META_BITS{1'b0}};
      select_count <= 16'd0;
      select_early <= 16'd0;
    end else begin
      select_meta <= gather_meta;
      select_count <= gather_data[16*gather_meta[META_BITS-1:META_BITS-2] +: 16];
      select_early <= early_count[16*gather_meta[META_BITS-1:META_BITS-3] +: 16];
    end
  end

  wire [2:0] select_chan = select_meta[META_BITS-1:META_BITS-3];

  // S, the early stops and the counts of the bins before this one, and D' = N - S
  reg [25:0] running_sum;
  reg        accumulate_exhausted;
  reg [15:0] accumulate_remaining;
  reg [15:0] accumulate_count;
  reg        accumulate_saturated;

  wire [25:0] sum_base = select_meta[1] ? {10'd0, select_early} : running_sum;

  always @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_sum <= 26'd0;
      accumulate_exhausted <= 1'b0;
      accumulate_remaining <= 16'd0;
      accumulate_count <= 16'd0;
      accumulate_meta <= {META_BITS{1'b0}};
      accumulate_saturated <= 1'b0;
    end else begin
      running_sum <= sum_base + {10'd0, select_count};
      accumulate_exhausted <= sum_base >= {10'd0, shots};
      accumulate_remaining <= shots - sum_base[15:0];
      accumulate_count <= select_count;
      accumulate_meta <= select_meta;
      // a raw count of 65,535 marks the channel saturated; the mark travels beside the
      // clamp mark, so that it stays with its own channel's bins
      accumulate_saturated <= &select_count;
    end
  end

  // pileup correction, filter and peak search
  wire        corrected_valid;
  wire [META_BITS-1:0] corrected_meta;
  wire        corrected_clamp;
  wire        corrected_saturated;
  wire [15:0] corrected_count;

  pileup_divider #(
    .META_BITS(META_BITS),
    .ZERO_SKIP(BIN_BITS >= 10)
  ) u_divider (
    .clk(engine_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(accumulate_valid),
    .in_meta(accumulate_meta),
    .in_exhausted(accumulate_exhausted),
    .in_remaining(accumulate_remaining),
    .in_count(accumulate_count),
    .in_saturated(accumulate_saturated),
    .shots(shots),
    .out_valid(corrected_valid),
    .out_meta(corrected_meta),
    .out_clamp(corrected_clamp),
    .out_saturated(corrected_saturated),
    .out_count(corrected_count)
  );

  wire                 filtered_valid;
  wire [META_BITS-1:0] filtered_meta;
  wire                 filtered_clamp;
  wire                 filtered_saturated;
  wire [SUM_WIDTH-1:0] filtered_sum;

  matched_filter #(
    .FILTER_TAPS(FILTER_TAPS),
    .META_BITS(META_BITS),
    .SUM_WIDTH(SUM_WIDTH)
  ) u_filter (
    .clk(engine_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(corrected_valid),
    .in_meta(corrected_meta),
    .in_clamp(corrected_clamp),
    .in_saturated(corrected_saturated),
    .in_count(corrected_count),
    .weights(weights),
    .out_valid(filtered_valid),
    .out_meta(filtered_meta),
    .out_clamp(filtered_clamp),
    .out_saturated(filtered_saturated),
    .out_sum(filtered_sum)
  );

  wire                   peak_done;
  wire [2:0]             peak_chan;
  wire                   peak_clamped;
  wire                   peak_saturated;
  wire                   first_found;
  wire [BIN_BITS-1:0]    first_bin;
  wire [SCORE_WIDTH-1:0] first_score;
  wire                   second_found;
  wire [BIN_BITS-1:0]    second_bin;
  wire [SCORE_WIDTH-1:0] second_score;

  peak_search #(
    .SUM_WIDTH(SUM_WIDTH),
    .BIN_BITS(BIN_BITS)
  ) u_search (
    .clk(engine_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(filtered_valid),
    .in_meta(filtered_meta),
    .in_clamp(filtered_clamp),
    .in_saturated(filtered_saturated),
    .in_sum(filtered_sum),
    .separation(separation),
    .done(peak_done),
    .done_chan(peak_chan),
    .clamped(peak_clamped),
    .saturated(peak_saturated),
    .first_found(first_found),
    .first_bin(first_bin),
    .first_score(first_score),
    .second_found(second_found),
    .second_bin(second_bin),
    .second_score(second_score)
  );

  // calibration words, four raw counts of bins 0 to 31
  wire       calib_bin = select_valid & calib & (select_meta[BIN_BITS+1:7] == {(BIN_BITS-5){1'b0}});
  wire       calib_word_ready = calib_bin & (select_meta[3:2] == 2'd3);
  wire       slot_clk;
  reg [47:0] calib_slots;

  clock_gate u_slot_gate (
    .clk         (engine_clk),
    .enable      (~rst_n | (calib_bin & !calib_word_ready)),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n)
      calib_slots <= 48'd0;
    else begin
      if (select_meta[3:2] == 2'd0)
        calib_slots[15:0] <= select_count;
      if (select_meta[3:2] == 2'd1)
        calib_slots[31:16] <= select_count;
      if (select_meta[3:2] == 2'd2)
        calib_slots[47:32] <= select_count;
    end
  end

  // a calibration frame's words leave during the scan, so its flush ends instead when the
  // last read passes the column select, after every bank has been cleared
  wire calib_end = select_valid & calib & (select_chan == 3'd7) & select_meta[0];

  // result words; peak 2 is held while peak 1 goes out
  reg                   second_pending;
  reg                   word_valid;
  reg                   frame_final;
  reg [63:0]            word;
  reg                   held_found;
  reg [BIN_BITS-1:0]    held_bin;
  reg [SCORE_WIDTH-1:0] held_score;

  wire load_word = peak_done | second_pending | calib_word_ready;

  always @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      word_valid <= 1'b0;
      frame_final <= 1'b0;
    end else begin
      second_pending <= peak_done;
      word_valid <= load_word;
      frame_final <= (second_pending & (word[63:61] == 3'd7)) | calib_end;
    end
  end

  wire held_clk;
  wire word_clk;

  clock_gate u_held_gate (
    .clk         (engine_clk),
    .enable      (~rst_n | peak_done),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  clock_gate u_word_gate (
    .clk         (engine_clk),
    .enable      (~rst_n | load_word),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_found <= 1'b0;
      held_bin <= {BIN_BITS{1'b0}};
      held_score <= {SCORE_WIDTH{1'b0}};
    end else begin
      held_found <= second_found;
      held_bin <= second_bin;
      held_score <= second_score;
    end
  end

  // bin bits 8:0 in word bits 56:48 and bin bit 9, when there is one, in bit 47
  wire [9:0]  first_field = first_bin;
  wire [9:0]  second_field = held_bin;
  wire [63:0] first_word = {peak_chan, 1'b0, first_found, peak_clamped, peak_saturated, first_field[8:0],
                            first_field[9], 15'd0, {(32-SCORE_WIDTH){1'b0}}, first_score};
  wire [63:0] second_word = {word[63:61], 1'b1, held_found, word[58], word[57], second_field[8:0],
                             second_field[9], 15'd0, {(32-SCORE_WIDTH){1'b0}}, held_score};
  wire [63:0] calib_word = {select_count, calib_slots};

  always @(posedge word_clk or negedge rst_n) begin
    if (!rst_n)
      word <= 64'd0;
    else if (peak_done)
      word <= first_word;
    else if (second_pending)
      word <= second_word;
    else
      word <= calib_word;
  end

  assign push = word_valid;
  assign push_data = word;
  assign frame_done = frame_final;

endmodule
