diff --git a/tb/loughrea_brc_tb.sv b/tb/loughrea_brc_tb.sv
index b59750b..69a2519 100644
--- a/tb/loughrea_brc_tb.sv
+++ b/tb/loughrea_brc_tb.sv
@@ -4,7 +4,7 @@ module loughrea_brc_tb;
 
   import brc_ref_pkg::*;
 
-  localparam int MAX_EDGES = 32768;
+  localparam int MAX_EDGES = 65536;
   localparam int MAX_WORDS = 8192;
   localparam int MAX_PACKETS = 1024;
   localparam logic [1:0] OWN_ID = 2'd1;
@@ -22,6 +22,8 @@ module loughrea_brc_tb;
   localparam int GRADE_WINDOW = 22000;        // steady window, 200 timebase periods
   localparam int GRADE_CASE_WORDS = 1024;     // case words per band, enough for CASE_CYCLES output cycles
   localparam longint GRADE_WATCHDOG_PS = 24_000_000;
+  localparam int GRADE_DELAY = 2;             // smallest delay that reads the delay RAMs
+  localparam int GRADE_DELAY_WINDOW = 22000;  // as the grade's, for power
 
   // REGISTER ADDRESSES
   localparam logic [11:0] REG_ID = 12'h000;
@@ -517,6 +519,9 @@ module loughrea_brc_tb;
   int tx_packet;
   int control_cycle;                  // core cycle and ring edge of the last write that sets APPLY_REQ
   int control_ring;
+  bit ring_dropped;                   // WRITE_DROPPED
+  int ack_low_from;                   // ring edges on which a test holds APPLY_ACK low under the request
+  int ack_low_to;
 
   bit hist_valid [64];
   logic [7:0] hist_expect [64];
@@ -525,6 +530,7 @@ module loughrea_brc_tb;
   int hist_index [64];
   logic [11:0] hist_address [64];
   bit hist_reset [64];
+  logic [7:0] hist_known [64];        // bits of a live byte that the model knows
 
   logic [15:0] response [MAX_PACKETS];
   bit response_done [MAX_PACKETS];
