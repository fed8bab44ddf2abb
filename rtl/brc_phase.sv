// Phase accumulator of one band: position loop, output positions and staging requests.
module brc_phase (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic                run,
  input  brc_pkg::band_cfg_t  cfg,
  output logic                fetch,       // read one more word next cycle
  output logic                load,        // shift the staging buffer by one word
  output logic                advance,     // consumed range crossed a word boundary
  output logic                pos_valid,
  output logic [2:0]          base,        // (B - 1) mod 8
  output logic [7:0]          offset,      // n_j, 2 bits each
  output logic [39:0]         mu           // u_j, 10 bits each
);

  // CONFIGURATION STAGE
  logic [34:0] step;
  logic [33:0] step_quarter [1:3];      // O_1 to O_3
  logic [8:0]  residue_inc;             // K
  logic [8:0]  residue_inc_wrap;        // K - M
  logic [2:0]  start_base;
  logic        start_late;              // START_INT > 0

  logic [34:0] step_cfg;
  logic [36:0] step_triple;
  assign step_cfg    = {cfg.step_int, cfg.step_frac};
  assign step_triple = {2'b00, step_cfg} + {1'b0, step_cfg, 1'b0};

  always_ff @(posedge clk) begin
    step             <= step_cfg;
    step_quarter[1]  <= {1'b0, step_cfg[34:2]};
    step_quarter[2]  <= step_cfg[34:1];
    step_quarter[3]  <= step_triple[35:2];
    residue_inc      <= {1'b0, cfg.mod_k};
    residue_inc_wrap <= {1'b0, cfg.mod_k} - {1'b0, cfg.mod_m};
    start_base       <= cfg.start_int - 3'd1;
    start_late       <= cfg.start_int != 3'd0;
  end

  // The carry of the next cycle is decided with the setting that cycle will use, which the copy already holds,
  // so that a load switches step, K and M on one cycle. For the same reason a start takes its fields from the
  // copy as it stands in the cycle before the loop's first cycle.
  // With K at 0 no carry is taken, not even from a residue that a load of a smaller M has left at M or above,
  // so that a band switched to a step of 4.0 never advances by 5.
  logic [8:0] residue_limit;             // M - K of the next cycle
  logic       carry_allowed;
  logic       carry_init;
  logic       start_late_now;

  assign residue_limit  = {1'b0, cfg.mod_m} - {1'b0, cfg.mod_k};
  assign carry_allowed  = cfg.mod_k != 8'd0;
  assign carry_init     = carry_allowed && cfg.mod_k >= cfg.mod_m;
  assign start_late_now = cfg.start_int != 3'd0;

  // START SEQUENCE
  // Words 0 and 1 are fetched right after start and the loop waits three
  // cycles, so the first window always sees a full staging buffer.
  logic [3:1] started;
  logic       go;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      started <= '0;
      go      <= 1'b0;
    end else begin
      started <= {started[2:1], start};
      go      <= (go && !start) || started[2];
    end
  end

  // POSITION LOOP
  // Only the 35-bit add sits between frac and itself; the carry and the
  // residue are registered so that they never join this path.
  logic [31:0] frac;
  logic [2:0]  step_taken;               // a
  logic        carry;                    // c
  logic [7:0]  residue;                  // Q
  logic [34:0] frac_sum;
  logic [8:0]  residue_next;

  assign frac_sum     = {3'b000, frac} + step + {34'd0, carry};
  assign residue_next = {1'b0, residue} + (carry ? residue_inc_wrap : residue_inc);

  always_ff @(posedge clk) begin
    if (!go) begin
      frac    <= {cfg.start_frac, 16'h0000};
      residue <= 8'd0;
      carry   <= carry_init;
    end else begin
      frac    <= frac_sum[31:0];
      residue <= residue_next[7:0];
      carry   <= carry_allowed && {1'b0, residue_next[7:0]} >= residue_limit;
    end
    step_taken <= frac_sum[34:32];
  end

  // OUTPUT POSITIONS
  logic [33:0] position [1:3];

  always_comb begin
    for (int j = 1; j < 4; j++)
      position[j] = {2'b00, frac} + step_quarter[j];
  end

  always_ff @(posedge clk) begin
    offset[1:0] <= 2'd0;
    mu[9:0]     <= frac[31:22];
    for (int j = 1; j < 4; j++) begin
      offset[2*j +: 2] <= position[j][33:32];
      mu[10*j +: 10]   <= position[j][31:22];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run)
      pos_valid <= 1'b0;
    else
      pos_valid <= go;
  end

  // WORD BASE
  logic [3:0] base_sum;

  assign base_sum = {1'b0, base} + {1'b0, step_taken};
  assign advance  = pos_valid && base_sum[3];

  always_ff @(posedge clk) begin
    if (pos_valid)
      base <= base_sum[2:0];
    else
      base <= start_base;
  end

  // STAGING REQUESTS
  assign fetch = start || started[1] || (started[2] && start_late_now) || advance;
  assign load  = started[2] || (started[3] && start_late) || advance;

endmodule
