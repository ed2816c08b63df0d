`timescale 1ns/1ps

module spare_gates_tb;
  import spare_gate_list::*;

  localparam real PERIOD_NS = 40.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  wire [7:0] scan_out;
  wire res_valid;
  wire [63:0] res_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [COUNT-1:0] q;

  tof_hist dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .ev_valid(8'b0),
    .ev_therm(256'b0),
    .ev_coarse(88'b0),
    .ev_shot(1'b0),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(1'b0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(10'b0),
    .reg_wdata(32'b0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  spare_gate_probes probes (.q(q));

  // one flag a spare flop, 1 where the copy opened its gate
  string run = "";
  string expect_bits = "";
  int cycles = 16;
  int errors = 0;
  bit loaded [COUNT];
  bit reported [COUNT];

  task automatic cycle();
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    reg_clk = 1'b1;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
    reg_clk = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("run=%s", run));
    void'($value$plusargs("cycles=%d", cycles));
    if (!$value$plusargs("expect=%s", expect_bits) || expect_bits.len() != COUNT) begin
      $display("FAIL spare gates %s: +expect gives %0d flags for %0d spare flops", run, expect_bits.len(), COUNT);
      $finish;
    end

    // both domains in reset, every spare flop cleared
    repeat (4) cycle();
    for (int flop = 0; flop < COUNT; flop++)
      if (q[flop] !== 1'b0) begin
        $display("FAIL spare gates %s: %s is %b in reset", run, NAMES[flop], q[flop]);
        errors++;
      end
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // A flop behind a closed gate must hold 0 at every edge, one behind an open gate must
    // take its 1 and keep it.
    repeat (cycles) begin
      cycle();
      for (int flop = 0; flop < COUNT; flop++) begin
        if (q[flop] === 1'b1) loaded[flop] = 1'b1;
        if (expect_bits[flop] == "0" && q[flop] !== 1'b0 && !reported[flop]) begin
          $display("FAIL spare gates %s: %s loads %b in functional mode with its gate closed, at %0t",
                   run, NAMES[flop], q[flop], $time);
          reported[flop] = 1'b1;
          errors++;
        end
      end
    end
    for (int flop = 0; flop < COUNT; flop++)
      if (expect_bits[flop] == "1" && (!loaded[flop] || q[flop] !== 1'b1)) begin
        $display("FAIL spare gates %s: %s is %b after %0d cycles with its gate open", run, NAMES[flop], q[flop], cycles);
        errors++;
      end

    $display("spare gates %s: %0d of %0d spare flops loaded over %0d cycles", run,
             loaded.sum() with (int'(item)), COUNT, cycles);
    if (errors == 0) $display("SPARE GATES PASS");
    $finish;
  end
endmodule
