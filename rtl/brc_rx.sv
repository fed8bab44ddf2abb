// ADC receiver: capture flops, marker search and elastic-buffer write stage.
module brc_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,   // already in this domain
  input  logic [79:0] adc_data,
  input  logic [7:0]  adc_over,
  input  logic        adc_marker,
  output logic        wr_en,
  output logic [4:0]  wr_addr,
  output logic [45:0] wr_word0,
  output logic [45:0] wr_word1,
  output logic [5:0]  wr_gray,
  output logic        running
);

  // CAPTURE
  // These flops are placed in a column at the pins, so nothing may sit in front of them.
  logic [79:0] cap_data;
  logic [7:0]  cap_over;
  logic        cap_marker;

  always_ff @(posedge clk) begin
    cap_data   <= adc_data;
    cap_over   <= adc_over;
    cap_marker <= adc_marker;
  end

  // WORD PACKING
  logic [10:0] lane [8];

  always_comb
    for (int k = 0; k < 8; k++)
      lane[k] = {cap_over[k], cap_data[10*k +: 10]};

  // RESET RELEASE
  // The capture flops have no reset, so the word that they took on the edge that released the reset is dropped.
  logic live;

  always_ff @(posedge clk) begin
    if (!rst_n)
      live <= 1'b0;
    else
      live <= 1'b1;
  end

  // WRITE POINTER
  logic [5:0] next_ptr;   // {lap, address} of the word the write stage takes next
  logic       take;

  assign take = live && core_ready && (running || cap_marker);

  always_ff @(posedge clk) begin
    if (!rst_n || !core_ready) begin
      running  <= 1'b0;
      next_ptr <= 6'd0;
    end else if (take) begin
      running  <= 1'b1;
      next_ptr <= next_ptr + 6'd1;
    end
  end

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_en <= 1'b0;
    else
      wr_en <= take;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      wr_addr  <= next_ptr[4:0];
      wr_word0 <= {next_ptr[5], cap_marker, lane[3], lane[2], lane[1], lane[0]};
      wr_word1 <= {next_ptr[5], cap_marker, lane[7], lane[6], lane[5], lane[4]};
    end
  end

  // COMMITTED POINTER
  // The Gray pointer advances at the edge that writes the word into the RAM, one edge after the
  // write stage loads, so the core never sees a pointer ahead of the memory contents.
  logic [5:0] done_next;

  assign done_next = {wr_word0[45], wr_addr} + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || !core_ready)
      wr_gray <= 6'd0;
    else if (wr_en)
      wr_gray <= done_next ^ (done_next >> 1);
  end

endmodule
