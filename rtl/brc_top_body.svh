  localparam int DELAY_BITS = $clog2(DELAY_DEPTH) + 1;   // delay field, 0 to DELAY_DEPTH

  // RESETS
  logic core_rst_n;
  logic a_rst_n;
  logic b_rst_n;
  logic ring_rst_n;

  brc_reset_sync u_rst_core (.clk(core_clk), .rst_async_n(rst_core_n), .test_mode(test_mode), .rst_n(core_rst_n));
  brc_reset_sync u_rst_a    (.clk(fclk_a),   .rst_async_n(rst_a_n),    .test_mode(test_mode), .rst_n(a_rst_n));
  brc_reset_sync u_rst_b    (.clk(fclk_b),   .rst_async_n(rst_b_n),    .test_mode(test_mode), .rst_n(b_rst_n));
  brc_reset_sync u_rst_ring (.clk(ring_clk), .rst_async_n(rst_ring_n), .test_mode(test_mode), .rst_n(ring_rst_n));

  // CONFIGURATION AND STATUS
  cfg_t    cfg_ring;
  cfg_t    cfg;
  logic [DELAY_BITS-1:0] delay_a_ring;
  logic [DELAY_BITS-1:0] delay_b_ring;
  logic [DELAY_BITS-1:0] delay_a;
  logic [DELAY_BITS-1:0] delay_b;
  status_t status_core;
  status_t status_ring;
  logic    cfg_load;
  logic    apply_req_ring;
  logic    apply_ack_ring;
  logic    snap_req_ring;
  logic    snap_done_ring;
  logic    snap_req_core;
  logic    snap_done_core;

  // CAPTURE AND ELASTIC BUFFERS
  logic        ready_a;
  logic        ready_b;
  logic        ready_a_fclk;
  logic        ready_b_fclk;
  logic        wr_en_a;
  logic        wr_en_b;
  logic [4:0]  wr_addr_a;
  logic [4:0]  wr_addr_b;
  logic [45:0] wr_word0_a;
  logic [45:0] wr_word1_a;
  logic [45:0] wr_word0_b;
  logic [45:0] wr_word1_b;
  logic [5:0]  wr_gray_a;
  logic [5:0]  wr_gray_b;
  logic        running_a;
  logic        running_b;
  logic        running_a_core;
  logic        running_b_core;
  logic [5:0]  wr_ptr_a;
  logic [5:0]  wr_ptr_b;
  logic        rd_en_a;
  logic        rd_en_b;
  logic [4:0]  rd_addr_a;
  logic [4:0]  rd_addr_b;
  logic [45:0] rd_word0_a;
  logic [45:0] rd_word1_a;
  logic [45:0] rd_word0_b;
  logic [45:0] rd_word1_b;

  brc_sync u_ready_sync_a (.clk(fclk_a), .d(ready_a), .q(ready_a_fclk));
  brc_sync u_ready_sync_b (.clk(fclk_b), .d(ready_b), .q(ready_b_fclk));

  brc_rx u_rx_a (
    .clk(fclk_a), .rst_n(a_rst_n), .core_ready(ready_a_fclk),
    .adc_data(adc_a_data), .adc_over(adc_a_over), .adc_marker(adc_a_marker),
    .wr_en(wr_en_a), .wr_addr(wr_addr_a), .wr_word0(wr_word0_a), .wr_word1(wr_word1_a),
    .wr_gray(wr_gray_a), .running(running_a)
  );

  brc_rx u_rx_b (
    .clk(fclk_b), .rst_n(b_rst_n), .core_ready(ready_b_fclk),
    .adc_data(adc_b_data), .adc_over(adc_b_over), .adc_marker(adc_b_marker),
    .wr_en(wr_en_b), .wr_addr(wr_addr_b), .wr_word0(wr_word0_b), .wr_word1(wr_word1_b),
    .wr_gray(wr_gray_b), .running(running_b)
  );

  brc_ebuf u_ebuf_a (
    .wclk(fclk_a), .wr_en(wr_en_a), .wr_addr(wr_addr_a), .wr_word0(wr_word0_a), .wr_word1(wr_word1_a),
    .wr_gray(wr_gray_a), .running(running_a),
    .rclk(core_clk), .rrst_n(core_rst_n), .rd_en(rd_en_a), .rd_addr(rd_addr_a),
    .rd_word0(rd_word0_a), .rd_word1(rd_word1_a), .wr_ptr_core(wr_ptr_a), .running_core(running_a_core),
    .scan_en(scan_en)
  );

  brc_ebuf u_ebuf_b (
    .wclk(fclk_b), .wr_en(wr_en_b), .wr_addr(wr_addr_b), .wr_word0(wr_word0_b), .wr_word1(wr_word1_b),
    .wr_gray(wr_gray_b), .running(running_b),
    .rclk(core_clk), .rrst_n(core_rst_n), .rd_en(rd_en_b), .rd_addr(rd_addr_b),
    .rd_word0(rd_word0_b), .rd_word1(rd_word1_b), .wr_ptr_core(wr_ptr_b), .running_core(running_b_core),
    .scan_en(scan_en)
  );

  // TIMEBASE AND RELEASE
  logic       start_a;
  logic       start_b;
  logic       run_a;
  logic       run_b;
  logic       armed_a;
  logic       armed_b;
  logic [9:0] arm_count_a;
  logic [9:0] arm_count_b;
  logic       arm_near_a;
  logic       arm_near_b;

  brc_timebase u_timebase (
    .clk(core_clk), .rst_n(core_rst_n), .timebase_sync(timebase_sync),
    .cfg_period(cfg.tb_period), .cfg_release(cfg.tb_release), .clear(cfg_load),
    .running_a(running_a_core), .running_b(running_b_core), .ready_a(ready_a), .ready_b(ready_b),
    .start_a(start_a), .start_b(start_b), .run_a(run_a), .run_b(run_b), .armed_a(armed_a), .armed_b(armed_b),
    .arm_count_a(arm_count_a), .arm_count_b(arm_count_b), .arm_near_a(arm_near_a), .arm_near_b(arm_near_b)
  );

  // RESAMPLERS
  logic        rs_valid_a;
  logic        rs_valid_b;
  logic        rs_marker_a;
  logic        rs_marker_b;
  logic [59:0] rs_data_a;
  logic [59:0] rs_data_b;
  logic [5:0]  fill_a;
  logic [5:0]  fill_b;
  logic        overflow_a;
  logic        overflow_b;
  logic        underflow_a;
  logic        underflow_b;
  logic        overrange_a;
  logic        overrange_b;

  brc_resampler u_resampler_a (
    .clk(core_clk), .rst_n(core_rst_n), .start(start_a), .armed(armed_a), .run(run_a), .clear(cfg_load), .cfg(cfg.a),
    .rd_en(rd_en_a), .rd_addr(rd_addr_a), .rd_word0(rd_word0_a), .rd_word1(rd_word1_a), .wr_ptr(wr_ptr_a),
    .rs_valid(rs_valid_a), .rs_marker(rs_marker_a), .rs_data(rs_data_a),
    .fill(fill_a), .overflow(overflow_a), .underflow(underflow_a), .overrange(overrange_a)
  );

  brc_resampler u_resampler_b (
    .clk(core_clk), .rst_n(core_rst_n), .start(start_b), .armed(armed_b), .run(run_b), .clear(cfg_load), .cfg(cfg.b),
    .rd_en(rd_en_b), .rd_addr(rd_addr_b), .rd_word0(rd_word0_b), .rd_word1(rd_word1_b), .wr_ptr(wr_ptr_b),
    .rs_valid(rs_valid_b), .rs_marker(rs_marker_b), .rs_data(rs_data_b),
    .fill(fill_b), .overflow(overflow_b), .underflow(underflow_b), .overrange(overrange_b)
  );

  // ALIGNMENT DELAYS
  logic        dl_valid_a;
  logic        dl_valid_b;
  logic        dl_marker_a;
  logic        dl_marker_b;
  logic [59:0] dl_data_a;
  logic [59:0] dl_data_b;

  brc_delay #(.DEPTH(DELAY_DEPTH)) u_delay_a (
    .clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en), .cfg_delay(delay_a),
    .in_valid(rs_valid_a), .in_marker(rs_marker_a), .in_data(rs_data_a),
    .out_valid(dl_valid_a), .out_marker(dl_marker_a), .out_data(dl_data_a)
  );

  brc_delay #(.DEPTH(DELAY_DEPTH)) u_delay_b (
    .clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en), .cfg_delay(delay_b),
    .in_valid(rs_valid_b), .in_marker(rs_marker_b), .in_data(rs_data_b),
    .out_valid(dl_valid_b), .out_marker(dl_marker_b), .out_data(dl_data_b)
  );

  // MIXER
  logic        mx_valid_a;
  logic        mx_valid_b;
  logic        mx_marker_a;
  logic        mx_marker_b;
  logic [63:0] mx_data_a;
  logic [63:0] mx_data_b;
  logic [7:0]  marker_skew_b;

  brc_mix u_mix (
    .clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en), .load(cfg_load),
    .cfg_nco_step(cfg.nco_step), .cfg_nco_mod_m(cfg.nco_mod_m), .cfg_nco_mod_k(cfg.nco_mod_k),
    .cfg_nco_phase(cfg.nco_phase), .cfg_gain(cfg.gain),
    .a_valid(dl_valid_a), .a_marker(dl_marker_a), .a_data(dl_data_a),
    .b_valid(dl_valid_b), .b_marker(dl_marker_b), .b_data(dl_data_b),
    .a_out_valid(mx_valid_a), .a_out_marker(mx_marker_a), .a_out_data(mx_data_a),
    .b_out_valid(mx_valid_b), .b_out_marker(mx_marker_b), .b_out_data(mx_data_b),
    .marker_skew_b(marker_skew_b)
  );

  // CROSSOVER AND MERGE
  logic         low_valid;
  logic         high_valid;
  logic         low_marker;
  logic         high_marker;
  logic [135:0] low_sum;
  logic [135:0] high_sum;
  logic         out_clip;
  logic         snap_m_valid;
  logic         snap_m_marker;
  logic [63:0]  snap_m_data;

  brc_xover #(.TAPS(11), .COMPLEMENT(0)) u_xover_a (
    .clk(core_clk), .rst_n(core_rst_n),
    .in_valid(mx_valid_a), .in_marker(mx_marker_a), .in_data(mx_data_a),
    .out_valid(low_valid), .out_marker(low_marker), .out_sum(low_sum)
  );

  brc_xover #(.TAPS(11), .COMPLEMENT(1)) u_xover_b (
    .clk(core_clk), .rst_n(core_rst_n),
    .in_valid(mx_valid_b), .in_marker(mx_marker_b), .in_data(mx_data_b),
    .out_valid(high_valid), .out_marker(high_marker), .out_sum(high_sum)
  );

  brc_merge u_merge (
    .clk(core_clk), .rst_n(core_rst_n),
    .low_valid(low_valid), .low_marker(low_marker), .low_sum(low_sum),
    .high_valid(high_valid), .high_sum(high_sum), .clear(cfg_load),
    .out_data(out_data), .out_valid(out_valid), .out_marker(out_marker),
    .snap_valid(snap_m_valid), .snap_marker(snap_m_marker), .snap_data(snap_m_data), .out_clip(out_clip)
  );

  // SNAPSHOT
  logic        snap_rd_en;
  logic [1:0]  snap_rd_sel;
  logic [6:0]  snap_rd_addr;
  logic [63:0] snap_rd_data;

  brc_snapshot u_snapshot (
    .clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en),
    .snap_req(snap_req_core), .snap_done(snap_done_core),
    .a_valid(mx_valid_a), .a_marker(mx_marker_a), .a_data(mx_data_a), .b_data(mx_data_b),
    .m_valid(snap_m_valid), .m_marker(snap_m_marker), .m_data(snap_m_data),
    .rclk(ring_clk), .rd_en(snap_rd_en), .rd_sel(snap_rd_sel), .rd_addr(snap_rd_addr), .rd_data(snap_rd_data)
  );

  // STATUS
  always_comb begin
    status_core               = '0;
    status_core.running_a     = run_a;
    status_core.running_b     = run_b;
    status_core.overflow_a    = overflow_a;
    status_core.overflow_b    = overflow_b;
    status_core.underflow_a   = underflow_a;
    status_core.underflow_b   = underflow_b;
    status_core.overrange_a   = overrange_a;
    status_core.overrange_b   = overrange_b;
    status_core.arm_near_a    = arm_near_a;
    status_core.arm_near_b    = arm_near_b;
    status_core.out_valid     = out_valid;
    status_core.out_clip      = out_clip;
    status_core.arm_count_a   = arm_count_a;
    status_core.arm_count_b   = arm_count_b;
    status_core.fill_a        = fill_a;
    status_core.fill_b        = fill_b;
    status_core.marker_skew_b = marker_skew_b;
  end

  brc_cfg_cross #(.DELAY_BITS(DELAY_BITS)) u_cfg_cross (
    .rclk(ring_clk), .rrst_n(ring_rst_n), .cfg_ring(cfg_ring), .delay_a_ring(delay_a_ring), .delay_b_ring(delay_b_ring),
    .apply_req_ring(apply_req_ring), .snap_req_ring(snap_req_ring), .apply_ack_ring(apply_ack_ring),
    .snap_done_ring(snap_done_ring), .status_ring(status_ring),
    .cclk(core_clk), .crst_n(core_rst_n), .scan_en(scan_en),
    .cfg_out(cfg), .delay_a_out(delay_a), .delay_b_out(delay_b), .cfg_load(cfg_load),
    .snap_req_core(snap_req_core), .snap_done_core(snap_done_core), .status_core(status_core)
  );

  // REGISTER RING
  brc_ring #(.DELAY_BITS(DELAY_BITS), .ID_VALUE(ID)) u_ring (
    .clk(ring_clk), .rst_n(ring_rst_n), .scan_en(scan_en), .ring_id(ring_id),
    .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid),
    .cfg(cfg_ring), .delay_a(delay_a_ring), .delay_b(delay_b_ring), .apply_req(apply_req_ring), .snap_req(snap_req_ring),
    .apply_ack(apply_ack_ring), .snap_done(snap_done_ring), .status(status_ring),
    .snap_rd_en(snap_rd_en), .snap_rd_sel(snap_rd_sel), .snap_rd_addr(snap_rd_addr), .snap_rd_data(snap_rd_data)
  );

  // SCAN
  // The chains are stitched in the layout; until then each scan output is held low.
  assign scan_out = '0;
