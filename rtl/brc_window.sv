// Elastic-buffer reader, staging buffer and the four 4-sample windows of a band.
module brc_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         armed,
  input  logic         run,
  input  logic         clear,
  input  logic         fetch,
  input  logic         load,
  input  logic         advance,
  input  logic         pos_valid,
  input  logic [2:0]   base,
  input  logic [7:0]   offset,
  input  logic [39:0]  mu,
  output logic         rd_en,
  output logic [4:0]   rd_addr,
  input  logic [45:0]  rd_word0,
  input  logic [45:0]  rd_word1,
  input  logic [5:0]   wr_ptr,
  output logic [5:0]   fill,
  output logic         overflow,
  output logic         underflow,
  output logic         overrange,
  output logic         win_valid,
  output logic         win_marker,
  output logic [159:0] win_data,    // window j at [40j+39:40j], samples a, b, c, d from the low end
  output logic [39:0]  win_mu
);

  // READ SIDE
  logic [5:0] read_ptr;             // {lap, address} of the next word to read
  logic [5:0] fetch_ptr;
  logic       read_lap;
  logic       arrive;
  logic       arrive_lap;

  assign fetch_ptr = start ? 6'd0 : read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      rd_en    <= 1'b0;
      rd_addr  <= 5'd0;
      read_lap <= 1'b0;
      read_ptr <= 6'd0;
      arrive   <= 1'b0;
    end else begin
      rd_en  <= fetch;
      arrive <= rd_en;
      if (fetch) begin
        {read_lap, rd_addr} <= fetch_ptr;
        read_ptr            <= fetch_ptr + 6'd1;
      end
    end
    arrive_lap <= read_lap;
  end

  // BUFFER STATUS
  logic [43:0] lanes_low;
  logic [43:0] lanes_high;
  logic        lap_error;
  logic        over_seen;

  assign lanes_low  = rd_word0[43:0];
  assign lanes_high = rd_word1[43:0];
  assign lap_error  = (rd_word0[45] != arrive_lap) || (rd_word1[45] != arrive_lap);

  always_comb begin
    over_seen = 1'b0;
    for (int k = 0; k < 4; k++)
      over_seen = over_seen || lanes_low[11*k + 10] || lanes_high[11*k + 10];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill      <= 6'd0;
      overflow  <= 1'b0;
      underflow <= 1'b0;
      overrange <= 1'b0;
    end else begin
      fill <= wr_ptr - read_ptr;
      if (clear) begin
        overflow  <= 1'b0;
        underflow <= 1'b0;
        overrange <= 1'b0;
      end else begin
        // A fill of 48 or more means the reader has passed the writer, which is an underflow.
        // A waiting band reads nothing, so its fill passes 31 to 47 before it can wrap.
        if ((armed || run) && fill >= 6'd31 && fill < 6'd48)
          overflow <= 1'b1;
        if (run && arrive && lap_error)
          underflow <= 1'b1;
        if (run && arrive && over_seen)
          overrange <= 1'b1;
      end
    end
  end

  // STAGING BUFFER
  // The RAM output holds the next word until it is loaded, which makes it
  // the third word of the staging buffer.
  logic [79:0] word_samples;
  logic [79:0] stage_low;           // word k, holding sample B - 1
  logic [79:0] stage_high;          // word k + 1
  logic        stage_marker;        // marker of word k + 1

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      word_samples[10*k +: 10]      = lanes_low[11*k +: 10];
      word_samples[10*(k + 4) +: 10] = lanes_high[11*k +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run || start) begin
      stage_low    <= '0;
      stage_high   <= '0;
      stage_marker <= 1'b0;
    end else if (load) begin
      stage_low    <= stage_high;
      stage_high   <= word_samples;
      stage_marker <= rd_word0[44];
    end
  end

  // COARSE ROTATE
  logic [159:0] staged;
  logic [159:0] rotate_1;
  logic [159:0] rotate_2;
  logic [159:0] rotate_4;
  logic [69:0]  near;               // samples B - 1 to B + 5
  logic [7:0]   near_offset;
  logic [39:0]  near_mu;
  logic         near_valid;
  logic         near_marker;

  assign staged   = {stage_high, stage_low};
  assign rotate_1 = base[0] ? staged   >> 10 : staged;
  assign rotate_2 = base[1] ? rotate_1 >> 20 : rotate_1;
  assign rotate_4 = base[2] ? rotate_2 >> 40 : rotate_2;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      near_valid  <= 1'b0;
      near_marker <= 1'b0;
    end else begin
      near_valid  <= pos_valid;
      near_marker <= advance && stage_marker;
    end
    near        <= rotate_4[69:0];
    near_offset <= offset;
    near_mu     <= mu;
  end

  // FINE SELECT
  logic [159:0] window;

  always_comb begin
    for (int j = 0; j < 4; j++)
      window[40*j +: 40] = near[10*near_offset[2*j +: 2] +: 40];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      win_valid  <= 1'b0;
      win_marker <= 1'b0;
    end else begin
      win_valid  <= near_valid;
      win_marker <= near_marker;
    end
    win_data <= window;
    win_mu   <= near_mu;
  end

endmodule
