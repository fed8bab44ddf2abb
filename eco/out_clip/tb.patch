diff -ruN a/tb/loughrea_brc_tb.sv b/tb/loughrea_brc_tb.sv
--- a/tb/loughrea_brc_tb.sv
+++ b/tb/loughrea_brc_tb.sv
@@ -234,8 +234,81 @@
   int case_first_valid;
   int case_mismatches;
 
+  // LEVEL PATTERN
+  // A DC level and a tone near the crossover (1.4 GHz on band A, 1.6 GHz on band B), each ramped
+  // linearly between key words. Keys are only added for words not yet driven, because the model
+  // reads the samples again when it resamples them.
+  longint level_from [2];
+  longint key_word [2][$];
+  real key_dc [2][$];
+  real key_tone [2][$];
+
+  function automatic real key_value(input int band, input real word, input bit tone);
+    int last;
+    real share;
+    last = key_word[band].size() - 1;
+    if (word >= real'(key_word[band][last]))
+      return tone ? key_tone[band][last] : key_dc[band][last];
+    for (int index = last - 1; index >= 0; index--)
+      if (word >= real'(key_word[band][index])) begin
+        share = (word - real'(key_word[band][index])) / real'(key_word[band][index + 1] - key_word[band][index]);
+        if (tone)
+          return key_tone[band][index] + share * (key_tone[band][index + 1] - key_tone[band][index]);
+        return key_dc[band][index] + share * (key_dc[band][index + 1] - key_dc[band][index]);
+      end
+    return tone ? key_tone[band][0] : key_dc[band][0];
+  endfunction
+
+  function automatic int level_sample(input int band, input longint word, input int lane);
+    real position;
+    real turns;
+    real value;
+    position = real'(word) + real'(lane) / 8.0;
+    turns = (band == 0) ? real'((8 * word + lane) * 7 % 22) / 22.0 : real'((8 * word + lane) * 16 % 41) / 41.0;
+    value = key_value(band, position, 1'b0) + key_value(band, position, 1'b1) * $cos(6.283185307179586 * turns);
+    if (value >= 511.0)
+      return 511;
+    if (value <= -512.0)
+      return -512;
+    return int'(value);
+  endfunction
+
+  // Ramp from the level in force to a new one over a number of words, from a word on.
+  task automatic set_level_at(input int band, input longint from_word, input real dc, input real tone, input int ramp_words);
+    longint word;
+    real dc_now;
+    real tone_now;
+    if (level_from[band] < 0) begin
+      level_from[band] = words_sent[band] + 4;
+      key_word[band].push_back(level_from[band]);
+      key_dc[band].push_back(0.0);
+      key_tone[band].push_back(0.0);
+    end
+    word = from_word;
+    if (word < words_sent[band] + 4) begin
+      fail($sformatf("band %0d level change at word %0d, already driven", band, from_word));
+      return;
+    end
+    if (word < key_word[band][$])
+      word = key_word[band][$];
+    dc_now = key_value(band, real'(word), 1'b0);
+    tone_now = key_value(band, real'(word), 1'b1);
+    key_word[band].push_back(word);
+    key_dc[band].push_back(dc_now);
+    key_tone[band].push_back(tone_now);
+    key_word[band].push_back(word + (ramp_words < 1 ? 1 : ramp_words));
+    key_dc[band].push_back(dc);
+    key_tone[band].push_back(tone);
+  endtask
+
+  task automatic set_level(input int band, input real dc, input real tone, input int ramp_words);
+    set_level_at(band, words_sent[band] + 4, dc, tone, ramp_words);
+  endtask
+
   function automatic int band_data(input int band, input longint word, input int lane);
     longint index;
+    if (level_from[band] >= 0 && word >= level_from[band])
+      return level_sample(band, word, lane);
     if (!use_cases)
       return adc_sample(band, word, lane);
     index = (word >= CASE_FIRST[band]) ? word - CASE_FIRST[band] : word;
@@ -353,6 +426,8 @@
   bit ring_read_live;
   logic [7:0] ring_byte2;
   int tx_packet;
+  int control_cycle;                  // core cycle and ring edge of the last write that sets APPLY_REQ
+  int control_ring;
 
   bit hist_valid [64];
   logic [7:0] hist_expect [64];
@@ -430,6 +505,10 @@
           end
           if (ring_served && ring_is_write && ring_address <= LAST_CONFIG)
             ring_regs[ring_address] = {ring_byte2, ring_in_data} & field_mask(ring_address);
+          if (ring_served && ring_is_write && ring_address == REG_CONTROL && ring_in_data[0]) begin
+            control_cycle = cycle;
+            control_ring = ring_cycle;
+          end
         end
       endcase
       hist_address[slot] = ring_address;
@@ -714,6 +793,10 @@
   bit expect_valid;
   bit expect_marker;
   logic [47:0] expect_data;
+  bit ref_clip [MAX_EDGES];           // a valid word that sat12 limits
+  bit ref_idle_clip [MAX_EDGES];      // a sum beyond the limits in a cycle with no valid word
+  int ref_high [MAX_EDGES];           // rounded extremes of a valid word
+  int ref_low [MAX_EDGES];
 
   task automatic crossover(input int t);
     int source;
@@ -723,6 +806,7 @@
     longint low;
     longint high;
     longint sum;
+    longint rounded;
     logic [23:0] theta;
     expect_valid = 1'b0;
     expect_marker = 1'b0;
@@ -756,6 +840,10 @@
     end
 
     // complementary filters and merge
+    ref_clip[t] = 1'b0;
+    ref_idle_clip[t] = 1'b0;
+    ref_high[t] = -(1 << 30);
+    ref_low[t] = 1 << 30;
     for (int sample = 0; sample < 4; sample++) begin
       low = 0;
       high = 0;
@@ -772,8 +860,22 @@
       sum = low + high;
       merged_sum[t][sample] = sum;
       expect_data[12 * sample +: 12] = 12'(saturate((sum + 65536) >>> 17, 12));
+      rounded = (sum + 65536) >>> 17;
+      if (rounded > 2047 || rounded < -2048)
+        ref_idle_clip[t] = 1'b1;
+      if (rounded > ref_high[t])
+        ref_high[t] = int'(rounded);
+      if (rounded < ref_low[t])
+        ref_low[t] = int'(rounded);
     end
     expect_valid = cross_valid_a[t] || cross_valid_b[t];
+    if (expect_valid) begin
+      ref_clip[t] = ref_idle_clip[t];
+      ref_idle_clip[t] = 1'b0;
+    end else begin
+      ref_high[t] = 0;
+      ref_low[t] = 0;
+    end
     expect_marker = cross_marker[t];
     cross_done = t;
   endtask
@@ -808,6 +910,8 @@
   end
 
   // OUTPUT CHECK
+  logic port_valid [MAX_EDGES];
+  logic [47:0] port_data [MAX_EDGES];
   int reset_low_from;
   int reset_low_to;
   int marker_latencies [$];
@@ -865,6 +969,9 @@
         end
       end
 
+      port_valid[cycle] = out_valid;
+      port_data[cycle] = out_data;
+
       // throughput and marker latency
       if (cycle >= window_start && cycle < window_end && out_valid === 1'b1)
         valid_count++;
@@ -1658,6 +1765,325 @@
     end
   endtask
 
+  // OUTPUT CLIP FLAG
+  localparam real CLIP_TONE_BELOW = 423.25;  // tone level of both bands that peaks at 2047
+  localparam real CLIP_OFFSET_BELOW = -108.65; // band A offset that takes the trough to -2048
+
+  task automatic check_clip(input string label, input bit expected);
+    logic [15:0] status;
+    read_status(status);
+    $display("NOTE %s: OUT_CLIP %b", label, status[13]);
+    if (status[13] !== expected)
+      fail($sformatf("%s: OUT_CLIP %b, expected %b", label, status[13], expected));
+  endtask
+
+  // reference over the words that reach the pins in a range of cycles
+  function automatic int ref_clips(input int first, input int last, input bit idle);
+    int count;
+    count = 0;
+    for (int t = first - latency; t <= last - latency; t++)
+      if (t >= 0 && t < MAX_EDGES && (idle ? ref_idle_clip[t] : ref_clip[t]))
+        count++;
+    return count;
+  endfunction
+
+  function automatic int ref_high_in(input int first, input int last);
+    int high;
+    high = 0;
+    for (int t = first - latency; t <= last - latency; t++)
+      if (t >= 0 && t < MAX_EDGES && ref_high[t] > high)
+        high = ref_high[t];
+    return high;
+  endfunction
+
+  function automatic int ref_low_in(input int first, input int last);
+    int low;
+    low = 0;
+    for (int t = first - latency; t <= last - latency; t++)
+      if (t >= 0 && t < MAX_EDGES && ref_low[t] < low)
+        low = ref_low[t];
+    return low;
+  endfunction
+
+  // Band A alone, its delay switched between two settings from cycle switch_edge on.
+  function automatic longint band_a_sum(input int t, input int sample, input int switch_edge, input int delay_old, input int delay_new);
+    longint sum;
+    int n;
+    int source;
+    sum = 0;
+    for (int tap = 0; tap < 11; tap++) begin
+      n = 4 * t + sample - tap;
+      source = (n >>> 2) - ((n >>> 2) < switch_edge ? delay_old : delay_new);
+      if (n >= 0 && source >= model_floor && source >= 0 && res_valid[0][source])
+        sum += longint'(XOVER_TAPS[tap]) * res_y[0][source][n & 3];
+    end
+    return sum;
+  endfunction
+
+  function automatic bit band_a_valid(input int t, input int switch_edge, input int delay_old, input int delay_new);
+    int source;
+    source = t - (t < switch_edge ? delay_old : delay_new);
+    return source >= model_floor && source >= 0 && res_valid[0][source];
+  endfunction
+
+  function automatic bit band_a_clips(input int t, input int switch_edge, input int delay_old, input int delay_new);
+    longint rounded;
+    if (!band_a_valid(t, switch_edge, delay_old, delay_new))
+      return 1'b0;
+    for (int sample = 0; sample < 4; sample++) begin
+      rounded = (band_a_sum(t, sample, switch_edge, delay_old, delay_new) + 65536) >>> 17;
+      if (rounded > 2047 || rounded < -2048)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic bit band_a_matches(input int t, input int switch_edge, input int delay_old, input int delay_new);
+    logic [47:0] data;
+    bit valid;
+    valid = band_a_valid(t, switch_edge, delay_old, delay_new);
+    data = '0;
+    if (valid)
+      for (int sample = 0; sample < 4; sample++)
+        data[12 * sample +: 12] = 12'(saturate((band_a_sum(t, sample, switch_edge, delay_old, delay_new) + 65536) >>> 17, 12));
+    return port_valid[t + latency] === valid && port_data[t + latency] === data;
+  endfunction
+
+  // The load cycle is seen at the pins as the first word taken through the new delay. Every switch
+  // cycle in the window is tried, and exactly one must explain all the words around it.
+  function automatic int find_switch(input int first, input int last, input int delay_old, input int delay_new);
+    int found;
+    bit all_match;
+    found = -1;
+    for (int switch_edge = first; switch_edge <= last; switch_edge++) begin
+      all_match = 1'b1;
+      for (int t = first - 4; t <= last + 4; t++)
+        if (!band_a_matches(t, switch_edge, delay_old, delay_new))
+          all_match = 1'b0;
+      if (all_match && found >= 0)
+        return -2;
+      if (all_match)
+        found = switch_edge;
+    end
+    return found;
+  endfunction
+
+  task automatic test_out_clip();
+    logic [15:0] value;
+    int mark;
+    int packet;
+    int late_packet;
+    int switch_edge;
+    int predicted;
+    int load_offset;
+    int parity;
+    int idle;
+    int last_clip;
+    longint sample_index;
+    longint step_word;
+
+    // BAND A ALONE
+    // Band B is held in reset, so band A's stop leaves no valid word.
+    set_level(0, 0.0, 0.0, 1);
+    set_level(1, 0.0, 0.0, 1);
+    band_reset_assert(1);
+    if (outputs_defined) begin
+      wait_counter(70);
+      core_reset_assert();
+      wait_cycles(4);
+      core_reset_release();
+    end else begin
+      bring_up(30);
+    end
+    wait_running(600);
+    wait_cycles(50);
+    check_clip("band A at zero", 1'b0);
+
+    // DC -511 rounds to -2045 and -512 to -2049; ramps keep the filters from overshooting
+    mark = cycle;
+    set_level(0, -511.0, 0.0, 48);
+    wait_cycles(400);
+    check_clip("band A at -511", 1'b0);
+    if (ref_clips(mark, cycle, 1'b0) != 0 || ref_low_in(mark, cycle) > -2040)
+      fail($sformatf("stimulus: band A at -511 reaches %0d", ref_low_in(mark, cycle)));
+
+    // the filter tail after a stop reaches 1.08 times the level, in cycles with out_valid low
+    mark = cycle;
+    band_reset_assert(0);
+    wait_cycles(100);
+    read_status(value);
+    $display("NOTE band A stopped at -511: STATUS %h", value);
+    if (value[13:12] !== 2'b00)
+      fail($sformatf("band A stopped at -511: OUT_CLIP %b, OUT_VALID %b, expected 0 0", value[13], value[12]));
+    if (ref_clips(mark, cycle, 1'b1) == 0)
+      fail("stimulus: no sum beyond the limits while out_valid is low");
+    set_level(0, 0.0, 0.0, 1);
+    band_reset_release_at_edge(0, 3);
+    wait_running(600);
+    wait_cycles(50);
+
+    mark = cycle;
+    set_level(0, -512.0, 0.0, 48);
+    wait_cycles(400);
+    check_clip("band A at -512", 1'b1);
+    if (ref_clips(mark, cycle, 1'b0) == 0)
+      fail("stimulus: band A at -512 does not clip");
+
+    // later clean traffic leaves the flag set, and a load clears it
+    set_level(0, -400.0, 0.0, 48);
+    wait_cycles(200);
+    mark = cycle;
+    wait_cycles(200);
+    check_clip("band A back at -400", 1'b1);
+    if (ref_clips(mark, cycle, 1'b0) != 0)
+      fail("stimulus: band A at -400 clips");
+    apply_config(1'b0);
+    check_clip("after a load", 1'b0);
+
+    // BOTH BANDS NEAR THE CROSSOVER
+    // 1.4 GHz on band A and 1.6 GHz on band B, each about 0.6 through its filter, so that the sum
+    // of two full-scale tones goes past the output range.
+    set_level(0, 0.0, 0.0, 48);
+    band_reset_release_at_edge(1, 3);
+    wait_cycles(300);
+    // the lower levels reach 2047 and then -2048 exactly, which are not limited
+    mark = cycle;
+    set_level(0, 0.0, CLIP_TONE_BELOW, 64);
+    set_level(1, 0.0, CLIP_TONE_BELOW, 64);
+    wait_cycles(550);
+    $display("NOTE both bands at the lower level: %0d to %0d", ref_low_in(mark, cycle), ref_high_in(mark, cycle));
+    if (ref_clips(mark, cycle, 1'b0) != 0 || ref_high_in(mark, cycle) != 2047)
+      fail($sformatf("stimulus: both bands at the lower level peak at %0d", ref_high_in(mark, cycle)));
+    mark = cycle;
+    set_level(0, CLIP_OFFSET_BELOW, CLIP_TONE_BELOW, 32);
+    wait_cycles(300);
+    check_clip("both bands at the lower level", 1'b0);
+    $display("NOTE band A offset to %0.0f: %0d to %0d", CLIP_OFFSET_BELOW, ref_low_in(mark, cycle), ref_high_in(mark, cycle));
+    if (ref_clips(mark, cycle, 1'b0) != 0 || ref_low_in(mark, cycle) != -2048)
+      fail($sformatf("stimulus: band A offset to %0.0f reaches %0d", CLIP_OFFSET_BELOW, ref_low_in(mark, cycle)));
+    mark = cycle;
+    set_level(0, 0.0, 511.0, 16);
+    set_level(1, 0.0, 511.0, 16);
+    wait_cycles(300);
+    check_clip("both bands at full scale", 1'b1);
+    if (ref_clips(mark, cycle, 1'b0) == 0)
+      fail("stimulus: both bands at full scale do not clip");
+
+    // CLIP AND LOAD IN ONE CYCLE
+    // Band A alone at -512 with its delay going from 64 to 0 at the load: the words before the
+    // load come from the clipping level 64 cycles back and those from the load on from a zero
+    // level, so the last clipped word is the one of the load cycle. The load cycle is taken from
+    // the pins (the first word through the new delay). A first load, from 0 to 64 during a ramp,
+    // gives the cycles from the ring edge that takes the CONTROL write to the load; the ring and
+    // core edges repeat every two ring cycles, so the second load is placed on the same ring phase.
+    band_reset_assert(1);
+    set_level(0, -300.0, 0.0, 32);
+    wait_cycles(200);
+    set_level(0, -512.0, 0.0, 120);
+    wait_cycles(60);
+    ring_write(REG_A_DELAY, 16'd64);
+    apply_config(1'b1);
+    switch_edge = find_switch(control_cycle - 4, control_cycle + 40, 0, 64);
+    if (switch_edge < 0)
+      fail($sformatf("delay change to 64 not found at the pins (%0d)", switch_edge));
+    load_offset = switch_edge - control_cycle;
+    parity = control_ring % 2;
+    $display("NOTE load %0d core cycles after the ring edge of the CONTROL write", load_offset);
+    wait_cycles(200);
+
+    ring_write(REG_A_DELAY, 16'd0);
+    @(negedge ring_clk);
+    idle = ((ring_cycle + 6 + 5) % 2 == parity) ? 6 : 7;
+    predicted = edge_at_or_before(2300 + longint'(ring_cycle + idle + 4) * RING_PERIOD) + load_offset;
+    sample_index = position[0] + (longint'(predicted - 30 - cycle) * 352) / 100;
+    step_word = start_word[0] + (sample_index >>> 3);
+    set_level_at(0, step_word, 0.0, 0.0, 1);
+    ring_idle(idle);
+    apply_config(1'b1);
+    switch_edge = find_switch(predicted - 20, predicted + 20, 64, 0);
+    $display("NOTE clip and load: load predicted on cycle %0d, seen on %0d", predicted, switch_edge);
+    if (switch_edge != predicted)
+      fail($sformatf("delay change to 0 seen on cycle %0d, predicted %0d", switch_edge, predicted));
+    last_clip = -1;
+    for (int t = switch_edge - 80; t <= switch_edge + 20; t++)
+      if (band_a_clips(t, switch_edge, 64, 0))
+        last_clip = t;
+    if (last_clip != switch_edge || !band_a_clips(switch_edge - 70, switch_edge, 64, 0))
+      fail($sformatf("stimulus: last clipped word on cycle %0d, load on %0d", last_clip, switch_edge));
+    check_clip("clip in the load cycle", 1'b1);
+
+    // CORE RESET
+    // Reset 2 ns after a ring edge: the read whose byte 1 comes 40 ns after that edge is the first
+    // that is at least three ring cycles after the reset.
+    @(posedge ring_clk);
+    #(2000);
+    core_reset_assert();
+    repeat (2) @(posedge ring_clk);
+    ring_send(OWN_ID, 1'b0, 1'b0, REG_STATUS, 16'h0000, 4, packet);
+    ring_idle(1);
+    ring_wait(packet, value);
+    $display("NOTE first read after the core reset: OUT_CLIP %b", value[13]);
+    if (value[13] !== 1'b0)
+      fail("OUT_CLIP set three ring cycles after a core reset");
+    wait_counter(70);
+    core_reset_release();
+    wait_running(600);
+    wait_cycles(50);
+    check_clip("after the core reset", 1'b0);
+
+    // RING AND BAND RESETS
+    set_level(0, -512.0, 0.0, 48);
+    wait_cycles(300);
+    check_clip("band A at -512 again", 1'b1);
+    set_level(0, -400.0, 0.0, 48);
+    wait_cycles(300);
+    @(negedge ring_clk);
+    #(1000);
+    rst_ring_n = 1'b0;
+    repeat (2) @(posedge ring_clk);
+    #(1000);
+    rst_ring_n = 1'b1;
+    repeat (2) @(posedge ring_clk);
+    check_clip("first read after a ring reset", 1'b1);
+    wait_cycles(100);
+    check_clip("after a ring reset", 1'b1);
+    band_reset_assert(0);
+    wait_cycles(100);
+    check_clip("band A in reset", 1'b1);
+    set_level(0, 0.0, 0.0, 1);
+    band_reset_release_at_edge(0, 3);
+    wait_running(600);
+    wait_cycles(100);
+    check_clip("band A restarted", 1'b1);
+
+    // A read whose byte 1 comes on the first ring edge after a core reset still sees the flag
+    // through the synchronizer, and the next read sees it cleared.
+    @(negedge ring_clk);
+    fork
+      ring_send(OWN_ID, 1'b0, 1'b0, REG_STATUS, 16'h0000, 4, packet);
+      begin
+        @(negedge ring_clk);
+        @(posedge ring_clk);
+        #(2000);
+        core_reset_assert();
+      end
+    join
+    ring_send(OWN_ID, 1'b0, 1'b0, REG_STATUS, 16'h0000, 4, late_packet);
+    ring_idle(1);
+    ring_wait(packet, value);
+    $display("NOTE read with byte 1 on the first ring edge after a core reset: OUT_CLIP %b", value[13]);
+    if (value[13] !== 1'b1)
+      fail("OUT_CLIP already clear on the first ring edge after a core reset");
+    ring_wait(late_packet, value);
+    $display("NOTE read with byte 1 on the fifth ring edge after a core reset: OUT_CLIP %b", value[13]);
+    if (value[13] !== 1'b0)
+      fail("OUT_CLIP set five ring cycles after a core reset");
+    wait_counter(70);
+    core_reset_release();
+    wait_running(600);
+    wait_cycles(50);
+  endtask
+
   // WATCHDOG
   initial begin
     wait (setup_done);
@@ -1668,6 +2094,9 @@
   end
 
   // MAIN
+  string test_list [$];
+  int list_start;
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1717,6 +2146,7 @@
       stop_edge[band] = MAX_EDGES;
       start_edge[band] = MAX_EDGES;
       repeat_failed[band] = 1'b0;
+      level_from[band] = -1;
     end
     ring_regs_reset();
     for (int address = 0; address <= LAST_CONFIG; address++)
@@ -1776,21 +2206,31 @@
     band_reset_held[1] = 1'b0;
     repeat (3) @(posedge ring_clk);
 
-    case (test_name)
-      "workload": test_workload();
-      "ring": test_ring();
-      "apply": test_apply();
-      "delay": test_delay();
-      "snapshot": test_snapshot();
-      "resets": test_resets();
-      "domain_resets": test_domain_resets();
-      "buffer_faults": test_buffer_faults();
-      "rates": test_rates();
-      "offset": test_offset();
-      "arm_near": test_arm_near();
-      "cases": test_cases();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // a comma list runs its tests in order in one simulation
+    test_list = {};
+    list_start = 0;
+    for (int index = 0; index <= test_name.len(); index++)
+      if (index == test_name.len() || test_name[index] == ",") begin
+        test_list.push_back(test_name.substr(list_start, index - 1));
+        list_start = index + 1;
+      end
+    foreach (test_list[index])
+      case (test_list[index])
+        "workload": test_workload();
+        "ring": test_ring();
+        "apply": test_apply();
+        "delay": test_delay();
+        "snapshot": test_snapshot();
+        "resets": test_resets();
+        "domain_resets": test_domain_resets();
+        "buffer_faults": test_buffer_faults();
+        "rates": test_rates();
+        "offset": test_offset();
+        "arm_near": test_arm_near();
+        "cases": test_cases();
+        "out_clip": test_out_clip();
+        default: fail($sformatf("unknown test %s", test_list[index]));
+      endcase
 
     $display("NOTE %s: %0d core cycles, %0d valid words compared, %0d errors", test_name, cycle, compared_count, error_count);
     $display("FIGURE cycles %0d", cycle);
