  // CORE
  input  logic        core_clk,
  input  logic        rst_core_n,
  input  logic        timebase_sync,

  // LOW BAND ADC
  input  logic        fclk_a,
  input  logic        rst_a_n,
  input  logic [79:0] adc_a_data,
  input  logic [7:0]  adc_a_over,
  input  logic        adc_a_marker,

  // UPPER BAND ADC
  input  logic        fclk_b,
  input  logic        rst_b_n,
  input  logic [79:0] adc_b_data,
  input  logic [7:0]  adc_b_over,
  input  logic        adc_b_marker,

  // OUTPUT
  output logic [47:0] out_data,
  output logic        out_valid,
  output logic        out_marker,

  // REGISTER RING
  input  logic        ring_clk,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic [1:0]  ring_id,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
