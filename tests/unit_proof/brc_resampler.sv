// Release 3.2's band resampler seen through this tree's ports, for the unit proof.
module brc_resampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        run,
  input  logic        clear,
  input  logic [69:0] cfg,
  output logic        rd_en,
  output logic [4:0]  rd_addr,
  input  logic [45:0] rd_word0,
  input  logic [45:0] rd_word1,
  input  logic [5:0]  wr_ptr,
  output logic        rs_valid,
  output logic        rs_marker,
  output logic [59:0] rs_data,
  output logic [5:0]  fill,
  output logic        overflow,
  output logic        underflow,
  output logic        overrange
);

  // Release 3.2's band fields end in the delay, which the resampler never reads.
  brc_pkg::band_cfg_t band_word;

  assign band_word = {cfg, 7'd0};

  brc_resampler_release u_release (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .run       (run),
    .clear     (clear),
    .cfg       (band_word),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_word0  (rd_word0),
    .rd_word1  (rd_word1),
    .wr_ptr    (wr_ptr),
    .rs_valid  (rs_valid),
    .rs_marker (rs_marker),
    .rs_data   (rs_data),
    .fill      (fill),
    .overflow  (overflow),
    .underflow (underflow),
    .overrange (overrange)
  );

endmodule
