--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,7 +11,7 @@
 from tof_hist_model import (  # noqa: E402
     BINS, CHANNELS, COUNT_MAX, DIVIDER, FILTER_TAPS, SEED_TABLE, Divider, Frame, Settings, any_bin_saturated,
     calibration_table, corrected_count, find_peaks, matched_filter, peak_word, pileup_correction, reciprocal,
-    therm_position,
+    therm_position, timestamp,
 )
 
 MAGIC = 0x5358484953540001
@@ -457,6 +457,70 @@
     expect(COUNT_MAX in counts, case, "no position at 65,535")
 
 
+# Bank access. Each frame's events as the bins that the banks see, cycle by cycle, with None
+# for a cycle without an event or with one that stops early or arrives late.
+def frame_bins(case):
+    settings = case.settings()
+    generator = Xorshift32(case.seed)
+    cycles = (case.shots - 1) * case.period + case.tail + 1
+    frames = []
+    for frame in range(case.frames):
+        bins = [[None] * cycles for _ in range(CHANNELS)]
+        for cycle, channel, therm, coarse in frame_events(case, generator):
+            position = therm_position(therm)
+            if case.calib(frame):
+                bins[channel][cycle] = position
+                continue
+            stamp = timestamp(coarse, settings.calibration[channel][position])
+            if stamp >= settings.window and (stamp - settings.window) >> settings.binexp < BINS:
+                bins[channel][cycle] = (stamp - settings.window) >> settings.binexp
+        frames.append(bins)
+    return frames
+
+
+def hits_apart(bins, cycle):
+    first, second, third, fourth = bins[cycle:cycle + 4]
+    if first is None:
+        return []
+    found = []
+    if second == first:
+        found.append("next edge")
+    if third == first and second is None:
+        found.append("two edges, none between")
+    if third == first and second not in (None, first):
+        found.append("two edges, another bin between")
+    if fourth == first and second is None and third is None:
+        found.append("three edges, none between")
+    if fourth == first and None not in (second, third) and len({first, second, third}) == 3:
+        found.append("three edges, two other bins between")
+    return found
+
+
+ACCESS_PATTERNS = ["next edge", "two edges, none between", "two edges, another bin between",
+                   "three edges, none between", "three edges, two other bins between"]
+
+
+# Every frame has each pattern of hits on one bin at least a hundred times over its channels.
+def access_patterns(case, frames):
+    for frame, bins in enumerate(frame_bins(case)):
+        counts = dict.fromkeys(ACCESS_PATTERNS, 0)
+        for channel_bins in bins:
+            for cycle in range(len(channel_bins) - 3):
+                for pattern in hits_apart(channel_bins, cycle):
+                    counts[pattern] += 1
+        for pattern, count in counts.items():
+            expect(count >= 100, case, f"frame {frame}: {count} hits {pattern}")
+
+
+# Channel 0 has an event in bin 0 on every cycle through the last accepted one, and that bin
+# reaches 65,535.
+def bin_0_to_the_end(case, frames):
+    for frame, bins in enumerate(frame_bins(case)):
+        expect(all(target == 0 for target in bins[0]), case, f"frame {frame}: channel 0 misses bin 0 on some cycle")
+    for frame, histograms in enumerate(HISTOGRAMS[case.name]):
+        expect(histograms[0][0] == COUNT_MAX, case, f"frame {frame}: bin 0 of channel 0 holds {histograms[0][0]}")
+
+
 # cases
 
 PULSE = [48, 96, 64, -24]
@@ -554,6 +618,26 @@
 ]
 
 
+# Bank access. With WINDOW = 400 and BINEXP = 2, t taps fall in bin t - 100, and a shift of 48
+# taps keeps the channels' bins apart. In the calibration frame the same times give fine
+# positions 14, 17 and 8 to 11, and 30, 1 and 24 to 27 on odd channels.
+ACCESS = Case(
+    name="access_patterns", frames=2, shots=2000, tail=64, window=400, binexp=2, separation=8,
+    rates=[1000, 1000, 800, 650, 500, 400, 300, 200], first=Return(110, 1, 550), second=Return(113, 1, 250),
+    background=Return(104, 4), weights=PULSE, seed=0x3C6EF372, shift=48, alternate=1,
+    intent=[access_patterns, alternating_frames],
+)
+
+CASES += [
+    ACCESS,
+    # Channel 0 hits bin 0 on each of the 65,835 accepted cycles, so its last update write
+    # meets the first reads of the readout, and channels 1, 3 and 5 saturate too.
+    replace(ACCESS, name="access_drain", frames=1, shots=65535, tail=300, alternate=0, seed=0x9B05688C,
+            rates=[1000, 1000, 700, 1000, 400, 1000, 200, 900], first=Return(100, 1, 1000), second=NOTHING,
+            background=NOTHING, shift=64, intent=[bin_0_to_the_end]),
+]
+
+
 # The error fault moves R1 only for the two odd mantissas with m * R0 = 1 mod 2^13, so
 # D must equal one of them and SHOTS must exceed 32,768. Every channel of this case has a
 # few early stops and then one bin, whose D is SHOTS less the early stops. The search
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
+          if (distance < 5)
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
@@ -1740,6 +1778,15 @@
       endcase
     endfunction
 
