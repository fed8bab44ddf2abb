// Configuration, request and status crossings between the ring and core clocks.
module brc_cfg_cross
  import brc_pkg::*;
#(
  parameter int DELAY_BITS = 7   // width of each delay field
) (
  // RING SIDE
  input  logic    rclk,
  input  logic    rrst_n,
  input  cfg_t    cfg_ring,
  input  logic [DELAY_BITS-1:0] delay_a_ring,
  input  logic [DELAY_BITS-1:0] delay_b_ring,
  input  logic    apply_req_ring,
  input  logic    snap_req_ring,
  output logic    apply_ack_ring,
  output logic    snap_done_ring,
  output status_t status_ring,

  // CORE SIDE
  input  logic    cclk,
  input  logic    crst_n,
  input  logic    scan_en,
  output cfg_t    cfg_out,
  output logic [DELAY_BITS-1:0] delay_a_out,
  output logic [DELAY_BITS-1:0] delay_b_out,
  output logic    cfg_load,
  output logic    snap_req_core,
  input  logic    snap_done_core,
  input  status_t status_core
);

  localparam int FLAG_BITS  = 11;
  localparam int COUNT_BITS = 40;

  // CONFIGURATION WORD
  // Each delay field crosses just below its band's other fields.
  localparam int BAND_BITS = $bits(band_cfg_t);
  localparam int REST_BITS = CFG_BITS - 2 * BAND_BITS;
  localparam int WORD_BITS = CFG_BITS + 2 * DELAY_BITS;

  typedef logic [WORD_BITS-1:0] cfg_word_t;

  localparam cfg_word_t WORD_RESET = {CFG_RESET.a, DELAY_BITS'(0), CFG_RESET.b, DELAY_BITS'(0), CFG_RESET[REST_BITS-1:0]};

  cfg_word_t cfg_word_ring;

  assign cfg_word_ring = {cfg_ring.a, delay_a_ring, cfg_ring.b, delay_b_ring, cfg_ring[REST_BITS-1:0]};

  // CONFIGURATION INTO THE CORE
  cfg_word_t cfg_synced;
  logic      apply_synced;

  brc_sync #(.WIDTH(WORD_BITS)) u_cfg_sync   (.clk(cclk), .d(cfg_word_ring),  .q(cfg_synced));
  brc_sync #(.WIDTH(1))         u_apply_sync (.clk(cclk), .d(apply_req_ring), .q(apply_synced));
  brc_sync #(.WIDTH(1))         u_snap_sync  (.clk(cclk), .d(snap_req_ring),  .q(snap_req_core));

  // Cycles since reset, saturating at 3. The first cycle with crst_n high counts as 0.
  logic [1:0] settle;
  logic       apply_seen;
  logic       load;

  always_ff @(posedge cclk) begin
    if (!crst_n) begin
      settle     <= '0;
      apply_seen <= 1'b0;
      cfg_load   <= 1'b0;
    end else begin
      if (settle != 2'd3)
        settle <= settle + 2'd1;
      apply_seen <= apply_synced;
      cfg_load   <= load;
    end
  end

  // A request that rises before the reset load is merged into it, so the load never repeats.
  assign load = crst_n && (settle == 2'd2 || (settle == 2'd3 && apply_synced && !apply_seen));

  // WORKING COPY
  logic cfg_gclk;

  brc_clock_gate u_cfg_gate (.clk(cclk), .enable(load || !crst_n), .scan_en(scan_en), .gclk(cfg_gclk));

  cfg_word_t cfg_core;

  always_ff @(posedge cfg_gclk) begin
    if (!crst_n)
      cfg_core <= WORD_RESET;
    else
      cfg_core <= cfg_synced;
  end

  always_comb begin
    {cfg_out.a, delay_a_out, cfg_out.b, delay_b_out} = cfg_core[WORD_BITS-1:REST_BITS];
    cfg_out[REST_BITS-1:0] = cfg_core[REST_BITS-1:0];
  end

  // ACKNOWLEDGE AND SNAPSHOT DONE INTO THE RING
  brc_sync #(.WIDTH(1)) u_ack_sync  (.clk(rclk), .d(apply_seen),     .q(apply_ack_ring));
  brc_sync #(.WIDTH(1)) u_done_sync (.clk(rclk), .d(snap_done_core), .q(snap_done_ring));

  // STATUS FLAGS
  logic [FLAG_BITS-1:0] flags_core, flags_ring;

  assign flags_core = {status_core.running_a,   status_core.running_b,
                       status_core.overflow_a,  status_core.overflow_b,
                       status_core.underflow_a, status_core.underflow_b,
                       status_core.overrange_a, status_core.overrange_b,
                       status_core.arm_near_a,  status_core.arm_near_b,
                       status_core.out_valid};

  brc_sync #(.WIDTH(FLAG_BITS)) u_flag_sync (.clk(rclk), .d(flags_core), .q(flags_ring));

  logic clip_ring;

  brc_sync #(.WIDTH(1)) u_clip_sync (.clk(rclk), .d(status_core.out_clip), .q(clip_ring));

  // STATUS COUNTS, CORE HOLDING REGISTER
  // The acknowledge and the holding register have no reset and keep running through a core reset. A reset
  // that dropped or raised the acknowledge would let the ring take a value that is just being reloaded.
  logic [COUNT_BITS-1:0] counts_core, counts_held, counts_ring;
  logic                  hold_req, hold_req_synced;
  logic                  hold_ack, hold_ack_synced;
  logic                  hold_gclk;
  logic                  capture;

  assign counts_core = {status_core.arm_count_a, status_core.arm_count_b,
                        status_core.fill_a, status_core.fill_b, status_core.marker_skew_b};

  brc_sync #(.WIDTH(1)) u_req_sync (.clk(cclk), .d(hold_req), .q(hold_req_synced));

  assign capture = hold_req_synced && !hold_ack;

  always_ff @(posedge cclk)
    hold_ack <= hold_req_synced;

  brc_clock_gate u_hold_gate (.clk(cclk), .enable(capture), .scan_en(scan_en), .gclk(hold_gclk));

  always_ff @(posedge hold_gclk)
    counts_held <= counts_core;

  // STATUS COUNTS, RING SIDE
  // The request is the inverse of the synchronized acknowledge, which makes the four-phase loop.
  logic take;
  logic ring_gclk;

  brc_sync #(.WIDTH(1)) u_ack_hold_sync (.clk(rclk), .d(hold_ack), .q(hold_ack_synced));

  assign take = hold_req && hold_ack_synced;

  always_ff @(posedge rclk) begin
    if (!rrst_n)
      hold_req <= 1'b0;
    else
      hold_req <= !hold_ack_synced;
  end

  brc_clock_gate u_ring_gate (.clk(rclk), .enable(take || !rrst_n), .scan_en(scan_en), .gclk(ring_gclk));

  always_ff @(posedge ring_gclk) begin
    if (!rrst_n)
      counts_ring <= '0;
    else
      counts_ring <= counts_held;
  end

  // STATUS INTO THE RING
  always_comb begin
    status_ring = '0;
    {status_ring.running_a,   status_ring.running_b,
     status_ring.overflow_a,  status_ring.overflow_b,
     status_ring.underflow_a, status_ring.underflow_b,
     status_ring.overrange_a, status_ring.overrange_b,
     status_ring.arm_near_a,  status_ring.arm_near_b,
     status_ring.out_valid} = flags_ring;
    status_ring.out_clip = clip_ring;
    {status_ring.arm_count_a, status_ring.arm_count_b,
     status_ring.fill_a, status_ring.fill_b, status_ring.marker_skew_b} = counts_ring;
  end

endmodule