@@ -533,6 +539,7 @@ module loughrea_brc_tb;
   task automatic ring_regs_reset();
     for (int address = 0; address <= LAST_CONFIG; address++)
       ring_regs[address] = reset_value(12'(address));
+    ring_dropped = 1'b0;
   endtask
 
   function automatic logic [15:0] ring_register_value(input logic [11:0] address);
@@ -540,9 +547,17 @@ module loughrea_brc_tb;
       return 16'h5B2C;
     if (address <= LAST_CONFIG && field_mask(address) != 0)
       return ring_regs[address];
+    if (address == REG_STATUS)
+      return {1'b0, ring_dropped, 14'h0000};
     return 16'h0000;
   endfunction
 
+  // a field write inside the load window stores nothing
+  function automatic bit write_held(input logic [11:0] address);
+    return address >= REG_A_STEP_INT && address <= REG_NCO_PHASE && ring_regs[REG_CONTROL][0] &&
+           ring_cycle >= ack_low_from && ring_cycle < ack_low_to;
+  endfunction
+
   always @(posedge ring_clk) begin
     int slot;
     ring_cycle++;
@@ -552,6 +567,7 @@ module loughrea_brc_tb;
     hist_expect[slot] = 8'h00;
     hist_packet[slot] = -1;
     hist_index[slot] = -1;
+    hist_known[slot] = 8'h00;
     if (rst_ring_n !== 1'b1)
       ring_high_edges = 0;
     else if (ring_high_edges < 3)
@@ -586,14 +602,20 @@ module loughrea_brc_tb;
             hist_expect[slot] = ring_read_value[15:8];
             hist_live[slot] = ring_read_live;
           end
+          if (ring_served && !ring_is_write && ring_address == REG_STATUS)
+            hist_known[slot] = 8'hC0;
         end
         default: begin
           if (ring_served && !ring_is_write) begin
             hist_expect[slot] = ring_read_value[7:0];
             hist_live[slot] = ring_read_live;
           end
-          if (ring_served && ring_is_write && ring_address <= LAST_CONFIG)
+          if (ring_served && ring_is_write && ring_address <= LAST_CONFIG && !write_held(ring_address))
             ring_regs[ring_address] = {ring_byte2, ring_in_data} & field_mask(ring_address);
+          if (ring_served && ring_is_write && write_held(ring_address))
+            ring_dropped = 1'b1;
+          if (ring_served && ring_is_write && ring_address == REG_CONTROL && ring_in_data[2])
+            ring_dropped = 1'b0;
           if (ring_served && ring_is_write && ring_address == REG_CONTROL && ring_in_data[0]) begin
             control_cycle = cycle;
             control_ring = ring_cycle;
@@ -625,6 +647,9 @@ module loughrea_brc_tb;
       end else begin
         if (!hist_live[slot] && ring_out_data !== hist_expect[slot])
           fail($sformatf("ring byte %0d of packet %0d (address %h): expected %h, got %h", hist_index[slot], packet, hist_address[slot], hist_expect[slot], ring_out_data));
+        if (hist_live[slot] && ((ring_out_data ^ hist_expect[slot]) & hist_known[slot]) != 8'h00)
+          fail($sformatf("ring byte %0d of packet %0d (address %h): bits %h are %h, expected %h", hist_index[slot], packet, hist_address[slot],
+                         hist_known[slot], ring_out_data & hist_known[slot], hist_expect[slot] & hist_known[slot]));
         if (packet >= 0) begin
           if (hist_index[slot] == 2)
             response[packet % MAX_PACKETS][15:8] = ring_out_data;
@@ -1131,9 +1156,15 @@ module loughrea_brc_tb;
   end
 
   // RATE PLANS
-  // The grade test runs the core on the 5.5 GS/s grid, every other test on the 5.0 GS/s grid.
+  // The grade tests run the core on the 5.5 GS/s grid, every other test on the 5.0 GS/s grid.
+  function automatic bit at_grade(input string name);
+    if (name == "grade" || name == "grade_delay")
+      return 1'b1;
+    return name.len() > 9 && name.substr(name.len() - 9, name.len() - 1) == "_at_grade";
+  endfunction
+
   task automatic rate_plan(input string name, output longint num, output longint den);
-    if (name == "grade") begin
+    if (at_grade(name)) begin
       num = GRADE_NUM;
       den = GRADE_DEN;
     end else begin
@@ -1324,6 +1355,77 @@ module loughrea_brc_tb;
       fail($sformatf("%s: STATUS %h, expected %h under mask %h", label, status, expected, mask));
   endtask
 
+  // RATES OF A TEST
+  // A test at the grade's rates, or one that follows another test in the run, starts with every
+  // domain in reset and the clocks and model set afresh, as grade does. A 5.0 GS/s test that opens
+  // the run starts as it always has.
+  task automatic start_rates(input bit grade);
+    int origin_edge;
+    longint num;
+    longint den;
+    if (!grade && !outputs_defined)
+      return;
+    rate_plan(grade ? "grade" : "", num, den);
+
+    // every domain in reset
+    if (rst_core_n === 1'b1)
+      core_reset_assert();
+    band_reset_assert(0);
+    band_reset_assert(1);
+    @(negedge ring_clk);
+    #(1000);
+    rst_ring_n = 1'b0;
+
+    // clocks and model
+    @(negedge core_clk);
+    set_core_period(num, den, origin_edge);
+    init_model_state();
+    watchdog_end = $time + WATCHDOG_PS;
+    sync_period = grade ? GRADE_PERIOD : SYNC_PERIOD;
+    sync_origin = origin_edge;
+    reset_low_from = cycle + 1;
+
+    // The level pattern's tones repeat every 11 words of band A and 41 of band B. Each band's new
+    // first word is put on a multiple of these, so tuned levels peak alike after every restart.
+    while ((words_sent[0] + 2) % 11 != 0)
+      @(negedge fclk_a);
+    rephase_fclk(0, 80000, 44, 44, 16300);
+    while ((words_sent[1] + 2) % 41 != 0)
+      @(negedge fclk_b);
+    rephase_fclk(1, 80000, 41, 41, 20150);
+    note($sformatf("core_clk at %0d/%0d ps from edge %0d", num, den, origin_edge));
+
+    // ring and the grade's configuration
+    repeat (2) @(posedge ring_clk);
+    @(negedge ring_clk);
+    #(1000);
+    rst_ring_n = 1'b1;
+    repeat (3) @(posedge ring_clk);
+    if (grade)
+      write_grade_config();
+    rst_a_n = 1'b1;
+    rst_b_n = 1'b1;
+    band_reset_held[0] = 1'b0;
+    band_reset_held[1] = 1'b0;
+  endtask
+
+  // A ring reset returns these fields to the 5.0 GS/s values, so a grade test writes them again
+  // after one, before the next load.
+  task automatic write_grade_config();
+    ring_write(REG_A_STEP_INT, 16'd3);
+    ring_write(REG_A_STEP_INT + 12'd1, 16'h3333);
+    ring_write(REG_A_STEP_INT + 12'd2, 16'h3333);
+    ring_write(REG_A_STEP_INT + 12'd3, 16'd5);
+    ring_write(REG_A_STEP_INT + 12'd4, 16'd1);
+    ring_write(REG_B_STEP_INT, 16'd2);
+    ring_write(REG_B_STEP_INT + 12'd1, 16'hFB58);
+    ring_write(REG_B_STEP_INT + 12'd2, 16'h6FB5);
+    ring_write(REG_B_STEP_INT + 12'd3, 16'd55);
+    ring_write(REG_B_STEP_INT + 12'd4, 16'd29);
+    ring_write(REG_TB_PERIOD, 16'(GRADE_PERIOD));
+    ring_write(REG_TB_RELEASE, 16'(GRADE_RELEASE));
+  endtask
+
   // WORKLOAD
   task automatic fill_levels(input string label, output int low_a, output int high_a, output int low_b, output int high_b);
     logic [11:0] addresses [$];
@@ -1475,6 +1577,535 @@ module loughrea_brc_tb;
     wait_cycles(50);
   endtask
 
+  // LOAD WINDOW
+  // Every window held by a core reset opens and closes HOLD_OFFSET after ring edges of one phase to the core
+  // clock, so the synchronized acknowledge moves on the same ring edges each time. Its edges are found with
+  // STATUS reads in some resets and tried with writes in others.
+  localparam longint HOLD_OFFSET = 2300;      // at least 200 ps from every core edge at 800 ps
+  localparam longint STRETCH_PS = 24000;      // one core cycle of 30 periods
+  localparam int RECOVER_CYCLES = 319;        // cycles at 80000/110 ps that win the stretch back
+  localparam logic [15:0] STATUS_ACK = 16'h0001;
+  localparam logic [15:0] STATUS_DROPPED = 16'h4000;
+  localparam logic [11:0] REG_UNUSED = 12'h01A;
+
+  longint hold_phase;
+  int hold_open;                              // ring edges from a core reset to the first read of APPLY_ACK = 0
+  int hold_close;                             // ring edges from its release to the first read of APPLY_ACK = 1
+  int expect_packet [$];
+  logic [15:0] expect_mask [$];
+  logic [15:0] expect_value [$];
+  string expect_label [$];
+
+  function automatic longint ring_time(input int edge_number);
+    return 2300 + longint'(edge_number - 1) * RING_PERIOD;
+  endfunction
+
+  function automatic longint ring_phase(input int edge_number);
+    return ring_time(edge_number) - edge_time(edge_at_or_before(ring_time(edge_number)));
+  endfunction
+
+  function automatic int edge_in_phase(input int edge_number);
+    for (int step = 0; step < 200; step++)
+      if (ring_phase(edge_number + step) == hold_phase)
+        return edge_number + step;
+    return -1;
+  endfunction
+
+  // ring edge that takes a byte driven on the next falling edge
+  function automatic int next_arrival();
+    return (ring_clk === 1'b1) ? ring_cycle + 1 : ring_cycle + 2;
+  endfunction
+
+  function automatic logic [15:0] other_value(input logic [11:0] address, input logic [15:0] pattern);
+    return (ring_regs[address] ^ pattern) & field_mask(address);
+  endfunction
+
+  // Byte `index` of the packet arrives on ring edge `edge_number`. The last byte stays on the ring, so that
+  // packets can follow back to back, and the caller idles the ring after the last one.
+  task automatic send_at(input int edge_number, input int index, input bit write, input logic [11:0] address,
+                         input logic [15:0] data, output int packet);
+    int idle;
+    idle = edge_number - index - next_arrival();
+    if (idle < 0)
+      fail($sformatf("ring packet for edge %0d is %0d cycles late", edge_number, -idle));
+    if (idle > 0)
+      ring_idle(idle);
+    ring_send(OWN_ID, write, 1'b0, address, data, 4, packet);
+  endtask
+
+  task automatic write_at(input int edge_number, input logic [11:0] address, input logic [15:0] data);
+    int packet;
+    send_at(edge_number, 3, 1'b1, address, data, packet);
+  endtask
+
+  task automatic write_next(input logic [11:0] address, input logic [15:0] data);
+    write_at(next_arrival() + 3, address, data);
+  endtask
+
+  // a read whose byte 1 arrives on ring edge `edge_number`, checked once the ring is idle again
+  task automatic expect_read(input int edge_number, input logic [11:0] address, input logic [15:0] mask,
+                             input logic [15:0] expected, input string label);
+    int packet;
+    send_at(edge_number, 1, 1'b0, address, 16'h0000, packet);
+    expect_packet.push_back(packet);
+    expect_mask.push_back(mask);
+    expect_value.push_back(expected);
+    expect_label.push_back(label);
+  endtask
+
+  task automatic expect_next(input logic [11:0] address, input logic [15:0] mask, input logic [15:0] expected,
+                             input string label);
+    expect_read(next_arrival() + 1, address, mask, expected, label);
+  endtask
+
+  task automatic check_expected();
+    logic [15:0] value;
+    foreach (expect_packet[index]) begin
+      ring_wait(expect_packet[index], value);
+      if ((value & expect_mask[index]) !== (expect_value[index] & expect_mask[index]))
+        fail($sformatf("%s: read %h, expected %h under mask %h", expect_label[index], value, expect_value[index], expect_mask[index]));
+    end
+    expect_packet.delete();
+    expect_mask.delete();
+    expect_value.delete();
+    expect_label.delete();
+  endtask
+
+  task automatic check_register(input logic [11:0] address, input logic [15:0] expected, input string label);
+    logic [15:0] value;
+    ring_read(address, value);
+    if (value !== expected)
+      fail($sformatf("%s: register %h reads %h, expected %h", label, address, value, expected));
+  endtask
+
+  task automatic wait_ack(input bit level, input string label);
+    logic [15:0] status;
+    int polls;
+    polls = 0;
+    do begin
+      read_status(status);
+      polls++;
+    end while (status[0] !== level && polls < 40);
+    if (status[0] !== level)
+      fail($sformatf("%s: APPLY_ACK did not reach %b", label, level));
+  endtask
+
+  // CONTROL write that raises APPLY_REQ on ring edge store_edge, with the model's copy taken as apply_config
+  // takes it. The core loads about 20 core cycles after the write's last byte is driven.
+  task automatic request_at(input int store_edge, input bit changes_datapath);
+    write_at(store_edge - 1, REG_CONTROL, 16'h0001);
+    for (int address = 2; address <= LAST_CONFIG; address++)
+      core_cfg[address] = ring_regs[address];
+    if (changes_datapath && latency >= 0)
+      skip_range(cycle - 6, cycle + latency + 60);
+  endtask
+
+  task automatic raise_request(input bit changes_datapath);
+    request_at(next_arrival() + 4, changes_datapath);
+    ring_idle(1);
+    wait_ack(1'b1, "request");
+  endtask
+
+  task automatic core_reset_edges(input int first, input int last);
+    if (first < 0 || last < 0 || $time > ring_time(first) + HOLD_OFFSET) begin
+      fail($sformatf("core reset for ring edges %0d to %0d planned too late", first, last));
+      return;
+    end
+    #(ring_time(first) + HOLD_OFFSET - $time);
+    core_reset_assert();
+    #(ring_time(last) + HOLD_OFFSET - $time);
+    core_reset_release();
+  endtask
+
+  // Ring reset over two rising edges, released 1 ns after one. Edge `third` is the first to take a byte.
+  task automatic ring_reset_edges(output int third);
+    @(negedge ring_clk);
+    #(1000);
+    rst_ring_n = 1'b0;
+    repeat (2) @(posedge ring_clk);
+    #(1000);
+    rst_ring_n = 1'b1;
+    third = ring_cycle + 3;
+  endtask
+
+  // One core cycle of STRETCH_PS from edge first_edge + 1, then RECOVER_CYCLES at 80000/110 ps. Every later edge
+  // is back on its place at 800 ps and the elastic buffers are back at their fill.
+  task automatic stretch_core(input int first_edge);
+    int origin;
+    longint num;
+    longint den;
+    while (cycle < first_edge - 1)
+      @(negedge core_clk);
+    set_core_period(STRETCH_PS, 1, origin);
+    if (origin != first_edge + 1)
+      fail($sformatf("stretched cycle from edge %0d, planned from %0d", origin, first_edge + 1));
+    @(negedge core_clk);
+    set_core_period(GRADE_NUM, GRADE_DEN, origin);
+    while (cycle < first_edge + RECOVER_CYCLES)
+      @(negedge core_clk);
+    rate_plan("write_hold", num, den);
+    set_core_period(num, den, origin);
+    if (origin != first_edge + 2 + RECOVER_CYCLES)
+      fail($sformatf("core period restored on edge %0d", origin));
+  endtask
+
+  // Four core resets with APPLY_REQ high, each read on every fourth ring edge from a different offset.
+  task automatic find_window_edges();
+    int first;
+    int last;
+    int packets [4];
+    logic [15:0] value;
+    bit ack_fall [8];                         // APPLY_ACK on ring edges first to first + 7
+    bit ack_rise [9];                         // and on edges last + 1 to last + 8
+    bit ordered;
+    hold_phase = ring_phase(next_arrival() + 4);
+    for (int offset = 0; offset < 4; offset++) begin
+      wait_ack(1'b1, "before a held window");
+      first = edge_in_phase(next_arrival() + 4);
+      last = edge_in_phase(first + 14);
+      fork
+        core_reset_edges(first, last);
+        begin
+          send_at(first + offset, 1, 1'b0, REG_STATUS, 16'h0000, packets[0]);
+          send_at(first + offset + 4, 1, 1'b0, REG_STATUS, 16'h0000, packets[1]);
+          send_at(last + 1 + offset, 1, 1'b0, REG_STATUS, 16'h0000, packets[2]);
+          send_at(last + 5 + offset, 1, 1'b0, REG_STATUS, 16'h0000, packets[3]);
+          ring_idle(1);
+        end
+      join
+      for (int index = 0; index < 4; index++) begin
+        ring_wait(packets[index], value);
+        if (index < 2)
+          ack_fall[offset + 4 * index] = value[0];
+        else
+          ack_rise[1 + offset + 4 * (index - 2)] = value[0];
+      end
+    end
+
+    hold_open = 8;
+    for (int index = 7; index >= 0; index--)
+      if (!ack_fall[index])
+        hold_open = index;
+    hold_close = 9;
+    for (int index = 8; index >= 1; index--)
+      if (ack_rise[index])
+        hold_close = index;
+    ordered = 1'b1;
+    for (int index = 0; index < 8; index++)
+      if (ack_fall[index] != (index < hold_open))
+        ordered = 1'b0;
+    for (int index = 1; index < 9; index++)
+      if (ack_rise[index] != (index >= hold_close))
+        ordered = 1'b0;
+    $display("NOTE load window: APPLY_ACK reads 0 from ring edge %0d after the core reset's edge and 1 from edge %0d after the release's edge",
+             hold_open, hold_close);
+
+    // the acknowledge needs two ring edges through its synchronizer, so the first ring cycle after the
+    // core reset ends still finds the window open
+    if (!ordered || hold_open < 1 || hold_open > 3 || hold_close < 2 || hold_close > 4) begin
+      fail($sformatf("APPLY_ACK around a core reset: %p after the reset, %p after the release", ack_fall, ack_rise));
+      hold_open = 2;
+      hold_close = 2;
+    end
+  endtask
+
+  task automatic test_write_hold();
+    int first;
+    int last;
+    int third;
+    int store_edge;
+    int first_edge;
+    logic [15:0] value;
+    logic [15:0] old_value;
+    logic [15:0] old_phase;
+    logic [15:0] new_phase;
+
+    // The test mostly runs after another one in the same simulation, so it starts its own watchdog.
+    watchdog_end = $time + WATCHDOG_PS;
+    if (!outputs_defined)
+      bring_up(30);
+    wait_running(600);
+    wait_cycles(100);
+    ring_write(REG_CONTROL, 16'h0004);
+    wait_ack(1'b0, "start");
+    check_status("start", STATUS_DROPPED, 16'h0000);
+
+    // OUTSIDE THE WINDOW
+    value = other_value(REG_GAIN, 16'h0155);
+    ring_write(REG_GAIN, value);
+    check_register(REG_GAIN, value, "GAIN written with APPLY_REQ low");
+    check_status("field write with APPLY_REQ low", STATUS_DROPPED, 16'h0000);
+
+    // With the core running, APPLY_ACK shows from ring edge s + 2 after the edge s that stores the request,
+    // and a write back to back with the request has its byte 3 on edge s + 3, so it is stored.
+    for (int gap = 0; gap < 2; gap++) begin
+      store_edge = next_arrival() + 4;
+      request_at(store_edge, gap == 0);
+      expect_read(store_edge + 1 + gap, REG_STATUS, STATUS_DROPPED | STATUS_ACK, gap == 0 ? 16'h0000 : STATUS_ACK,
+                  $sformatf("APPLY_ACK on ring edge s + %0d", 1 + gap));
+      ring_idle(1);
+      check_expected();
+      ring_write(REG_CONTROL, 16'h0000);
+      wait_ack(1'b0, "request with the core running");
+    end
+    value = other_value(REG_B_DELAY, 16'h0006);
+    request_at(next_arrival() + 4, 1'b0);
+    write_next(REG_B_DELAY, value);
+    expect_next(REG_STATUS, STATUS_DROPPED, 16'h0000, "write back to back with the request");
+    expect_next(REG_B_DELAY, 16'hFFFF, value, "B_DELAY written back to back with the request");
+    ring_idle(1);
+    check_expected();
+    wait_ack(1'b1, "request with a write back to back");
+    value = other_value(REG_A_DELAY, 16'h0003);
+    ring_write(REG_A_DELAY, value);
+    check_register(REG_A_DELAY, value, "A_DELAY written after APPLY_ACK");
+    check_status("field write after APPLY_ACK", STATUS_DROPPED | STATUS_ACK, STATUS_ACK);
+    ring_write(REG_CONTROL, 16'h0000);
+    wait_ack(1'b0, "after the write outside the window");
+    apply_config(1'b1);
+    wait_cycles(150);
+
+    // HELD BY A STRETCHED CORE CYCLE
+    // The request's third core edge after ring edge s comes 24 ns late, so the synchronizer cannot show the
+    // acknowledge before edge s + 4, and a write back to back with the request has its byte 3 on edge s + 3.
+    // Both bands keep running and every output word is checked.
+    old_value = ring_regs[REG_GAIN];
+    store_edge = next_arrival() + 8;
+    first_edge = edge_at_or_after(ring_time(store_edge));
+    ack_low_from = store_edge;
+    ack_low_to = store_edge + 4;
+    fork
+      stretch_core(first_edge);
+      begin
+        request_at(store_edge, 1'b0);
+        write_next(REG_GAIN, other_value(REG_GAIN, 16'h0321));
+        expect_next(REG_STATUS, STATUS_DROPPED, STATUS_DROPPED, "read after a write in the stretched cycle");
+        ring_idle(1);
+      end
+    join
+    check_expected();
+    wait_ack(1'b1, "stretched cycle");
+    check_register(REG_GAIN, old_value, "GAIN written in the stretched cycle");
+    check_status("buffers after the stretched cycle", 16'h00F0, 16'h0000);
+    ring_write(REG_CONTROL, 16'h0000);
+    wait_ack(1'b0, "stretched cycle");
+
+    // A second load takes the fields again, and the output shows that the core still has the old GAIN.
+    apply_config(1'b0);
+    wait_cycles(150);
+    check_status("after the second load", STATUS_DROPPED, STATUS_DROPPED);
+
+    // clear with APPLY_REQ low
+    ring_write(REG_CONTROL, 16'h0004);
+    check_register(REG_CONTROL, 16'h0000, "CONTROL after a clear");
+    check_status("after a clear", STATUS_DROPPED, 16'h0000);
+
+    // WINDOW EDGES
+    raise_request(1'b0);
+    find_window_edges();
+
+    // the last edge before the window opens stores, the last edge on which it is open drops
+    wait_ack(1'b1, "before the edge writes");
+    old_value = ring_regs[REG_GAIN];
+    new_phase = other_value(REG_NCO_PHASE, 16'h5A5A);
+    first = edge_in_phase(next_arrival() + 6);
+    last = edge_in_phase(first + 14);
+    ack_low_from = first + hold_open;
+    ack_low_to = last + hold_close;
+    fork
+      core_reset_edges(first, last);
+      begin
+        write_at(first + hold_open - 1, REG_NCO_PHASE, new_phase);
+        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, 16'h0000, "write on the edge before the window opens");
+        write_at(last + hold_close - 1, REG_GAIN, other_value(REG_GAIN, 16'h0246));
+        expect_next(REG_STATUS, STATUS_DROPPED, STATUS_DROPPED, "write on the last edge of the window");
+        ring_idle(1);
+      end
+    join
+    check_expected();
+    check_register(REG_NCO_PHASE, new_phase, "NCO_PHASE written on the edge before the window opens");
+    check_register(REG_GAIN, old_value, "GAIN written on the last edge of the window");
+
+    // A core reset leaves the flag. A field write in the first ring cycle after the reset ends is dropped.
+    wait_ack(1'b1, "before the first-cycle write");
+    old_value = ring_regs[REG_B_DELAY];
+    first = edge_in_phase(next_arrival() + 4);
+    last = edge_in_phase(first + 22);
+    ack_low_from = first + hold_open;
+    ack_low_to = last + hold_close;
+    fork
+      core_reset_edges(first, last);
+      begin
+        expect_read(first + 4, REG_STATUS, STATUS_DROPPED | STATUS_ACK, STATUS_DROPPED, "flag during a core reset");
+        write_next(REG_CONTROL, 16'h0005);
+        expect_next(REG_CONTROL, 16'hFFFF, 16'h0001, "CONTROL after a clear with APPLY_REQ");
+        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, 16'h0000, "clear inside the window");
+        write_at(last + 1, REG_B_DELAY, other_value(REG_B_DELAY, 16'h0005));
+        expect_next(REG_STATUS, STATUS_DROPPED, STATUS_DROPPED, "write in the first ring cycle after a core reset");
+        ring_idle(1);
+      end
+    join
+    check_expected();
+    check_register(REG_B_DELAY, old_value, "B_DELAY written in the first ring cycle after a core reset");
+
+    // the first edge on which the window is open drops, the first edge after it closes stores
+    wait_ack(1'b1, "before the second edge writes");
+    ring_write(REG_CONTROL, 16'h0005);
+    check_status("clear with APPLY_REQ high", STATUS_DROPPED | STATUS_ACK, STATUS_ACK);
+    old_phase = ring_regs[REG_NCO_PHASE];
+    value = other_value(REG_GAIN, 16'h0407);
+    first = edge_in_phase(next_arrival() + 6);
+    last = edge_in_phase(first + 22);
+    ack_low_from = first + hold_open;
+    ack_low_to = last + hold_close;
+    fork
+      core_reset_edges(first, last);
+      begin
+        write_at(first + hold_open, REG_NCO_PHASE, other_value(REG_NCO_PHASE, 16'h0F0F));
+        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, STATUS_DROPPED, "write on the first edge of the window");
+        write_next(REG_CONTROL, 16'h0005);
+        expect_next(REG_CONTROL, 16'hFFFF, 16'h0001, "CONTROL after a clear inside the window");
+        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, 16'h0000, "clear inside the window");
+        write_at(last + hold_close, REG_GAIN, value);
+        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, STATUS_ACK, "write on the first edge after the window");
+        ring_idle(1);
+      end
+    join
+    check_expected();
+    check_register(REG_NCO_PHASE, old_phase, "NCO_PHASE written on the first edge of the window");
+    check_register(REG_GAIN, value, "GAIN written on the first edge after the window");
+
+    // OTHER WRITES INSIDE THE WINDOW
+    // Addresses outside 0x002 to 0x019 store nothing new and set nothing, both ends of the field range are
+    // dropped, and CONTROL is stored whatever it holds.
+    wait_ack(1'b1, "before the window writes");
+    old_value = ring_regs[REG_A_STEP_INT];
+    old_phase = ring_regs[REG_NCO_PHASE];
+    first = edge_in_phase(next_arrival() + 4);
+    last = edge_in_phase(first + 140);
+    ack_low_from = first + hold_open;
+    ack_low_to = last + hold_close;
+    fork
+      core_reset_edges(first, last);
+      begin
+        expect_read(first + 4, REG_STATUS, STATUS_DROPPED | STATUS_ACK, 16'h0000, "window writes, start");
+        write_next(REG_ID, 16'h1234);
+        write_next(REG_UNUSED, 16'hFFFF);
+        write_next(REG_STATUS, 16'hFFFF);
+        expect_next(REG_STATUS, STATUS_DROPPED, 16'h0000, "writes to ID, 0x01A and STATUS inside the window");
+        expect_next(REG_ID, 16'hFFFF, 16'h5B2C, "ID after a write inside the window");
+        expect_next(REG_UNUSED, 16'hFFFF, 16'h0000, "0x01A after a write inside the window");
+        write_next(REG_A_STEP_INT, other_value(REG_A_STEP_INT, 16'h0006));
+        expect_next(REG_STATUS, STATUS_DROPPED, STATUS_DROPPED, "A_STEP_INT written inside the window");
+        expect_next(REG_A_STEP_INT, 16'hFFFF, old_value, "A_STEP_INT written inside the window");
+        write_next(REG_CONTROL, 16'h0005);
+        expect_next(REG_STATUS, STATUS_DROPPED, 16'h0000, "clear inside the window");
+        write_next(REG_CONTROL, 16'h0003);
+        expect_next(REG_CONTROL, 16'hFFFF, 16'h0003, "SNAP_REQ set inside the window");
+        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, 16'h0000, "SNAP_REQ set inside the window");
+        write_next(REG_NCO_PHASE, other_value(REG_NCO_PHASE, 16'hC003));
+        expect_next(REG_STATUS, STATUS_DROPPED, STATUS_DROPPED, "NCO_PHASE written inside the window");
+        expect_next(REG_NCO_PHASE, 16'hFFFF, old_phase, "NCO_PHASE written inside the window");
+        write_next(REG_CONTROL, 16'h0001);
+        expect_next(REG_CONTROL, 16'hFFFF, 16'h0001, "SNAP_REQ cleared inside the window");
+        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, STATUS_DROPPED, "SNAP_REQ cleared inside the window");
+        write_next(REG_CONTROL, 16'h0005);
+        write_next(REG_CONTROL, 16'h0000);
+        expect_next(REG_CONTROL, 16'hFFFF, 16'h0000, "APPLY_REQ cleared inside the window");
+        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, 16'h0000, "APPLY_REQ cleared inside the window");
+        value = other_value(REG_GAIN, 16'h0099);
+        write_next(REG_GAIN, value);
+        expect_next(REG_STATUS, STATUS_DROPPED, 16'h0000, "GAIN written after APPLY_REQ is cleared");
+        expect_next(REG_GAIN, 16'hFFFF, value, "GAIN written after APPLY_REQ is cleared");
+        write_next(REG_CONTROL, 16'h0001);
+        write_next(REG_A_START_FRAC, other_value(REG_A_START_FRAC, 16'h8001));
+        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, STATUS_DROPPED, "APPLY_REQ raised again inside the window");
+        ring_idle(1);
+        if (ring_cycle >= last)
+          fail("window writes ran past the end of the core reset");
+      end
+    join
+    check_expected();
+
+    // RING RESET WITH THE REQUEST ACKNOWLEDGED
+    wait_ack(1'b1, "before the first ring reset");
+    check_status("before the first ring reset", STATUS_DROPPED, STATUS_DROPPED);
+    ring_reset_edges(third);
+    expect_read(third + 1, REG_STATUS, STATUS_DROPPED, 16'h0000, "STATUS in the first ring cycle after a ring reset");
+    expect_next(REG_CONTROL, 16'hFFFF, 16'h0000, "CONTROL after a ring reset");
+    ring_idle(1);
+    check_expected();
+    wait_ack(1'b0, "after the first ring reset");
+
+    // CORE RESET BEFORE THE ACKNOWLEDGE
+    // The reset comes 1 ns after the ring edge that stores APPLY_REQ, within the three core cycles that the
+    // core takes to answer, so the acknowledge never rises before the reset load.
+    old_value = ring_regs[REG_A_DELAY];
+    store_edge = next_arrival() + 6;
+    last = edge_in_phase(store_edge + 20);
+    ack_low_from = store_edge;
+    ack_low_to = last + hold_close;
+    fork
+      begin
+        #(ring_time(store_edge) + 1000 - $time);
+        core_reset_assert();
+        #(ring_time(last) + HOLD_OFFSET - $time);
+        core_reset_release();
+      end
+      begin
+        write_at(store_edge - 1, REG_CONTROL, 16'h0001);
+        write_next(REG_A_DELAY, other_value(REG_A_DELAY, 16'h0011));
+        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, STATUS_DROPPED, "write before the acknowledge");
+        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, STATUS_DROPPED, "write before the acknowledge, later");
+        ring_idle(1);
+      end
+    join
+    check_expected();
+    wait_ack(1'b1, "reset load with the request");
+    check_register(REG_A_DELAY, old_value, "A_DELAY written before the acknowledge");
+
+    // RING RESET, FIRST WRITE AFTER IT
+    ring_reset_edges(third);
+    value = other_value(REG_B_DELAY, 16'h0009);
+    write_at(third + 3, REG_B_DELAY, value);
+    expect_next(REG_STATUS, STATUS_DROPPED, 16'h0000, "STATUS after the second ring reset");
+    expect_next(REG_B_DELAY, 16'hFFFF, value, "B_DELAY in the first ring cycle after a ring reset");
+    expect_next(REG_CONTROL, 16'hFFFF, 16'h0000, "CONTROL after the second ring reset");
+    ring_idle(1);
+    check_expected();
+    wait_ack(1'b0, "after the second ring reset");
+
+    // RING RESET INSIDE A HELD WINDOW
+    // The ring reset clears APPLY_REQ while the core is still in reset, and the first write after it is stored.
+    raise_request(1'b1);
+    first = edge_in_phase(next_arrival() + 4);
+    last = edge_in_phase(first + 40);
+    ack_low_from = first + hold_open;
+    ack_low_to = last + hold_close;
+    fork
+      core_reset_edges(first, last);
+      begin
+        write_at(first + 6, REG_NCO_PHASE, other_value(REG_NCO_PHASE, 16'h1111));
+        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, STATUS_DROPPED, "write before a ring reset in the window");
+        ring_idle(1);
+        check_expected();
+        ring_reset_edges(third);
+        value = other_value(REG_GAIN, 16'h0111);
+        write_at(third + 3, REG_GAIN, value);
+        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, 16'h0000, "STATUS after a ring reset in the window");
+        expect_next(REG_CONTROL, 16'hFFFF, 16'h0000, "CONTROL after a ring reset in the window");
+        expect_next(REG_GAIN, 16'hFFFF, value, "GAIN written after a ring reset in the window");
+        ring_idle(1);
+      end
+    join
+    check_expected();
+
+    // END
+    wait_running(800);
+    wait_cycles(200);
+    check_status("end", STATUS_DROPPED | STATUS_ACK, 16'h0000);
+  endtask
+
   // APPLY AND RECONFIGURATION
   task automatic test_apply();
     logic [15:0] status;
@@ -1519,8 +2150,9 @@ module loughrea_brc_tb;
   endtask
 
   // DELAY SWEEP
-  task automatic test_delay();
+  task automatic test_delay(input bit grade = 1'b0);
     int settings [7] = '{0, 1, 62, 63, 64, 100, 20};
+    start_rates(grade);
     bring_up(30);
     wait_running(600);
     wait_cycles(150);
@@ -1548,7 +2180,7 @@ module loughrea_brc_tb;
   endtask
 
   // SNAPSHOT
-  task automatic test_snapshot();
+  task automatic test_snapshot(input bit grade = 1'b0);
     logic [11:0] addresses [$];
     logic [15:0] values [$];
     logic [15:0] status;
@@ -1559,6 +2191,7 @@ module loughrea_brc_tb;
     int polls;
     logic [15:0] expected;
     int words [11] = '{0, 1, 2, 4, 8, 16, 32, 64, 100, 126, 127};
+    start_rates(grade);
     ring_write(REG_NCO_STEP_HI, 16'h002E);
     ring_write(REG_NCO_STEP_LO, 16'h1F3A);
     ring_write(REG_NCO_MOD_M, 16'd25);
@@ -1676,8 +2309,9 @@ module loughrea_brc_tb;
       fail($sformatf("ID %h after ring reset", value));
   endtask
 
-  task automatic test_domain_resets();
+  task automatic test_domain_resets(input bit grade = 1'b0);
     logic [15:0] value;
+    start_rates(grade);
     bring_up(30);
     wait_running(600);
     wait_cycles(200);
@@ -1704,6 +2338,8 @@ module loughrea_brc_tb;
     ring_read(REG_GAIN, value);
     if (value !== 16'd2048)
       fail("GAIN did not return to its reset value");
+    if (grade)
+      write_grade_config();
     wait_cycles(200);
 
     // ring reset after two applies, one left with APPLY_REQ high
@@ -1720,24 +2356,26 @@ module loughrea_brc_tb;
     ring_reset_pulse();
     wait_cycles(150);
     check_status("ring reset with request high", 16'h0001, 16'h0000);
+    if (grade)
+      write_grade_config();
 
     // core reset reloads what the ring holds, sync on the third edge
     ring_write(REG_GAIN, 16'd1234);
     wait_counter(80);
     core_reset_assert();
     wait_cycles(5);
-    wait_counter(97);
+    wait_counter(sync_period - 3);
     #(core_cycles_ps($time, 1) / 2);
     core_reset_release();
     wait_running(400);
     wait_cycles(300);
 
     // core reset shorter than a cycle, on the edge of the next out_marker
-    wait_marker(2 * SYNC_PERIOD);
-    wait_cycles(SYNC_PERIOD - 1);
-    #(200);
+    wait_marker(2 * sync_period);
+    wait_cycles(sync_period - 1);
+    #(core_cycles_ps($time, 1) / 4);
     core_reset_assert();
-    #(500);
+    #(core_cycles_ps($time, 5) / 8);
     core_reset_release();
     wait_running(400);
     wait_cycles(300);
@@ -1929,6 +2567,13 @@ module loughrea_brc_tb;
   localparam real CLIP_TONE_BELOW = 423.25;  // tone level of both bands that peaks at 2047
   localparam real CLIP_OFFSET_BELOW = -108.65; // band A offset that takes the trough to -2048
 
+  // At the grade's rates, band A's offset and tone and band B's tone that peak at 2047, and the
+  // band A offset that then takes the trough to -2048.
+  localparam real CLIP_GRADE_OFFSET = 171.7;
+  localparam real CLIP_GRADE_TONE_A = 150.0;
+  localparam real CLIP_GRADE_TONE_B = 450.75;
+  localparam real CLIP_GRADE_OFFSET_BELOW = -347.75;
+
   task automatic check_clip(input string label, input bit expected);
     logic [15:0] status;
     read_status(status);
@@ -2028,7 +2673,7 @@ module loughrea_brc_tb;
     return found;
   endfunction
 
-  task automatic test_out_clip();
+  task automatic test_out_clip(input bit grade = 1'b0);
     logic [15:0] value;
     int mark;
     int packet;
@@ -2041,6 +2686,36 @@ module loughrea_brc_tb;
     int last_clip;
     longint sample_index;
     longint step_word;
+    real offset_a;
+    real tone_a;
+    real tone_b;
+    real offset_below;
+    real full_offset_a;
+    real full_tone_a;
+    int ring_phases;
+
+    // LEVELS AND PHASES OF THE RATE
+    // At the grade the crossover passes 1.4 GHz at 0.73 and 1.6 GHz at 0.45 (0.61 each at 5.0 GS/s),
+    // so two equal tones stay inside the limits even at full scale, and band A adds an offset. The
+    // ring and core edges repeat every two ring cycles at 800 ps and every four at the grade's period.
+    if (grade) begin
+      offset_a = CLIP_GRADE_OFFSET;
+      tone_a = CLIP_GRADE_TONE_A;
+      tone_b = CLIP_GRADE_TONE_B;
+      offset_below = CLIP_GRADE_OFFSET_BELOW;
+      full_offset_a = CLIP_GRADE_OFFSET;
+      full_tone_a = CLIP_GRADE_TONE_A;
+      ring_phases = 4;
+      start_rates(1'b1);
+    end else begin
+      offset_a = 0.0;
+      tone_a = CLIP_TONE_BELOW;
+      tone_b = CLIP_TONE_BELOW;
+      offset_below = CLIP_OFFSET_BELOW;
+      full_offset_a = 0.0;
+      full_tone_a = 511.0;
+      ring_phases = 2;
+    end
 
     // BAND A ALONE
     // Band B is held in reset, so band A's stop leaves no valid word.
@@ -2108,21 +2783,21 @@ module loughrea_brc_tb;
     wait_cycles(300);
     // the lower levels reach 2047 and then -2048 exactly, which are not limited
     mark = cycle;
-    set_level(0, 0.0, CLIP_TONE_BELOW, 64);
-    set_level(1, 0.0, CLIP_TONE_BELOW, 64);
+    set_level(0, offset_a, tone_a, 64);
+    set_level(1, 0.0, tone_b, 64);
     wait_cycles(550);
     $display("NOTE both bands at the lower level: %0d to %0d", ref_low_in(mark, cycle), ref_high_in(mark, cycle));
     if (ref_clips(mark, cycle, 1'b0) != 0 || ref_high_in(mark, cycle) != 2047)
       fail($sformatf("stimulus: both bands at the lower level peak at %0d", ref_high_in(mark, cycle)));
     mark = cycle;
-    set_level(0, CLIP_OFFSET_BELOW, CLIP_TONE_BELOW, 32);
+    set_level(0, offset_below, tone_a, 32);
     wait_cycles(300);
     check_clip("both bands at the lower level", 1'b0);
-    $display("NOTE band A offset to %0.0f: %0d to %0d", CLIP_OFFSET_BELOW, ref_low_in(mark, cycle), ref_high_in(mark, cycle));
+    $display("NOTE band A offset to %0.0f: %0d to %0d", offset_below, ref_low_in(mark, cycle), ref_high_in(mark, cycle));
     if (ref_clips(mark, cycle, 1'b0) != 0 || ref_low_in(mark, cycle) != -2048)
-      fail($sformatf("stimulus: band A offset to %0.0f reaches %0d", CLIP_OFFSET_BELOW, ref_low_in(mark, cycle)));
+      fail($sformatf("stimulus: band A offset to %0.0f reaches %0d", offset_below, ref_low_in(mark, cycle)));
     mark = cycle;
-    set_level(0, 0.0, 511.0, 16);
+    set_level(0, full_offset_a, full_tone_a, 16);
     set_level(1, 0.0, 511.0, 16);
     wait_cycles(300);
     check_clip("both bands at full scale", 1'b1);
@@ -2135,7 +2810,7 @@ module loughrea_brc_tb;
     // level, so the last clipped word is the one of the load cycle. The load cycle is taken from
     // the pins (the first word through the new delay). A first load, from 0 to 64 during a ramp,
     // gives the cycles from the ring edge that takes the CONTROL write to the load; the ring and
-    // core edges repeat every two ring cycles, so the second load is placed on the same ring phase.
+    // core edges repeat, so the second load is placed on the same ring phase.
     band_reset_assert(1);
     set_level(0, -300.0, 0.0, 32);
     wait_cycles(200);
@@ -2147,15 +2822,17 @@ module loughrea_brc_tb;
     if (switch_edge < 0)
       fail($sformatf("delay change to 64 not found at the pins (%0d)", switch_edge));
     load_offset = switch_edge - control_cycle;
-    parity = control_ring % 2;
+    parity = control_ring % ring_phases;
     $display("NOTE load %0d core cycles after the ring edge of the CONTROL write", load_offset);
     wait_cycles(200);
 
     ring_write(REG_A_DELAY, 16'd0);
     @(negedge ring_clk);
-    idle = ((ring_cycle + 6 + 5) % 2 == parity) ? 6 : 7;
+    idle = 6;
+    while ((ring_cycle + idle + 5) % ring_phases != parity)
+      idle++;
     predicted = edge_at_or_before(2300 + longint'(ring_cycle + idle + 4) * RING_PERIOD) + load_offset;
-    sample_index = position[0] + (longint'(predicted - 30 - cycle) * 352) / 100;
+    sample_index = position[0] + (longint'(predicted - 30 - cycle) * 8 * marker_period[0]) / sync_period;
     step_word = start_word[0] + (sample_index >>> 3);
     set_level_at(0, step_word, 0.0, 0.0, 1);
     ring_idle(idle);
@@ -2247,7 +2924,7 @@ module loughrea_brc_tb;
   // 5.5 GS/S SPEED GRADE
   // Both ADCs keep their rates, so each 80 ns timebase period holds 110 core cycles, 44 words of
   // band A and 41 of band B. The register values are derived in doc/verification.rst.
-  task automatic test_grade();
+  task automatic test_grade(input int delay = 0, input int window = GRADE_WINDOW, input string label = "grade");
     logic [11:0] addresses [$];
     logic [15:0] values [$];
     int origin_edge;
@@ -2309,6 +2986,13 @@ module loughrea_brc_tb;
     ring_write(REG_TB_PERIOD, 16'(GRADE_PERIOD));
     ring_write(REG_TB_RELEASE, 16'(GRADE_RELEASE));
 
+    // Equal delays move the whole output stream by the delay and leave every word as it was, so
+    // the first valid cycle still takes line 0 of out_grade.hex.
+    if (delay != 0) begin
+      ring_write(REG_A_DELAY, 16'(delay));
+      ring_write(REG_B_DELAY, 16'(delay));
+    end
+
     // BRING-UP
     rst_a_n = 1'b1;
     rst_b_n = 1'b1;
@@ -2351,7 +3035,7 @@ module loughrea_brc_tb;
 
     // STEADY WINDOW
     window_start = cycle + 2;
-    window_end = window_start + GRADE_WINDOW;
+    window_end = window_start + window;
     period_from = edge_time(window_start);
     period_to = edge_time(window_end);
     period_on = 1'b1;
@@ -2369,15 +3053,15 @@ module loughrea_brc_tb;
     period_on = 1'b0;
     check_status("grade end", 16'h1FFE, 16'h100C);
     mean_period = real'(period_last - period_first) / real'(period_edges - 1);
-    $display("FIGURE grade_window_from_ns %0.3f", period_from / 1000.0);
-    $display("FIGURE grade_window_to_ns %0.3f", period_to / 1000.0);
-    $display("FIGURE grade_core_period_ps %0.3f", mean_period);
+    $display("FIGURE %s_window_from_ns %0.3f", label, period_from / 1000.0);
+    $display("FIGURE %s_window_to_ns %0.3f", label, period_to / 1000.0);
+    $display("FIGURE %s_core_period_ps %0.3f", label, mean_period);
     $display("NOTE grade: %0d core_clk edges in the window, %0d to %0d ps apart", period_edges, period_low, period_high);
     if (mean_period < 0.99 * 727.3 || mean_period > 1.01 * 727.3)
       fail($sformatf("core_clk at %0.3f ps in the window, 727.3 ps expected", mean_period));
     if (period_low < 727 || period_high > 728)
       fail("core_clk left 80000/110 ps in the window");
-    $display("FIGURE grade_output_samples_per_cycle %0.3f", 4.0 * valid_count / (window_end - window_start));
+    $display("FIGURE %s_output_samples_per_cycle %0.3f", label, 4.0 * valid_count / (window_end - window_start));
     if (starts_a.size() == 0 || rate_misses[0] != 0 || rate_misses[1] != 0)
       fail("band position did not repeat every M cycles at the grade's rates");
 
@@ -2419,7 +3103,7 @@ module loughrea_brc_tb;
     $display("NOTE grade: marker latency over %0d starts: %0d..%0d core cycles", marker_latencies.size(), lowest, highest);
     if (marker_latencies.size() < 9)
       fail("fewer than nine grade starts measured");
-    $display("FIGURE grade_marker_latency_spread_cycles %0d", highest - lowest);
+    $display("FIGURE %s_marker_latency_spread_cycles %0d", label, highest - lowest);
     if (highest != lowest)
       fail("marker latency depends on the reset at the grade's rates");
 
@@ -2615,8 +3299,14 @@ module loughrea_brc_tb;
       case (test_list[index])
         "workload": test_workload();
         "ring": test_ring();
+        "write_hold": test_write_hold();
         "apply": test_apply();
         "delay": test_delay();
+        "delay_at_grade": test_delay(1'b1);
+        "snapshot_at_grade": test_snapshot(1'b1);
+        "domain_resets_at_grade": test_domain_resets(1'b1);
+        "out_clip_at_grade": test_out_clip(1'b1);
+        "grade_delay": test_grade(GRADE_DELAY, GRADE_DELAY_WINDOW, "grade_delay");
         "snapshot": test_snapshot();
         "resets": test_resets();
         "domain_resets": test_domain_resets();
