// Elastic buffer of one band, written on the forwarded clock and read on the core clock.
module brc_ebuf (
  // write side (forwarded clock)
  input  logic        wclk,
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [45:0] wr_word0,
  input  logic [45:0] wr_word1,
  input  logic [5:0]  wr_gray,
  input  logic        running,

  // read side (core clock)
  input  logic        rclk,
  input  logic        rrst_n,
  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  output logic [45:0] rd_word0,
  output logic [45:0] rd_word1,
  output logic [5:0]  wr_ptr_core,
  output logic        running_core,

  // test
  input  logic        scan_en
);

  // MEMORIES
  brc_ram_32x46 u_ram0 (
    .wclk  (wclk),
    .wen   (wr_en),
    .waddr (wr_addr),
    .wdata (wr_word0),
    .rclk  (rclk),
    .ren   (rd_en),
    .raddr (rd_addr),
    .rdata   (rd_word0),
    .scan_en (scan_en)
  );

  brc_ram_32x46 u_ram1 (
    .wclk  (wclk),
    .wen   (wr_en),
    .waddr (wr_addr),
    .wdata (wr_word1),
    .rclk  (rclk),
    .ren   (rd_en),
    .raddr (rd_addr),
    .rdata   (rd_word1),
    .scan_en (scan_en)
  );

  // POINTER AND RUNNING CROSSING
  logic [5:0] gray_core;

  brc_sync #(.WIDTH(6)) u_sync_gray (
    .clk (rclk),
    .d   (wr_gray),
    .q   (gray_core)
  );

  brc_sync u_sync_running (
    .clk (rclk),
    .d   (running),
    .q   (running_core)
  );

  // GRAY DECODE
  logic [5:0] gray_binary;

  always_comb
    for (int i = 0; i < 6; i++)
      gray_binary[i] = ^(gray_core >> i);

  always_ff @(posedge rclk) begin
    if (!rrst_n)
      wr_ptr_core <= 6'd0;
    else
      wr_ptr_core <= gray_binary;
  end

endmodule
