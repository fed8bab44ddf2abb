// Cubic Lagrange interpolator in Farrow form with a nine-stage pipeline.
module brc_farrow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic        in_marker,
  input  logic [39:0] in_window,    // a, b, c, d from the low end
  input  logic [9:0]  in_mu,
  output logic        out_valid,
  output logic        out_marker,
  output logic [14:0] out_y
);

  // Word lengths come from the extremes over all input corners and every u:
  // |C3| <= 4092, |C2|, |C1| <= 6138, |h2| <= 24552, |h1| <= 27622,
  // |h0| <= 15358, |y| <= 10244. Each sum before its shift is kept exactly as
  // wide as its shifted result needs, so partial products may wrap on the way.

  // CONTROL
  logic [8:0] valid_pipe;
  logic [8:0] marker_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_pipe  <= '0;
      marker_pipe <= '0;
    end else begin
      valid_pipe  <= {valid_pipe[7:0], in_valid};
      marker_pipe <= {marker_pipe[7:0], in_valid && in_marker};
    end
  end

  assign out_valid  = valid_pipe[8];
  assign out_marker = marker_pipe[8];

  // STAGE 1 BRANCH FILTERS
  logic signed [12:0] xa, xb, xc, xd;
  logic signed [12:0] c3_1, c0_1;
  logic signed [13:0] c2_1, c1_1;
  logic        [9:0]  u_1;

  assign xa = 13'(signed'(in_window[9:0]));
  assign xb = 13'(signed'(in_window[19:10]));
  assign xc = 13'(signed'(in_window[29:20]));
  assign xd = 13'(signed'(in_window[39:30]));

  always_ff @(posedge clk) begin
    c3_1 <= (xd - xa) + 13'sd3 * (xb - xc);
    c2_1 <= 14'sd3 * (14'(xa) + 14'(xc)) - 14'sd6 * 14'(xb);
    c1_1 <= 14'sd6 * 14'(xc) - 14'sd3 * 14'(xb) - 14'sd2 * 14'(xa) - 14'(xd);
    c0_1 <= 13'sd6 * xb;
    u_1  <= in_mu;
  end

  // STAGE 2 C3 u PARTIAL PRODUCTS
  logic signed [18:0] p3_low_2, p3_high_2;
  logic signed [13:0] c2_2, c1_2;
  logic signed [12:0] c0_2;
  logic        [9:0]  u_2;

  always_ff @(posedge clk) begin
    p3_low_2  <= c3_1 * signed'({1'b0, u_1[4:0]});
    p3_high_2 <= c3_1 * signed'({1'b0, u_1[9:5]});
    c2_2      <= c2_1;
    c1_2      <= c1_1;
    c0_2      <= c0_1;
    u_2       <= u_1;
  end

  // STAGE 3 H2
  logic signed [23:0] h2_sum;
  logic signed [15:0] h2_3;
  logic signed [13:0] c1_3;
  logic signed [12:0] c0_3;
  logic        [9:0]  u_3;

  assign h2_sum = (24'(c2_2) <<< 10) + 24'(p3_low_2) + (24'(p3_high_2) <<< 5);

  always_ff @(posedge clk) begin
    h2_3 <= h2_sum[23:8];
    c1_3 <= c1_2;
    c0_3 <= c0_2;
    u_3  <= u_2;
  end

  // STAGE 4 H2 u PARTIAL PRODUCTS
  logic signed [21:0] p2_low_4, p2_high_4;
  logic signed [13:0] c1_4;
  logic signed [12:0] c0_4;
  logic        [9:0]  u_4;

  always_ff @(posedge clk) begin
    p2_low_4  <= h2_3 * signed'({1'b0, u_3[4:0]});
    p2_high_4 <= h2_3 * signed'({1'b0, u_3[9:5]});
    c1_4      <= c1_3;
    c0_4      <= c0_3;
    u_4       <= u_3;
  end

  // STAGE 5 H1
  logic signed [25:0] h1_sum;
  logic signed [15:0] h1_5;
  logic signed [12:0] c0_5;
  logic        [9:0]  u_5;

  assign h1_sum = (26'(c1_4) <<< 12) + 26'(p2_low_4) + (26'(p2_high_4) <<< 5);

  always_ff @(posedge clk) begin
    h1_5 <= h1_sum[25:10];
    c0_5 <= c0_4;
    u_5  <= u_4;
  end

  // STAGE 6 H1 u PARTIAL PRODUCTS
  logic signed [21:0] p1_low_6, p1_high_6;
  logic signed [12:0] c0_6;

  always_ff @(posedge clk) begin
    p1_low_6  <= h1_5 * signed'({1'b0, u_5[4:0]});
    p1_high_6 <= h1_5 * signed'({1'b0, u_5[9:5]});
    c0_6      <= c0_5;
  end

  // STAGE 7 H0
  logic signed [24:0] h0_sum;
  logic signed [14:0] h0_7;

  assign h0_sum = (25'(c0_6) <<< 12) + 25'(p1_low_6) + (25'(p1_high_6) <<< 5);

  always_ff @(posedge clk) begin
    h0_7 <= h0_sum[24:10];
  end

  // STAGE 8 SCALE PARTIAL SUMS
  // 683 = 512 + 128 + 32 + 11, with the rounding constant in the small half.
  logic signed [24:0] scale_high_8;
  logic signed [18:0] scale_low_8;

  always_ff @(posedge clk) begin
    scale_high_8 <= (25'(h0_7) <<< 9) + (25'(h0_7) <<< 7) + (25'(h0_7) <<< 5);
    scale_low_8  <= (19'(h0_7) <<< 3) + (19'(h0_7) <<< 1) + 19'(h0_7) + 19'sd512;
  end

  // STAGE 9 OUTPUT
  logic signed [24:0] y_sum;

  assign y_sum = scale_high_8 + 25'(scale_low_8);

  always_ff @(posedge clk) begin
    if (!rst_n || flush || !valid_pipe[7])
      out_y <= 15'd0;
    else
      out_y <= y_sum[24:10];
  end

endmodule
