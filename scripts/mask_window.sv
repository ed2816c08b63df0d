`timescale 1ns/1ps

module mask_window;

  localparam int QUIET_CYCLES = 16;

  string name = "mask_one";
  real period_ns = 8.7;
  bit started = 1'b0;
  bit events_done = 1'b0;
  bit frame_done = 1'b0;
  logic [7:0] masked = '0;
  real first_ns = 0.0;
  real last_ns = 0.0;
  int quiet = 0;

  initial begin
    void'($value$plusargs("mask_case=%s", name));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // The bench names a mask case by its file, followed by the timing of its writes.
  function automatic bit in_case();
    string current = tof_hist_tb.case_name;
    if (current == name)
      return 1'b1;
    return current.len() > name.len() && current.substr(0, name.len()) == {name, ","};
  endfunction

  // The events window runs from the falling edge that presents the first event of a masked
  // channel to QUIET_CYCLES after its last one. The frame window runs on from there until
  // the bench takes the next case, so it holds the frame's readout and its clears.
  always @(posedge tof_hist_tb.clk) begin
    if (!frame_done && in_case() && (tof_hist_tb.ev_valid & tof_hist_tb.frame_mask) != 8'b0) begin
      if (!started) begin
        started = 1'b1;
        masked = tof_hist_tb.frame_mask;
        first_ns = $realtime - period_ns / 2.0;
      end
      last_ns = $realtime;
      quiet = 0;
    end else if (started && !events_done && ++quiet == QUIET_CYCLES) begin
      events_done = 1'b1;
      $display("mask window channels %02h events_start_ns %0d events_end_ns %0d", masked,
               longint'(first_ns), longint'($realtime + period_ns / 2.0));
    end
    if (started && events_done && !frame_done && !in_case()) begin
      frame_done = 1'b1;
      $display("mask window frame_end_ns %0d", longint'($realtime - period_ns / 2.0));
    end
  end

  final
    if (started && !frame_done)
      $display("mask window frame_end_ns %0d", longint'($realtime));

endmodule
