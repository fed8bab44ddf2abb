// Two-port 128x64 register file of a band delay, with a synchronous read, writing whole words.
module brc_delay_ram_128x64 (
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

  // READ CLOCK GATE
  // The read port sees exactly the edges on which its enable is 1. The write port runs
  // on every cycle of its clock and has no gate.
  logic rclk_gated;

  brc_clock_gate u_read_gate (.clk(rclk), .enable(ren), .scan_en(scan_en), .gclk(rclk_gated));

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
    .wclk      (wclk)
  );

endmodule
