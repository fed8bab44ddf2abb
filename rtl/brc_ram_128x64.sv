// Two-port 128x64 register file with a synchronous read, writing whole words.
module brc_ram_128x64 (
  input  logic         wclk,
  input  logic         wen,
  input  logic [6:0]   waddr,
  input  logic [63:0]  wdata,
  input  logic         rclk,
  input  logic         ren,
  input  logic [6:0]   raddr,
  output logic [63:0]  rdata,
  input  logic         scan_en
);

  // CLOCK GATES
  // Each gated port sees exactly the edges on which its enable is 1.
  logic wclk_gated;
  logic rclk_gated;

  brc_clock_gate u_write_gate (.clk(wclk), .enable(wen), .scan_en(scan_en), .gclk(wclk_gated));
  brc_clock_gate u_read_gate  (.clk(rclk), .enable(ren), .scan_en(scan_en), .gclk(rclk_gated));

  // MACRO
  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk_gated),
    .wclk      (wclk_gated)
  );

endmodule
