// Self-checking testbench of brc_delay against a cycle-indexed record of the input stream.
module brc_delay_tb #(
  parameter int DEPTH = 64
);

  localparam int FIELD_BITS = $clog2(DEPTH) + 1;
  localparam int FIELD_MAX  = (1 << FIELD_BITS) - 1;
  localparam int SWEEP_HOLD = 12;                          // cycles at each setting of the sweep
  localparam int SWEEP_END  = 5 + SWEEP_HOLD * (FIELD_MAX + 1);
  localparam int CYCLES     = SWEEP_END + 20000;

  logic                  clk = 1'b0;
  logic                  rst_n;
  logic [FIELD_BITS-1:0] cfg_delay;
  logic                  in_valid, in_marker;
  logic [59:0]           in_data;
  logic                  out_valid, out_marker;
  logic [59:0]           out_data;
  logic                  scan_en;

  brc_delay #(.DEPTH(DEPTH)) dut (.*);

  always #400 clk = ~clk;

  // RECORD
  logic                  rec_valid   [CYCLES];
  logic                  rec_marker  [CYCLES];
  logic [59:0]           rec_data    [CYCLES];
  logic [FIELD_BITS-1:0] rec_setting [CYCLES];
  int                    rec_delay   [CYCLES];     // setting as the delay takes it
  logic                  rec_reset   [CYCLES];
  int                    first_live  [CYCLES];     // first cycle after the latest reset

  int errors = 0;
  int checked_valid = 0;
  int checked_at [DEPTH + 1];           // valid words checked at each delay
  int checked_clamped = 0;              // valid words checked with a setting above DEPTH
  int checked_changes = 0;              // valid words checked in the cycle of a new setting
  int seed;

  function automatic logic [59:0] random_data();
    return {$urandom(), $urandom()} & 60'hfff_ffff_ffff_ffff;
  endfunction

  // RAM PORT SEPARATION
  always @(posedge clk) begin
    if (dut.g_ram.u_ram.wen && dut.g_ram.u_ram.ren && dut.g_ram.u_ram.waddr == dut.g_ram.u_ram.raddr) begin
      $error("read and write of RAM address %0d on one edge", dut.g_ram.u_ram.raddr);
      errors++;
    end
  end

  // READ CLOCK GATE
  // The macro's read clock must rise exactly on the edges that read it, and on every edge in scan shift.
  int read_edges = 0;
  int read_expected = 0;

  always @(posedge clk)
    if (dut.g_ram.u_ram.ren || scan_en) read_expected++;

  always @(posedge dut.g_ram.u_ram.u_macro.rclk)
    read_edges++;

  initial begin
    int delay_now;
    int live;
    int missing;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    delay_now = 0;
    live = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    cfg_delay = '0;
    in_valid = 1'b0;
    in_marker = 1'b0;
    in_data = '0;
    foreach (checked_at[d]) checked_at[d] = 0;

    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);

      // CHECK the word registered at the end of cycle t - 1
      if (t > 0) begin
        logic        exp_valid, exp_marker;
        logic [59:0] exp_data;
        int          source;
        source = t - 1 - rec_delay[t - 1];
        exp_valid = 1'b0;
        if (rec_reset[t - 1] && source >= first_live[t - 1])
          exp_valid = rec_valid[source];
        exp_marker = exp_valid & rec_marker[source];
        exp_data = exp_valid ? rec_data[source] : '0;
        if (out_valid !== exp_valid || out_marker !== exp_marker || out_data !== exp_data) begin
          if (errors < 10)
            $error("cycle %0d delay %0d: got %b %b %h, expected %b %b %h", t, rec_delay[t - 1],
                   out_valid, out_marker, out_data, exp_valid, exp_marker, exp_data);
          errors++;
        end
        if (exp_valid) begin
          checked_valid++;
          checked_at[rec_delay[t - 1]]++;
          if (int'(rec_setting[t - 1]) > DEPTH) checked_clamped++;
          if (t > 1 && rec_delay[t - 1] != rec_delay[t - 2]) checked_changes++;
        end
      end

      // STIMULUS for cycle t
      // A sweep through every setting comes first, without resets, then random settings and resets.
      if (t < 5 || (t >= SWEEP_END && $urandom_range(0, 2999) == 0)) rst_n = 1'b0;
      else rst_n = 1'b1;
      if (!rst_n) live = t + 1;

      if (t < SWEEP_END) begin
        delay_now = t < 5 ? 0 : (t - 5) / SWEEP_HOLD;
        cfg_delay = FIELD_BITS'(delay_now);
      end else begin
        case ($urandom_range(0, 199))
          0: delay_now = $urandom_range(0, FIELD_MAX);
          1: delay_now = $urandom_range(0, 3);
          2: delay_now = $urandom_range(DEPTH - 2, DEPTH + 2);
          3: delay_now = delay_now + 1;
          4: delay_now = delay_now - 1;
          default: ;
        endcase
        if (delay_now < 0) delay_now = 0;
        if (delay_now > FIELD_MAX) delay_now = FIELD_MAX;
        if ($urandom_range(0, 99) < 3) cfg_delay = FIELD_BITS'($urandom_range(0, FIELD_MAX));
        else cfg_delay = FIELD_BITS'(delay_now);
      end

      scan_en   = $urandom_range(0, 49) == 0;
      in_valid  = $urandom_range(0, 9) != 0;
      in_marker = $urandom_range(0, 7) == 0;
      in_data   = in_valid ? random_data() : '0;
      if (!in_valid) in_marker = 1'b0;

      rec_valid[t]   = in_valid;
      rec_marker[t]  = in_marker;
      rec_data[t]    = in_data;
      rec_setting[t] = cfg_delay;
      rec_delay[t]   = int'(cfg_delay) > DEPTH ? DEPTH : int'(cfg_delay);
      rec_reset[t]   = rst_n;
      first_live[t]  = live;
    end

    if (read_edges != read_expected) begin
      $error("read clock rose %0d times, expected %0d", read_edges, read_expected);
      errors++;
    end

    // COVERAGE
    missing = 0;
    foreach (checked_at[d])
      if (checked_at[d] == 0) begin
        if (missing < 5) $error("no valid word checked at delay %0d", d);
        missing++;
      end
    if (missing != 0 || checked_clamped == 0 || checked_changes == 0) begin
      $error("coverage: %0d delays unchecked, %0d words above the depth, %0d words at a change", missing,
             checked_clamped, checked_changes);
      errors++;
    end

    $display("brc_delay_tb: depth %0d, settings 0 to %0d", DEPTH, FIELD_MAX);
    $display("brc_delay_tb: %0d read clock edges of %0d cycles", read_edges, CYCLES);
    $display("brc_delay_tb: %0d valid words checked, %0d with a setting above %0d, %0d at a change of setting",
             checked_valid, checked_clamped, DEPTH, checked_changes);
    $display("brc_delay_tb: %0d errors", errors);
    if (errors != 0) $error("brc_delay_tb FAILED");
    else $display("brc_delay_tb PASSED");
    $finish;
  end

endmodule
