// Band resampler: phase accumulator, staging windows and four Farrow interpolators.
module brc_resampler (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               armed,
  input  logic               run,
  input  logic               clear,
  input  brc_pkg::band_cfg_t cfg,
  output logic               rd_en,
  output logic [4:0]         rd_addr,
  input  logic [45:0]        rd_word0,
  input  logic [45:0]        rd_word1,
  input  logic [5:0]         wr_ptr,
  output logic               rs_valid,
  output logic               rs_marker,
  output logic [59:0]        rs_data,
  output logic [5:0]         fill,
  output logic               overflow,
  output logic               underflow,
  output logic               overrange
);

  // PHASE
  logic        fetch;
  logic        load;
  logic        advance;
  logic        pos_valid;
  logic [2:0]  base;
  logic [7:0]  offset;
  logic [39:0] mu;

  brc_phase u_phase (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .run       (run),
    .cfg       (cfg),
    .fetch     (fetch),
    .load      (load),
    .advance   (advance),
    .pos_valid (pos_valid),
    .base      (base),
    .offset    (offset),
    .mu        (mu)
  );

  // WINDOWS
  logic         win_valid;
  logic         win_marker;
  logic [159:0] win_data;
  logic [39:0]  win_mu;

  brc_window u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .armed      (armed),
    .run        (run),
    .clear      (clear),
    .fetch      (fetch),
    .load       (load),
    .advance    (advance),
    .pos_valid  (pos_valid),
    .base       (base),
    .offset     (offset),
    .mu         (mu),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_word0   (rd_word0),
    .rd_word1   (rd_word1),
    .wr_ptr     (wr_ptr),
    .fill       (fill),
    .overflow   (overflow),
    .underflow  (underflow),
    .overrange  (overrange),
    .win_valid  (win_valid),
    .win_marker (win_marker),
    .win_data   (win_data),
    .win_mu     (win_mu)
  );

  // INTERPOLATORS
  logic [3:0]  y_valid;
  logic [3:0]  y_marker;
  logic [59:0] y_data;

  for (genvar j = 0; j < 4; j++) begin : g_farrow
    brc_farrow u_farrow (
      .clk        (clk),
      .rst_n      (rst_n),
      .flush      (!run),
      .in_valid   (win_valid),
      .in_marker  (win_marker),
      .in_window  (win_data[40*j +: 40]),
      .in_mu      (win_mu[10*j +: 10]),
      .out_valid  (y_valid[j]),
      .out_marker (y_marker[j]),
      .out_y      (y_data[15*j +: 15])
    );
  end

  // OUTPUT
  // A stop takes effect in its own cycle, so the registered word is masked
  // with run rather than waiting for the flush to reach the output.
  assign rs_valid  = run && y_valid[0];
  assign rs_marker = run && y_marker[0];
  assign rs_data   = run ? y_data : 60'd0;

endmodule
