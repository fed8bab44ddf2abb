diff -ruN a/tests/unit/brc_merge_tb.sv b/tests/unit/brc_merge_tb.sv
--- a/tests/unit/brc_merge_tb.sv
+++ b/tests/unit/brc_merge_tb.sv
@@ -1,17 +1,27 @@
-// Self-checking testbench of brc_merge: sum, rounding, saturation and the snapshot word.
+// Self-checking testbench of brc_merge: sum, rounding, saturation, the snapshot word and the clip flag.
 module brc_merge_tb;
 
   localparam int CYCLES  = 20000;
   localparam int LATENCY = 3;
 
+  // sums at the ends of the output range
+  localparam longint TOP_SUM    = 64'sd268369919;      // largest sum that rounds to 2047
+  localparam longint BOTTOM_SUM = -64'sd268500992;     // smallest sum that rounds to -2048
+  localparam longint MAX_SUM    = 64'sd17179869182;    // two 34-bit maxima
+  localparam longint MIN_SUM    = -64'sd17179869184;   // two 34-bit minima
+  localparam longint SLICE_MAX  = 64'sd8589934591;
+  localparam longint SLICE_MIN  = -64'sd8589934592;
+
   logic         clk = 1'b0;
   logic         rst_n;
   logic         low_valid, low_marker, high_valid;
   logic [135:0] low_sum, high_sum;
+  logic         clear;
   logic [47:0]  out_data;
   logic         out_valid, out_marker;
   logic         snap_valid, snap_marker;
   logic [63:0]  snap_data;
+  logic         out_clip;
 
   brc_merge dut (.*);
 
@@ -31,85 +41,316 @@
     longint limit = 64'd1604714496;          // 48972 x 32768
     case (kind)
       0: return longint'($urandom_range(0, 200000)) * 4096 - 64'd409600000;
