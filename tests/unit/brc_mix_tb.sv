// Self-checking testbench of brc_mix against the NCO and mixer arithmetic computed here.
module brc_mix_tb;

  localparam int CYCLES = 40000;
  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        scan_en = 1'b0;
  logic        load;
  logic [25:0] cfg_nco_step;
  logic [7:0]  cfg_nco_mod_m, cfg_nco_mod_k;
  logic [15:0] cfg_nco_phase;
  logic [11:0] cfg_gain;
  logic        a_valid, a_marker, b_valid, b_marker;
  logic [59:0] a_data, b_data;
  logic        a_out_valid, a_out_marker, b_out_valid, b_out_marker;
  logic [63:0] a_out_data, b_out_data;
  logic [7:0]  marker_skew_b;

  brc_mix dut (.*);

  always #400 clk = ~clk;

  // REFERENCE
  int cosine_table [1024];

  function automatic int nco_cosine(int theta);
    int quadrant, index;
    quadrant = (theta >> 22) & 3;
    index = (theta >> 12) & 1023;
    case (quadrant)
      0: return cosine_table[index];
      1: return -cosine_table[1023 - index];
      2: return -cosine_table[index];
      default: return cosine_table[1023 - index];
    endcase
  endfunction

  // floor division by 2048 of a signed value
  function automatic longint floor2048(longint x);
    return (x - ((x % 2048 + 2048) % 2048)) / 2048;
  endfunction

  int phase, residue;
  logic [63:0] exp_a_data [$], exp_b_data [$];
  logic        exp_a_valid [$], exp_a_marker [$], exp_b_valid [$], exp_b_marker [$];

  int errors = 0;
  int checked_b = 0;
  int skew_events = 0;
  int seed;

  // skew reference
  int since_a, skew_expected;

  task automatic check(string what, logic [63:0] got, logic [63:0] expected, int t);
    if (got !== expected) begin
      if (errors < 10) $error("cycle %0d %s: got %h, expected %h", t, what, got, expected);
      errors++;
    end
  endtask

  initial begin
    int idle_left;        // cycles of band-B idle before the settings may change
    int run_left;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < 1024; i++)
      cosine_table[i] = $rtoi($floor(2047.0 * $cos(2.0 * 3.14159265358979323846 * (i + 0.5) / 4096.0) + 0.5));

    rst_n = 1'b0;
    cfg_nco_step = 26'd0;
    cfg_nco_mod_m = 8'd25;
    cfg_nco_mod_k = 8'd0;
    cfg_nco_phase = 16'd0;
    cfg_gain = 12'd2048;
    {a_valid, a_marker, b_valid, b_marker} = '0;
    load = 1'b0;
    a_data = '0;
    b_data = '0;
    idle_left = 40;
    run_left = 0;
    phase = 0;
    residue = 0;
    since_a = 0;
    skew_expected = 0;

    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);

      // CHECK outputs of the word that entered LATENCY cycles ago
      if (exp_b_valid.size() == LATENCY) begin
        logic [63:0] ea, eb;
        logic va, ma, vb, mb;
        ea = exp_a_data.pop_front();
        eb = exp_b_data.pop_front();
        va = exp_a_valid.pop_front();
        ma = exp_a_marker.pop_front();
        vb = exp_b_valid.pop_front();
        mb = exp_b_marker.pop_front();
        check("a_out", {a_out_valid, a_out_marker, a_out_data}, {va, ma, ea}, t);
        check("b_out", {b_out_valid, b_out_marker, b_out_data}, {vb, mb, eb}, t);
        check("marker_skew_b", marker_skew_b, skew_expected, t);
        if (vb) checked_b++;
        // skew reference follows the outputs, latched one cycle later
        if (mb) begin
          skew_expected = ma ? 0 : since_a;
          skew_events++;
        end
        since_a = ma ? 1 : (since_a + 1) % 256;
      end

      // STIMULUS for cycle t
      // Two loads of another setting fill both restart banks before a second reset, after which the first
      // runs must take the reset values without a load, from the bank that the reset refills.
      rst_n = !(t < 4 || (t >= 200 && t < 204));
      if (!rst_n) begin
        since_a = 0;
        skew_expected = 0;
      end
      if (t == 200) begin
        cfg_nco_step = 26'd0;
        cfg_nco_mod_m = 8'd25;
        cfg_nco_mod_k = 8'd0;
        cfg_nco_phase = 16'd0;
        cfg_gain = 12'd2048;
      end

      // band B runs with gaps of 1 to 4 cycles and long idle periods
      if (t < 210) begin
        b_valid = 1'b0;
        run_left = 0;
        idle_left = 40;
      end else if (run_left > 0) begin
        b_valid = 1'b1;
        run_left--;
      end else begin
        b_valid = 1'b0;
        if (idle_left > 0) idle_left--;
        else if ($urandom_range(0, 9) < 2) idle_left = 40;
        if (idle_left == 0 && $urandom_range(0, 3) == 0 || idle_left == 1) begin
          run_left = $urandom_range(1, 6) == 1 ? $urandom_range(1, 4) : $urandom_range(5, 400);
        end
      end
      // Settings change only well inside an idle period, with the copy's load pulse. The first runs after
      // the reset use the reset values, which the mixer holds in its bank 0 without a load.
      load = 1'b0;
      if (t == 20 || t == 60) begin
        load = 1'b1;
        cfg_nco_step = 26'h123456;
        cfg_nco_mod_k = 8'd7;
        cfg_nco_phase = 16'h4321;
        cfg_gain = 12'd1500 + 12'(t);
      end
      if (!b_valid && idle_left == 30 && t > 600) begin
        load = 1'b1;
        case ($urandom_range(0, 3))
          0: cfg_nco_step = 26'($urandom());
          1: cfg_nco_step = 26'($urandom_range(0, 8)) << 22;
          2: cfg_nco_step = 26'h28f5c2;      // 400 MHz at 1.25 GHz, truncated
          default: cfg_nco_step = 26'h3ffffff;
        endcase
        cfg_nco_mod_m = 8'($urandom_range(1, 255));
        cfg_nco_mod_k = 8'($urandom_range(0, int'(cfg_nco_mod_m) - 1));
        cfg_nco_phase = 16'($urandom());
        case ($urandom_range(0, 3))
          0: cfg_gain = 12'hfff;
          1: cfg_gain = 12'd2048;
          default: cfg_gain = 12'($urandom());
        endcase
      end
      b_marker = b_valid && $urandom_range(0, 30) == 0;
      for (int j = 0; j < 4; j++) begin
        int y;
        case ($urandom_range(0, 7))
          0: y = -16384;
          1: y = 16383;
          default: y = $urandom_range(0, 32767) - 16384;
        endcase
        b_data[15 * j +: 15] = b_valid ? 15'(y) : 15'd0;
      end

      a_valid = $urandom_range(0, 7) != 0;
      a_marker = a_valid && $urandom_range(0, 40) == 0;
      a_data = a_valid ? {$urandom(), $urandom()} : '0;
      if (a_valid && $urandom_range(0, 3) == 0) a_data = {4{15'h4000}};

      // EXPECTED outputs
      begin
        logic [63:0] ea, eb;
        ea = '0;
        eb = '0;
        for (int j = 0; j < 4; j++)
          ea[16 * j +: 16] = a_valid ? 16'(signed'(a_data[15 * j +: 15])) : 16'd0;
        if (!rst_n || !b_valid) begin
          phase = int'(cfg_nco_phase) << 8;
          residue = 0;
        end else begin
          int carry;
          for (int j = 0; j < 4; j++) begin
            int theta;
            longint weight, y;
            theta = (phase + int'((longint'(j) * cfg_nco_step) / 4)) & 24'hffffff;
            weight = floor2048(longint'(cfg_gain) * nco_cosine(theta));
            y = longint'(signed'(b_data[15 * j +: 15]));
            eb[16 * j +: 16] = 16'(floor2048(y * weight));
          end
          carry = (residue + cfg_nco_mod_k >= cfg_nco_mod_m) ? 1 : 0;
          residue = residue + cfg_nco_mod_k - carry * cfg_nco_mod_m;
          phase = (phase + cfg_nco_step + carry) & 24'hffffff;
        end
        exp_a_data.push_back(rst_n ? ea : '0);
        exp_a_valid.push_back(rst_n & a_valid);
        exp_a_marker.push_back(rst_n & a_marker);
        exp_b_data.push_back(rst_n ? eb : '0);
        exp_b_valid.push_back(rst_n & b_valid);
        exp_b_marker.push_back(rst_n & b_marker);
      end
    end

    $display("brc_mix_tb: %0d band-B words and %0d skew events checked, %0d errors", checked_b, skew_events, errors);
    if (errors != 0) $error("brc_mix_tb FAILED");
    else $display("brc_mix_tb PASSED");
    $finish;
  end

endmodule
