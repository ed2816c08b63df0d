`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 16;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire res_valid;
  wire [63:0] res_data;
  wire reg_ack;
  wire [31:0] reg_rdata;

  tof_hist dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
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
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  string clock [CHAINS];
  bit invert [CHAINS];
  int errors = 0;

  // 0110 1001, then a single one in zeros
  function automatic logic pattern(input int position);
    logic [7:0] head = 8'b0110_1001;
    if (position < 8) return head[7 - position];
    return position == 8;
  endfunction

  task automatic shift(input string name);
    int cycles = 0;
    bit active [CHAINS];
    logic held [CHAINS];
    bit failed [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      active[chain] = length[chain] > 0 && clock[chain] == name;
      held[chain] = scan_out[chain];
      failed[chain] = 1'b0;
      if (active[chain] && length[chain] + PATTERN_BITS > cycles) cycles = length[chain] + PATTERN_BITS;
    end

    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = active[chain] && edge_count < PATTERN_BITS ? pattern(edge_count) : 1'b0;
      #(PERIOD_NS / 2.0);
      if (name == "clk") clk = 1'b1;
      else reg_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      if (name == "clk") clk = 1'b0;
      else reg_clk = 1'b0;

      // after edge n the last flop holds the bit shifted in at edge n - length + 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position = edge_count - length[chain] + 1;
        if (!active[chain]) begin
          if (scan_out[chain] !== held[chain] && !failed[chain]) begin
            $display("FAIL scan chain %0d changed on %s edge %0d, though its clock is %s", chain, name, edge_count + 1, clock[chain]);
            failed[chain] = 1'b1;
            errors++;
          end
        end else if (position >= 0 && position < PATTERN_BITS) begin
          if (scan_out[chain] !== (pattern(position) ^ invert[chain])) begin
            if (!failed[chain])
              $display("FAIL scan chain %0d: scan_out is %b after %0d edges of %s, expected bit %0d of the pattern, %b",
                     chain, scan_out[chain], edge_count + 1, name, position, pattern(position) ^ invert[chain]);
            failed[chain] = 1'b1;
            errors++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      if (active[chain] && !failed[chain])
        $display("scan chain %0d: pattern out after %0d edges of %s", chain, length[chain], name);
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      clock[chain] = "";
      invert[chain] = 1'b0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length[chain]));
      void'($value$plusargs($sformatf("clock%0d=%%s", chain), clock[chain]));
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]));
    end

    // each clock alone, so a chain that mixes clocks loses the pattern
    shift("clk");
    shift("reg_clk");

    if (errors == 0) $display("SCAN SHIFT PASS");
    else $error("SCAN SHIFT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
