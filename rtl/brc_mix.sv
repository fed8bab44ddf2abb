// Upper-band re-mix by a gain-scaled NCO cosine, with the low band delayed to match.
module brc_mix (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,              // first cycle of a new configuration copy
  input  logic [25:0] cfg_nco_step,
  input  logic [7:0]  cfg_nco_mod_m,
  input  logic [7:0]  cfg_nco_mod_k,
  input  logic [15:0] cfg_nco_phase,
  input  logic [11:0] cfg_gain,
  input  logic        a_valid,
  input  logic        a_marker,
  input  logic [59:0] a_data,
  input  logic        b_valid,
  input  logic        b_marker,
  input  logic [59:0] b_data,
  output logic        a_out_valid,
  output logic        a_out_marker,
  output logic [63:0] a_out_data,
  output logic        b_out_valid,
  output logic        b_out_marker,
  output logic [63:0] b_out_data,
  output logic [7:0]  marker_skew_b
);

  // HELPERS
  function automatic logic [8:0] residue_step(input logic [7:0] residue, input logic [7:0] k,
                                              input logic [7:0] m);
    logic [8:0] sum;
    sum = {1'b0, residue} + {1'b0, k};
    if (sum >= {1'b0, m}) residue_step = {1'b1, 8'(sum - {1'b0, m})};
    else                  residue_step = {1'b0, sum[7:0]};
  endfunction

  // Cosine index and sign from the top twelve phase bits.
  function automatic logic [10:0] fold(input logic [11:0] phase_top);
    fold = {phase_top[11] ^ phase_top[10], phase_top[10] ? ~phase_top[9:0] : phase_top[9:0]};
  endfunction

  // The cosine travels in ones' complement ({sign, magnitude ^ sign}), so that no
  // negation sits behind the table. The gain is split in two six-bit halves to keep
  // each product stage short, and the missing LSB of the complement is added back here.
  function automatic logic [12:0] gain_weight(input logic signed [18:0] part_high,
                                              input logic signed [18:0] part_low,
                                              input logic negative, input logic [11:0] gain);
    logic signed [24:0] product;
    product = (25'(part_high) <<< 6) + 25'(part_low) + (negative ? 25'(gain) : 25'd0);
    gain_weight = 13'(product >>> 11);
  endfunction

  // LOAD SCHEDULE
  // A load starts the age count at 1 on the cycle after the copy changes, the first
  // cycle of the new delay. The idle restart bank is filled at ages 1 to 15 and the
  // banks and the setting in use swap at the end of age 15. A second load before the
  // swap starts the count again, so the first load's setting is never used.
  logic [3:0] age;
  logic       pending;
  logic       swap;
  logic       past_start;        // a run starting next cycle takes the new setting from its fourth word
  logic       late_word;         // the word four cycles on comes at age 15 or later

  assign pending    = age != 4'd0;
  assign swap       = age == 4'd15 && !load;
  assign past_start = age >= 4'd3;
  assign late_word  = age >= 4'd12;

  always_ff @(posedge clk) begin
    if (!rst_n)
      age <= '0;
    else if (load)
      age <= 4'd1;
    else if (swap)
      age <= '0;
    else if (pending)
      age <= age + 4'd1;
  end

  // RESET SETTING
  // A load that comes before the reset load's swap leaves the reset values in use,
  // so the copies of the setting in use and bank 0 take them during a reset.
  localparam logic [25:0] RESET_STEP  = brc_pkg::CFG_RESET.nco_step;
  localparam logic [7:0]  RESET_MOD_M = brc_pkg::CFG_RESET.nco_mod_m;
  localparam logic [7:0]  RESET_MOD_K = brc_pkg::CFG_RESET.nco_mod_k;
  localparam logic [11:0] RESET_GAIN  = brc_pkg::CFG_RESET.gain;
  localparam logic [23:0] RESET_BASE  = {brc_pkg::CFG_RESET.nco_phase, 8'd0};

  // {carries, residue} after a number of steps from Q = 0
  function automatic logic [9:0] reset_residue(input int steps);
    logic [8:0] residue;
    logic [1:0] carries;
    residue = '0;
    carries = '0;
    for (int n = 0; n < steps; n++) begin
      residue = residue_step(residue[7:0], RESET_MOD_K, RESET_MOD_M);
      carries = carries + 2'(residue[8]);
    end
    reset_residue = {carries, residue[7:0]};
  endfunction

  function automatic logic [12:0] reset_weight(input int slot);
    logic [9:0]         residue;
    logic [25:0]        slot_step;
    logic [23:0]        theta;
    logic [10:0]        index;
    logic signed [11:0] cosine;
    residue   = reset_residue(slot / 4);
    slot_step = 26'(slot * RESET_STEP);
    theta     = RESET_BASE + slot_step[25:2] + 24'(residue[9:8]);
    index     = fold(theta[23:12]);
    cosine    = {index[10], brc_cos_table_pkg::cos_quarter(index[9:0]) ^ {11{index[10]}}};
    reset_weight = gain_weight(cosine * $signed({1'b0, RESET_GAIN[11:6]}), cosine * $signed({1'b0, RESET_GAIN[5:0]}),
                               cosine[11], RESET_GAIN);
  endfunction

  localparam logic [9:0]  RESET_RESIDUE3      = reset_residue(3);
  localparam logic [23:0] RESET_RESTART_PHASE = RESET_BASE + 24'(3 * RESET_STEP) + 24'(RESET_RESIDUE3[9:8]);

  // SETTING IN USE
  // Words that the schedule leaves on the previous setting read these copies.
  logic        active_gclk;
  logic [25:0] active_step;
  logic [7:0]  active_mod_m;
  logic [7:0]  active_mod_k;
  logic [11:0] active_gain;
  logic [23:0] active_restart_phase;
  logic [7:0]  active_restart_residue;
  logic [23:0] restart_phase;
  logic [7:0]  restart_residue;

  brc_clock_gate u_active_gate (.clk(clk), .enable(swap || !rst_n), .scan_en(scan_en), .gclk(active_gclk));

  always_ff @(posedge active_gclk) begin
    if (!rst_n) begin
      active_step            <= RESET_STEP;
      active_mod_m           <= RESET_MOD_M;
      active_mod_k           <= RESET_MOD_K;
      active_gain            <= RESET_GAIN;
      active_restart_phase   <= RESET_RESTART_PHASE;
      active_restart_residue <= RESET_RESIDUE3[7:0];
    end else begin
      active_step            <= cfg_nco_step;
      active_mod_m           <= cfg_nco_mod_m;
      active_mod_k           <= cfg_nco_mod_k;
      active_gain            <= cfg_gain;
      active_restart_phase   <= restart_phase;
      active_restart_residue <= restart_residue;
    end
  end

  // RESTART PHASE
  // Phase and residue of a run's fourth word, base + 3 x step + carries, three cycles
  // after the copy. The last stage adds the third carry as soon as it is known.
  logic [23:0] base_phase;
  logic [27:0] step_triple;
  logic [23:0] step_triple_reg;
  logic [8:0]  residue1;
  logic [8:0]  residue2;
  logic [8:0]  residue2_next;
  logic [8:0]  residue3_next;
  logic [1:0]  carries2;
  logic [23:0] base_step3;

  assign base_phase    = {cfg_nco_phase, 8'd0};
  assign step_triple   = {2'b00, cfg_nco_step} + {1'b0, cfg_nco_step, 1'b0};
  assign residue2_next = residue_step(residue1[7:0], cfg_nco_mod_k, cfg_nco_mod_m);
  assign residue3_next = residue_step(residue2[7:0], cfg_nco_mod_k, cfg_nco_mod_m);

  always_ff @(posedge clk) begin
    residue1        <= residue_step(8'd0, cfg_nco_mod_k, cfg_nco_mod_m);
    step_triple_reg <= step_triple[23:0];

    residue2   <= residue2_next;
    carries2   <= 2'(residue1[8]) + 2'(residue2_next[8]);
    base_step3 <= base_phase + step_triple_reg;

    restart_phase   <= base_step3 + 24'(carries2) + 24'(residue3_next[8]);
    restart_residue <= residue3_next[7:0];
  end

  // WORD TAGS
  // A word's tag, set four cycles ahead, picks the live copy or the setting in use
  // at every stage of its weight. A run holds the choice made at its start.
  logic       run_new;
  logic       tag_ahead;
  logic [2:1] tag;

  assign tag_ahead = pending && ((b_valid ? run_new : past_start) || late_word);

  always_ff @(posedge clk) begin
    if (!rst_n || load) run_new <= 1'b0;
    else if (!b_valid)  run_new <= past_start;

    tag <= {tag[1], tag_ahead};
  end

  // SETTINGS DERIVED
  // The tag follows b_valid, which arrives late from the delay RAM, so it selects
  // between finished offsets rather than ahead of the adders.
  logic [23:0] offset [4];
  logic [27:0] active_triple;
  logic [23:0] advance_step;
  logic [7:0]  advance_mod_m;
  logic [7:0]  advance_mod_k;

  assign active_triple = {2'b00, active_step} + {1'b0, active_step, 1'b0};

  always_ff @(posedge clk) begin
    offset[0] <= '0;
    offset[1] <= tag_ahead ? cfg_nco_step[25:2] : active_step[25:2];
    offset[2] <= tag_ahead ? cfg_nco_step[24:1] : active_step[24:1];
    offset[3] <= tag_ahead ? step_triple[25:2] : active_triple[25:2];

    advance_step  <= tag_ahead ? cfg_nco_step[23:0] : active_step[23:0];
    advance_mod_m <= tag_ahead ? cfg_nco_mod_m : active_mod_m;
    advance_mod_k <= tag_ahead ? cfg_nco_mod_k : active_mod_k;
  end

  // The gain fans out to ten product stages; local copies keep that tree here.
  logic [11:0] gain_high;
  logic [11:0] gain_low;

  always_ff @(posedge clk) begin
    gain_high <= tag[2] ? cfg_gain : active_gain;
    gain_low  <= gain_high;
  end

  // LOOK-AHEAD PHASE
  // ahead_phase is the phase of the word three cycles on, if this word and the next
  // two are valid. The word's own phase is chosen only at the end, from the run of
  // valid words before it, because an invalid word restarts the phase.
  logic [23:0] ahead_phase;
  logic [7:0]  ahead_residue;
  logic [8:0]  ahead_next;
  logic [23:0] ahead_sum;
  logic [23:0] ahead_sum_carry;
  logic        live_restart;

  assign ahead_next      = residue_step(ahead_residue, advance_mod_k, advance_mod_m);
  assign ahead_sum       = ahead_phase + advance_step;
  assign ahead_sum_carry = ahead_phase + advance_step + 24'd1;
  assign live_restart    = pending && past_start;

  always_ff @(posedge clk) begin
    if (!rst_n || !b_valid) begin
      ahead_phase   <= live_restart ? restart_phase : active_restart_phase;
      ahead_residue <= live_restart ? restart_residue : active_restart_residue;
    end else begin
      ahead_phase   <= ahead_next[8] ? ahead_sum_carry : ahead_sum;
      ahead_residue <= ahead_next[7:0];
    end
  end

  // VALID HISTORY
  logic [2:0] valid_history;     // b_valid one, two and three cycles ago

  always_ff @(posedge clk) begin
    if (!rst_n) valid_history <= '0;
    else        valid_history <= {valid_history[1:0], b_valid};
  end

  // CONTINUING WEIGHTS
  logic [10:0]        run_index    [4];
  logic signed [11:0] run_cosine   [4];
  logic signed [18:0] run_high     [4];
  logic signed [18:0] run_low      [4];
  logic               run_negative [4];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      logic [23:0] theta;
      theta        = ahead_phase + offset[j];
      run_index[j] <= fold(theta[23:12]);

      run_cosine[j] <= {run_index[j][10], brc_cos_table_pkg::cos_quarter(run_index[j][9:0]) ^ {11{run_index[j][10]}}};

      run_high[j]     <= run_cosine[j] * $signed({1'b0, gain_high[11:6]});
      run_low[j]      <= run_cosine[j] * $signed({1'b0, gain_high[5:0]});
      run_negative[j] <= run_cosine[j][11];
    end
  end

  // RESTART WEIGHTS
  // Weights of the first three words after an invalid word depend on the setting
  // alone. After a load, slot s (three words of four samples) of the new setting
  // is computed at age s + 1 and written into the idle bank four cycles later.
  logic               slot_gclk;
  logic [3:0]         slot;
  logic [25:0]        slot_offset;      // slot x NCO step, modulo 2^26
  logic [10:0]        slot_index;
  logic signed [11:0] slot_cosine;
  logic signed [18:0] slot_high;
  logic signed [18:0] slot_low;
  logic               slot_negative;
  logic [12:0]        slot_weight;
  logic [3:0]         write_slot;
  logic               writing;

  assign slot       = age - 4'd1;
  assign write_slot = age - 4'd4;
  assign writing    = age >= 4'd4;

  brc_clock_gate u_slot_gate (.clk(clk), .enable(load || pending), .scan_en(scan_en), .gclk(slot_gclk));

  always_ff @(posedge slot_gclk) begin
    logic [23:0] theta;
    logic [1:0]  carries;
    carries = (slot < 4'd4) ? 2'd0 : (slot < 4'd8) ? 2'(residue1[8]) : carries2;
    theta   = base_phase + slot_offset[25:2] + 24'(carries);

    if (load) slot_offset <= '0;
    else      slot_offset <= slot_offset + cfg_nco_step;

    slot_index <= fold(theta[23:12]);

    slot_cosine <= {slot_index[10], brc_cos_table_pkg::cos_quarter(slot_index[9:0]) ^ {11{slot_index[10]}}};

    slot_high     <= slot_cosine * $signed({1'b0, cfg_gain[11:6]});
    slot_low      <= slot_cosine * $signed({1'b0, cfg_gain[5:0]});
    slot_negative <= slot_cosine[11];
  end

  assign slot_weight = gain_weight(slot_high, slot_low, slot_negative, cfg_gain);

  // RESTART BANKS
  // One clock gate and one register per slot of each bank, so that the banks read as
  // registers rather than a memory; the bank in use swaps at the end of age 15.
  // A reset fills bank 0, the bank in use after it, with the reset setting's weights.
  logic        bank;             // bank in use
  logic        run_bank;         // bank of the current run's first word
  logic [12:0] restart_weight [2][12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank     <= 1'b0;
      run_bank <= 1'b0;
    end else begin
      if (swap)
        bank <= !bank;
      if (!valid_history[0])
        run_bank <= bank;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < 12; s++) begin : g_slot
      localparam logic [12:0] RESET_WEIGHT = reset_weight(s);

      logic        slot_write_gclk;
      logic [12:0] weight_reg;

      brc_clock_gate u_gate (
        .clk     (clk),
        .enable  ((writing && write_slot == 4'(s) && bank != 1'(b)) || (!rst_n && b == 0)),
        .scan_en (scan_en),
        .gclk    (slot_write_gclk)
      );

      always_ff @(posedge slot_write_gclk)
        weight_reg <= rst_n ? slot_weight : RESET_WEIGHT;

      assign restart_weight[b][s] = weight_reg;
    end
  end

  // WEIGHT SELECT
  logic [12:0] weight [4];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (!valid_history[0])      weight[j] <= restart_weight[bank][j];
      else if (!valid_history[1]) weight[j] <= restart_weight[run_bank][4 + j];
      else if (!valid_history[2]) weight[j] <= restart_weight[run_bank][8 + j];
      else                        weight[j] <= gain_weight(run_high[j], run_low[j], run_negative[j], gain_low);
    end
  end

  // UPPER-BAND DATA
  // z = floor(y w / 2048), with w split into a signed high part and an unsigned
  // low part of seven bits so that each stage holds one short multiplier.
  logic signed [14:0] sample [4];
  logic               b_valid_pipe [2];
  logic               b_marker_pipe [2];
  logic signed [20:0] product_high [4];
  logic signed [22:0] product_low  [4];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++)
      sample[j] <= b_data[15 * j +: 15];

    for (int j = 0; j < 4; j++) begin
      product_high[j] <= sample[j] * $signed(weight[j][12:7]);
      product_low[j]  <= sample[j] * $signed({1'b0, weight[j][6:0]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_pipe  <= '{default: 1'b0};
      b_marker_pipe <= '{default: 1'b0};
      b_out_valid   <= 1'b0;
      b_out_marker  <= 1'b0;
    end else begin
      b_valid_pipe[0]  <= b_valid;
      b_valid_pipe[1]  <= b_valid_pipe[0];
      b_marker_pipe[0] <= b_valid & b_marker;
      b_marker_pipe[1] <= b_marker_pipe[0];
      b_out_valid      <= b_valid_pipe[1];
      b_out_marker     <= b_marker_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      logic signed [27:0] full;
      full = (28'(product_high[j]) <<< 7) + 28'(product_low[j]);
      b_out_data[16 * j +: 16] <= b_valid_pipe[1] ? full[26:11] : 16'd0;
    end
  end

  // LOW BAND
  logic [63:0] low_word [2];
  logic        a_valid_pipe [2];
  logic        a_marker_pipe [2];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++)
      low_word[0][16 * j +: 16] <= (a_valid && rst_n) ? 16'(signed'(a_data[15 * j +: 15])) : 16'd0;
    low_word[1] <= low_word[0];
    a_out_data  <= low_word[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_pipe  <= '{default: 1'b0};
      a_marker_pipe <= '{default: 1'b0};
      a_out_valid   <= 1'b0;
      a_out_marker  <= 1'b0;
    end else begin
      a_valid_pipe[0]  <= a_valid;
      a_valid_pipe[1]  <= a_valid_pipe[0];
      a_marker_pipe[0] <= a_valid & a_marker;
      a_marker_pipe[1] <= a_marker_pipe[0];
      a_out_valid      <= a_valid_pipe[1];
      a_out_marker     <= a_marker_pipe[1];
    end
  end

  // MARKER SKEW
  logic [7:0] since_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_a       <= '0;
      marker_skew_b <= '0;
    end else begin
      since_a <= a_out_marker ? 8'd1 : since_a + 8'd1;
      if (b_out_marker) marker_skew_b <= a_out_marker ? 8'd0 : since_a;
    end
  end

endmodule