+    task run_access_case(input string name);
+      load_case(name);
+      apply_case_settings();
+      ready_mode = READY_HIGH;
+      watchdog_cycles = cycle + case_frames * (case_last_cycle() + 3 * READOUT_LIMIT) + 100000;
+      drive_case(1'b0);
+      check_case_words(3 * READOUT_LIMIT);
+    endtask
+
     task test_hits();
       int position;
       int bubble;
@@ -1788,6 +1835,17 @@
       tick();
       finish_calib_frame("isolated events");
       check_counters("hits");
+
+      // Hits on one bin one, two and three edges apart, with and without other bins between
+      // them, in a peak and a calibration frame. Then channel 0 hits bin 0 on every cycle up to
+      // the last accepted one, so bank 0's first readout read follows its last update write
+      // as closely as the frame allows.
+      run_access_case("access_patterns");
+      run_access_case("access_drain");
+      for (int i = 0; i < bank_access::banks; i++)
+        if (bank_access::channel[i] == 0)
+          $display("access_drain: bank 0 reads bin 0 of the readout %0d edges after its last update write",
+                   bank_access::latest[i]);
       ready_mode = READY_HIGH;
     endtask
 
@@ -2640,6 +2698,38 @@
         expect_no_words(label);
     endtask
 
+    // Scan shift and capture with arbitrary scan_in, then both resets, the sweep and the
+    // access case. No bank may be checked before the sweep ends, and every bank must be after.
+    task scan_then_frames();
+      monitoring = 1'b0;
+      @(negedge clk);
+      test_mode = 1'b1;
+      scan_en = 1'b1;
+      for (int t = 0; t < 600; t++) begin
+        @(negedge clk);
+        scan_in = 8'(random_below(256));
+        // one capture edge
+        scan_en = t != 300;
+        for (int i = 0; i < bank_access::banks; i++)
+          if (bank_access::armed[i]) fail($sformatf("bank %0d checked during scan", bank_access::channel[i]));
+      end
+      @(negedge clk);
+      scan_en = 1'b0;
+      test_mode = 1'b0;
+      scan_in = '0;
+      both_resets(RESET_MIN_NS, 0.0);
+      got_word.delete();
+      got_edge.delete();
+      @(negedge clk);
+      monitoring = 1'b1;
+      for (int i = 0; i < bank_access::banks; i++)
+        if (bank_access::armed[i]) fail($sformatf("bank %0d checked before the sweep after scan", bank_access::channel[i]));
+      wait_state(STATE_IDLE, 20000.0, "sweep after scan");
+      for (int i = 0; i < bank_access::banks; i++)
+        if (!bank_access::armed[i]) fail($sformatf("bank %0d not checked after the sweep that followed scan", bank_access::channel[i]));
+      run_access_case("access_patterns");
+    endtask
+
     task test_reset_both();
       logic [31:0] data;
       int status;
@@ -2685,6 +2775,8 @@
       require(iteration > 10, "reset_both: too few offsets");
       wait_state(STATE_IDLE, 20000.0, "after the sweep of both resets");
       check_block_works("after the sweep of both resets", 1'b0);
+
+      scan_then_frames();
     endtask
   endclass
 
@@ -2703,6 +2795,13 @@
 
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
--- a/tests/cases/access_drain.hex
+++ b/tests/cases/access_drain.hex
@@ -0,0 +1,57 @@
+// generated by model/gen_cases.py, do not edit
+5358484953540001
+0000000000000001
+000000000000ffff
+000000000000012c
+0000000000000190
+0000000000000002
+0000000000000008
+0000000000000000
+000000009b05688c
+0000000000000001
+03e802bc03e803e8
+038400c803e80190
+000003e800010064
+0000000000010000
+0000000000010000
+0000000000000040
+0000000000000030
+0000000000000060
+0000000000000040
+00000000000000e8
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000010
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0e010000005fffa0
+1600000000000000
+2e410000005fffa0
+3600000000000000
+4881000000439980
+5000000000000000
+6ec10000005fffa0
+7600000000000000
+890100000026baa0
+9000000000000000
+af410000005fffa0
+b600000000000000
+c9810000001304a0
+d000000000000000
+e9c100000056d960
+f000000000000000
--- a/tests/cases/access_patterns.hex
+++ b/tests/cases/access_patterns.hex
@@ -0,0 +1,129 @@
+// generated by model/gen_cases.py, do not edit
+5358484953540001
+0000000000000002
+00000000000007d0
+0000000000000040
+0000000000000190
+0000000000000002
+0000000000000008
+0000000000000002
+000000003c6ef372
+0000000000000001
+028a032003e803e8
+00c8012c019001f4
+000002260001006e
+000000fa00010071
+0000000000040068
+0000000000000030
+0000000000000030
+0000000000000060
+0000000000000040
+00000000000000e8
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0c0e000000036480
+1c06000000005930
+2c3e000000035820
+3c36000000005470
+486e00000001a820
+5866000000004ca0
+689b000000013e00
+7000000000000000
+88cb00000000ea00
+9000000000000000
+a8fb00000000bee0
+b000000000000000
+c92b000000008160
+d000000000000000
+e95b000000005700
+f000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+006f005100620063
+0000045800000000
+0000000002330000
+0000000000000000
+0000000000000000
+0000000000000000
+00000000021a0000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0059006d00660063
+0000046700000000
+0000000000000000
+0000000000000000
+004e0053005d004b
+0000037800000000
+0000000001ba0000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000001620000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+003c004b00440040
+000002f200000000
+0000000000000000
+0000000000000000
+00300032002f0038
+0000025000000000
+0000000000ff0000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000cc0000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+00290024002a0036
+000001c100000000
+0000000000000000
+0000000000000000
+001c0019002c0023
+0000015f00000000
+0000000000a20000
+0000000000000000
+0000000000000000
+0000000000000000
+00000000005f0000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+000c001800140014
+000000ea00000000
