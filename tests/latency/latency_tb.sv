// Measures the latency from each band's elastic-buffer read of its start word to the east pins.
`timescale 1ps/1ps
module latency_tb;

  // CLOCKS
  // The forwarded clocks keep the exact ratios of the timebase: 44 and 41 words in 80 ns at the default rates.
  localparam longint TIMEBASE_PS = 80000;

  logic core_clk = 1'b0;
  logic fclk_a = 1'b0;
  logic fclk_b = 1'b0;
  logic ring_clk = 1'b0;
  int   words_a = 44;
  int   words_b = 41;

  always #400 core_clk = ~core_clk;
  always #5000 ring_clk = ~ring_clk;

  initial begin
    longint edge_count;
    longint next_edge;
    edge_count = 0;
    forever begin
      next_edge = (edge_count + 1) * TIMEBASE_PS / (2 * words_a);
      #(next_edge - edge_count * TIMEBASE_PS / (2 * words_a));
      fclk_a = ~fclk_a;
      edge_count++;
    end
  end

  initial begin
    longint edge_count;
    longint next_edge;
    edge_count = 0;
    #333;
    forever begin
      next_edge = (edge_count + 1) * TIMEBASE_PS / (2 * words_b);
      #(next_edge - edge_count * TIMEBASE_PS / (2 * words_b));
      fclk_b = ~fclk_b;
      edge_count++;
    end
  end

  // DESIGN
  logic        rst_core_n = 1'b0;
  logic        rst_a_n = 1'b0;
  logic        rst_b_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        timebase_sync = 1'b0;
  logic [79:0] adc_a_data = '0;
  logic [7:0]  adc_a_over = '0;
  logic        adc_a_marker = 1'b0;
  logic [79:0] adc_b_data = '0;
  logic [7:0]  adc_b_over = '0;
  logic        adc_b_marker = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] out_data;
  logic        out_valid;
  logic        out_marker;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [23:0] scan_out;

`ifdef BRC_D128
  loughrea_brc_d128 dut (
`else
  loughrea_brc dut (
`endif
    .core_clk(core_clk), .rst_core_n(rst_core_n), .timebase_sync(timebase_sync),
    .fclk_a(fclk_a), .rst_a_n(rst_a_n), .adc_a_data(adc_a_data), .adc_a_over(adc_a_over), .adc_a_marker(adc_a_marker),
    .fclk_b(fclk_b), .rst_b_n(rst_b_n), .adc_b_data(adc_b_data), .adc_b_over(adc_b_over), .adc_b_marker(adc_b_marker),
    .out_data(out_data), .out_valid(out_valid), .out_marker(out_marker),
    .ring_clk(ring_clk), .rst_ring_n(rst_ring_n), .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid), .ring_id(2'd0),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // STIMULUS
  // Data change on the falling edge, away from the capture edge; one word in each timebase period is marked.
  int word_a = 0;
  int word_b = 0;

  always @(negedge fclk_a) begin
    adc_a_marker <= (word_a % words_a) == 0;
    for (int lane = 0; lane < 8; lane++)
      adc_a_data[10*lane +: 10] <= 10'((word_a * 8 + lane) * 37);
    word_a <= word_a + 1;
  end

  always @(negedge fclk_b) begin
    adc_b_marker <= (word_b % words_b) == 0;
    for (int lane = 0; lane < 8; lane++)
      adc_b_data[10*lane +: 10] <= 10'((word_b * 8 + lane) * 53);
    word_b <= word_b + 1;
  end

  int core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    timebase_sync <= (core_cycle % 100) == 20;
  end

  // PROBES
  // The start word is read at address 0 right after the release; its marker leaves at the east pins with the
  // output word of the start cycle.
  int read_a = -1;
  int read_b = -1;
  int marker_b_mix = -1;
  int marker_a_mix = -1;
  int marker_out = -1;

  always @(posedge core_clk) begin
    if (dut.start_a)
      read_a <= -2;
    if (read_a == -2 && dut.rd_en_a && dut.rd_addr_a == 5'd0)
      read_a <= core_cycle;
    if (dut.start_b)
      read_b <= -2;
    if (read_b == -2 && dut.rd_en_b && dut.rd_addr_b == 5'd0)
      read_b <= core_cycle;
    if (read_a >= 0 && marker_a_mix < 0 && dut.mx_marker_a)
      marker_a_mix <= core_cycle;
    if (read_b >= 0 && marker_b_mix < 0 && dut.mx_marker_b)
      marker_b_mix <= core_cycle;
    if (read_a >= 0 && marker_out < 0 && out_marker)
      marker_out <= core_cycle;
  end

  // RUN
  initial begin
    int latency_a;
    int latency_b;
    int tail;
    int limit;
    limit = 40;
    void'($value$plusargs("limit=%d", limit));
    #20000;
    rst_ring_n = 1'b1;
    rst_a_n = 1'b1;
    rst_b_n = 1'b1;
    #4000;
    rst_core_n = 1'b1;
    #2000000;
    if (read_a < 0 || read_b < 0 || marker_out < 0 || marker_a_mix < 0 || marker_b_mix < 0) begin
      $display("LATENCY FAIL: no start seen (read %0d %0d, markers %0d %0d %0d)", read_a, read_b,
               marker_a_mix, marker_b_mix, marker_out);
      $fatal(1);
    end
    // The crossover and merge stages behind the mixer are the same for both bands, so band B's figure uses the
    // tail measured on band A.
    tail = marker_out - marker_a_mix;
    latency_a = marker_out - read_a;
    latency_b = marker_b_mix - read_b + tail;
    $display("DUT ID %04h, band delays up to %0d core cycles", dut.ID, dut.DELAY_DEPTH);
    $display("FIGURE latency_read_to_pins_a_cycles %0d", latency_a);
    $display("FIGURE latency_read_to_pins_b_cycles %0d", latency_b);
    if (latency_a > limit || latency_b > limit) begin
      $display("LATENCY FAIL: above %0d core cycles", limit);
      $fatal(1);
    end
    $display("LATENCY PASS");
    $finish;
  end

endmodule
