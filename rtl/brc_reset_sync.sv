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

  // Scan needs direct control of the reset, so test mode bypasses the flops.
  assign rst_n = test_mode ? rst_async_n : settled;

endmodule
