// Self-checking testbench of brc_resampler against the interface formulas.

module brc_resampler_tb;
  import brc_pkg::*;

  localparam int LATENCY   = 15;      // start cycle to first rs_valid
  localparam int MAX_WORDS = 4096;
  localparam int MAX_ERRORS_SHOWN = 10;
  localparam logic [43:0] STALE_LANES = {4{11'h3ff}};

  // DUT
  logic        clk = 1'b0;
  logic        rst_n;
  logic        start;
  logic        armed;
  logic        run;
  logic        clear;
  band_cfg_t   cfg;
  logic        rd_en;
  logic [4:0]  rd_addr;
  logic [45:0] rd_word0;
  logic [45:0] rd_word1;
  logic [5:0]  wr_ptr;
  logic        rs_valid;
  logic        rs_marker;
  logic [59:0] rs_data;
  logic [5:0]  fill;
  logic        overflow;
  logic        underflow;
  logic        overrange;

  always #5 clk = ~clk;

  brc_resampler dut (.*);

  // ELASTIC BUFFER MODEL
  logic [45:0] ram0 [32];
  logic [45:0] ram1 [32];

  always @(posedge clk) begin
    if (rd_en) begin
      rd_word0 <= ram0[rd_addr];
      rd_word1 <= ram1[rd_addr];
    end
  end

  // STIMULUS STATE
  int unsigned seed = 32'h1bad_5eed;
  logic [9:0]  samples [MAX_WORDS * 8];
  bit          marked [MAX_WORDS];
  bit [7:0]    over_bits [MAX_WORDS];

  longint      cycle;
  int          errors;
  int          checked_words;
  int          checked_markers;
  bit          inject;

  int          written;               // words written since the writer restarted
  real         write_due;
  real         write_period;
  bit          writing;

  function automatic int unsigned random32();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic logic [45:0] ram_word(int word, int half);
    logic [45:0] value;
    value[45] = word[5];
    value[44] = marked[word];
    for (int k = 0; k < 4; k++)
      value[11*k +: 11] = {over_bits[word][4*half + k], samples[8*word + 4*half + k]};
    return value;
  endfunction

  task automatic write_word();
    ram0[written % 32] = ram_word(written, 0);
    ram1[written % 32] = ram_word(written, 1);
    written++;
    wr_ptr = 6'(written);
  endtask

  // Fresh stream: random samples with runs at both rails and markers every 44 words.
  task automatic make_stream();
    for (int w = 0; w < MAX_WORDS; w++) begin
      marked[w]    = (w % 44 == 0) || (random32() % 97 == 0);
      over_bits[w] = 8'h00;
      for (int k = 0; k < 8; k++) begin
        int unsigned pick = random32();
        case (pick % 8)
          0:       samples[8*w + k] = (random32() % 2) ? 10'h1ff : 10'h200;
          1:       samples[8*w + k] = ((8*w + k) % 2) ? 10'h1ff : 10'h200;
          default: samples[8*w + k] = 10'(random32());
        endcase
      end
    end
  endtask

  // Unwritten words carry lap 1, so a reader that overtakes the writer on the first pass sees it.
  task automatic restart_writer(int lead, real words_per_cycle);
    for (int a = 0; a < 32; a++) begin
      ram0[a] = {2'b10, 44'(random32()) & STALE_LANES};
      ram1[a] = {2'b10, 44'(random32()) & STALE_LANES};
    end
    written = 0;
    wr_ptr  = 6'd0;
    for (int w = 0; w < lead; w++)
      write_word();
    write_period = 1.0 / words_per_cycle;
    write_due    = real'(cycle) + write_period;
    writing      = 1'b1;
  endtask

  // REFERENCE
  longint ref_step;
  longint ref_m;
  longint ref_k;
  longint ref_b;
  longint ref_f;
  longint ref_q;
  longint ref_t;
  longint start_cycle;
  bit     started;
  bit     check_data;

  function automatic longint sample_at(longint i);
    if (i < 0)
      return 0;
    return longint'(signed'(samples[i]));
  endfunction

  function automatic longint interpolate(longint a, longint b, longint c, longint d, longint u);
    longint c3, c2, c1, c0, h2, h1, h0;
    c3 = -a + 3*b - 3*c + d;
    c2 = 3*a - 6*b + 3*c;
    c1 = -2*a - 3*b + 6*c - d;
    c0 = 6*b;
    h2 = 4*c2 + ((c3*u) >>> 8);
    h1 = 4*c1 + ((h2*u) >>> 10);
    h0 = 4*c0 + ((h1*u) >>> 10);
    return (683*h0 + 512) >>> 10;
  endfunction

  task automatic reference_word(output logic [59:0] data, output logic marker);
    longint carry, sum, taken;
    for (int j = 0; j < 4; j++) begin
      longint position, whole, u, m, y;
      position = ref_f + (j * ref_step) / 4;
      whole    = position >>> 32;
      u        = (position >>> 22) & 1023;
      m        = ref_b + whole;
      y        = interpolate(sample_at(m-1), sample_at(m), sample_at(m+1), sample_at(m+2), u);
      data[15*j +: 15] = 15'(y);
    end
    carry = (ref_q + ref_k >= ref_m) ? 1 : 0;
    sum   = ref_f + ref_step + carry;
    taken = sum >>> 32;
    marker = 1'b0;
    for (longint i = ref_b; i < ref_b + taken; i++)
      if (i % 8 == 0 && marked[i / 8])
        marker = 1'b1;
    ref_q = ref_q + ref_k - carry * ref_m;
    ref_f = sum & 64'hffff_ffff;
    ref_b = ref_b + taken;
    ref_t++;
  endtask

  // OUTPUT CHECK
  task automatic fail(string what);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN)
      $display("MISMATCH cycle %0d t %0d: %s", cycle, ref_t, what);
  endtask

  task automatic check_outputs();
    logic [59:0] expect_data;
    logic        expect_marker;
    if (!started || !run || cycle - start_cycle < LATENCY) begin
      if (rs_valid !== 1'b0 || rs_marker !== 1'b0 || rs_data !== 60'd0)
        fail($sformatf("idle word valid %b marker %b data %h", rs_valid, rs_marker, rs_data));
      return;
    end
    reference_word(expect_data, expect_marker);
    if (inject && checked_words == 50)
      expect_data[0] = ~expect_data[0];
    checked_words++;
    checked_markers += int'(check_data && expect_marker);
    if (rs_valid !== 1'b1)
      fail("rs_valid low");
    if (check_data && rs_data !== expect_data)
      fail($sformatf("data %h expected %h", rs_data, expect_data));
    if (check_data && rs_marker !== expect_marker)
      fail($sformatf("marker %b expected %b", rs_marker, expect_marker));
  endtask

  // Reads must walk the buffer from address 0 after every start.
  int reads;
  always @(posedge clk) begin
    if (start)
      reads <= 0;
    else if (rd_en && rst_n) begin
      if (rd_addr !== 5'(reads))
        fail($sformatf("read address %0d expected %0d", rd_addr, reads % 32));
      reads <= reads + 1;
    end
  end

  // CYCLE
  task automatic next_cycle();
    @(negedge clk);
    check_outputs();
    @(posedge clk);
    #1;
    cycle++;
    start = 1'b0;
    clear = 1'b0;
    while (writing && real'(cycle) >= write_due) begin
      write_word();
      write_due += write_period;
    end
  endtask

  task automatic idle(int cycles);
    for (int n = 0; n < cycles; n++)
      next_cycle();
  endtask

  // CASES
  function automatic band_cfg_t band(int step_int, longint step_frac, int m, int k, int start_int, int start_frac);
    band_cfg_t value;
    value.step_int   = 3'(step_int);
    value.step_frac  = 32'(step_frac);
    value.mod_m      = 8'(m);
    value.mod_k      = 8'(k);
    value.start_int  = 3'(start_int);
    value.start_frac = 16'(start_frac);
    return value;
  endfunction

  function automatic real words_per_cycle(band_cfg_t value);
    real step;
    step = real'({value.step_int, value.step_frac}) + real'(value.mod_k) / real'(value.mod_m);
    return step / 4294967296.0 / 8.0;
  endfunction

  // Load the configuration, restart the writer and pulse start with run.
  task automatic begin_case(string name, band_cfg_t value, int lead = 8, real rate_scale = 1.0, bit compare = 1'b1);
    $display("case %s: step %0d.%08h M %0d K %0d start %0d.%04h", name, value.step_int, value.step_frac,
             value.mod_m, value.mod_k, value.start_int, value.start_frac);
    cfg   = value;
    clear = 1'b1;
    make_stream();
    restart_writer(lead, words_per_cycle(value) * rate_scale);
    next_cycle();
    next_cycle();
    ref_step    = longint'({value.step_int, value.step_frac});
    ref_m       = longint'(value.mod_m);
    ref_k       = longint'(value.mod_k);
    ref_b       = longint'(value.start_int);
    ref_f       = longint'(value.start_frac) << 16;
    ref_q       = 0;
    ref_t       = 0;
    check_data  = compare;
    start       = 1'b1;
    run         = 1'b1;
    start_cycle = cycle;
    started     = 1'b1;
  endtask

  task automatic end_case();
    run     = 1'b0;
    writing = 1'b0;
    next_cycle();
  endtask

  task automatic expect_flags(bit over, bit under, bit range);
    if ({overflow, underflow, overrange} !== {over, under, range})
      fail($sformatf("flags overflow %b underflow %b overrange %b expected %b %b %b",
                     overflow, underflow, overrange, over, under, range));
  endtask

  // Armed and waiting for the release point, so nothing is read and all the writer's lead is unread
  task automatic waiting_case(int lead, bit over);
    $display("case waiting: writer %0d words ahead of address 0", lead);
    cfg   = BAND_A_RESET;
    clear = 1'b1;
    run   = 1'b0;
    make_stream();
    restart_writer(lead, 1.0);
    writing = 1'b0;
    armed   = 1'b1;
    idle(20);
    expect_flags(over, 0, 0);
    armed = 1'b0;
    clear = 1'b1;
    next_cycle();
  endtask

  // Every M cycles the position advances by exactly M S + K, and the reads follow it.
  task automatic check_period(int samples_per_100, int words_per_100);
    longint b0, f0;
    int     reads0;
    idle(LATENCY + 20);
    b0     = ref_b;
    f0     = ref_f;
    reads0 = reads;
    idle(100);
    if (ref_b - b0 != samples_per_100 || ref_f != f0)
      fail($sformatf("reference moved %0d samples in 100 cycles", ref_b - b0));
    if (reads - reads0 != words_per_100)
      fail($sformatf("%0d reads in 100 cycles, expected %0d", reads - reads0, words_per_100));
  endtask

  initial begin
    band_cfg_t value;
    inject   = $test$plusargs("inject_error");
    rst_n    = 1'b0;
    start    = 1'b0;
    armed    = 1'b0;
    run      = 1'b0;
    clear    = 1'b0;
    cfg      = BAND_A_RESET;
    wr_ptr   = 6'd0;
    rd_word0 = '0;
    rd_word1 = '0;
    cycle    = 0;
    errors   = 0;
    started  = 1'b0;
    writing  = 1'b0;
    checked_words = 0;
    checked_markers = 0;
    idle(4);
    rst_n = 1'b1;
    idle(4);
    expect_flags(0, 0, 0);

    begin_case("band A default", BAND_A_RESET);
    check_period(352, 44);
    idle(100);
    expect_flags(0, 0, 0);
    end_case();

    begin_case("band B default", band(3, 32'h47AE_147A, 25, 22, 3, 16'h8000));
    check_period(328, 41);
    idle(100);
    expect_flags(0, 0, 0);
    end_case();
    idle(3);

    begin_case("step 4.0", band(4, 0, 1, 0, 0, 0));
    check_period(400, 50);
    idle(100);
    expect_flags(0, 0, 0);
    end_case();

    begin_case("step just above 2.0", band(2, 1, 7, 3, 1, 16'hffff));
    idle(220);
    expect_flags(0, 0, 0);
    end_case();

    begin_case("step exactly 2.0", band(2, 0, 1, 0, 7, 16'h0001));
    idle(120);
    end_case();

    for (int s = 0; s < 8; s++) begin
      value = band(2 + random32() % 2, random32(), 1 + random32() % 255, 0, s, 16'(random32()));
      value.mod_k = 8'(random32() % value.mod_m);
      begin_case($sformatf("start %0d", s), value);
      idle(90);
      expect_flags(0, 0, 0);
      end_case();
    end

    // restart three cycles after a stop
    begin_case("before stop", BAND_A_RESET);
    idle(150);
    run = 1'b0;
    next_cycle();
    begin_case("restart", band(3, 32'h47AE_147A, 25, 22, 5, 16'h1234));
    idle(200);
    expect_flags(0, 0, 0);
    end_case();

    // overrange bits do not enter the data path
    begin_case("overrange", BAND_A_RESET);
    over_bits[9] = 8'h20;
    idle(80);
    expect_flags(0, 0, 1);
    end_case();

    for (int n = 0; n < 20; n++) begin
      value = band(2 + random32() % 2, random32(), 1 + random32() % 255, 0, random32() % 8, 16'(random32()));
      value.mod_k = 8'(random32() % value.mod_m);
      begin_case($sformatf("random %0d", n), value);
      idle(140);
      expect_flags(0, 0, 0);
      end_case();
    end

    // reader overtakes the writer
    begin_case("underflow", BAND_A_RESET, 1, 0.5, 1'b0);
    idle(40);
    expect_flags(0, 1, 0);
    clear = 1'b1;
    next_cycle();
    expect_flags(0, 0, 0);
    end_case();

    // writer within one word of the unread data, which is still intact
    begin_case("overflow", band(2, 32'h8000_0000, 1, 0, 0, 0), 31);
    idle(100);
    expect_flags(1, 0, 0);
    end_case();
    clear = 1'b1;
    next_cycle();
    expect_flags(0, 0, 0);
    idle(20);

    // a waiting band's unread data starts at address 0
    waiting_case(20, 1'b0);
    waiting_case(40, 1'b1);
    expect_flags(0, 0, 0);

    $display("checked %0d words with %0d markers, %0d errors", checked_words, checked_markers, errors);
    if (errors != 0)
      $fatal(1, "brc_resampler_tb FAILED");
    $display("brc_resampler_tb PASSED");
    $finish;
  end

endmodule
