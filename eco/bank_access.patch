--- a/rtl/bank_update.v
+++ b/rtl/bank_update.v
@@ -19,6 +19,8 @@
   wire [15:0] ram_data;
   wire [8:0]  port_a_bin;
   wire        port_a_enable;
+  wire        read_conflict;
+  wire        ram_read_enable;
   wire [8:0]  port_b_bin;
   wire        port_b_enable;
   wire [15:0] port_b_data;
@@ -53,13 +55,20 @@
   assign port_a_enable = event_valid | read_valid;
   assign port_a_bin = event_valid ? event_bin : read_bin;
 
+  // The macro is not read on an edge on which port B writes the same bin with
+  // an update count. The read stage still loads, and the forward select takes
+  // the count from the write stage, so the data that the macro holds from its
+  // last read is never used.
+  assign read_conflict = event_valid & wr_valid & (event_bin == wr_bin);
+  assign ram_read_enable = port_a_enable & ~read_conflict;
+
   assign port_b_enable = wr_valid | wr_clear | sweep;
   assign port_b_bin = sweep ? sweep_bin : wr_bin;
   assign port_b_data = count_next & {16{wr_valid}};
 
   bank_ram u_ram (
     .clk           (clk),
-    .read_enable   (port_a_enable),
+    .read_enable   (ram_read_enable),
     .read_address  (port_a_bin),
     .read_data     (ram_data),
     .write_enable  (port_b_enable),
--- a/tb/bank_model.sv
+++ b/tb/bank_model.sv
@@ -0,0 +1,226 @@
+`timescale 1ns/1ps
+
+// The bank macro as the kit's functional model gives it, with the port access check on
+// its pins. It reads the bench's reset and test inputs from the package bank_access.
+module RM_IHPSG13_2P_512x16_c2_bm_bist (
+  input  wire        A_CLK,
+  input  wire        A_MEN,
+  input  wire        A_WEN,
+  input  wire        A_REN,
+  input  wire [8:0]  A_ADDR,
+  input  wire [15:0] A_DIN,
+  input  wire        A_DLY,
+  output wire [15:0] A_DOUT,
+  input  wire [15:0] A_BM,
+  input  wire        A_BIST_CLK,
+  input  wire        A_BIST_EN,
+  input  wire        A_BIST_MEN,
+  input  wire        A_BIST_WEN,
+  input  wire        A_BIST_REN,
+  input  wire [8:0]  A_BIST_ADDR,
+  input  wire [15:0] A_BIST_DIN,
+  input  wire [15:0] A_BIST_BM,
+  input  wire        B_CLK,
+  input  wire        B_MEN,
+  input  wire        B_WEN,
+  input  wire        B_REN,
+  input  wire [8:0]  B_ADDR,
+  input  wire [15:0] B_DIN,
+  input  wire        B_DLY,
+  output wire [15:0] B_DOUT,
+  input  wire [15:0] B_BM,
+  input  wire        B_BIST_CLK,
+  input  wire        B_BIST_EN,
+  input  wire        B_BIST_MEN,
+  input  wire        B_BIST_WEN,
+  input  wire        B_BIST_REN,
+  input  wire [8:0]  B_BIST_ADDR,
+  input  wire [15:0] B_BIST_DIN,
+  input  wire [15:0] B_BIST_BM
+);
+
+  SRAM_2P_behavioral_bm_bist #(
+    .P_DATA_WIDTH (16),
+    .P_ADDR_WIDTH (9)
+  ) u_core (
+    .A_CLK      (A_CLK),
+    .A_MEN      (A_MEN),
+    .A_WEN      (A_WEN),
+    .A_REN      (A_REN),
+    .A_ADDR     (A_ADDR),
+    .A_DLY      (A_DLY),
+    .A_DIN      (A_DIN),
+    .A_DOUT     (A_DOUT),
+    .A_BM       (A_BM),
+    .A_BIST_CLK (A_BIST_CLK),
+    .A_BIST_EN  (A_BIST_EN),
+    .A_BIST_MEN (A_BIST_MEN),
+    .A_BIST_WEN (A_BIST_WEN),
+    .A_BIST_REN (A_BIST_REN),
+    .A_BIST_ADDR(A_BIST_ADDR),
+    .A_BIST_DIN (A_BIST_DIN),
+    .A_BIST_BM  (A_BIST_BM),
+    .B_CLK      (B_CLK),
+    .B_MEN      (B_MEN),
+    .B_WEN      (B_WEN),
+    .B_REN      (B_REN),
+    .B_ADDR     (B_ADDR),
+    .B_DLY      (B_DLY),
+    .B_DIN      (B_DIN),
+    .B_DOUT     (B_DOUT),
+    .B_BM       (B_BM),
+    .B_BIST_CLK (B_BIST_CLK),
+    .B_BIST_EN  (B_BIST_EN),
+    .B_BIST_MEN (B_BIST_MEN),
+    .B_BIST_WEN (B_BIST_WEN),
+    .B_BIST_REN (B_BIST_REN),
+    .B_BIST_ADDR(B_BIST_ADDR),
+    .B_BIST_DIN (B_BIST_DIN),
+    .B_BIST_BM  (B_BIST_BM)
+  );
+
+  bank_access_monitor u_check (
+    .clk           (A_CLK),
+    .read_enable   (A_MEN),
+    .read_address  (A_ADDR),
+    .write_enable  (B_MEN),
+    .write_strobe  (B_WEN),
+    .write_address (B_ADDR),
+    .write_data    (B_DIN)
+  );
+
+endmodule
+
+// Port A of a bank never reads the word that port B writes on the same edge, once the
+// sweep after the last reset has finished and scan_en and test_mode have stayed low.
+// Each write after the sweep belongs to the read of its address two edges earlier, so a
+// missing read is seen there: it counts as suppressed when port B wrote that address
+// with an update on its edge, and fails otherwise.
+module bank_access_monitor (
+  input wire        clk,
+  input wire        read_enable,
+  input wire [8:0]  read_address,
+  input wire        write_enable,
+  input wire        write_strobe,
+  input wire [8:0]  write_address,
+  input wire [15:0] write_data
+);
+
+  localparam int PRINTED = 10;
+
+  int bank;
+  string where;
+  bit sweeping = 1'b0;
+  int sweep_next = 0;
+  longint edges = 0;
+  longint last_update = -1;
+  bit update_pending = 1'b0;
+  bit past_armed [1:2] = '{1'b0, 1'b0};
+  bit past_read [1:2] = '{1'b0, 1'b0};
+  logic [8:0] past_address [1:2] = '{9'd0, 9'd0};
+  bit past_update [1:2] = '{1'b0, 1'b0};
+
+  function void fault(input string text);
+    bank_access::errors++;
+    if (bank_access::errors <= PRINTED)
+      $error("bank %0d (%s): %s at %0.1f ns", bank_access::channel[bank], where, text, $realtime);
+  endfunction
+
+  // channel number from the instance path, else the order of registration
+  initial begin
+    int digit;
+    where = $sformatf("%m");
+    for (int i = 0; i + 7 < where.len(); i++)
+      if (where.substr(i, i + 7) == ".u_check") begin
+        where = where.substr(0, i - 1);
+        break;
+      end
+    bank = bank_access::banks++;
+    bank_access::channel[bank] = bank;
+    bank_access::nearest[bank] = -1;
+    bank_access::latest[bank] = -1;
+    for (int i = 0; i + 9 < where.len(); i++)
+      if (where.substr(i, i + 8) == "g_channel") begin
+        digit = i + 9;
+        while (digit < where.len() && (where[digit] < "0" || where[digit] > "9")) digit++;
+        if (digit < where.len()) bank_access::channel[bank] = where[digit] - "0";
+        break;
+      end
+  end
+
+  always @(posedge clk) begin
+    bit checked;
+    bit reading;
+    bit writing;
+    bit updating;
+    int distance;
+    edges++;
+    reading = read_enable !== 1'b0;
+    writing = write_enable !== 1'b0 && write_strobe !== 1'b0;
+    updating = writing && write_data !== 16'd0;
+    checked = bank_access::armed[bank];
+
+    // arming
+    if (bank_access::scan_enable !== 1'b0 || bank_access::test !== 1'b0) begin
+      bank_access::armed[bank] = 1'b0;
+      sweeping = 1'b0;
+      checked = 1'b0;
+    end else if (bank_access::reset_n !== 1'b1) begin
+      bank_access::armed[bank] = 1'b0;
+      sweeping = 1'b1;
+      sweep_next = 0;
+      checked = 1'b0;
+    end else if (sweeping && writing && write_address === 9'(sweep_next)) begin
+      sweep_next++;
+      if (sweep_next == 512) begin
+        sweeping = 1'b0;
+        bank_access::armed[bank] = 1'b1;
+        bank_access::sweeps[bank]++;
+      end
+    end
+
+    if (checked) begin
+      if (reading) bank_access::reads[bank]++;
+      if (reading && writing && (read_address == write_address) !== 1'b0) begin
+        bank_access::conflicts[bank]++;
+        fault($sformatf("port A reads address %0d on the edge on which port B writes it", read_address));
+      end
+
+      // the read two edges back, seen through its write
+      if (past_armed[2]) begin
+        if (writing && write_address !== past_address[2])
+          fault($sformatf("port B writes address %0d two edges after a read of address %0d", write_address, past_address[2]));
+        else if (writing && !past_read[2] && past_update[2])
+          bank_access::suppressed[bank]++;
+        else if (writing && !past_read[2])
+          fault($sformatf("read of address %0d withheld two edges earlier, with no write of it on that edge", write_address));
+        else if (!writing && past_read[2])
+          fault($sformatf("no write two edges after the read of address %0d", past_address[2]));
+        // first readout read after update writes
+        if (writing && past_read[2] && !updating && update_pending) begin
+          distance = int'(edges - 2 - last_update);
+          bank_access::latest[bank] = distance;
+          if (bank_access::nearest[bank] < 0 || distance < bank_access::nearest[bank]) bank_access::nearest[bank] = distance;
+          if (distance < 4)
+            fault($sformatf("first readout read only %0d edges after the last update write", distance));
+          update_pending = 1'b0;
+        end
+      end
+      if (updating) begin
+        last_update = edges;
+        update_pending = 1'b1;
+      end
+    end else
+      update_pending = 1'b0;
+
+    past_armed[2] = past_armed[1];
+    past_read[2] = past_read[1];
+    past_address[2] = past_address[1];
+    past_update[2] = past_update[1];
+    past_armed[1] = checked;
+    past_read[1] = reading;
+    past_address[1] = read_address;
+    past_update[1] = updating && write_address === read_address;
+  end
+
+endmodule
--- a/tb/tof_hist_tb.sv
+++ b/tb/tof_hist_tb.sv
@@ -1,5 +1,22 @@
 `timescale 1ns/1ps
 
+// figures of the bank access check, one entry per bank model
+package bank_access;
+  int banks = 0;
+  int errors = 0;
+  int channel [0:7];
+  bit armed [0:7];
+  int sweeps [0:7];
+  longint reads [0:7];
+  longint suppressed [0:7];
+  longint conflicts [0:7];
+  int nearest [0:7];
+  int latest [0:7];
+  logic reset_n = 1'b0;
+  logic scan_enable = 1'b0;
+  logic test = 1'b0;
+endpackage
+
 module tof_hist_tb;
 
   localparam real REG_PERIOD_NS = 40.0;
@@ -229,6 +246,7 @@
     task finish_run();
       if (!finished) begin
         finished = 1'b1;
+        report_bank_access();
         $display("checked %0d result words, %0d register reads, %0d counts", words_checked, registers_checked, counts_checked);
         if (errors == 0)
           $display("BENCH PASS");
@@ -238,6 +256,26 @@
       end
     endtask
 
+    // Every bank must have been checked from its sweep on, and no monitor may have
+    // failed. Reads of release 2.0 are the reads plus the suppressed ones.
+    task report_bank_access();
+      int order [0:7];
+      int bank;
+      if (bank_access::banks != 8)
+        fail($sformatf("%0d banks carry the access monitor, not 8", bank_access::banks));
+      for (int i = 0; i < bank_access::banks; i++) order[bank_access::channel[i]] = i;
+      for (int c = 0; c < bank_access::banks; c++) begin
+        bank = order[c];
+        $display("bank access %0d: %0d reads, %0d suppressed, %0d conflicts, %0d sweeps, readout %0d edges after the last update (fewest %0d)",
+                 c, bank_access::reads[bank], bank_access::suppressed[bank], bank_access::conflicts[bank],
+                 bank_access::sweeps[bank], bank_access::latest[bank], bank_access::nearest[bank]);
+        if (bank_access::sweeps[bank] == 0)
+          fail($sformatf("bank %0d: access check never armed", c));
+      end
+      if (bank_access::errors > 0)
+        fail($sformatf("%0d bank access errors", bank_access::errors));
+    endtask
+
     task require(input bit condition, input string message);
       if (!condition) fail(message);
     endtask
@@ -2703,6 +2741,13 @@
 
   always @(posedge clk) cycle = cycle + 1;
 
+  // the bank model sees the reset and test inputs through the package
+  always @(edge rst_n, edge scan_en, edge test_mode) begin
+    bank_access::reset_n = rst_n;
+    bank_access::scan_enable = scan_en;
+    bank_access::test = test_mode;
+  end
+
   always @(posedge reg_clk) reg_edge = reg_edge + 1;
 
   always @(posedge clk)
