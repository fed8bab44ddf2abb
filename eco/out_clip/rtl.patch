diff -ruN a/rtl/brc_cfg_cross.sv b/rtl/brc_cfg_cross.sv
--- a/rtl/brc_cfg_cross.sv
+++ b/rtl/brc_cfg_cross.sv
@@ -83,6 +83,10 @@
 
   brc_sync #(.WIDTH(FLAG_BITS)) u_flag_sync (.clk(rclk), .d(flags_core), .q(flags_ring));
 
+  logic clip_ring;
+
+  brc_sync #(.WIDTH(1)) u_clip_sync (.clk(rclk), .d(status_core.out_clip), .q(clip_ring));
+
   // STATUS COUNTS, CORE HOLDING REGISTER
   // The acknowledge and the holding register have no reset and keep running through a core reset. A reset
   // that dropped or raised the acknowledge would let the ring take a value that is just being reloaded.
@@ -141,6 +145,7 @@
      status_ring.overrange_a, status_ring.overrange_b,
      status_ring.arm_near_a,  status_ring.arm_near_b,
      status_ring.out_valid} = flags_ring;
+    status_ring.out_clip = clip_ring;
     {status_ring.arm_count_a, status_ring.arm_count_b,
      status_ring.fill_a, status_ring.fill_b, status_ring.marker_skew_b} = counts_ring;
   end
diff -ruN a/rtl/brc_merge.sv b/rtl/brc_merge.sv
--- a/rtl/brc_merge.sv
+++ b/rtl/brc_merge.sv
@@ -7,12 +7,14 @@
   input  logic [135:0] low_sum,
   input  logic         high_valid,
   input  logic [135:0] high_sum,
+  input  logic         clear,
   output logic [47:0]  out_data,
   output logic         out_valid,
   output logic         out_marker,
   output logic         snap_valid,
   output logic         snap_marker,
-  output logic [63:0]  snap_data
+  output logic [63:0]  snap_data,
+  output logic         out_clip
 );
 
   // CONTROL
@@ -71,6 +73,26 @@
     end
   end
 
+  // CLIP FLAG
+  // A clip in the cycle of a configuration load sets the flag, so that no limited word goes unreported.
+  logic clip;
+
+  always_comb begin
+    clip = 1'b0;
+    for (int j = 0; j < 4; j++)
+      if (rounded[j] > 19'sd2047 || rounded[j] < -19'sd2048)
+        clip = 1'b1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      out_clip <= 1'b0;
+    else if (valid_pipe[0] && clip)
+      out_clip <= 1'b1;
+    else if (clear)
+      out_clip <= 1'b0;
+  end
+
   // OUTPUT REGISTERS
   // The data register is reset with out_valid, so that out_data is zero in the first cycle of a core reset
   // rather than showing a word already in the round stage.
diff -ruN a/rtl/brc_pkg.sv b/rtl/brc_pkg.sv
--- a/rtl/brc_pkg.sv
+++ b/rtl/brc_pkg.sv
@@ -48,6 +48,7 @@
     logic        arm_near_a;
     logic        arm_near_b;
     logic        out_valid;
+    logic        out_clip;     // sticky: the merge limited a valid word
     logic [9:0]  arm_count_a;
     logic [9:0]  arm_count_b;
     logic [5:0]  fill_a;
diff -ruN a/rtl/brc_ring.sv b/rtl/brc_ring.sv
--- a/rtl/brc_ring.sv
+++ b/rtl/brc_ring.sv
@@ -209,7 +209,7 @@
     low_page[25:2] = cfg_value;
 
     status_page    = '0;
-    status_page[0] = {3'b0, status.out_valid, status.arm_near_b, status.arm_near_a,
+    status_page[0] = {2'b0, status.out_clip, status.out_valid, status.arm_near_b, status.arm_near_a,
                       status.overrange_b, status.overrange_a, status.underflow_b, status.underflow_a,
                       status.overflow_b, status.overflow_a, status.running_b, status.running_a,
                       snap_done, apply_ack};
diff -ruN a/rtl/loughrea_brc.sv b/rtl/loughrea_brc.sv
--- a/rtl/loughrea_brc.sv
+++ b/rtl/loughrea_brc.sv
@@ -222,6 +222,7 @@
   logic         high_marker;
   logic [135:0] low_sum;
   logic [135:0] high_sum;
+  logic         out_clip;
   logic         snap_m_valid;
   logic         snap_m_marker;
   logic [63:0]  snap_m_data;
@@ -241,9 +242,9 @@
   brc_merge u_merge (
     .clk(core_clk), .rst_n(core_rst_n),
     .low_valid(low_valid), .low_marker(low_marker), .low_sum(low_sum),
-    .high_valid(high_valid), .high_sum(high_sum),
+    .high_valid(high_valid), .high_sum(high_sum), .clear(cfg_load),
     .out_data(out_data), .out_valid(out_valid), .out_marker(out_marker),
-    .snap_valid(snap_m_valid), .snap_marker(snap_m_marker), .snap_data(snap_m_data)
+    .snap_valid(snap_m_valid), .snap_marker(snap_m_marker), .snap_data(snap_m_data), .out_clip(out_clip)
   );
 
   // SNAPSHOT
@@ -274,6 +275,7 @@
     status_core.arm_near_a    = arm_near_a;
     status_core.arm_near_b    = arm_near_b;
     status_core.out_valid     = out_valid;
+    status_core.out_clip      = out_clip;
     status_core.arm_count_a   = arm_count_a;
     status_core.arm_count_b   = arm_count_b;
     status_core.fill_a        = fill_a;
