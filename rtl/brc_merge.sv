// Sum of the two crossover outputs, rounded and saturated to the 12-bit output word.
module brc_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         low_valid,
  input  logic         low_marker,
  input  logic [135:0] low_sum,
  input  logic         high_valid,
  input  logic [135:0] high_sum,
  input  logic         clear,
  output logic [47:0]  out_data,
  output logic         out_valid,
  output logic         out_marker,
  output logic         snap_valid,
  output logic         snap_marker,
  output logic [63:0]  snap_data,
  output logic         out_clip
);

  // CONTROL
  logic [1:0] valid_pipe;
  logic [1:0] marker_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe  <= '0;
      marker_pipe <= '0;
      out_valid   <= 1'b0;
      out_marker  <= 1'b0;
    end else begin
      valid_pipe  <= {valid_pipe[0], low_valid | high_valid};
      marker_pipe <= {marker_pipe[0], low_valid & low_marker};
      out_valid   <= valid_pipe[1];
      out_marker  <= marker_pipe[1];
    end
  end

  assign snap_valid  = out_valid;
  assign snap_marker = out_marker;

  // SUM
  logic signed [34:0] sum [4];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++)
      sum[j] <= 35'(signed'(low_sum[34*j +: 34])) + 35'(signed'(high_sum[34*j +: 34]));
  end

  // ROUND AND SATURATE
  logic signed [18:0] rounded [4];
  logic signed [19:0] scaled  [4];
  logic [11:0]        out_sample  [4];
  logic [15:0]        snap_sample [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      rounded[j] = 19'(((sum[j] >>> 16) + 35'sd1) >>> 1);
      scaled[j]  = 20'(sum[j] >>> 15);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (!valid_pipe[0])               out_sample[j] <= '0;
      else if (rounded[j] > 19'sd2047)  out_sample[j] <= 12'h7ff;
      else if (rounded[j] < -19'sd2048) out_sample[j] <= 12'h800;
      else                              out_sample[j] <= rounded[j][11:0];

      if (!valid_pipe[0])               snap_sample[j] <= '0;
      else if (scaled[j] > 20'sd32767)  snap_sample[j] <= 16'h7fff;
      else if (scaled[j] < -20'sd32768) snap_sample[j] <= 16'h8000;
      else                              snap_sample[j] <= scaled[j][15:0];
    end
  end

  // CLIP FLAG
  // A clip in the cycle of a configuration load sets the flag, so that no limited word goes unreported.
  logic clip;

  always_comb begin
    clip = 1'b0;
    for (int j = 0; j < 4; j++)
      if (rounded[j] > 19'sd2047 || rounded[j] < -19'sd2048)
        clip = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_clip <= 1'b0;
    else if (valid_pipe[0] && clip)
      out_clip <= 1'b1;
    else if (clear)
      out_clip <= 1'b0;
  end

  // OUTPUT REGISTERS
  // The data register is reset with out_valid, so that out_data is zero in the first cycle of a core reset
  // rather than showing a word already in the round stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data  <= '0;
      snap_data <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        out_data[12*j +: 12]  <= out_sample[j];
        snap_data[16*j +: 16] <= snap_sample[j];
      end
    end
  end

endmodule
