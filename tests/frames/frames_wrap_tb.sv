`timescale 1ns/1ps

module frames_wrap_tb;

  localparam real PERIOD_NS = 8.7;
  localparam int FRAME_TARGET = 65540;
  localparam int FRAME_CYCLE_LIMIT = 40;
  localparam int REPORT_LIMIT = 5;
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ARMED = 3'd2;
  localparam logic [2:0] READOUT = 3'd6;
  localparam logic [2:0] FLUSH = 3'd7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ev_shot = 1'b0;
  logic start_write = 1'b0;
  logic reads_done = 1'b0;
  logic frame_done = 1'b0;
  wire [2:0] state;
  wire [15:0] frames;
  wire start_pending;
  wire shot;
  wire armed;
  wire accepting;
  wire opening;
  wire frame_open_next;
  wire sweep;
  wire [8:0] sweep_bin;
  wire readout_start;
  wire frame_calib;
  wire [15:0] frame_shots;
  wire [4:0] frame_separation;
  wire [17:0] frame_window;
  wire [3:0] frame_binexp;
  wire [18:0] frame_late_start;
  wire [15:0] stray_shots;

  // one shot and no tail, continuous frames
  frame_ctrl dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .ev_shot(ev_shot),
    .start_write(start_write),
    .stray_clear(1'b0),
    .continuous(1'b1),
    .calib_setting(1'b0),
    .shots_setting(16'd1),
    .tail_setting(16'd0),
    .window_setting(18'd0),
    .binexp_setting(4'd0),
    .separation_setting(5'd8),
    .reads_done(reads_done),
    .frame_done(frame_done),
    .state(state),
    .start_pending(start_pending),
    .shot(shot),
    .armed(armed),
    .accepting(accepting),
    .opening(opening),
    .frame_open_next(frame_open_next),
    .sweep(sweep),
    .sweep_bin(sweep_bin),
    .readout_start(readout_start),
    .frame_calib(frame_calib),
    .frame_shots(frame_shots),
    .frame_separation(frame_separation),
    .frame_window(frame_window),
    .frame_binexp(frame_binexp),
    .frame_late_start(frame_late_start),
    .frames(frames),
    .stray_shots(stray_shots)
  );

  int completed = 0;
  int errors = 0;
  int since_completion = 0;
  bit checking = 1'b0;
  bit seen_last = 1'b0;
  bit seen_wrap = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // The readout side answers at once: a shot is presented while armed, the reads end on
  // the first readout edge and the last word is pushed on the first flush edge.
  always @(negedge clk) begin
    ev_shot <= rst_n && state == ARMED;
    reads_done <= rst_n && state == READOUT;
    frame_done <= rst_n && state == FLUSH;
  end

  // a frame completes on the flush edge that takes frame_done
  always @(posedge clk)
    if (rst_n && state == FLUSH && frame_done) begin
      completed <= completed + 1;
      since_completion <= 0;
    end else if (checking)
      since_completion <= since_completion + 1;

  always @(negedge clk)
    if (checking) begin
      if (frames !== 16'(completed)) begin
        if (errors < REPORT_LIMIT)
          $display("FAIL FRAMES reads %0d after %0d completed frames, expected %0d", frames, completed, 16'(completed));
        errors++;
      end
      if (completed == 65535 && frames === 16'hffff) seen_last = 1'b1;
      if (completed == 65536 && frames === 16'h0000) seen_wrap = 1'b1;
      if (since_completion > FRAME_CYCLE_LIMIT) begin
        $display("FAIL no frame completed for %0d cycles, state %0d, after %0d frames", since_completion, state, completed);
        errors++;
        finish_check();
      end
    end

  task finish_check();
    $display("frames wrap: %0d frames completed, FRAMES reads %0d", completed, frames);
    if (!seen_last) begin
      $display("FAIL FRAMES never read 65535");
      errors++;
    end
    if (!seen_wrap) begin
      $display("FAIL FRAMES did not wrap to 0 on frame 65536");
      errors++;
    end
    if (errors == 0) $display("FRAMES WRAP PASS");
    else $error("FRAMES WRAP FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin : main
    #(3 * PERIOD_NS + 1.0);
    rst_n = 1'b1;
    wait (state == IDLE);
    @(negedge clk);
    checking = 1'b1;
    start_write = 1'b1;
    @(negedge clk);
    start_write = 1'b0;
    wait (completed >= FRAME_TARGET);
    @(negedge clk);
    finish_check();
  end

endmodule
