`timescale 1ns/1ps

module power_stray;

  localparam int QUIET_CYCLES = 16;

  bit watching = 1'b0;
  bit started = 1'b0;
  real first_ns = 0.0;
  real last_ns = 0.0;
  real period_ns = 8.7;
  int quiet = 0;
  int cycles = 0;

  initial begin
    watching = $test$plusargs("stray_window");
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // The idle run offers stray events after its power window. The first burst of them on
  // the bench's ev_valid is taken, from the falling clock edge that drives it to the one
  // that ends it.
  always @(posedge tof_hist_tb.clk)
    if (watching) begin
      if (started) cycles++;
      if (tof_hist_tb.ev_valid != 8'b0) begin
        if (!started) begin
          started = 1'b1;
          first_ns = $realtime;
          cycles = 1;
        end
        last_ns = $realtime;
        quiet = 0;
      end else if (started && ++quiet == QUIET_CYCLES) begin
        watching = 1'b0;
        cycles -= QUIET_CYCLES;
        $display("stray window start_ns %0d end_ns %0d cycles %0d",
                 longint'(first_ns - period_ns / 2.0), longint'(last_ns + period_ns / 2.0), cycles);
      end
    end

endmodule