-      1: return ($urandom_range(0, 1) ? limit : -limit) - $urandom_range(0, 3);
-      2: return (longint'($urandom_range(0, 8)) - 4) * 65536 + $urandom_range(0, 2) - 1;
+      1: return (($urandom_range(0, 1) != 0) ? limit : -limit) - longint'($urandom_range(0, 3));
+      2: return (longint'($urandom_range(0, 8)) - 4) * 65536 + longint'($urandom_range(0, 2)) - 1;
       default: return (longint'($urandom()) % limit);
     endcase
   endfunction
 
+  // a sum that rounds well inside the output range
+  function automatic longint small_sum();
+    return longint'($urandom_range(0, 4000000)) * 64 - 64'sd128000000;
+  endfunction
+
+  // a sum within a few LSBs of either end of the output range
+  function automatic longint edge_sum();
+    longint offset;
+    offset = longint'($urandom_range(0, 6)) - 3;
+    if ($urandom_range(0, 3) == 0) offset = offset * 65536;
+    return (($urandom_range(0, 1) != 0) ? TOP_SUM : BOTTOM_SUM) + offset;
+  endfunction
+
+  function automatic bit limits(longint sum);
+    longint rounded;
+    rounded = floor_div(sum + 65536, 131072);
+    return rounded != saturate(rounded, -2048, 2047);
+  endfunction
+
+  // Split a sum over the two inputs: all in one band or divided between both.
+  task automatic drive_sum(int position, longint sum);
+    longint low_part;
+    case ($urandom_range(0, 2))
+      0: low_part = sum;
+      1: low_part = 0;
+      default: low_part = sum / 2 + longint'($urandom_range(0, 2000)) - 1000;
+    endcase
+    if (low_part > SLICE_MAX || low_part < SLICE_MIN || sum - low_part > SLICE_MAX || sum - low_part < SLICE_MIN)
+      low_part = sum / 2;
+    low_sum[34 * position +: 34] = 34'(low_part);
+    high_sum[34 * position +: 34] = 34'(sum - low_part);
+  endtask
+
   logic [47:0] exp_out [$];
   logic [63:0] exp_snap [$];
   logic        exp_valid [$], exp_marker [$];
+  bit          exp_limited [$];              // valid and limited by sat12
+  bit          exp_clip;
+  bit          driven_rst_n, driven_clear;   // inputs of the latest edge
 
   int errors = 0;
   int checked = 0;
   int saturated = 0;
+  int clip_errors = 0;
+  int clip_sets = 0;
+  int clip_clears = 0;
+  int clip_met = 0;
+  int clip_cover [2][4];                     // limited valid words by side and position
+  int cycle = 0;
   int seed;
 
+  // EXPECTED WORD
+  // The words in the pipeline are lost when reset is sampled. Resets here last at least two cycles, as they
+  // do behind the core reset synchronizer.
+  task automatic expect_word();
+    logic [47:0] eo;
+    logic [63:0] es;
+    logic        ev;
+    bit          limited;
+    ev = rst_n && (low_valid || high_valid);
+    limited = 1'b0;
+    for (int j = 0; j < 4; j++) begin
+      longint s, rounded;
+      s = longint'($signed(low_sum[34 * j +: 34])) + longint'($signed(high_sum[34 * j +: 34]));
+      rounded = floor_div(s + 65536, 131072);
+      eo[12 * j +: 12] = 12'(saturate(rounded, -2048, 2047));
+      es[16 * j +: 16] = 16'(saturate(floor_div(s, 32768), -32768, 32767));
+      if (limits(s)) begin
+        saturated++;
+        limited = 1'b1;
+        if (ev) clip_cover[rounded < 0][j]++;
+      end
+    end
+    if (!ev) begin
+      eo = '0;
+      es = '0;
+    end
+
+    if (!rst_n) begin
+      for (int i = 0; i < exp_valid.size(); i++) begin
+        exp_out[i] = '0;
+        exp_snap[i] = '0;
+        exp_valid[i] = 1'b0;
+        exp_marker[i] = 1'b0;
+      end
+      foreach (exp_limited[i]) exp_limited[i] = 1'b0;
+    end
+
+    exp_out.push_back(eo);
+    exp_snap.push_back(es);
+    exp_valid.push_back(ev);
+    exp_marker.push_back(rst_n && low_valid && low_marker);
+    exp_limited.push_back(ev && limited);
+    driven_rst_n = rst_n;
+    driven_clear = clear;
+  endtask
+
+  // CHECK
+  // A limited word sets the flag from the round stage, on the edge before the one that puts it on out_data, and
+  // a clear sampled on that edge meets the clip. Its limit is therefore taken one edge ahead of its data check.
+  task automatic check_outputs();
+    bit limited;
+    bit was_set;
+    limited = 1'b0;
+    if (exp_valid.size() == LATENCY) begin
+      logic [47:0] eo;
+      logic [63:0] es;
+      logic ev, em;
+      eo = exp_out.pop_front();
+      es = exp_snap.pop_front();
+      ev = exp_valid.pop_front();
+      em = exp_marker.pop_front();
+      if ({out_valid, out_marker, out_data} !== {ev, em, eo}
+          || {snap_valid, snap_marker, snap_data} !== {ev, em, es}) begin
+        if (errors < 10)
+          $error("cycle %0d: got %b %b %h / %h, expected %b %b %h / %h", cycle, out_valid, out_marker, out_data,
+                 snap_data, ev, em, eo, es);
+        errors++;
+      end
+      checked++;
+    end
+    if (exp_limited.size() == LATENCY - 1) limited = exp_limited.pop_front();
+
+    was_set = exp_clip;
+    if (!driven_rst_n) exp_clip = 1'b0;
+    else if (limited) exp_clip = 1'b1;
+    else if (driven_clear) exp_clip = 1'b0;
+    if (!was_set && exp_clip) clip_sets++;
+    if (was_set && !exp_clip && driven_rst_n) clip_clears++;
+    if (driven_rst_n && limited && driven_clear) clip_met++;
+    if (out_clip !== exp_clip) begin
+      if (clip_errors < 10)
+        $error("cycle %0d: out_clip %b, expected %b (clear %b, limited word %b)", cycle, out_clip, exp_clip,
+               driven_clear, limited);
+      clip_errors++;
+    end
+  endtask
+
+  task automatic next_cycle();
+    @(negedge clk);
+    check_outputs();
+    cycle++;
+  endtask
+
+  // one directed word, with the sum at one position and small sums at the others
+  task automatic directed(bit reset_n, bit clear_in, bit valid_l, bit valid_h, int position, longint sum);
+    next_cycle();
+    rst_n = reset_n;
+    clear = clear_in;
+    low_valid = valid_l;
+    high_valid = valid_h;
+    low_marker = $urandom_range(0, 9) == 0;
+    for (int j = 0; j < 4; j++)
+      drive_sum(j, j == position ? sum : small_sum());
+    expect_word();
+  endtask
+
+  task automatic quiet(int count);
+    for (int i = 0; i < count; i++)
+      directed(1'b1, 1'b0, $urandom_range(0, 3) != 0, $urandom_range(0, 1) != 0, -1, 0);
+  endtask
+
+  task automatic clear_flag();
+    quiet(LATENCY);
+    directed(1'b1, 1'b1, 1'b1, 1'b1, -1, 0);
+    quiet(LATENCY + 1);
+  endtask
+
+  task automatic expect_flag(string label, bit value);
+    if (exp_clip != value) begin
+      $error("stimulus: %s leaves the reference flag at %b", label, exp_clip);
+      errors++;
+    end
+  endtask
+
+  function automatic longint clip_sum();
+    return ($urandom_range(0, 1) != 0) ? TOP_SUM + 1 + longint'($urandom_range(0, 1000000)) * 256
+                                       : BOTTOM_SUM - 1 - longint'($urandom_range(0, 1000000)) * 256;
+  endfunction
+
   initial begin
-    if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    void'($urandom(seed));
+    bit quiet_stretch;
+    int reset_left;
+    longint corners [6];
+    // Without +seed the seed given to the simulator is kept.
+    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
+    corners = '{TOP_SUM, TOP_SUM + 1, BOTTOM_SUM, BOTTOM_SUM - 1, MAX_SUM, MIN_SUM};
     rst_n = 1'b0;
+    clear = 1'b0;
     {low_valid, low_marker, high_valid} = '0;
     low_sum = '0;
     high_sum = '0;
+    exp_clip = 1'b0;
+    driven_rst_n = 1'b0;
+    driven_clear = 1'b0;
+    quiet_stretch = 1'b0;
+    reset_left = 3;
 
+    // RANDOM
+    // Quiet stretches keep most words inside the range, so that the flag is seen to rise and clear.
     for (int t = 0; t < CYCLES; t++) begin
-      @(negedge clk);
-
-      // CHECK
-      if (exp_valid.size() == LATENCY) begin
-        logic [47:0] eo;
-        logic [63:0] es;
-        logic ev, em;
-        eo = exp_out.pop_front();
-        es = exp_snap.pop_front();
-        ev = exp_valid.pop_front();
-        em = exp_marker.pop_front();
-        if ({out_valid, out_marker, out_data} !== {ev, em, eo}
-            || {snap_valid, snap_marker, snap_data} !== {ev, em, es}) begin
-          if (errors < 10)
-            $error("cycle %0d: got %b %b %h / %h, expected %b %b %h / %h", t, out_valid, out_marker, out_data,
-                   snap_data, ev, em, eo, es);
-          errors++;
-        end
-        checked++;
-      end
-
-      // STIMULUS
-      rst_n = t >= 3;
+      next_cycle();
+      if (reset_left == 0 && t < CYCLES - 8 && $urandom_range(0, 2499) == 0) reset_left = $urandom_range(2, 4);
+      rst_n = reset_left == 0;
+      if (reset_left > 0) reset_left--;
+      if ($urandom_range(0, 299) == 0) quiet_stretch = !quiet_stretch;
+      clear = $urandom_range(0, 31) == 0;
       low_valid = $urandom_range(0, 3) != 0;
       high_valid = $urandom_range(0, 3) != 0;
       low_marker = $urandom_range(0, 9) == 0;
-      begin
-        logic [47:0] eo;
-        logic [63:0] es;
-        for (int j = 0; j < 4; j++) begin
-          longint l, h, s;
+      for (int j = 0; j < 4; j++) begin
+        if (quiet_stretch) begin
+          drive_sum(j, $urandom_range(0, 39) == 0 ? edge_sum() : small_sum());
+        end else begin
           int kind;
           kind = $urandom_range(0, 3);
-          l = random_sum(kind);
-          h = random_sum(kind);
-          low_sum[34 * j +: 34] = 34'(l);
-          high_sum[34 * j +: 34] = 34'(h);
-          s = l + h;
-          eo[12 * j +: 12] = 12'(saturate(floor_div(s + 65536, 131072), -2048, 2047));
-          es[16 * j +: 16] = 16'(saturate(floor_div(s, 32768), -32768, 32767));
-          if (floor_div(s + 65536, 131072) != saturate(floor_div(s + 65536, 131072), -2048, 2047)) saturated++;
+          low_sum[34 * j +: 34] = 34'(random_sum(kind));
+          high_sum[34 * j +: 34] = 34'(random_sum(kind));
         end
-        if (!(rst_n && (low_valid || high_valid))) begin
-          eo = '0;
-          es = '0;
+      end
+      expect_word();
+    end
+
+    // LIMITS AT EACH POSITION
+    foreach (corners[k])
+      for (int j = 0; j < 4; j++) begin
+        clear_flag();
+        directed(1'b1, 1'b0, (j + k) % 3 != 1, (j + k) % 3 != 0, j, corners[k]);
+        quiet(LATENCY + 1);
+        expect_flag($sformatf("sum %0d at sample %0d", corners[k], j), limits(corners[k]));
+      end
+
+    // INVALID WORDS WITH LARGE SUMS
+    clear_flag();
+    foreach (corners[k])
+      for (int j = 0; j < 4; j++) begin
+        directed(1'b1, 1'b0, 1'b0, 1'b0, j, corners[k]);
+        quiet(1);
+      end
+    for (int side = 0; side < 2; side++) begin
+      next_cycle();
+      rst_n = 1'b1;
+      clear = 1'b0;
+      {low_valid, high_valid} = 2'b00;
+      low_sum = {4{34'(side != 0 ? SLICE_MIN : SLICE_MAX)}};
+      high_sum = low_sum;
+      expect_word();
+    end
+    quiet(LATENCY + 1);
+    expect_flag("invalid words", 1'b0);
+
+    // CLEAR ALONE
+    directed(1'b1, 1'b0, 1'b1, 1'b0, $urandom_range(0, 3), MAX_SUM);
+    quiet(LATENCY + 1);
+    clear_flag();
+    expect_flag("clear after a clip", 1'b0);
+    clear_flag();
+    expect_flag("clear of a clear flag", 1'b0);
+
+    // CLEAR NEAR A CLIP
+    // A clipped word enters in cycle 2 of each case and the clear comes in one cycle from 0 to 6, with the flag
+    // clear or set beforehand. The word sets the flag on the edge of cycle 3, and a clear up to then leaves it set.
+    for (int set_before = 0; set_before < 2; set_before++)
+      for (int start = 0; start < 7; start++) begin
+        clear_flag();
+        if (set_before != 0) begin
+          directed(1'b1, 1'b0, 1'b1, 1'b1, $urandom_range(0, 3), clip_sum());
+          quiet(LATENCY + 1);
         end
-        exp_out.push_back(eo);
-        exp_snap.push_back(es);
-        exp_valid.push_back(rst_n && (low_valid || high_valid));
-        exp_marker.push_back(rst_n && low_valid && low_marker);
+        for (int i = 0; i < 7; i++)
+          directed(1'b1, i == start, 1'b1, $urandom_range(0, 1) != 0, i == 2 ? $urandom_range(0, 3) : -1, clip_sum());
+        quiet(LATENCY + 1);
+        expect_flag($sformatf("clear in cycle %0d", start), start <= 2 + LATENCY - 2);
       end
+
+    // clear held through a clip
+    directed(1'b1, 1'b0, 1'b1, 1'b1, 0, MAX_SUM);
+    for (int i = 0; i < 8; i++)
+      directed(1'b1, 1'b1, 1'b0, 1'b1, i == 2 ? 3 : -1, MIN_SUM);
+    expect_flag("clear held through a clip", 1'b0);
+
+    // RESET
+    // With the flag set, a clipped word enters in cycle 2 of each case and a two-cycle reset, with a clear in its
+    // first cycle, starts in one cycle from 0 to 5. Only the reset that starts in cycle 0 ends before the word, so
+    // the flag ends set in that case alone.
+    for (int start = 0; start < 6; start++) begin
+      directed(1'b1, 1'b0, 1'b1, 1'b1, 1, MIN_SUM);
+      quiet(LATENCY + 1);
+      for (int i = 0; i < 8; i++)
+        directed(i < start || i > start + 1, i == start, 1'b1, 1'b1, i == 2 ? $urandom_range(0, 3) : -1, clip_sum());
+      quiet(LATENCY + 1);
+      expect_flag($sformatf("reset in cycle %0d", start), start == 0);
     end
 
     $display("brc_merge_tb: %0d words checked (%0d samples saturated), %0d errors", checked, saturated, errors);
-    if (errors != 0) $error("brc_merge_tb FAILED");
+    $display("brc_merge_tb: out_clip set %0d times, cleared %0d times, %0d clears met by a clip, %0d errors",
+             clip_sets, clip_clears, clip_met, clip_errors);
+    for (int side = 0; side < 2; side++)
+      for (int j = 0; j < 4; j++)
+        if (clip_cover[side][j] == 0) begin
+          $error("no %s clip at sample %0d", side != 0 ? "negative" : "positive", j);
+          errors++;
+        end
+    if (errors != 0 || clip_errors != 0) $error("brc_merge_tb FAILED");
     else $display("brc_merge_tb PASSED");
     $finish;
   end
