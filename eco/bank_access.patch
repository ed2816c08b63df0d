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
