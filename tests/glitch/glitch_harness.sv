`timescale 1ns/1ps

`ifndef INPUT_DELAY_NS
  `define INPUT_DELAY_NS -1
`endif
`ifndef BANK_RISE_NS
  `define BANK_RISE_NS -1
`endif
`ifndef BANK_FALL_NS
  `define BANK_FALL_NS -1
`endif

`ifdef TOF_HIST_1K
  `define BANK_MACRO RM_IHPSG13_2P_1024x16_c2_bm_bist
  `define BANK_ADDRESS_BITS 10
`else
  `define BANK_MACRO RM_IHPSG13_2P_512x16_c2_bm_bist
  `define BANK_ADDRESS_BITS 9
`endif

// The routed netlist under the bench's name. The data and control inputs reach it late by
// the insertion delay of clk, so that each change, which the bench makes in zero-delay
// terms, lands at the registers where their own clock would have it. The clocks are not
// delayed, because the clock tree of the netlist carries them.
module tof_hist (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire [7:0]   ev_valid,
  input  wire [255:0] ev_therm,
  input  wire [87:0]  ev_coarse,
  input  wire         ev_shot,
  output wire         res_valid,
  output wire [63:0]  res_data,
  input  wire         res_ready,
  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [9:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  wire         rst_n_late;
  wire         reg_rst_n_late;
  wire [7:0]   ev_valid_late;
  wire [255:0] ev_therm_late;
  wire [87:0]  ev_coarse_late;
  wire         ev_shot_late;
  wire         res_ready_late;
  wire         reg_req_late;
  wire         reg_we_late;
  wire [9:0]   reg_addr_late;
  wire [31:0]  reg_wdata_late;
  wire         scan_en_late;
  wire         test_mode_late;
  wire [7:0]   scan_in_late;

  initial
    if (`INPUT_DELAY_NS < 0) $fatal(1, "harness: no INPUT_DELAY_NS given");

  assign #(`INPUT_DELAY_NS) rst_n_late = rst_n;
  assign #(`INPUT_DELAY_NS) reg_rst_n_late = reg_rst_n;
  assign #(`INPUT_DELAY_NS) ev_valid_late = ev_valid;
  assign #(`INPUT_DELAY_NS) ev_therm_late = ev_therm;
  assign #(`INPUT_DELAY_NS) ev_coarse_late = ev_coarse;
  assign #(`INPUT_DELAY_NS) ev_shot_late = ev_shot;
  assign #(`INPUT_DELAY_NS) res_ready_late = res_ready;
  assign #(`INPUT_DELAY_NS) reg_req_late = reg_req;
  assign #(`INPUT_DELAY_NS) reg_we_late = reg_we;
  assign #(`INPUT_DELAY_NS) reg_addr_late = reg_addr;
  assign #(`INPUT_DELAY_NS) reg_wdata_late = reg_wdata;
  assign #(`INPUT_DELAY_NS) scan_en_late = scan_en;
  assign #(`INPUT_DELAY_NS) test_mode_late = test_mode;
  assign #(`INPUT_DELAY_NS) scan_in_late = scan_in;

  tof_hist_routed u_routed (
    .clk(clk),
    .rst_n(rst_n_late),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n_late),
    .ev_valid(ev_valid_late),
    .ev_therm(ev_therm_late),
    .ev_coarse(ev_coarse_late),
    .ev_shot(ev_shot_late),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready_late),
    .reg_req(reg_req_late),
    .reg_we(reg_we_late),
    .reg_addr(reg_addr_late),
    .reg_wdata(reg_wdata_late),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en_late),
    .test_mode(test_mode_late),
    .scan_in(scan_in_late),
    .scan_out(scan_out)
  );

endmodule

