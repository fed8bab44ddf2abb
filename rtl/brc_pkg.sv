// Shared configuration and status types of loughrea-brc.
package brc_pkg;

  // CONFIGURATION
  // The alignment delays are not part of these types. Their field width follows the delay depth of the
  // product, so they travel beside the configuration as vectors sized by the top.
  typedef struct packed {
    logic [2:0]  step_int;     // integer part of 4r
    logic [31:0] step_frac;    // fraction of 4r, truncated
    logic [7:0]  mod_m;        // residue modulus
    logic [7:0]  mod_k;        // carries per modulus period
    logic [2:0]  start_int;
    logic [15:0] start_frac;
  } band_cfg_t;

  typedef struct packed {
    band_cfg_t   a;
    band_cfg_t   b;
    logic [25:0] nco_step;     // per core cycle, 2^-24 turn
    logic [7:0]  nco_mod_m;
    logic [7:0]  nco_mod_k;
    logic [15:0] nco_phase;    // start phase, bits 23:8
    logic [11:0] gain;         // 2048 is unity
    logic [9:0]  tb_period;
    logic [9:0]  tb_release;
  } cfg_t;

  localparam int CFG_BITS = $bits(cfg_t);

  // RING REGISTER RESET VALUES
  localparam band_cfg_t BAND_A_RESET = '{step_int: 3'd3, step_frac: 32'h851E_B851, mod_m: 8'd25, mod_k: 8'd23,
                                         start_int: 3'd0, start_frac: 16'd0};
  localparam band_cfg_t BAND_B_RESET = '{step_int: 3'd3, step_frac: 32'h47AE_147A, mod_m: 8'd25, mod_k: 8'd22,
                                         start_int: 3'd0, start_frac: 16'd0};
  localparam cfg_t CFG_RESET = '{a: BAND_A_RESET, b: BAND_B_RESET, nco_step: 26'd0, nco_mod_m: 8'd25, nco_mod_k: 8'd0,
                                 nco_phase: 16'd0, gain: 12'd2048,
                                 tb_period: 10'd100, tb_release: 10'd50};

  // STATUS
  typedef struct packed {
    logic        running_a;
    logic        running_b;
    logic        overflow_a;
    logic        overflow_b;
    logic        underflow_a;
    logic        underflow_b;
    logic        overrange_a;
    logic        overrange_b;
    logic        arm_near_a;
    logic        arm_near_b;
    logic        out_valid;
    logic        out_clip;     // sticky: the merge limited a valid word
    logic [9:0]  arm_count_a;
    logic [9:0]  arm_count_b;
    logic [5:0]  fill_a;
    logic [5:0]  fill_b;
    logic [7:0]  marker_skew_b;
  } status_t;

  localparam int STATUS_BITS = $bits(status_t);

endpackage
