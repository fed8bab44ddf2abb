`timescale 1ps/1fs

// Cycle model of the timebase control, written from the register timing in the interface note.
module brc_capture_timebase_model (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       timebase_sync,
  input  logic [9:0] cfg_period,
  input  logic [9:0] cfg_release,
  input  logic       clear,
  input  logic [1:0] running,
  output int         count,
  output logic [1:0] ready,
  output logic [1:0] start,
  output logic [1:0] run,
  output logic [9:0] arm_count [2],
  output logic [1:0] arm_near
);

  bit sync_seen, restart, rise;
  int edges_high, p, next_count;
  bit [1:0] low_seen, last, armed, check;

  function automatic bit is_near(int c, int r, int p);
    int d = (c - r) % p;
    if (d < 0) d += p;
    return d <= 3 || d >= p - 3;
  endfunction

  always @(posedge clk) begin
    p = cfg_period == 0 ? 1024 : int'(cfg_period);
    if (!rst_n) begin
      count = 0; sync_seen = 0; restart = 0; edges_high = 0;
      ready = 0; start = 0; run = 0; arm_near = 0;
      low_seen = 0; last = 2'b11; armed = 0; check = 0;
      arm_count[0] = 0; arm_count[1] = 0;
    end else begin
      next_count = restart || count >= p - 1 ? 0 : count + 1;
      edges_high++;
      for (int b = 0; b < 2; b++) begin
        rise = ready[b] && running[b] && !last[b];
        if (check[b] && is_near(int'(arm_count[b]), int'(cfg_release), p)) arm_near[b] = 1;
        else if (clear) arm_near[b] = 0;
        check[b] = rise;
        if (rise) arm_count[b] = count[9:0];
        start[b] = 0;
        if (!running[b]) begin
          armed[b] = 0; run[b] = 0;
        end else if (rise) begin
          armed[b] = 1;
        end else if (armed[b] && next_count == int'(cfg_release)) begin
          armed[b] = 0; start[b] = 1; run[b] = 1;
        end
        ready[b] = sync_seen && low_seen[b];
        if (edges_high >= 3 && !running[b]) low_seen[b] = 1;
        last[b] = running[b];
      end
      if (restart) sync_seen = 1;
      count = next_count;
      restart = timebase_sync;
    end
  end

endmodule


module brc_capture_tb;

  // CLOCKS
  localparam realtime CORE_HALF = 400.0;
  localparam realtime FCLK_HALF [2] = '{80000.0 / 44 / 2, 80000.0 / 41 / 2};
  localparam int      MARK_EVERY [2] = '{44, 41};

  logic       core_clk = 0;
  logic [1:0] fclk = 0;
  int         seed = 1;
  int         errors = 0;

  initial forever #(CORE_HALF) core_clk = ~core_clk;

  for (genvar b = 0; b < 2; b++) begin : g_fclk
    initial begin
      #(100.0 + 700.0 * b);
      forever #(FCLK_HALF[b]) fclk[b] = ~fclk[b];
    end
  end

  task automatic fail(string what);
    errors++;
    $error("%0.1f ns: %s", $realtime / 1000.0, what);
  endtask

  // RESETS
  logic       rst_core_async_n = 0;
  logic [1:0] rst_fclk_async_n = 0;
  logic       rst_core_n;
  realtime    core_reset_time = 0;
  logic       core_reset_seen = 0;
  logic [1:0] rst_fclk_n;

  brc_reset_sync u_rst_core (.clk(core_clk), .rst_async_n(rst_core_async_n), .test_mode(1'b0), .rst_n(rst_core_n));

  always @(negedge core_clk)
    if (!rst_core_n) core_reset_time = $realtime;

  always @(posedge core_clk)
    if (rst_core_n === 1'b0) core_reset_seen = 1;

  // CORE CONTROL
  logic       timebase_sync = 0;
  logic [9:0] cfg_period = 10'd100;
  logic [9:0] cfg_release = 10'd50;
  logic       clear = 0;
  logic [1:0] running_core, ready, start, run, arm_near;
  logic [9:0] arm_count [2];
  logic [5:0] wr_ptr_core [2];

  brc_timebase u_timebase (
    .clk           (core_clk),
    .rst_n         (rst_core_n),
    .timebase_sync (timebase_sync),
    .cfg_period    (cfg_period),
    .cfg_release   (cfg_release),
    .clear         (clear),
    .running_a     (running_core[0]),
    .running_b     (running_core[1]),
    .ready_a       (ready[0]),
    .ready_b       (ready[1]),
    .start_a       (start[0]),
    .start_b       (start[1]),
    .run_a         (run[0]),
    .run_b         (run[1]),
    .armed_a       (),
    .armed_b       (),
    .arm_count_a   (arm_count[0]),
    .arm_count_b   (arm_count[1]),
    .arm_near_a    (arm_near[0]),
    .arm_near_b    (arm_near[1])
  );

  // Timebase pulses once every 100 core cycles, phase-locked to the ADC markers.
  int core_cycle = 0;
  bit tb_pulses = 1;

  always @(negedge core_clk) begin
    core_cycle++;
    timebase_sync <= tb_pulses && core_cycle % 100 == 37;
  end

  // BANDS
  realtime   restart_time [2];
  logic      fclk_running [2];
  logic [5:0] committed [2];
  int        writes [2];
  int        first_writes [2];
  int        reads [2];
  int        starts [2];

  for (genvar b = 0; b < 2; b++) begin : g_band
    logic        ready_f;
    logic [79:0] adc_data;
    logic [7:0]  adc_over;
    logic        adc_marker;
    logic        wr_en, running;
    logic [4:0]  wr_addr;
    logic [45:0] wr_word0, wr_word1, rd_word0, rd_word1;
    logic [5:0]  wr_gray;
    logic        rd_en = 0;
    logic [4:0]  rd_addr = 0;

    brc_reset_sync u_rst (.clk(fclk[b]), .rst_async_n(rst_fclk_async_n[b]), .test_mode(1'b0), .rst_n(rst_fclk_n[b]));
    brc_sync u_ready_sync (.clk(fclk[b]), .d(ready[b]), .q(ready_f));

    brc_rx u_rx (
      .clk        (fclk[b]),
      .rst_n      (rst_fclk_n[b]),
      .core_ready (ready_f),
      .adc_data   (adc_data),
      .adc_over   (adc_over),
      .adc_marker (adc_marker),
      .wr_en      (wr_en),
      .wr_addr    (wr_addr),
      .wr_word0   (wr_word0),
      .wr_word1   (wr_word1),
      .wr_gray    (wr_gray),
      .running    (running)
    );

    brc_ebuf u_ebuf (
      .wclk         (fclk[b]),
      .wr_en        (wr_en),
      .wr_addr      (wr_addr),
      .wr_word0     (wr_word0),
      .wr_word1     (wr_word1),
      .wr_gray      (wr_gray),
      .running      (running),
      .rclk         (core_clk),
      .rrst_n       (rst_core_n),
      .rd_en        (rd_en),
      .rd_addr      (rd_addr),
      .rd_word0     (rd_word0),
      .rd_word1     (rd_word1),
      .wr_ptr_core  (wr_ptr_core[b]),
      .running_core (running_core[b]),
      .scan_en      (1'b0)
    );

    // Each read macro's clock rises exactly on the core edges that read it.
    int read_edges = 0;
    int read_expected = 0;

    always @(posedge core_clk)
      if (rd_en) read_expected += 2;

    always @(posedge u_ebuf.u_ram0.u_macro.rclk)
      read_edges++;

    always @(posedge u_ebuf.u_ram1.u_macro.rclk)
      read_edges++;

    // ADC source and write-side model
    // The model steps at the falling edge with what the rising edge sampled, which was
    // stable at the previous falling edge.
    int          word_index = 0;
    int          mark_phase;
    logic [88:0] word_now, word_last;   // {marker, over, data} on the pins
    logic        ready_last = 0, rst_last = 0, rst_at_edge = 0, reset_seen = 0;
    logic        model_running = 0, model_wr_en = 0, wr_en_last = 0;
    logic [5:0]  model_ptr = 0, write_ptr = 0, model_gray = 0;
    logic [45:0] model_word0, model_word1;
    logic [45:0] shadow0 [64];
    logic [45:0] shadow1 [64];

    initial mark_phase = (seed * (7 + 3 * b)) % MARK_EVERY[b];

    function automatic logic [45:0] pack(logic [88:0] w, int half, logic lap);
      logic [43:0] lanes;
      for (int k = 0; k < 4; k++)
        lanes[11*k +: 11] = {w[80 + 4*half + k], w[10*(4*half + k) +: 10]};
      return {lap, w[88], lanes};
    endfunction

    // The reset is asserted asynchronously, so it is sampled at the rising edge itself.
    always @(posedge fclk[b]) rst_at_edge = rst_fclk_n[b];

    always @(negedge fclk[b]) begin
      logic take;

      rst_last = rst_at_edge;
      if (rst_last === 1'b0) reset_seen = 1;

      // the RAM wrote at this rising edge if the write stage held a word
      if (wr_en_last) begin
        shadow0[write_ptr] = model_word0;
        shadow1[write_ptr] = model_word1;
      end
      if (!rst_last || !ready_last)
        model_gray = 0;
      else if (wr_en_last)
        model_gray = (write_ptr + 6'd1) ^ ((write_ptr + 6'd1) >> 1);

      take = rst_last && ready_last && (model_running || word_last[88]);
      model_wr_en = take;
      if (take) begin
        write_ptr   = model_ptr;
        model_word0 = pack(word_last, 0, model_ptr[5]);
        model_word1 = pack(word_last, 1, model_ptr[5]);
        if (!model_running) first_writes[b]++;
        model_running = 1;
        model_ptr++;
      end
      if (!rst_last || !ready_last) begin
        if (model_running) restart_time[b] = $realtime;
        model_running = 0;
        model_ptr = 0;
      end
      wr_en_last = model_wr_en;

      // registers are unknown until the first edge in reset
      if (reset_seen) begin
        if (wr_en !== model_wr_en) fail($sformatf("band %0d wr_en %b, expected %b", b, wr_en, model_wr_en));
        if (running !== model_running) fail($sformatf("band %0d running %b, expected %b", b, running, model_running));
        if (wr_gray !== model_gray) fail($sformatf("band %0d wr_gray %h, expected %h", b, wr_gray, model_gray));
      end
      if (model_wr_en) begin
        writes[b]++;
        if (wr_addr !== write_ptr[4:0]) fail($sformatf("band %0d wr_addr %0d, expected %0d", b, wr_addr, write_ptr[4:0]));
        if (wr_word0 !== model_word0 || wr_word1 !== model_word1)
          fail($sformatf("band %0d word %h %h, expected %h %h", b, wr_word0, wr_word1, model_word0, model_word1));
      end
      committed[b] = model_gray ^ (model_gray >> 1) ^ (model_gray >> 2) ^ (model_gray >> 3) ^ (model_gray >> 4) ^ (model_gray >> 5);
      fclk_running[b] = model_running;

      // next word on the pins
      ready_last = ready_f;
      word_last  = word_now;
      word_index++;
      word_now   = {word_index % MARK_EVERY[b] == mark_phase, 8'($urandom), 16'($urandom), 32'($urandom), 32'($urandom)};
      {adc_marker, adc_over, adc_data} = word_now;
    end

    // Core-side reader and pointer checks
    logic [5:0] ptr_last = 0;
    logic [5:0] read_ptr = 0, pending_ptr;
    logic       pending = 0, first_read = 0, pending_first;
    logic       reading = 0, running_core_last = 1;

    // Checks pause for 12 ns after a restart, while the pointer's jump back to zero crosses.
    always @(negedge core_clk) begin
      if ($realtime - core_reset_time > 12000.0 && $realtime - restart_time[b] > 12000.0) begin
        if (wr_ptr_core[b] != ptr_last && wr_ptr_core[b] != ptr_last + 6'd1)
          fail($sformatf("band %0d pointer jumped from %0d to %0d", b, ptr_last, wr_ptr_core[b]));
        if (6'(committed[b] - wr_ptr_core[b]) > 6'd4)
          fail($sformatf("band %0d core pointer %0d against %0d written", b, wr_ptr_core[b], committed[b]));
      end
      ptr_last = wr_ptr_core[b];

      if (pending && $realtime - restart_time[b] > 12000.0) begin
        reads[b]++;
        if (rd_word0 !== shadow0[pending_ptr] || rd_word1 !== shadow1[pending_ptr])
          fail($sformatf("band %0d read of pointer %0d gave %h %h, expected %h %h", b, pending_ptr,
                         rd_word0, rd_word1, shadow0[pending_ptr], shadow1[pending_ptr]));
        if (rd_word0[45] !== pending_ptr[5] || rd_word1[45] !== pending_ptr[5])
          fail($sformatf("band %0d lap bit wrong at pointer %0d", b, pending_ptr));
        if (pending_first && (rd_word0[44] !== 1'b1 || rd_word1[44] !== 1'b1))
          fail($sformatf("band %0d first word of a run carries no marker", b));
      end

      pending = 0;
      rd_en <= 0;
      // the reader follows a run from its rising edge, as the read side does
      if (running_core[b] && !running_core_last) reading = 1;
      if (!running_core[b] || !rst_core_n) reading = 0;
      running_core_last = running_core[b] || !rst_core_n;
      if (!reading) begin
        read_ptr   = 0;
        first_read = 1;
      end else if (6'(wr_ptr_core[b] - read_ptr) inside {[6'd1 : 6'd31]}) begin
        rd_en      <= 1;
        rd_addr    <= read_ptr[4:0];
        pending     = 1;
        pending_ptr = read_ptr;
        pending_first = first_read;
        first_read  = 0;
        read_ptr++;
      end
    end
  end

  // TIMEBASE CHECKS
  int         model_count;
  logic [1:0] model_ready, model_start, model_run, model_near;
  logic [9:0] model_arm_count [2];

  brc_capture_timebase_model u_model (
    .clk           (core_clk),
    .rst_n         (rst_core_n),
    .timebase_sync (timebase_sync),
    .cfg_period    (cfg_period),
    .cfg_release   (cfg_release),
    .clear         (clear),
    .running       (running_core),
    .count         (model_count),
    .ready         (model_ready),
    .start         (model_start),
    .run           (model_run),
    .arm_count     (model_arm_count),
    .arm_near      (model_near)
  );

  always @(negedge core_clk) begin
    if (core_reset_seen) begin
      if (ready !== model_ready) fail($sformatf("ready %b, expected %b", ready, model_ready));
      if (start !== model_start) fail($sformatf("start %b, expected %b", start, model_start));
      if (run !== model_run) fail($sformatf("run %b, expected %b", run, model_run));
      if (arm_near !== model_near) fail($sformatf("arm_near %b, expected %b", arm_near, model_near));
      for (int b = 0; b < 2; b++)
        if (arm_count[b] !== model_arm_count[b])
          fail($sformatf("arm_count %0d = %0d, expected %0d", b, arm_count[b], model_arm_count[b]));
    end
    for (int b = 0; b < 2; b++)
      if (start[b] === 1'b1) begin
        starts[b]++;
        if (model_count != int'(cfg_release)) fail("start away from the release count");
      end
  end

  // CLOCK GATE
  logic gate_enable = 0, gate_scan = 0, gclk;
  int   gated_edges = 0;

  brc_clock_gate u_gate (.clk(core_clk), .enable(gate_enable), .scan_en(gate_scan), .gclk(gclk));

  always @(posedge gclk) gated_edges++;

  task automatic check_gate;
    int base;
    @(negedge core_clk);
    base = gated_edges;
    repeat (5) @(negedge core_clk);
    if (gated_edges != base) fail("clock gate passed edges while disabled");
    gate_enable = 1;
    repeat (5) @(negedge core_clk);
    if (gated_edges != base + 5) fail($sformatf("clock gate passed %0d of 5 edges", gated_edges - base));
    gate_enable = 0;
    gate_scan = 1;
    repeat (5) @(negedge core_clk);
    if (gated_edges != base + 10) fail("clock gate ignored scan enable");
    gate_scan = 0;
  endtask

  // DIRECTED TIMEBASE
  // A second timebase with its running levels driven here reaches the corners the bands do not.
  logic       d_rst_n = 0, d_sync = 0, d_clear = 0;
  logic [9:0] d_period = 10'd20, d_release = 10'd10;
  logic [1:0] d_running = 2'b11;
  logic [1:0] d_ready, d_start, d_run, d_near;
  logic [9:0] d_arm_count [2];
  int         d_count;
  logic [1:0] d_model_ready, d_model_start, d_model_run, d_model_near;
  logic [9:0] d_model_arm_count [2];
  logic       d_checking = 0;

  brc_timebase u_timebase_directed (
    .clk           (core_clk),
    .rst_n         (d_rst_n),
    .timebase_sync (d_sync),
    .cfg_period    (d_period),
    .cfg_release   (d_release),
    .clear         (d_clear),
    .running_a     (d_running[0]),
    .running_b     (d_running[1]),
    .ready_a       (d_ready[0]),
    .ready_b       (d_ready[1]),
    .start_a       (d_start[0]),
    .start_b       (d_start[1]),
    .run_a         (d_run[0]),
    .run_b         (d_run[1]),
    .armed_a       (),
    .armed_b       (),
    .arm_count_a   (d_arm_count[0]),
    .arm_count_b   (d_arm_count[1]),
    .arm_near_a    (d_near[0]),
    .arm_near_b    (d_near[1])
  );

  brc_capture_timebase_model u_model_directed (
    .clk           (core_clk),
    .rst_n         (d_rst_n),
    .timebase_sync (d_sync),
    .cfg_period    (d_period),
    .cfg_release   (d_release),
    .clear         (d_clear),
    .running       (d_running),
    .count         (d_count),
    .ready         (d_model_ready),
    .start         (d_model_start),
    .run           (d_model_run),
    .arm_count     (d_model_arm_count),
    .arm_near      (d_model_near)
  );

  always @(negedge core_clk)
    if (d_checking) begin
      if (d_ready !== d_model_ready) fail($sformatf("directed ready %b, expected %b", d_ready, d_model_ready));
      if (d_start !== d_model_start) fail($sformatf("directed start %b, expected %b", d_start, d_model_start));
      if (d_run !== d_model_run) fail($sformatf("directed run %b, expected %b", d_run, d_model_run));
      if (d_near !== d_model_near) fail($sformatf("directed arm_near %b, expected %b", d_near, d_model_near));
      if (d_arm_count[0] !== d_model_arm_count[0] || d_arm_count[1] !== d_model_arm_count[1])
        fail("directed arm_count differs from the model");
    end

  task automatic d_wait_count(int value);
    do @(negedge core_clk); while (d_count != value);
  endtask

  // Arms band 0 in the cycle the counter shows arm_at and returns the cycles to its start.
  task automatic d_arm(int arm_at, output int latency);
    d_running[0] = 0;
    repeat (2) @(negedge core_clk);
    d_wait_count(arm_at);
    d_running[0] = 1;
    latency = 0;
    do begin
      @(negedge core_clk);
      latency++;
    end while (d_start[0] !== 1'b1 && latency < 200);
  endtask

  task automatic directed_timebase;
    int latency;

    // reset, with band 0 low only on the first two edges after it
    d_rst_n = 0;
    repeat (3) @(negedge core_clk);
    d_checking = 1;
    d_running = 2'b10;
    d_rst_n = 1;
    repeat (2) @(negedge core_clk);
    d_running = 2'b01;
    repeat (5) @(negedge core_clk);
    if (d_ready !== 2'b00) fail("directed ready rose before a timebase pulse");
    d_sync = 1;
    @(negedge core_clk) d_sync = 0;
    repeat (2) @(negedge core_clk);
    if (d_ready !== 2'b10) fail($sformatf("directed ready %b two edges after the timebase pulse, expected 10", d_ready));
    repeat (20) @(negedge core_clk);
    if (d_ready[0] !== 1'b0) fail("band 0 ready rose on a low level seen before the synchronizer refilled");
    d_running[0] = 0;
    repeat (2) @(negedge core_clk);
    if (d_ready[0] !== 1'b1) fail("band 0 ready did not rise after its running level was seen low");

    // release timing next to the release count
    d_arm(5, latency);
    if (latency != 5 || d_near[0]) fail($sformatf("arming at 5 started after %0d cycles, near %b", latency, d_near[0]));
    d_arm(6, latency);
    if (latency != 4 || d_near[0]) fail($sformatf("arming at 6 started after %0d cycles, near %b", latency, d_near[0]));
    d_arm(7, latency);
    if (latency != 3 || !d_near[0]) fail($sformatf("arming at 7 started after %0d cycles, near %b", latency, d_near[0]));
    d_arm(8, latency);
    if (latency != 2) fail($sformatf("arming at 8 started after %0d cycles", latency));
    d_arm(9, latency);
    if (latency != 21) fail($sformatf("arming at 9 started after %0d cycles", latency));
    d_arm(10, latency);
    if (latency != 20) fail($sformatf("arming at 10 started after %0d cycles", latency));

    // near flag across the wrap, cleared by a load
    @(negedge core_clk) d_clear = 1;
    @(negedge core_clk) d_clear = 0;
    if (d_near[0]) fail("clear left arm_near set");
    d_release = 10'd1;
    d_arm(15, latency);
    if (d_near[0]) fail("arming at 15 of 20 set arm_near with the release at 1");
    d_arm(18, latency);
    if (!d_near[0]) fail("arming at 18 of 20 left arm_near clear with the release at 1");

    // a falling running level stops the read side at once
    repeat (5) @(negedge core_clk);
    d_running[0] = 0;
    @(negedge core_clk);
    if (d_run[0]) fail("run stayed high after running fell");
    d_checking = 0;
  endtask

  // SEQUENCE
  task automatic wait_core(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic expect_running(int b, string when);
    if (!run[b]) fail($sformatf("band %0d not running %s", b, when));
  endtask

  task automatic pulse_core_reset(int cycles);
    @(posedge core_clk);
    #(100.0 + 37.0 * ($urandom % 10));
    rst_core_async_n = 0;
    repeat (cycles) @(posedge core_clk);
    #(50.0 + 31.0 * ($urandom % 10));
    rst_core_async_n = 1;
  endtask

  int starts_before [2];
  int first_before [2];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // power-up, resets released at scattered times
    wait_core(5);
    #(1000.0 * ($urandom % 7));
    rst_fclk_async_n[0] = 1;
    #(1000.0 * ($urandom % 7));
    rst_fclk_async_n[1] = 1;
    #(1000.0 * ($urandom % 7));
    rst_core_async_n = 1;
    check_gate();
    directed_timebase();

    // both bands start at a release point
    wait_core(600);
    for (int b = 0; b < 2; b++) begin
      expect_running(b, "after power-up");
      if (starts[b] != 1) fail($sformatf("band %0d started %0d times", b, starts[b]));
    end

    // a one-cycle core reset restarts both receivers
    first_before = first_writes;
    pulse_core_reset(1);
    wait_core(600);
    for (int b = 0; b < 2; b++) begin
      expect_running(b, "after a short core reset");
      if (first_writes[b] != first_before[b] + 1) fail($sformatf("band %0d did not restart its writes", b));
    end

    // band A alone is reset, band B runs on
    starts_before = starts;
    @(negedge fclk[0]);
    #(300.0);
    rst_fclk_async_n[0] = 0;
    repeat (3) @(negedge fclk[0]);
    rst_fclk_async_n[0] = 1;
    repeat (600) begin
      @(negedge core_clk);
      expect_running(1, "while band A is reset");
    end
    if (starts[0] != starts_before[0] + 1 || starts[1] != starts_before[1])
      fail("a capture reset of band A disturbed the other band or did not restart band A");
    expect_running(0, "after its capture reset");

    // without a timebase pulse after a core reset, ready stays low
    tb_pulses = 0;
    pulse_core_reset(4);
    wait_core(400);
    if (ready !== 2'b00) fail("ready rose without a timebase pulse");
    tb_pulses = 1;
    wait_core(400);
    for (int b = 0; b < 2; b++) expect_running(b, "after the timebase returned");

    // release just after the arming count, so the near flag must rise
    cfg_release = 10'((int'(arm_count[0]) + 1) % 100);
    pulse_core_reset(2);
    wait_core(700);
    if (!arm_near[0]) fail("arming next to the release point left ARM_NEAR clear");
    @(negedge core_clk) clear = 1;
    @(negedge core_clk) clear = 0;
    if (arm_near !== 2'b00) fail("clear left an arm_near flag set");

    // period and release at other values
    cfg_period  = 10'd100;
    cfg_release = 10'((int'(arm_count[1]) + 50) % 100);
    pulse_core_reset(3);
    wait_core(700);
    for (int b = 0; b < 2; b++) expect_running(b, "after the release moved");

    $display("RESULT writes %0d/%0d first_writes %0d/%0d reads %0d/%0d starts %0d/%0d arm_count %0d/%0d",
             writes[0], writes[1], first_writes[0], first_writes[1], reads[0], reads[1],
             starts[0], starts[1], arm_count[0], arm_count[1]);
    if (reads[0] < 1000 || reads[1] < 1000) fail("too few words read back");
    if (g_band[0].read_edges != g_band[0].read_expected || g_band[1].read_edges != g_band[1].read_expected)
      fail($sformatf("read clock edges %0d/%0d, expected %0d/%0d", g_band[0].read_edges, g_band[1].read_edges,
                     g_band[0].read_expected, g_band[1].read_expected));
    if (errors == 0) $display("PASS brc_capture_tb seed %0d", seed);
    else $fatal(1, "FAIL brc_capture_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #(20_000_000.0);
    $fatal(1, "FAIL brc_capture_tb: timeout");
  end

endmodule
