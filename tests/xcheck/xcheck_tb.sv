// Four-state check that no control output is unknown once each domain's reset has acted.
`timescale 1ps/1ps
module xcheck_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic fclk_a = 1'b0;
  logic fclk_b = 1'b0;
  logic ring_clk = 1'b0;

  always #400 core_clk = ~core_clk;
  always #909 fclk_a = ~fclk_a;
  always #975 fclk_b = ~fclk_b;
  always #5000 ring_clk = ~ring_clk;

  // DESIGN
  // Every input is driven to a known value; the ADC buses carry a count so that the receivers see traffic.
  logic        rst_core_n = 1'b0;
  logic        rst_a_n = 1'b0;
  logic        rst_b_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        timebase_sync = 1'b0;
  logic [79:0] adc_a_data = '0;
  logic [79:0] adc_b_data = '0;
  logic        adc_a_marker = 1'b0;
  logic        adc_b_marker = 1'b0;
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
    .fclk_a(fclk_a), .rst_a_n(rst_a_n), .adc_a_data(adc_a_data), .adc_a_over(8'd0), .adc_a_marker(adc_a_marker),
    .fclk_b(fclk_b), .rst_b_n(rst_b_n), .adc_b_data(adc_b_data), .adc_b_over(8'd0), .adc_b_marker(adc_b_marker),
    .out_data(out_data), .out_valid(out_valid), .out_marker(out_marker),
    .ring_clk(ring_clk), .rst_ring_n(rst_ring_n), .ring_in_data(8'd0), .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid), .ring_id(2'd0),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(24'd0), .scan_out(scan_out)
  );

  int word_a = 0;
  int word_b = 0;
  int core_cycle = 0;

  always @(negedge fclk_a) begin
    adc_a_data <= {8{10'(word_a)}};
    adc_a_marker <= (word_a % 44) == 0;
    word_a <= word_a + 1;
  end

  always @(negedge fclk_b) begin
    adc_b_data <= {8{10'(word_b)}};
    adc_b_marker <= (word_b % 41) == 0;
    word_b <= word_b + 1;
  end

  always @(negedge core_clk) begin
    timebase_sync <= (core_cycle % 100) == 10;
    core_cycle <= core_cycle + 1;
  end

  // CHECK
  // Outputs are judged from the fourth edge of each clock after its reset is released until the end.
  int unknown = 0;
  bit judge_core = 1'b0;
  bit judge_ring = 1'b0;

  always @(posedge core_clk) begin
    if (judge_core && ($isunknown(out_valid) || $isunknown(out_marker) || $isunknown(scan_out))) begin
      unknown++;
      if (unknown <= 5)
        $display("unknown core output at %0t: out_valid %b out_marker %b scan_out %b", $time, out_valid, out_marker, scan_out);
    end
  end

  always @(posedge ring_clk) begin
    if (judge_ring && ($isunknown(ring_out_valid) || $isunknown(ring_out_data))) begin
      unknown++;
      if (unknown <= 5)
        $display("unknown ring output at %0t: ring_out_valid %b ring_out_data %b", $time, ring_out_valid, ring_out_data);
    end
  end

  initial begin
    #30000;
    rst_ring_n = 1'b1;
    rst_a_n = 1'b1;
    rst_b_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(posedge core_clk);
    judge_core = 1'b1;
    repeat (4) @(posedge ring_clk);
    judge_ring = 1'b1;
    #3000000;
    if (unknown != 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs", unknown);
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
