diff --git a/rtl/event_frontend.v b/rtl/event_frontend.v
index 9f202a8..4825d4e 100644
--- a/rtl/event_frontend.v
+++ b/rtl/event_frontend.v
@@ -10,6 +10,7 @@ module event_frontend (
   input  wire        accepting,
   input  wire        shot,
   input  wire        opening,
+  input  wire        masked,
   input  wire        frame_calib,
   input  wire [17:0] frame_window,
   input  wire [3:0]  frame_binexp,
@@ -116,7 +117,7 @@ module event_frontend (
   end
 
   // acceptance
-  assign accepted = valid_in & (accepting | (armed & shot));
+  assign accepted = valid_in & (accepting | (armed & shot)) & ~masked;
   assign drop = valid_in & ~accepted;
 
   // bubble filter
diff --git a/rtl/frame_ctrl.v b/rtl/frame_ctrl.v
index 79055fd..5edca77 100644
--- a/rtl/frame_ctrl.v
+++ b/rtl/frame_ctrl.v
@@ -12,6 +12,7 @@ module frame_ctrl (
   input  wire [17:0] window_setting,
   input  wire [3:0]  binexp_setting,
   input  wire [4:0]  separation_setting,
+  input  wire [7:0]  mask_setting,
   input  wire        reads_done,
   input  wire        frame_done,
   output reg  [2:0]  state,
@@ -30,6 +31,7 @@ module frame_ctrl (
   output reg  [17:0] frame_window,
   output reg  [3:0]  frame_binexp,
   output reg  [18:0] frame_late_start,
+  output wire [7:0]  frame_mask,
   output reg  [15:0] frames,
   output reg  [15:0] stray_shots
 );
@@ -208,6 +210,19 @@ module frame_ctrl (
     end
   end
 
+  // The mask copy is judged through its load mux, so that the event sampled on
+  // the opening edge already sees the new frame's mask.
+  reg  [7:0]  mask_copy;
+
+  assign frame_mask = opening ? mask_setting : mask_copy;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      mask_copy <= 8'd0;
+    else
+      mask_copy <= frame_mask;
+  end
+
   // shots still to come
   clock_gate u_shots_gate (
     .clk         (clk),
diff --git a/rtl/reg_file.v b/rtl/reg_file.v
index 41cb877..a53b5b1 100644
--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -23,6 +23,7 @@ module reg_file #(
   output wire [7:0]               dropped_clear,
   output reg                      continuous,
   output reg                      calib,
+  output reg  [7:0]               channel_mask,
   output reg  [15:0]              shots,
   output reg  [15:0]              tail,
   output reg  [17:0]              window,
@@ -193,6 +194,15 @@ module reg_file #(
     end
   end
 
+  // The mask sits on the ungated clock with a load enable, as the spare cells of
+  // the 3.0 layout hold it.
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      channel_mask <= 8'd0;
+    else if (write & (access_addr == CTRL))
+      channel_mask <= access_wdata[15:8];
+  end
+
   clock_gate u_shots_gate (
     .clk         (storage_clk),
     .enable      (~rst_n | ((access_addr == SHOTS) & ~shots_zero)),
@@ -304,7 +314,7 @@ module reg_file #(
   always @* begin
     setting_value = 18'd0;
     if (access_addr == CTRL)
-      setting_value = {15'd0, calib, continuous, start_pending};
+      setting_value = {2'd0, channel_mask, 5'd0, calib, continuous, start_pending};
     else if (access_addr == STATUS)
       setting_value = {8'd0, live_table, refused, 5'd0, state};
     else if (access_addr == FRAMES)
diff --git a/rtl/tof_hist.v b/rtl/tof_hist.v
index 9cc0ed1..3a14481 100644
--- a/rtl/tof_hist.v
+++ b/rtl/tof_hist.v
@@ -41,6 +41,7 @@ module tof_hist #(
   wire [7:0]               dropped_clear;
   wire                     continuous;
   wire                     calib;
+  wire [7:0]               channel_mask;
   wire [15:0]              shots;
   wire [15:0]              tail;
   wire [17:0]              window;
@@ -70,6 +71,7 @@ module tof_hist #(
   wire                     frame_calib;
   wire [15:0]              frame_shots;
   wire [4:0]               frame_separation;
+  wire [7:0]               frame_mask;
   wire [17:0]              frame_window;
   wire [3:0]               frame_binexp;
   wire [18:0]              frame_late_start;
@@ -147,6 +149,7 @@ module tof_hist #(
     .dropped_clear  (dropped_clear),
     .continuous     (continuous),
     .calib          (calib),
+    .channel_mask   (channel_mask),
     .shots          (shots),
     .tail           (tail),
     .window         (window),
@@ -173,6 +176,7 @@ module tof_hist #(
     .window_setting     (window),
     .binexp_setting     (binexp),
     .separation_setting (separation),
+    .mask_setting       (channel_mask),
     .reads_done         (reads_done),
     .frame_done         (frame_done),
     .state              (state),
@@ -191,6 +195,7 @@ module tof_hist #(
     .frame_window       (frame_window),
     .frame_binexp       (frame_binexp),
     .frame_late_start   (frame_late_start),
+    .frame_mask         (frame_mask),
     .frames             (frames),
     .stray_shots        (stray_shots)
   );
@@ -216,6 +221,7 @@ module tof_hist #(
         .accepting       (accepting),
         .shot            (shot),
         .opening         (opening),
+        .masked          (frame_mask[c]),
         .frame_calib     (frame_calib),
         .frame_window    (frame_window),
         .frame_binexp    (frame_binexp),
