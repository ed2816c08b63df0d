module bank_update #(
  parameter integer BIN_BITS = 9
) (
  input  wire        clk,
  input  wire        channel_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        event_valid,
  input  wire [BIN_BITS-1:0] event_bin,
  input  wire        read_valid,
  input  wire [BIN_BITS-1:0] read_bin,
  input  wire        sweep,
  input  wire [BIN_BITS-1:0] sweep_bin,
  output wire [15:0] read_data,
  output wire        busy
);

  wire        read_clk;
  wire        capture_clk;
  wire        write_clk;
  wire [15:0] ram_data;
  wire [BIN_BITS-1:0] port_a_bin;
  wire        port_a_enable;
  wire        read_conflict;
  wire        ram_read_enable;
  wire [BIN_BITS-1:0] port_b_bin;
  wire        port_b_enable;
  wire [15:0] port_b_data;
  wire        match_newer;
  wire [15:0] count;
  wire        saturated;
  wire [15:0] count_next;

  // stage valids
  reg         rd_valid;
  reg         rd_clear;
  reg         wr_valid;
  reg         wr_clear;
  reg         new_valid;

  // read stage
  reg  [BIN_BITS-1:0] rd_bin;
  reg         match_older;

  // capture stage
  reg  [15:0] rd_data;
  reg  [BIN_BITS-1:0] wr_bin;
  reg         use_new;
  reg         use_old;

  // the two newest written counts
  reg  [15:0] new_count;
  reg  [15:0] old_count;

  // port A serves events in a frame and the engine in a readout, never both
  assign port_a_enable = event_valid | read_valid;
  assign port_a_bin = event_valid ? event_bin : read_bin;

  // The macro is not read on an edge on which port B writes the same bin with
  // an update count. The read stage still loads, and the forward select takes
  // the count from the write stage, so the data that the macro holds from its
  // last read is never used.
  assign read_conflict = event_valid & wr_valid & (event_bin == wr_bin);
  assign ram_read_enable = port_a_enable & ~read_conflict;

  assign port_b_enable = wr_valid | wr_clear | sweep;
  assign port_b_bin = sweep ? sweep_bin : wr_bin;
  assign port_b_data = count_next & {16{wr_valid}};

  bank_ram #(.BIN_BITS(BIN_BITS)) u_ram (
    .clk           (clk),
    .read_enable   (ram_read_enable),
    .read_address  (port_a_bin),
    .read_data     (ram_data),
    .write_enable  (port_b_enable),
    .write_address (port_b_bin),
    .write_data    (port_b_data)
  );

  // Every gate here is open during reset, because a register behind a closed
  // gate misses a reset that is low from time zero.
  clock_gate u_read_gate (
    .clk         (channel_clk),
    .enable      (~rst_n | port_a_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_capture_gate (
    .clk         (channel_clk),
    .enable      (~rst_n | rd_valid | rd_clear),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  clock_gate u_write_gate (
    .clk         (channel_clk),
    .enable      (~rst_n | wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_clear <= 1'b0;
      wr_valid <= 1'b0;
      wr_clear <= 1'b0;
      new_valid <= 1'b0;
    end else begin
      rd_valid <= event_valid;
      rd_clear <= read_valid;
      wr_valid <= rd_valid;
      wr_clear <= rd_clear;
      new_valid <= wr_valid;
    end
  end

  // A read misses the writes on its own edge and on the next one, so those two
  // counts are forwarded, with the bins compared a cycle ahead of the select.
  // The write on the read edge is the one that read_conflict finds, so its
  // compare is registered with the read. When the write stage is empty the
  // count registers do not shift, and the older match is then still in new_count.
  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin <= {BIN_BITS{1'b0}};
      match_older <= 1'b0;
    end else begin
      rd_bin <= port_a_bin;
      match_older <= read_conflict;
    end
  end

  assign match_newer = wr_valid & (rd_bin == wr_bin);

  always @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= 16'd0;
      wr_bin <= {BIN_BITS{1'b0}};
      use_new <= 1'b0;
      use_old <= 1'b0;
    end else begin
      rd_data <= ram_data;
      wr_bin <= rd_bin;
      use_new <= match_newer | (~wr_valid & match_older);
      use_old <= wr_valid & ~match_newer & match_older;
    end
  end

  // saturating increment
  assign count = use_new ? new_count : (use_old ? old_count : rd_data);
  assign saturated = &count;
  assign count_next = count + {15'd0, ~saturated};

  always @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_count <= 16'd0;
      old_count <= 16'd0;
    end else begin
      new_count <= count_next;
      old_count <= new_count;
    end
  end

  assign read_data = rd_data;

  // the channel clock must run while a read or write is in flight
  assign busy = read_valid | rd_valid | rd_clear | wr_valid | wr_clear | new_valid;

endmodule
