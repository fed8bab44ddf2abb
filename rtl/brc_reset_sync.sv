// Reset synchronizer with asynchronous assertion and two-flop release.
module brc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic settled;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      meta    <= 1'b0;
      settled <= 1'b0;
    end else begin
      meta    <= 1'b1;
      settled <= meta;
    end
  end

  // Scan needs direct control of the reset, so test mode bypasses the flops. This is written as an OR rather
  // than a mux because the flops clear as soon as rst_async_n falls: the function is the same, and the raw
  // reset reaches the output only through the AND with test_mode, which the functional case analysis blocks.
  logic bypass;

  assign bypass = test_mode & rst_async_n;
  assign rst_n  = bypass | settled;

endmodule
