// Release 3.2's configuration crossing seen through this tree's ports, for the unit proof.
module brc_cfg_cross (
  // RING SIDE
  input  logic             rclk,
  input  logic             rrst_n,
  input  logic [229:0]     cfg_ring,
  input  logic [6:0]       delay_a_ring,
  input  logic [6:0]       delay_b_ring,
  input  logic             apply_req_ring,
  input  logic             snap_req_ring,
  output logic             apply_ack_ring,
  output logic             snap_done_ring,
  output brc_pkg::status_t status_ring,

  // CORE SIDE
  input  logic             cclk,
  input  logic             crst_n,
  input  logic             scan_en,
  output logic [229:0]     cfg_out,
  output logic [6:0]       delay_a_out,
  output logic [6:0]       delay_b_out,
  output logic             cfg_load,
  output logic             snap_req_core,
  input  logic             snap_done_core,
  input  brc_pkg::status_t status_core
);

  // Release 3.2 keeps each delay at the end of its band's fields, where this tree's word puts it too.
  brc_pkg::cfg_t ring_word;
  brc_pkg::cfg_t core_word;

  assign ring_word = {cfg_ring[229:160], delay_a_ring, cfg_ring[159:90], delay_b_ring, cfg_ring[89:0]};
  assign {cfg_out[229:160], delay_a_out, cfg_out[159:90], delay_b_out, cfg_out[89:0]} = core_word;

  brc_cfg_cross_release u_release (
    .rclk           (rclk),
    .rrst_n         (rrst_n),
    .cfg_ring       (ring_word),
    .apply_req_ring (apply_req_ring),
    .snap_req_ring  (snap_req_ring),
    .apply_ack_ring (apply_ack_ring),
    .snap_done_ring (snap_done_ring),
    .status_ring    (status_ring),
    .cclk           (cclk),
    .crst_n         (crst_n),
    .scan_en        (scan_en),
    .cfg_core       (core_word),
    .cfg_load       (cfg_load),
    .snap_req_core  (snap_req_core),
    .snap_done_core (snap_done_core),
    .status_core    (status_core)
  );

endmodule
