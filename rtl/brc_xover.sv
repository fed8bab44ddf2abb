// Four-parallel symmetric crossover FIR, low-pass or its complement, with coefficients in CSD form.
module brc_xover #(
  parameter int TAPS       = 15,
  parameter int COMPLEMENT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_marker,
  input  logic [63:0]  in_data,
  output logic         out_valid,
  output logic         out_marker,
  output logic [135:0] out_sum
);

  localparam int CENTRE  = (TAPS - 1) / 2;
  localparam int UNIQUE  = CENTRE + 1;             // folded pairs and the centre tap
  localparam int HISTORY = (TAPS + 2) / 4;         // earlier words held
  localparam int SPAN    = 4 * (HISTORY + 1);
  localparam int PER_GROUP = 3;                    // taps summed in one stage
  localparam int GROUPS  = (UNIQUE + PER_GROUP - 1) / PER_GROUP;

  // CONTROL
  logic [5:0] valid_pipe;
  logic [5:0] marker_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe  <= '0;
      marker_pipe <= '0;
    end else begin
      valid_pipe  <= {valid_pipe[4:0], in_valid};
      marker_pipe <= {marker_pipe[4:0], in_valid & in_marker};
    end
  end

  assign out_valid  = valid_pipe[5];
  assign out_marker = marker_pipe[5];

  // INPUT
  // Two plain word registers take up the latency, because a stage of words is the
  // narrowest place in the pipeline.
  logic [63:0] in_word [2];

  always_ff @(posedge clk) begin
    in_word[0] <= in_valid ? in_data : '0;
    in_word[1] <= in_word[0];
  end

  // SAMPLE HISTORY
  // window[m] is sample s(4t + 3 - m) of the newest word t.
  logic [63:0]        words [HISTORY + 1];
  logic signed [15:0] window [SPAN];

  always_ff @(posedge clk) begin
    words[0] <= in_word[1];
    for (int h = 1; h <= HISTORY; h++)
      words[h] <= words[h - 1];
  end

  always_comb begin
    for (int h = 0; h <= HISTORY; h++)
      for (int j = 0; j < 4; j++)
        window[4 * h + 3 - j] = words[h][16 * j +: 16];
  end

  // SYMMETRIC PAIRS
  logic signed [16:0] pair [4][UNIQUE];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < CENTRE; k++)
        pair[j][k] <= 17'(window[3 - j + k]) + 17'(window[3 - j + TAPS - 1 - k]);
      pair[j][CENTRE] <= 17'(window[3 - j + CENTRE]);
    end
  end

  // CONSTANT PRODUCTS
  // Every sum fits 32 bits (the coefficient magnitudes add up to less than 2^16), so
  // the products are summed modulo 2^32.
  logic signed [31:0] product [4][UNIQUE];

  for (genvar k = 0; k < UNIQUE; k++) begin : g_tap
    localparam logic [16:0] PLUS  = brc_xover_coef_pkg::xover_plus(TAPS, COMPLEMENT, k);
    localparam logic [16:0] MINUS = brc_xover_coef_pkg::xover_minus(TAPS, COMPLEMENT, k);

    for (genvar j = 0; j < 4; j++) begin : g_phase
      always_comb begin
        product[j][k] = '0;
        for (int b = 0; b < 17; b++) begin
          if (PLUS[b])  product[j][k] = product[j][k] + (32'(pair[j][k]) <<< b);
          if (MINUS[b]) product[j][k] = product[j][k] - (32'(pair[j][k]) <<< b);
        end
      end
    end
  end

  // GROUP SUMS
  logic signed [31:0] group_sum [4][GROUPS];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++)
      for (int g = 0; g < GROUPS; g++) begin
        logic signed [31:0] acc;
        acc = '0;
        for (int k = PER_GROUP * g; k < PER_GROUP * (g + 1) && k < UNIQUE; k++)
          acc = acc + product[j][k];
        group_sum[j][g] <= acc;
      end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      logic signed [31:0] total;
      total = '0;
      for (int g = 0; g < GROUPS; g++)
        total = total + group_sum[j][g];
      out_sum[34 * j +: 34] <= 34'(total);
    end
  end

endmodule
