`timescale 1ns/1ps

module reset_check_tb;

  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_PHASE_NS = 7.0;
  localparam real RESET_NS = 160.0;
`ifdef TOF_HIST_1K
  localparam int CLEAR_CYCLES = 1024;
`else
  localparam int CLEAR_CYCLES = 512;
`endif
  localparam int ACK_LIMIT = 12;
  localparam int ADDR_STATUS = 'h001;
  localparam int REPORT_LIMIT = 5;

  real period_ns = 8.7;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic [9:0] reg_addr = '0;
  wire res_valid;
  wire [63:0] res_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  // res_ready stays low, so that a result valid without reset cannot clear itself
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
    .reg_req(reg_req),
    .reg_we(1'b0),
    .reg_addr(reg_addr),
    .reg_wdata(32'b0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  bit checking = 1'b0;
  int unknown_valid = 0;
  int unknown_ack = 0;
  int errors = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.7;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  always @(negedge clk)
    if (checking && $isunknown(res_valid)) begin
      if (unknown_valid < REPORT_LIMIT) $display("FAIL res_valid is %b at %0.1f ns", res_valid, $realtime);
      unknown_valid++;
    end

  always @(negedge reg_clk)
    if (checking && $isunknown(reg_ack)) begin
      if (unknown_ack < REPORT_LIMIT) $display("FAIL reg_ack is %b at %0.1f ns", reg_ack, $realtime);
      unknown_ack++;
    end

  initial begin : main
    int waited;

    // the state is unknown until the resets act
    #(3 * REG_PERIOD_NS + 3.1);
    $display("reset check: before the resets res_valid %b, reg_ack %b", res_valid, reg_ack);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;

    // through the synchronizers and the clearing sweep
    repeat (CLEAR_CYCLES + 200) @(posedge clk);

    // one read, whose acknowledge must be known and must come
    @(negedge reg_clk);
    reg_addr = 10'(ADDR_STATUS);
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    reg_req = 1'b0;
    if (reg_ack !== 1'b1) begin
      $display("FAIL no reg_ack within %0d reg_clk cycles of a read after the resets", ACK_LIMIT);
      errors++;
    end
    repeat (4) @(negedge reg_clk);
    checking = 1'b0;

    $display("reset check: after the resets res_valid unknown in %0d clk cycles, reg_ack in %0d reg_clk cycles",
             unknown_valid, unknown_ack);
    $display("reset check: scan_out %b with scan_en low (registers without reset may show x)", scan_out);
    errors += unknown_valid + unknown_ack;
    if (errors == 0) $display("RESET CHECK PASS");
    else $error("RESET CHECK FAIL");
    $finish;
  end

endmodule
