// Self-checking testbench of brc_xover: low-pass and complement at 15 taps, and the ends of the tap range.
module brc_xover_tb;

  localparam int CYCLES  = 20000;
  localparam int LATENCY = 6;
  localparam int VARIANTS = 4;
  localparam int TAPS_OF [VARIANTS] = '{15, 15, 11, 23};
  localparam int COMP_OF [VARIANTS] = '{0, 1, 1, 0};
  localparam int SPEC_15 [15] = '{70, -207, 0, 1084, -1312, -2532, 9459, 19644, 9459, -2532, -1312, 1084, 0, -207, 70};

  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid, in_marker;
  logic [63:0]  in_data;
  logic         out_valid  [VARIANTS];
  logic         out_marker [VARIANTS];
  logic [135:0] out_sum    [VARIANTS];

  for (genvar v = 0; v < VARIANTS; v++) begin : g_dut
    brc_xover #(.TAPS(TAPS_OF[v]), .COMPLEMENT(COMP_OF[v])) dut (
      .clk, .rst_n, .in_valid, .in_marker, .in_data,
      .out_valid(out_valid[v]), .out_marker(out_marker[v]), .out_sum(out_sum[v])
    );
  end

  always #400 clk = ~clk;

  // REFERENCE
  int coef [VARIANTS][23];
  int samples [4 * CYCLES];          // s(n), zero for invalid words
  logic rec_valid [CYCLES];
  logic rec_marker [CYCLES];
  logic rec_reset [CYCLES];

  function automatic longint filter(int v, int n);
    longint acc = 0;
    for (int k = 0; k < TAPS_OF[v]; k++)
      if (n - k >= 0) acc += longint'(coef[v][k]) * samples[n - k];
    return acc;
  endfunction

  int errors = 0;
  int checked = 0;
  int seed;
  int pattern;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    for (int v = 0; v < VARIANTS; v++) begin
      int centre, total;
      centre = (TAPS_OF[v] - 1) / 2;
      total = 0;
      for (int k = 0; k < TAPS_OF[v]; k++) begin
        int h;
        h = TAPS_OF[v] == 15 ? SPEC_15[k] : brc_xover_coef_pkg::xover_coef(TAPS_OF[v], k);
        if (TAPS_OF[v] == 15 && h != brc_xover_coef_pkg::xover_coef(15, k)) begin
          $error("generated coefficient %0d is %0d", k, brc_xover_coef_pkg::xover_coef(15, k));
          errors++;
        end
        total += h;
        coef[v][k] = COMP_OF[v] ? ((k == centre ? 32768 : 0) - h) : h;
      end
      if (total != 32768) begin
        $error("coefficients of %0d taps sum to %0d", TAPS_OF[v], total);
        errors++;
      end
    end

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_marker = 1'b0;
    in_data = '0;
    pattern = 0;

    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);

      // CHECK the word that entered LATENCY cycles ago
      if (t >= LATENCY + 8) begin
        int s;
        s = t - LATENCY;
        for (int v = 0; v < VARIANTS; v++) begin
          logic [135:0] expected;
          for (int j = 0; j < 4; j++)
            expected[34 * j +: 34] = 34'(filter(v, 4 * s + j));
          if (out_valid[v] !== (rec_reset[s] & rec_valid[s]) || out_marker[v] !== (rec_reset[s] & rec_marker[s])
              || out_sum[v] !== expected) begin
            if (errors < 10)
              $error("cycle %0d taps %0d complement %0d: got %b %b %h, expected %h", t, TAPS_OF[v], COMP_OF[v],
                     out_valid[v], out_marker[v], out_sum[v], expected);
            errors++;
          end
          checked++;
        end
      end

      // STIMULUS for cycle t
      rst_n = t >= 3;
      if ($urandom_range(0, 499) == 0) pattern = $urandom_range(0, 3);
      in_valid = rst_n && $urandom_range(0, 9) != 0;
      in_marker = in_valid && $urandom_range(0, 20) == 0;
      for (int j = 0; j < 4; j++) begin
        int x, n;
        n = 4 * t + j;
        case (pattern)
          0: x = $urandom_range(0, 65535) - 32768;
          1: x = ((n % 23) < 11) ? 32767 : -32768;               // near-worst magnitudes
          2: x = $urandom_range(0, 1) ? 32767 : -32768;
          default: x = $urandom_range(0, 31) - 16;
        endcase
        in_data[16 * j +: 16] = 16'(x);
        samples[n] = in_valid ? x : 0;
      end
      if (!in_valid && $urandom_range(0, 1) == 0) in_data = '0;
      rec_valid[t] = in_valid;
      rec_marker[t] = in_marker;
      rec_reset[t] = rst_n;
    end

    $display("brc_xover_tb: %0d output words checked, %0d errors", checked, errors);
    if (errors != 0) $error("brc_xover_tb FAILED");
    else $display("brc_xover_tb PASSED");
    $finish;
  end

endmodule