// The bench's bank model with the typical access time on its read data. The model answers
// on its clock edge, and the bank clock leads the read registers' clock, so without this
// delay the read registers would take the word read on that same edge.
module bank_timed (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [`BANK_ADDRESS_BITS - 1:0] A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [`BANK_ADDRESS_BITS - 1:0] A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [`BANK_ADDRESS_BITS - 1:0] B_ADDR,
  input  wire [15:0] B_DIN,
  input  wire        B_DLY,
  output wire [15:0] B_DOUT,
  input  wire [15:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [`BANK_ADDRESS_BITS - 1:0] B_BIST_ADDR,
  input  wire [15:0] B_BIST_DIN,
  input  wire [15:0] B_BIST_BM
);

  wire [15:0] a_read;
  wire [15:0] b_read;

  initial
    if (`BANK_RISE_NS < 0 || `BANK_FALL_NS < 0) $fatal(1, "harness: no BANK_RISE_NS or BANK_FALL_NS given");

  for (genvar i = 0; i < 16; i++) begin : g_bit
    assign #(`BANK_RISE_NS, `BANK_FALL_NS) A_DOUT[i] = a_read[i];
    assign #(`BANK_RISE_NS, `BANK_FALL_NS) B_DOUT[i] = b_read[i];
  end

  `BANK_MACRO u_model (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DIN(A_DIN),
    .A_DLY(A_DLY), .A_DOUT(a_read), .A_BM(A_BM), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK), .B_MEN(B_MEN), .B_WEN(B_WEN), .B_REN(B_REN), .B_ADDR(B_ADDR), .B_DIN(B_DIN),
    .B_DLY(B_DLY), .B_DOUT(b_read), .B_BM(B_BM), .B_BIST_CLK(B_BIST_CLK), .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN), .B_BIST_WEN(B_BIST_WEN), .B_BIST_REN(B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR), .B_BIST_DIN(B_BIST_DIN), .B_BIST_BM(B_BIST_BM)
  );

endmodule

// Verdict of the bench's own checks over the window, given by +window_from_ns and
// +window_to_ns. The bench compares result words only after its last frame, so the words
// of the first frame, which arrive inside the window, are compared here against the case.
module glitch_window;

  real from_ns;
  real to_ns;
  int errors_before;
  int bank_errors_before;
  int registers_before;
  longint reads_before;
  longint events_before;
  int words;
  int mismatches;
  bit failed;

  function automatic longint bank_reads();
    longint total = 0;
    for (int b = 0; b < 8; b++) total += bank_access::reads[b];
    return total;
  endfunction

  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns) || to_ns <= from_ns)
      $fatal(1, "harness: no window given");

    #(from_ns);
    errors_before = tof_hist_tb.errors;
    bank_errors_before = bank_access::errors;
    registers_before = tof_hist_tb.registers_checked;
    reads_before = bank_reads();
    events_before = tof_hist_tb.events_offered;
    $display("WINDOW open at %0.3f ns, cycle %0d, state of the checks: %0d bench errors, %0d bank access errors",
             $realtime, tof_hist_tb.cycle, errors_before, bank_errors_before);

    // the verdict falls just inside the window's last time step
    #(to_ns - from_ns - 0.001);
    failed = 1'b0;
    words = tof_hist_tb.got_word.size();
    mismatches = 0;
    if (tof_hist_tb.case_name != "workload") begin
      $display("WINDOW FAIL: the bench is not running test=workload");
      failed = 1'b1;
    end
    if (words != 16) begin
      $display("WINDOW FAIL: %0d result words of the first frame in the window, not 16", words);
      failed = 1'b1;
    end
    for (int w = 0; w < words && w < 16; w++)
      if (tof_hist_tb.got_word[w] !== tof_hist_tb.case_words[tof_hist_tb.case_frame_offset[0] + 8 + w]) begin
        mismatches++;
        if (mismatches <= 4)
          $display("WINDOW word %0d is %016h, the case has %016h", w, tof_hist_tb.got_word[w],
                   tof_hist_tb.case_words[tof_hist_tb.case_frame_offset[0] + 8 + w]);
      end
    if (mismatches > 0) begin
      $display("WINDOW FAIL: %0d of %0d result words differ from the case", mismatches, words);
      failed = 1'b1;
    end
    if (tof_hist_tb.errors != 0 || bank_access::errors != 0) begin
      $display("WINDOW FAIL: %0d bench errors, %0d bank access errors", tof_hist_tb.errors, bank_access::errors);
      failed = 1'b1;
    end
    if (tof_hist_tb.events_offered == events_before || bank_reads() == reads_before ||
        tof_hist_tb.registers_checked == registers_before) begin
      $display("WINDOW FAIL: no events, no bank reads or no register reads checked in the window");
      failed = 1'b1;
    end
    $display("WINDOW checks at %0.3f ns, cycle %0d: %0d events, %0d result words compared, %0d register reads, %0d bank reads",
             $realtime, tof_hist_tb.cycle, tof_hist_tb.events_offered - events_before, words,
             tof_hist_tb.registers_checked - registers_before, bank_reads() - reads_before);
    if (failed)
      $display("WINDOW FAIL");
    else
      $display("WINDOW PASS");
  end

endmodule
