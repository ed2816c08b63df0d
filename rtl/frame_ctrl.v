module frame_ctrl #(
  parameter integer BIN_BITS = 9
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        ev_shot,
  input  wire        start_write,
  input  wire        stray_clear,
  input  wire        continuous,
  input  wire        calib_setting,
  input  wire [15:0] shots_setting,
  input  wire [15:0] tail_setting,
  input  wire [17:0] window_setting,
  input  wire [3:0]  binexp_setting,
  input  wire [4:0]  separation_setting,
  input  wire [7:0]  mask_setting,
  input  wire        reads_done,
  input  wire        frame_done,
  output reg  [2:0]  state,
  output reg         start_pending,
  output reg         shot,
  output wire        armed,
  output wire        accepting,
  output wire        opening,
  output wire        frame_open_next,
  output wire        sweep,
  output reg  [BIN_BITS-1:0] sweep_bin,
  output reg         readout_start,
  output reg         frame_calib,
  output reg  [15:0] frame_shots,
  output reg  [4:0]  frame_separation,
  output reg  [17:0] frame_window,
  output reg  [3:0]  frame_binexp,
  output reg  [18:0] frame_late_start,
  output wire [7:0]  frame_mask,
  output reg  [15:0] frames,
  output reg  [15:0] stray_shots
);

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] CLEAR   = 3'd1;
  localparam [2:0] ARMED   = 3'd2;
  localparam [2:0] ACQUIRE = 3'd3;
  localparam [2:0] TAIL    = 3'd4;
  localparam [2:0] DRAIN   = 3'd5;
  localparam [2:0] READOUT = 3'd6;
  localparam [2:0] FLUSH   = 3'd7;

  localparam [15:0] DRAIN_CYCLES = 16'd8;
  localparam [BIN_BITS+15:0] BINS = 1 << BIN_BITS;

  reg  [2:0]  state_next;
  reg  [15:0] frame_tail;
  reg  [15:0] shots_left;
  reg  [15:0] cycles_left;
  wire        last_shot;
  wire [17:0] copy_window;
  wire [3:0]  copy_binexp;
  wire [BIN_BITS+15:0] window_span;
  wire [BIN_BITS+15:0] late_sum;
  wire [18:0] late_start;
  wire [15:0] tail_length;
  wire        load_tail;
  wire        load_drain;
  wire        stray;
  wire        take_start;
  wire        complete;
  wire        copy_clk;
  wire        shots_clk;
  wire        cycles_clk;
  wire        sweep_clk;
  wire        frames_clk;
  wire        stray_clk;

  // shot strobe, registered at the pin
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      shot <= 1'b0;
    else
      shot <= ev_shot;
  end

  // state decode
  assign armed = state == ARMED;
  assign accepting = (state == ACQUIRE) | (state == TAIL);
  assign opening = armed & shot;
  assign sweep = state == CLEAR;

  // with N = 1 the opening edge is also the last shot
  assign last_shot = opening ? (shots_setting == 16'd1) : (shots_left == 16'd1);
  assign tail_length = armed ? tail_setting : frame_tail;

  assign take_start = (state == IDLE) & start_pending;
  assign complete = (state == FLUSH) & frame_done;

  always @* begin
    state_next = state;
    case (state)
      CLEAR: begin
        if (&sweep_bin)
          state_next = IDLE;
      end
      IDLE: begin
        if (start_pending)
          state_next = ARMED;
      end
      ARMED, ACQUIRE: begin
        if (shot & last_shot)
          state_next = (tail_length == 16'd0) ? DRAIN : TAIL;
        else if (shot)
          state_next = ACQUIRE;
      end
      TAIL: begin
        if (cycles_left == 16'd1)
          state_next = DRAIN;
      end
      DRAIN: begin
        if (cycles_left == 16'd1)
          state_next = READOUT;
      end
      READOUT: begin
        if (reads_done)
          state_next = FLUSH;
      end
      FLUSH: begin
        if (frame_done)
          state_next = continuous ? ARMED : IDLE;
      end
    endcase
  end

  // Gate enables follow the next state, because the first armed edge can open
  // the frame and the input registers must already be open for it.
  assign frame_open_next = (state_next == ARMED) | (state_next == ACQUIRE) | (state_next == TAIL);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state <= CLEAR;
    else
      state <= state_next;
  end

  // a start written while one is pending is the same start
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_pending <= 1'b0;
    else if (take_start)
      start_pending <= 1'b0;
    else if (start_write)
      start_pending <= 1'b1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      readout_start <= 1'b0;
    else
      readout_start <= (state == DRAIN) & (state_next == READOUT);
  end

  // Every gate here is open during reset, because a register behind a closed
  // gate misses a reset that is low from time zero.

  // clearing sweep
  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (~rst_n | sweep),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n)
      sweep_bin <= {BIN_BITS{1'b0}};
    else
      sweep_bin <= sweep_bin + 1'b1;
  end

  // frame copies, with a zero window and exponent in a calibration frame
  assign copy_window = window_setting & {18{~calib_setting}};
  assign copy_binexp = binexp_setting & {4{~calib_setting}};

  // Timestamps from late_start on are late. It stops at 2^18, above every
  // timestamp, when the bins reach past the coarse range.
  assign window_span = BINS << copy_binexp;
  assign late_sum = {{(BIN_BITS-2){1'b0}}, copy_window} + window_span;
  assign late_start = (late_sum[BIN_BITS+15:18] != {(BIN_BITS-2){1'b0}}) ? 19'h40000 : late_sum[18:0];

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (~rst_n | opening),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_calib <= 1'b0;
      frame_shots <= 16'd1;
      frame_tail <= 16'd64;
      frame_separation <= 5'd8;
      frame_window <= 18'd0;
      frame_binexp <= 4'd0;
      frame_late_start <= BINS[18:0];
    end else begin
      frame_calib <= calib_setting;
      frame_shots <= shots_setting;
      frame_tail <= tail_setting;
      frame_separation <= separation_setting;
      frame_window <= copy_window;
      frame_binexp <= copy_binexp;
      frame_late_start <= late_start;
    end
  end

  // The mask copy is judged through its load mux, so that the event sampled on
  // the opening edge already sees the new frame's mask.
  reg  [7:0]  mask_copy;

  assign frame_mask = opening ? mask_setting : mask_copy;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mask_copy <= 8'd0;
    else
      mask_copy <= frame_mask;
  end

  // shots still to come
  clock_gate u_shots_gate (
    .clk         (clk),
    .enable      (~rst_n | (shot & (armed | (state == ACQUIRE)))),
    .test_enable (scan_en),
    .gated_clk   (shots_clk)
  );

  always @(posedge shots_clk or negedge rst_n) begin
    if (!rst_n)
      shots_left <= 16'd0;
    else if (armed)
      shots_left <= shots_setting - 16'd1;
    else
      shots_left <= shots_left - 16'd1;
  end

  // tail and drain count
  assign load_tail = (state_next == TAIL) & (state != TAIL);
  assign load_drain = (state_next == DRAIN) & (state != DRAIN);

  clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (~rst_n | load_tail | load_drain | (state == TAIL) | (state == DRAIN)),
    .test_enable (scan_en),
    .gated_clk   (cycles_clk)
  );

  always @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n)
      cycles_left <= 16'd0;
    else if (load_tail)
      cycles_left <= tail_length;
    else if (load_drain)
      cycles_left <= DRAIN_CYCLES;
    else
      cycles_left <= cycles_left - 16'd1;
  end

  // completed frames
  clock_gate u_frames_gate (
    .clk         (clk),
    .enable      (~rst_n | complete),
    .test_enable (scan_en),
    .gated_clk   (frames_clk)
  );

  always @(posedge frames_clk or negedge rst_n) begin
    if (!rst_n)
      frames <= 16'd0;
    else
      frames <= frames + 16'd1;
  end

  // stray shots, a register write on the counting edge wins
  assign stray = shot & ~armed & (state != ACQUIRE);

  clock_gate u_stray_gate (
    .clk         (clk),
    .enable      (~rst_n | stray | stray_clear),
    .test_enable (scan_en),
    .gated_clk   (stray_clk)
  );

  always @(posedge stray_clk or negedge rst_n) begin
    if (!rst_n)
      stray_shots <= 16'd0;
    else if (stray_clear)
      stray_shots <= 16'd0;
    else
      stray_shots <= stray_shots + {15'd0, ~&stray_shots};
  end

endmodule
