module event_frontend #(
  parameter integer BIN_BITS = 9
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        ev_valid,
  input  wire [31:0] ev_therm,
  input  wire [10:0] ev_coarse,
  input  wire        frame_open_next,
  input  wire        armed,
  input  wire        accepting,
  input  wire        shot,
  input  wire        opening,
  input  wire        masked,
  input  wire        frame_calib,
  input  wire [17:0] frame_window,
  input  wire [3:0]  frame_binexp,
  input  wire [18:0] frame_late_start,
  input  wire        storage_clk,
  input  wire        cal_write,
  input  wire [4:0]  table_index,
  input  wire [6:0]  cal_data,
  output wire [6:0]  cal_read_data,
  input  wire        dropped_clear,
  input  wire        update_busy,
  output reg  [15:0] early_count,
  output reg  [15:0] late_count,
  output reg  [15:0] dropped_count,
  output wire        channel_clk,
  output reg         event_valid,
  output reg  [BIN_BITS-1:0] event_bin
);

  wire         input_clk;
  wire         f1_clk;
  wire         f2_clk;
  wire         f3_clk;
  wire         early_clk;
  wire         late_clk;
  wire         dropped_clk;
  wire         accepted;
  wire         drop;
  wire         channel_active;
  wire [29:0]  majority;
  wire [31:0]  filtered;
  reg  [4:0]   position;
  wire [32*7-1:0] table_flat;
  wire [6:0]   fine;
  wire [18:0]  difference;
  wire         early;
  wire [BIN_BITS+14:0] distance;
  wire [BIN_BITS-1:0] offset;
  wire         late;
  integer      tap;

  // F0
  reg          valid_in;
  reg  [31:0]  therm;
  reg  [10:0]  coarse;

  // F1
  reg          f1_valid;
  reg  [4:0]   f1_position;
  reg  [10:0]  f1_coarse;

  // F2
  reg          f2_valid;
  reg  [17:0]  f2_time;

  // F3, with the bin and its valid as outputs
  reg          f3_early;
  reg          f3_late;

  // The channel gate and every gate below it are open during reset, because a
  // register behind a closed gate misses a reset that is low from time zero.
  // The channel clock runs only while this channel has work: an accepted event or
  // a read in flight, a frame opening, or an early or late count to change, so a
  // quiet channel in an open frame clocks nothing. Its enable comes from registers
  // only, because this gate sits high in the tree and sees the clock well before
  // the registers' mean arrival, which the event budget counts from.
  assign channel_active = accepted | f1_valid | f2_valid | event_valid |
                          f3_early | f3_late | opening | update_busy;

  clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (~rst_n | channel_active),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  // input strobe, ungated for the drop count
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_in <= 1'b0;
    else
      valid_in <= ev_valid;
  end

  // input registers
  // Their gate takes the root clock and sits beside them, so that it sees the
  // clock near their own arrival and ev_valid passes one gate to its enable. A
  // stray event outside a frame does not open it.
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (~rst_n | (ev_valid & frame_open_next)),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      therm <= 32'd0;
      coarse <= 11'd0;
    end else begin
      therm <= ev_therm;
      coarse <= ev_coarse;
    end
  end

  // acceptance
  assign accepted = valid_in & (accepting | (armed & shot)) & ~masked;
  assign drop = valid_in & ~accepted;

  // bubble filter
  assign majority = (therm[29:0] & therm[30:1]) | (therm[30:1] & therm[31:2]) | (therm[29:0] & therm[31:2]);
  assign filtered = {therm[31], majority, therm[0]};

  // most significant one
  always @* begin
    position = 5'd0;
    for (tap = 1; tap < 32; tap = tap + 1) begin
      if (filtered[tap])
        position = tap[4:0];
    end
  end

  clock_gate u_f1_gate (
    .clk         (channel_clk),
    .enable      (~rst_n | accepted),
    .test_enable (scan_en),
    .gated_clk   (f1_clk)
  );

  always @(posedge f1_clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_position <= 5'd0;
      f1_coarse <= 11'd0;
    end else begin
      f1_position <= position;
      f1_coarse <= coarse;
    end
  end

  // calibration table
  genvar entry;
  generate
    for (entry = 0; entry < 32; entry = entry + 1) begin : g_entry
      localparam [6:0] RESET_FINE = 4 * entry;
      wire       entry_clk;
      reg  [6:0] value;

      clock_gate u_gate (
        .clk         (storage_clk),
        .enable      (~rst_n | (cal_write & (table_index == entry))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n)
          value <= RESET_FINE;
        else
          value <= cal_data;
      end

      assign table_flat[7*entry+6:7*entry] = value;
    end
  endgenerate

  assign cal_read_data = table_flat[7*table_index +: 7];

  // timestamp, or the raw fine position in a calibration frame
  assign fine = frame_calib ? {2'b00, f1_position} : table_flat[7*f1_position +: 7];

  clock_gate u_f2_gate (
    .clk         (channel_clk),
    .enable      (~rst_n | f1_valid),
    .test_enable (scan_en),
    .gated_clk   (f2_clk)
  );

  always @(posedge f2_clk or negedge rst_n) begin
    if (!rst_n)
      f2_time <= 18'd0;
    else
      f2_time <= {f1_coarse & {11{~frame_calib}}, fine};
  end

  // A calibration frame carries a zero window and exponent, so the window stage
  // passes the fine position on as the bin and finds nothing early or late.
  // Late events are found by a compare with the frame's first late timestamp,
  // beside the subtraction and not after the shift.
  assign difference = {1'b0, f2_time} - {1'b0, frame_window};
  assign early = difference[18];
  assign distance = {{(BIN_BITS-3){1'b0}}, difference[17:0]};
  assign offset = distance[{1'b0, frame_binexp} +: BIN_BITS];
  assign late = {1'b0, f2_time} >= frame_late_start;

  clock_gate u_f3_gate (
    .clk         (channel_clk),
    .enable      (~rst_n | f2_valid),
    .test_enable (scan_en),
    .gated_clk   (f3_clk)
  );

  always @(posedge f3_clk or negedge rst_n) begin
    if (!rst_n)
      event_bin <= {BIN_BITS{1'b0}};
    else
      event_bin <= offset;
  end

  // stage valids
  always @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      event_valid <= 1'b0;
      f3_early <= 1'b0;
      f3_late <= 1'b0;
    end else begin
      f1_valid <= accepted;
      f2_valid <= f1_valid;
      event_valid <= f2_valid & ~early & ~late;
      f3_early <= f2_valid & early;
      f3_late <= f2_valid & late;
    end
  end

  // status counters
  clock_gate u_early_gate (
    .clk         (channel_clk),
    .enable      (~rst_n | f3_early | opening),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  always @(posedge early_clk or negedge rst_n) begin
    if (!rst_n)
      early_count <= 16'd0;
    else if (opening)
      early_count <= 16'd0;
    else
      early_count <= early_count + {15'd0, ~&early_count};
  end

  clock_gate u_late_gate (
    .clk         (channel_clk),
    .enable      (~rst_n | f3_late | opening),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always @(posedge late_clk or negedge rst_n) begin
    if (!rst_n)
      late_count <= 16'd0;
    else if (opening)
      late_count <= 16'd0;
    else
      late_count <= late_count + {15'd0, ~&late_count};
  end

  clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (~rst_n | drop | dropped_clear),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  // a register write on the counting edge wins
  always @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n)
      dropped_count <= 16'd0;
    else if (dropped_clear)
      dropped_count <= 16'd0;
    else
      dropped_count <= dropped_count + {15'd0, ~&dropped_count};
  end

endmodule
