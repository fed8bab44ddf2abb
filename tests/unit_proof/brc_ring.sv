// Release 3.2's register ring node seen through this tree's ports, for the unit proof.
module brc_ring (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       ring_id,

  // RING
  input  logic [7:0]       ring_in_data,
  input  logic             ring_in_valid,
  output logic [7:0]       ring_out_data,
  output logic             ring_out_valid,

  // REGISTERS
  output logic [229:0]     cfg,
  output logic [6:0]       delay_a,
  output logic [6:0]       delay_b,
  output logic             apply_req,
  output logic             snap_req,
  input  logic             apply_ack,
  input  logic             snap_done,
  input  brc_pkg::status_t status,

  // SNAPSHOT READ PORT
  output logic             snap_rd_en,
  output logic [1:0]       snap_rd_sel,
  output logic [6:0]       snap_rd_addr,
  input  logic [63:0]      snap_rd_data
);

  // Release 3.2 keeps each delay at the end of its band's fields.
  brc_pkg::cfg_t cfg_word;

  assign {cfg[229:160], delay_a, cfg[159:90], delay_b, cfg[89:0]} = cfg_word;

  brc_ring_release u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ring_id        (ring_id),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .cfg            (cfg_word),
    .apply_req      (apply_req),
    .snap_req       (snap_req),
    .apply_ack      (apply_ack),
    .snap_done      (snap_done),
    .status         (status),
    .snap_rd_en     (snap_rd_en),
    .snap_rd_sel    (snap_rd_sel),
    .snap_rd_addr   (snap_rd_addr),
    .snap_rd_data   (snap_rd_data)
  );

endmodule
