diff -ru a/rtl/brc_ring.sv b/rtl/brc_ring.sv
--- a/rtl/brc_ring.sv
+++ b/rtl/brc_ring.sv
@@ -149,6 +149,7 @@
 
   // CONFIGURATION REGISTERS
   cfg_words_t cfg_value;
+  logic       load_window;
 
   for (genvar i = 0; i < CFG_REGS; i++) begin : g_cfg
     localparam int WIDTH = $clog2(int'(USED_BITS[i]) + 1);
@@ -158,7 +159,7 @@
 
     brc_clock_gate u_gate (
       .clk     (clk),
-      .enable  (!rst_n || (write_now && write_address == 12'(i + 2))),
+      .enable  (!rst_n || (write_now && write_address == 12'(i + 2) && !load_window)),
       .scan_en (scan_en),
       .gclk    (gclk)
     );
@@ -196,6 +197,25 @@
   assign apply_req = control[0];
   assign snap_req  = control[1];
 
+  // LOAD WINDOW
+  // A field write that comes while the core can be copying the fields is dropped and flagged.
+  logic field_write;
+  logic clear_dropped;
+  logic write_dropped;
+
+  assign load_window   = control[0] && !apply_ack;
+  assign field_write   = write_now && write_address >= 12'h002 && write_address <= 12'h019;
+  assign clear_dropped = write_now && write_address == 12'h001 && write_data[2];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      write_dropped <= 1'b0;
+    else if (clear_dropped)
+      write_dropped <= 1'b0;
+    else if (field_write && load_window)
+      write_dropped <= 1'b1;
+  end
+
   // READ MUX
   logic [31:0][15:0] low_page;         // 0x000 to 0x01F
   logic [7:0][15:0]  status_page;      // 0x020 to 0x027
@@ -209,7 +229,7 @@
     low_page[25:2] = cfg_value;
 
     status_page    = '0;
-    status_page[0] = {2'b0, status.out_clip, status.out_valid, status.arm_near_b, status.arm_near_a,
+    status_page[0] = {1'b0, write_dropped, status.out_clip, status.out_valid, status.arm_near_b, status.arm_near_a,
                       status.overrange_b, status.overrange_a, status.underflow_b, status.underflow_a,
                       status.overflow_b, status.overflow_a, status.running_b, status.running_a,
                       snap_done, apply_ack};
