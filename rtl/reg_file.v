module reg_file #(
  parameter FILTER_TAPS = 8
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     scan_en,
  input  wire                     request,
  input  wire                     request_we,
  input  wire [9:0]               request_addr,
  input  wire [17:0]              request_wdata,
  output reg                      ack,
  output reg  [17:0]              read_data,
  input  wire [2:0]               state,
  input  wire                     start_pending,
  input  wire [15:0]              frames,
  input  wire [15:0]              stray_shots,
  input  wire [8*16-1:0]          early_counts,
  input  wire [8*16-1:0]          late_counts,
  input  wire [8*16-1:0]          dropped_counts,
  input  wire [8*7-1:0]           cal_read_data,
  output wire                     start_write,
  output wire                     stray_clear,
  output wire [7:0]               dropped_clear,
  output reg                      continuous,
  output reg                      calib,
  output reg  [7:0]               channel_mask,
  output reg  [15:0]              shots,
  output reg  [15:0]              tail,
  output reg  [17:0]              window,
  output reg  [3:0]               binexp,
  output reg  [4:0]               separation,
  output wire [FILTER_TAPS*8-1:0] weights,
  output wire                     storage_clk,
  output wire [7:0]               cal_write,
  output wire [4:0]               table_index,
  output wire [6:0]               cal_data
);

  localparam [9:0] CTRL        = 10'h000;
  localparam [9:0] STATUS      = 10'h001;
  localparam [9:0] FRAMES      = 10'h002;
  localparam [9:0] STRAY_SHOTS = 10'h003;
  localparam [9:0] SHOTS       = 10'h004;
  localparam [9:0] TAIL        = 10'h005;
  localparam [9:0] WINDOW      = 10'h006;
  localparam [9:0] BINEXP      = 10'h007;
  localparam [9:0] SEPARATION  = 10'h008;
  localparam [4:0] TAP_COUNT   = FILTER_TAPS[4:0];
  localparam [2:0] STATE_CLEAR = 3'd1;

  wire                 request_seen;
  wire                 start;
  wire                 access_clk;
  wire                 read_clk;
  wire                 ctrl_clk;
  wire                 shots_clk;
  wire                 tail_clk;
  wire                 window_clk;
  wire                 binexp_clk;
  wire                 separation_clk;
  wire                 write;
  wire                 early_select;
  wire                 late_select;
  wire                 dropped_select;
  wire                 weight_select;
  wire                 weight_exists;
  wire                 cal_select;
  wire [2:0]           channel;
  wire [3:0]           tap;
  wire                 shots_zero;
  wire                 separation_zero;
  wire                 refuse;
  wire                 running;
  wire                 live_write;
  wire [16*8-1:0]      weight_table;
  wire                 select_clk;
  reg  [17:0]          setting_value;
  reg  [15:0]          count_value;
  reg  [17:0]          register_value;
  reg  [8*7-1:0]       cal_values;
  wire [6:0]           cal_value;

  reg                  access;
  reg                  reading;
  reg                  access_we;
  reg  [9:0]           access_addr;
  reg  [17:0]          access_wdata;
  reg                  refused;
  reg                  live_table;

  // request level from the port
  sync_cell u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // One access cycle is run per request level. The read data and the
  // acknowledge follow on the edge after the one that performs the access, and
  // the acknowledge falls once the request is seen low.
  assign start = request_seen & ~access & ~reading & ~ack;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      reading <= 1'b0;
      ack <= 1'b0;
    end else begin
      access <= start;
      reading <= access;
      ack <= reading | (ack & request_seen);
    end
  end

  // The port holds its request registers stable until the acknowledge, so they
  // are taken here as qualified data. This gate and those of the storage are
  // open during reset, because a register behind a closed gate misses a reset
  // that is low from time zero.
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (~rst_n | start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_we <= 1'b0;
      access_addr <= 10'd0;
      access_wdata <= 18'd0;
    end else begin
      access_we <= request_we;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // address decode
  assign write = access & access_we;
  assign early_select = access_addr[9:3] == 7'h02;
  assign late_select = access_addr[9:3] == 7'h03;
  assign dropped_select = access_addr[9:3] == 7'h04;
  assign weight_select = access_addr[9:4] == 6'h04;
  assign cal_select = access_addr[9:8] == 2'b01;
  assign channel = cal_select ? access_addr[7:5] : access_addr[2:0];
  assign tap = access_addr[3:0];
  assign weight_exists = weight_select & ({1'b0, tap} < TAP_COUNT);

  // pulses to the counters and the frame control
  assign start_write = write & (access_addr == CTRL) & access_wdata[0];
  assign stray_clear = write & (access_addr == STRAY_SHOTS);
  assign dropped_clear = {8{write & dropped_select}} & (8'd1 << channel);

  // status flags, setting wins over a clear on the same edge
  assign shots_zero = access_wdata[15:0] == 16'd0;
  assign separation_zero = access_wdata[4:0] == 5'd0;
  assign refuse = write & (((access_addr == SHOTS) & shots_zero) | ((access_addr == SEPARATION) & separation_zero));
  assign running = state > STATE_CLEAR;
  assign live_write = write & running & (cal_select | weight_exists);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
      live_table <= 1'b0;
    end else begin
      refused <= refuse | (refused & ~(write & (access_addr == STATUS) & access_wdata[8]));
      live_table <= live_write | (live_table & ~(write & (access_addr == STATUS) & access_wdata[9]));
    end
  end

  // register storage
  clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (~rst_n | write),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  clock_gate u_ctrl_gate (
    .clk         (storage_clk),
    .enable      (~rst_n | (access_addr == CTRL)),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      continuous <= 1'b0;
      calib <= 1'b0;
    end else begin
      continuous <= access_wdata[1];
      calib <= access_wdata[2];
    end
  end

  // The mask sits on the ungated clock with a load enable, as the spare cells of
  // the 3.0 layout hold it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      channel_mask <= 8'd0;
    else if (write & (access_addr == CTRL))
      channel_mask <= access_wdata[15:8];
  end

  clock_gate u_shots_gate (
    .clk         (storage_clk),
    .enable      (~rst_n | ((access_addr == SHOTS) & ~shots_zero)),
    .test_enable (scan_en),
    .gated_clk   (shots_clk)
  );

  always @(posedge shots_clk or negedge rst_n) begin
    if (!rst_n)
      shots <= 16'd1;
    else
      shots <= access_wdata[15:0];
  end

  clock_gate u_tail_gate (
    .clk         (storage_clk),
    .enable      (~rst_n | (access_addr == TAIL)),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n)
      tail <= 16'd64;
    else
      tail <= access_wdata[15:0];
  end

  clock_gate u_window_gate (
    .clk         (storage_clk),
    .enable      (~rst_n | (access_addr == WINDOW)),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always @(posedge window_clk or negedge rst_n) begin
    if (!rst_n)
      window <= 18'd0;
    else
      window <= access_wdata;
  end

  clock_gate u_binexp_gate (
    .clk         (storage_clk),
    .enable      (~rst_n | (access_addr == BINEXP)),
    .test_enable (scan_en),
    .gated_clk   (binexp_clk)
  );

  always @(posedge binexp_clk or negedge rst_n) begin
    if (!rst_n)
      binexp <= 4'd0;
    else
      binexp <= access_wdata[3:0];
  end

  clock_gate u_separation_gate (
    .clk         (storage_clk),
    .enable      (~rst_n | ((access_addr == SEPARATION) & ~separation_zero)),
    .test_enable (scan_en),
    .gated_clk   (separation_clk)
  );

  always @(posedge separation_clk or negedge rst_n) begin
    if (!rst_n)
      separation <= 5'd8;
    else
      separation <= access_wdata[4:0];
  end

  // filter weights
  genvar k;
  generate
    for (k = 0; k < FILTER_TAPS; k = k + 1) begin : g_weight
      localparam [7:0] RESET_WEIGHT = (k == 0) ? 8'd1 : 8'd0;
      wire       weight_clk;
      reg  [7:0] value;

      clock_gate u_gate (
        .clk         (storage_clk),
        .enable      (~rst_n | (weight_select & (tap == k))),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
      );

      always @(posedge weight_clk or negedge rst_n) begin
        if (!rst_n)
          value <= RESET_WEIGHT;
        else
          value <= access_wdata[7:0];
      end

      assign weights[8*k+7:8*k] = value;
    end
  endgenerate

  assign weight_table = {{(16-FILTER_TAPS)*8{1'b0}}, weights};

  // calibration table write and read port, in the front ends
  assign cal_write = {8{write & cal_select}} & (8'd1 << channel);
  assign table_index = access_addr[4:0];
  assign cal_data = access_wdata[6:0];

  // read select, first stage
  // It takes every channel's calibration entry at table_index and the value of
  // the other registers, zero outside them, so that the way out to the front
  // ends' tables and back is split over two cycles. The settings and counts
  // never share an address, and their values are joined by an OR.
  always @* begin
    setting_value = 18'd0;
    if (access_addr == CTRL)
      setting_value = {2'd0, channel_mask, 5'd0, calib, continuous, start_pending};
    else if (access_addr == STATUS)
      setting_value = {8'd0, live_table, refused, 5'd0, state};
    else if (access_addr == FRAMES)
      setting_value = {2'd0, frames};
    else if (access_addr == STRAY_SHOTS)
      setting_value = {2'd0, stray_shots};
    else if (access_addr == SHOTS)
      setting_value = {2'd0, shots};
    else if (access_addr == TAIL)
      setting_value = {2'd0, tail};
    else if (access_addr == WINDOW)
      setting_value = window;
    else if (access_addr == BINEXP)
      setting_value = {14'd0, binexp};
    else if (access_addr == SEPARATION)
      setting_value = {13'd0, separation};
    else if (weight_select)
      setting_value = {10'd0, weight_table[8*tap +: 8]};

    count_value = 16'd0;
    if (early_select)
      count_value = early_counts[16*access_addr[2:0] +: 16];
    else if (late_select)
      count_value = late_counts[16*access_addr[2:0] +: 16];
    else if (dropped_select)
      count_value = dropped_counts[16*access_addr[2:0] +: 16];
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always @(posedge select_clk) begin
    register_value <= setting_value | {2'd0, count_value};
    cal_values <= cal_read_data;
  end

  // read data for the port, second stage, without reset so that it survives a core reset
  assign cal_value = cal_select ? cal_values[7*access_addr[7:5] +: 7] : 7'd0;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reading),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_data <= (register_value | {11'd0, cal_value}) & {18{~access_we}};
  end

endmodule
