// Self-checking testbench of brc_delay against a cycle-indexed record of the input stream.
module brc_delay_tb;

  localparam int CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [6:0]  cfg_delay;
  logic        in_valid, in_marker;
  logic [59:0] in_data;
  logic        out_valid, out_marker;
  logic [59:0] out_data;
  logic        scan_en;

  brc_delay dut (.*);

  always #400 clk = ~clk;

  // RECORD
  logic        rec_valid  [CYCLES];
  logic        rec_marker [CYCLES];
  logic [59:0] rec_data   [CYCLES];
  int          rec_delay  [CYCLES];
  logic        rec_reset  [CYCLES];
  int          first_live [CYCLES];     // first cycle after the latest reset

  int errors = 0;
  int checked_valid = 0;
  int seed;

  function automatic logic [59:0] random_data();
    return {$urandom(), $urandom()} & 60'hfff_ffff_ffff_ffff;
  endfunction

  // RAM PORT SEPARATION
  always @(posedge clk) begin
    if (dut.u_ram.wen && dut.u_ram.ren && dut.u_ram.waddr == dut.u_ram.raddr) begin
      $error("read and write of RAM address %0d on one edge", dut.u_ram.raddr);
      errors++;
    end
  end

  // READ CLOCK GATE
  // The macro's read clock must rise exactly on the edges that read it, and on every edge in scan shift.
  int read_edges = 0;
  int read_expected = 0;

  always @(posedge clk)
    if (dut.u_ram.ren || scan_en) read_expected++;

  always @(posedge dut.u_ram.u_macro.rclk)
    read_edges++;

  initial begin
    int delay_now;
    int live;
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
        if (exp_valid) checked_valid++;
      end

      // STIMULUS for cycle t
      if (t < 5 || $urandom_range(0, 2999) == 0) rst_n = 1'b0;
      else rst_n = 1'b1;
      if (!rst_n) live = t + 1;

      case ($urandom_range(0, 199))
        0: delay_now = $urandom_range(0, 127);
        1: delay_now = $urandom_range(0, 3);
        2: delay_now = $urandom_range(62, 66);
        3: delay_now = delay_now + 1;
        4: delay_now = delay_now - 1;
        default: ;
      endcase
      if (delay_now < 0) delay_now = 0;
      if (delay_now > 127) delay_now = 127;
      if ($urandom_range(0, 99) < 3) cfg_delay = 7'($urandom_range(0, 127));
      else cfg_delay = 7'(delay_now);

      scan_en   = $urandom_range(0, 49) == 0;
      in_valid  = $urandom_range(0, 9) != 0;
      in_marker = $urandom_range(0, 7) == 0;
      in_data   = in_valid ? random_data() : '0;
      if (!in_valid) in_marker = 1'b0;

      rec_valid[t]  = in_valid;
      rec_marker[t] = in_marker;
      rec_data[t]   = in_data;
      rec_delay[t]  = cfg_delay > 64 ? 64 : int'(cfg_delay);
      rec_reset[t]  = rst_n;
      first_live[t] = live;
    end

    if (read_edges != read_expected) begin
      $error("read clock rose %0d times, expected %0d", read_edges, read_expected);
      errors++;
    end
    $display("brc_delay_tb: %0d read clock edges of %0d cycles", read_edges, CYCLES);
    $display("brc_delay_tb: %0d valid words checked, %0d errors", checked_valid, errors);
    if (errors != 0) $error("brc_delay_tb FAILED");
    else $display("brc_delay_tb PASSED");
    $finish;
  end

endmodule
