// Self-checking testbench of brc_merge: sum, rounding, saturation and the snapshot word.
module brc_merge_tb;

  localparam int CYCLES  = 20000;
  localparam int LATENCY = 3;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         low_valid, low_marker, high_valid;
  logic [135:0] low_sum, high_sum;
  logic [47:0]  out_data;
  logic         out_valid, out_marker;
  logic         snap_valid, snap_marker;
  logic [63:0]  snap_data;

  brc_merge dut (.*);

  always #400 clk = ~clk;

  // REFERENCE
  function automatic longint floor_div(longint x, longint d);
    return (x - (((x % d) + d) % d)) / d;
  endfunction

  function automatic longint saturate(longint x, longint low, longint high);
    return x < low ? low : x > high ? high : x;
  endfunction

  // a 34-bit sum within the range the crossover can produce
  function automatic longint random_sum(int kind);
    longint limit = 64'd1604714496;          // 48972 x 32768
    case (kind)
      0: return longint'($urandom_range(0, 200000)) * 4096 - 64'd409600000;
      1: return ($urandom_range(0, 1) ? limit : -limit) - $urandom_range(0, 3);
      2: return (longint'($urandom_range(0, 8)) - 4) * 65536 + $urandom_range(0, 2) - 1;
      default: return (longint'($urandom()) % limit);
    endcase
  endfunction

  logic [47:0] exp_out [$];
  logic [63:0] exp_snap [$];
  logic        exp_valid [$], exp_marker [$];

  int errors = 0;
  int checked = 0;
  int saturated = 0;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    rst_n = 1'b0;
    {low_valid, low_marker, high_valid} = '0;
    low_sum = '0;
    high_sum = '0;

    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);

      // CHECK
      if (exp_valid.size() == LATENCY) begin
        logic [47:0] eo;
        logic [63:0] es;
        logic ev, em;
        eo = exp_out.pop_front();
        es = exp_snap.pop_front();
        ev = exp_valid.pop_front();
        em = exp_marker.pop_front();
        if ({out_valid, out_marker, out_data} !== {ev, em, eo}
            || {snap_valid, snap_marker, snap_data} !== {ev, em, es}) begin
          if (errors < 10)
            $error("cycle %0d: got %b %b %h / %h, expected %b %b %h / %h", t, out_valid, out_marker, out_data,
                   snap_data, ev, em, eo, es);
          errors++;
        end
        checked++;
      end

      // STIMULUS
      rst_n = t >= 3;
      low_valid = $urandom_range(0, 3) != 0;
      high_valid = $urandom_range(0, 3) != 0;
      low_marker = $urandom_range(0, 9) == 0;
      begin
        logic [47:0] eo;
        logic [63:0] es;
        for (int j = 0; j < 4; j++) begin
          longint l, h, s;
          int kind;
          kind = $urandom_range(0, 3);
          l = random_sum(kind);
          h = random_sum(kind);
          low_sum[34 * j +: 34] = 34'(l);
          high_sum[34 * j +: 34] = 34'(h);
          s = l + h;
          eo[12 * j +: 12] = 12'(saturate(floor_div(s + 65536, 131072), -2048, 2047));
          es[16 * j +: 16] = 16'(saturate(floor_div(s, 32768), -32768, 32767));
          if (floor_div(s + 65536, 131072) != saturate(floor_div(s + 65536, 131072), -2048, 2047)) saturated++;
        end
        if (!(rst_n && (low_valid || high_valid))) begin
          eo = '0;
          es = '0;
        end
        exp_out.push_back(eo);
        exp_snap.push_back(es);
        exp_valid.push_back(rst_n && (low_valid || high_valid));
        exp_marker.push_back(rst_n && low_valid && low_marker);
      end
    end

    $display("brc_merge_tb: %0d words checked (%0d samples saturated), %0d errors", checked, saturated, errors);
    if (errors != 0) $error("brc_merge_tb FAILED");
    else $display("brc_merge_tb PASSED");
    $finish;
  end

endmodule
