`timescale 1ns/1ps
module brc_ring_tb #(
  parameter int          DELAY_BITS = 7,
  parameter logic [15:0] ID_VALUE   = 16'h5B2C
);
  import brc_pkg::*;

  typedef logic [DELAY_BITS-1:0] delay_t;

  // CLOCKS AND RESETS
  // The ring runs slightly slow of 100 MHz so that its phase against the core clock drifts.
  localparam realtime RING_HALF = 5.003;
  localparam realtime CORE_HALF = 0.400;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst_ring_pin = 1'b1;
  logic rst_core_pin = 1'b1;
  logic ring_rst_n, core_rst_n;

  initial begin
    #(($urandom % 800) * 1ps);
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial forever #(RING_HALF) ring_clk = ~ring_clk;

  brc_reset_sync u_rst_ring (.clk(ring_clk), .rst_async_n(rst_ring_pin), .test_mode(1'b0), .rst_n(ring_rst_n));
  brc_reset_sync u_rst_core (.clk(core_clk), .rst_async_n(rst_core_pin), .test_mode(1'b0), .rst_n(core_rst_n));

  // DEVICES UNDER TEST
  logic [1:0]  ring_id;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  cfg_t        cfg_ring, cfg_core;
  delay_t      delay_a_ring, delay_b_ring, delay_a_core, delay_b_core;
  status_t     status_ring, status_core;
  logic        apply_req_ring, apply_ack_ring, snap_req_ring, snap_done_ring;
  logic        snap_req_core, snap_done_core, cfg_load;
  logic        snap_rd_en;
  logic [1:0]  snap_rd_sel;
  logic [6:0]  snap_rd_addr;
  logic [63:0] snap_rd_data;
  logic        a_valid = 1'b0, a_marker = 1'b0, m_valid = 1'b0, m_marker = 1'b0;
  logic [63:0] a_data = '0, b_data = '0, m_data = '0;

  brc_ring #(.DELAY_BITS(DELAY_BITS), .ID_VALUE(ID_VALUE)) u_ring (
    .clk(ring_clk), .rst_n(ring_rst_n), .scan_en(1'b0), .ring_id(ring_id),
    .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid),
    .cfg(cfg_ring), .delay_a(delay_a_ring), .delay_b(delay_b_ring),
    .apply_req(apply_req_ring), .snap_req(snap_req_ring),
    .apply_ack(apply_ack_ring), .snap_done(snap_done_ring), .status(status_ring),
    .snap_rd_en(snap_rd_en), .snap_rd_sel(snap_rd_sel), .snap_rd_addr(snap_rd_addr), .snap_rd_data(snap_rd_data)
  );

  brc_cfg_cross #(.DELAY_BITS(DELAY_BITS)) u_cross (
    .rclk(ring_clk), .rrst_n(ring_rst_n), .cfg_ring(cfg_ring), .delay_a_ring(delay_a_ring),
    .delay_b_ring(delay_b_ring), .apply_req_ring(apply_req_ring),
    .snap_req_ring(snap_req_ring), .apply_ack_ring(apply_ack_ring), .snap_done_ring(snap_done_ring),
    .status_ring(status_ring),
    .cclk(core_clk), .crst_n(core_rst_n), .scan_en(1'b0), .cfg_out(cfg_core), .delay_a_out(delay_a_core),
    .delay_b_out(delay_b_core), .cfg_load(cfg_load),
    .snap_req_core(snap_req_core), .snap_done_core(snap_done_core), .status_core(status_core)
  );

  brc_snapshot u_snap (
    .clk(core_clk), .rst_n(core_rst_n), .scan_en(1'b0),
    .snap_req(snap_req_core), .snap_done(snap_done_core),
    .a_valid(a_valid), .a_marker(a_marker), .a_data(a_data), .b_data(b_data),
    .m_valid(m_valid), .m_marker(m_marker), .m_data(m_data),
    .rclk(ring_clk), .rd_en(snap_rd_en), .rd_sel(snap_rd_sel), .rd_addr(snap_rd_addr), .rd_data(snap_rd_data)
  );

  // SNAPSHOT CLOCK GATES
  // Each snapshot macro's clocks rise exactly on the edges that write or read it.
  int write_edges [3] = '{0, 0, 0};
  int write_expected [3] = '{0, 0, 0};
  int read_edges [3] = '{0, 0, 0};
  int read_expected [3] = '{0, 0, 0};

  always @(posedge core_clk) begin
    if (u_snap.u_ram0.wen) write_expected[0]++;
    if (u_snap.u_ram1.wen) write_expected[1]++;
    if (u_snap.u_ram2.wen) write_expected[2]++;
  end

  always @(posedge ring_clk) begin
    if (u_snap.u_ram0.ren) read_expected[0]++;
    if (u_snap.u_ram1.ren) read_expected[1]++;
    if (u_snap.u_ram2.ren) read_expected[2]++;
  end

  // In four states the gated clocks go to X before the reset reaches the gates' enables. Only rises to 1
  // are counted, so that those are not taken for writes or reads.
  always @(posedge u_snap.u_ram0.u_macro.wclk) if (u_snap.u_ram0.u_macro.wclk === 1'b1) write_edges[0]++;
  always @(posedge u_snap.u_ram1.u_macro.wclk) if (u_snap.u_ram1.u_macro.wclk === 1'b1) write_edges[1]++;
  always @(posedge u_snap.u_ram2.u_macro.wclk) if (u_snap.u_ram2.u_macro.wclk === 1'b1) write_edges[2]++;
  always @(posedge u_snap.u_ram0.u_macro.rclk) if (u_snap.u_ram0.u_macro.rclk === 1'b1) read_edges[0]++;
  always @(posedge u_snap.u_ram1.u_macro.rclk) if (u_snap.u_ram1.u_macro.rclk === 1'b1) read_edges[1]++;
  always @(posedge u_snap.u_ram2.u_macro.rclk) if (u_snap.u_ram2.u_macro.rclk === 1'b1) read_edges[2]++;

  // ERRORS
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // REGISTER MAP MODEL
  localparam int          CFG_REGS   = 24;
  localparam logic [15:0] DELAY_MASK = 16'((1 << DELAY_BITS) - 1);

  localparam logic [15:0] REG_MASK [CFG_REGS] = '{
    16'h0007, 16'hFFFF, 16'hFFFF, 16'h00FF, 16'h00FF, 16'h0007, 16'hFFFF, DELAY_MASK,
    16'h0007, 16'hFFFF, 16'hFFFF, 16'h00FF, 16'h00FF, 16'h0007, 16'hFFFF, DELAY_MASK,
    16'h03FF, 16'hFFFF, 16'h0FFF, 16'h03FF, 16'h03FF, 16'h00FF, 16'h00FF, 16'hFFFF};

  localparam logic [15:0] REG_RESET [CFG_REGS] = '{
    16'd3, 16'h851E, 16'hB851, 16'd25, 16'd23, 16'd0, 16'd0, 16'd0,
    16'd3, 16'h47AE, 16'h147A, 16'd25, 16'd22, 16'd0, 16'd0, 16'd0,
    16'd0, 16'd0, 16'd2048, 16'd100, 16'd50, 16'd25, 16'd0, 16'd0};

  logic [15:0] model_reg [CFG_REGS];
  logic [1:0]  model_control;

  function automatic cfg_t model_cfg();
    cfg_t c;
    c.a.step_int    = model_reg[0][2:0];
    c.a.step_frac   = {model_reg[1], model_reg[2]};
    c.a.mod_m       = model_reg[3][7:0];
    c.a.mod_k       = model_reg[4][7:0];
    c.a.start_int   = model_reg[5][2:0];
    c.a.start_frac  = model_reg[6];
    c.b.step_int    = model_reg[8][2:0];
    c.b.step_frac   = {model_reg[9], model_reg[10]};
    c.b.mod_m       = model_reg[11][7:0];
    c.b.mod_k       = model_reg[12][7:0];
    c.b.start_int   = model_reg[13][2:0];
    c.b.start_frac  = model_reg[14];
    c.nco_step      = {model_reg[16][9:0], model_reg[17]};
    c.gain          = model_reg[18][11:0];
    c.tb_period     = model_reg[19][9:0];
    c.tb_release    = model_reg[20][9:0];
    c.nco_mod_m     = model_reg[21][7:0];
    c.nco_mod_k     = model_reg[22][7:0];
    c.nco_phase     = model_reg[23];
    return c;
  endfunction

  function automatic logic [2*DELAY_BITS-1:0] model_delays();
    return {model_reg[7][DELAY_BITS-1:0], model_reg[15][DELAY_BITS-1:0]};
  endfunction

  task automatic model_reset();
    for (int i = 0; i < CFG_REGS; i++)
      model_reg[i] = REG_RESET[i];
    model_control = '0;
  endtask

  // SNAPSHOT MODEL
  logic [63:0] expect_a [128];
  logic [63:0] expect_b [128];
  logic [63:0] expect_m [128];
  bit          snapshot_known = 0;

  // The status values are taken from the crossing's outputs, sampled on the ring edge the block reads them.
  function automatic logic [16:0] model_read(logic [11:0] address);
    logic [15:0] word;
    logic        known = 1'b1;
    logic [63:0] ram_word;
    word = '0;
    if (address == 12'h000)
      word = ID_VALUE;
    else if (address == 12'h001)
      word = 16'(model_control);
    else if (address >= 12'h002 && address <= 12'h019)
      word = model_reg[address - 12'h002];
    else if (address == 12'h020)
      word = {3'b0, status_ring.out_valid, status_ring.arm_near_b, status_ring.arm_near_a,
              status_ring.overrange_b, status_ring.overrange_a, status_ring.underflow_b, status_ring.underflow_a,
              status_ring.overflow_b, status_ring.overflow_a, status_ring.running_b, status_ring.running_a,
              snap_done_ring, apply_ack_ring};
    else if (address == 12'h021)
      word = 16'(status_ring.arm_count_a);
    else if (address == 12'h022)
      word = 16'(status_ring.arm_count_b);
    else if (address == 12'h023)
      word = 16'(status_ring.fill_a);
    else if (address == 12'h024)
      word = 16'(status_ring.fill_b);
    else if (address == 12'h025)
      word = 16'(status_ring.marker_skew_b);
    else if (address >= 12'h400 && address <= 12'h9FF) begin
      known = snapshot_known;
      case (address[11:9])
        3'b010:  ram_word = expect_a[address[8:2]];
        3'b011:  ram_word = expect_b[address[8:2]];
        default: ram_word = expect_m[address[8:2]];
      endcase
      word = ram_word[16*address[1:0] +: 16];
    end
    return {known, word};
  endfunction

  task automatic model_write(logic [11:0] address, logic [15:0] value);
    if (address == 12'h001)
      model_control = value[1:0];
    else if (address >= 12'h002 && address <= 12'h019)
      model_reg[address - 12'h002] = value & REG_MASK[address - 12'h002];
  endtask

  // RING SCOREBOARD
  // Predicts every output byte from the input three ring edges earlier, following the packet rules.
  logic [8:0]  expect_pipe [3];
  bit          expect_known [3] = '{0, 0, 0};
  int          ring_high_edges = 0;
  logic        previous_valid = 1'b0;
  logic [1:0]  previous_index = '0;
  logic        packet_served, packet_write;
  logic [3:0]  packet_address_high;
  logic [11:0] packet_address;
  logic [7:0]  packet_data_high;
  logic [15:0] packet_read_data;
  bit          packet_read_known;
  bit          read_pending = 0;
  int          ring_edges = 0;
  int          bytes_checked = 0;
  int          bytes_replaced = 0;
  int          bytes_silent_in_reset = 0;

  initial begin
    model_reset();
    for (int i = 0; i < 3; i++)
      expect_pipe[i] = '0;
  end

  always @(posedge ring_clk) begin
    logic        accept;
    logic [1:0]  index;
    logic [7:0]  out_byte;
    logic [16:0] read_result;
    bit          known;

    ring_edges++;
    ring_high_edges = rst_ring_pin ? (ring_high_edges < 3 ? ring_high_edges + 1 : 3) : 0;
    accept = ring_high_edges == 3;

    // Check the byte that entered three edges ago
    if (expect_known[2]) begin
      if ({ring_out_valid, ring_out_data} !== expect_pipe[2])
        fail($sformatf("ring out %b/%02h, expected %b/%02h", ring_out_valid, ring_out_data,
                       expect_pipe[2][8], expect_pipe[2][7:0]));
      else if (expect_pipe[2][8])
        bytes_checked++;
    end
    if (!accept && ring_out_valid === 1'b0 && ring_out_data === 8'h00)
      bytes_silent_in_reset++;

    expect_pipe[2]  = expect_pipe[1];
    expect_known[2] = expect_known[1];
    expect_pipe[1]  = expect_pipe[0];
    expect_known[1] = expect_known[0];

    if (!accept) begin
      model_reset();
      for (int i = 0; i < 3; i++) begin
        expect_pipe[i]  = '0;
        expect_known[i] = 1;
      end
      previous_valid = 1'b0;
      read_pending   = 0;
    end else begin
      if (read_pending) begin
        read_result       = model_read(packet_address);
        packet_read_data  = read_result[15:0];
        packet_read_known = read_result[16];
        read_pending      = 0;
      end

      out_byte = ring_in_data;
      known    = 1;
      index    = (previous_valid && previous_index != 2'd3) ? previous_index + 2'd1 : 2'd0;
      if (ring_in_valid) begin
        case (index)
          2'd0: begin
            packet_served       = ring_in_data[7:6] == ring_id;
            packet_write        = ring_in_data[5];
            packet_address_high = ring_in_data[3:0];
            if (packet_served)
              out_byte[4] = 1'b1;
          end
          2'd1: begin
            packet_address = {packet_address_high, ring_in_data};
            if (packet_served && !packet_write)
              read_pending = 1;
          end
          2'd2: begin
            packet_data_high = ring_in_data;
            if (packet_served && !packet_write) begin
              out_byte = packet_read_data[15:8];
              known    = packet_read_known;
              bytes_replaced++;
            end
          end
          default: begin
            if (packet_served && packet_write)
              model_write(packet_address, {packet_data_high, ring_in_data});
            if (packet_served && !packet_write) begin
              out_byte = packet_read_data[7:0];
              known    = packet_read_known;
              bytes_replaced++;
            end
          end
        endcase
        expect_pipe[0] = {1'b1, out_byte};
      end else begin
        expect_pipe[0] = '0;
      end
      expect_known[0] = known;
      previous_valid  = ring_in_valid;
      previous_index  = ring_in_valid ? index : 2'd0;
    end
  end

  // RING DRIVER
  logic [7:0] returned [$];

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1)
      returned.push_back(ring_out_data);

  task automatic put(logic valid, logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data  = valid ? data : 8'($urandom);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) put(1'b0, 8'h00);
  endtask

  task automatic send(logic [1:0] target, logic write, logic taken, logic [11:0] address, logic [15:0] data,
                      int length = 4);
    logic [7:0] packet [4];
    packet[0] = {target, write, taken, address[11:8]};
    packet[1] = address[7:0];
    packet[2] = data[15:8];
    packet[3] = data[7:0];
    for (int i = 0; i < length; i++)
      put(1'b1, packet[i]);
  endtask

  task automatic ring_write(logic [11:0] address, logic [15:0] data);
    send(ring_id, 1'b1, 1'b0, address, data);
    idle(1);
  endtask

  task automatic ring_read(logic [11:0] address, output logic [15:0] data);
    idle(4);
    returned.delete();
    send(ring_id, 1'b0, 1'b0, address, 16'hA5C3);
    idle(4);
    if (returned.size() != 4) begin
      fail($sformatf("read of %03h returned %0d bytes", address, returned.size()));
      data = 'x;
    end else begin
      if (returned[0] !== {ring_id, 2'b01, address[11:8]} || returned[1] !== address[7:0])
        fail($sformatf("read of %03h came back with header %02h %02h", address, returned[0], returned[1]));
      data = {returned[2], returned[3]};
    end
  endtask

  task automatic wait_status(int bit_index, logic level, int limit, output int polls);
    logic [15:0] value;
    polls = 0;
    do begin
      ring_read(12'h020, value);
      polls++;
    end while (value[bit_index] !== level && polls < limit);
    if (value[bit_index] !== level)
      fail($sformatf("STATUS bit %0d did not reach %b", bit_index, level));
  endtask

  // CORE SIDE STIMULUS
  // Every count field is derived from one counter, so a torn transfer shows as an inconsistent set.
  logic [15:0] status_count = '0;
  logic [10:0] status_flags = '0;
  longint      core_cycle = 0;
  bit          taps_on = 0;
  bit          dense_markers = 0;

  // The merged tap sees band A's valid and marker again MERGE_LAG cycles later, as behind the crossover.
  localparam int MERGE_LAG = 11;

  logic [MERGE_LAG-1:0] lag_valid = '0, lag_marker = '0;

  always @(posedge core_clk) begin
    core_cycle    <= core_cycle + 1;
    status_count  <= status_count + 16'd1;
    a_valid       <= taps_on && ($urandom % 16 != 0);
    a_marker      <= taps_on && (dense_markers ? $urandom % 4 != 0 : core_cycle % 100 == 37);
    a_data        <= {$urandom, $urandom};
    b_data        <= {$urandom, $urandom};
    lag_valid     <= {lag_valid[MERGE_LAG-2:0], a_valid};
    lag_marker    <= {lag_marker[MERGE_LAG-2:0], a_valid && a_marker};
    m_valid       <= lag_valid[MERGE_LAG-2] || ($urandom % 4 == 0);
    m_marker      <= lag_marker[MERGE_LAG-2];
    m_data        <= {$urandom, $urandom};
  end

  always_comb begin
    status_core               = '0;
    {status_core.running_a, status_core.running_b, status_core.overflow_a, status_core.overflow_b,
     status_core.underflow_a, status_core.underflow_b, status_core.overrange_a, status_core.overrange_b,
     status_core.arm_near_a, status_core.arm_near_b, status_core.out_valid} = status_flags;
    status_core.arm_count_a   = status_count[9:0];
    status_core.arm_count_b   = status_count[9:0] ^ 10'h2AA;
    status_core.fill_a        = status_count[15:10];
    status_core.fill_b        = status_count[5:0] ^ 6'h15;
    status_core.marker_skew_b = status_count[7:0] + 8'd3;
  end

  // CORE LOAD MONITOR
  int       core_high_edges = 0;
  int       loads = 0;
  int       reset_load_edge = 0;
  realtime  load_time;

  always @(posedge core_clk) begin
    core_high_edges = rst_core_pin ? core_high_edges + 1 : 0;
    if (cfg_load === 1'b1 && core_high_edges >= 3) begin
      loads++;
      if (core_high_edges <= 8)
        reset_load_edge = core_high_edges;
    end
  end

  always @(posedge cfg_load)
    load_time = $realtime;

  // STATUS COUNT MONITOR
  bit      counts_fresh = 0;
  int      count_updates = 0;
  int      max_age = 0;
  logic [39:0] last_counts = '0;

  always @(posedge ring_clk) begin
    logic [15:0] value;
    int          age;
    if (ring_rst_n === 1'b1 && status_ring.arm_count_b !== 10'h000) begin
      value = {status_ring.fill_a, status_ring.arm_count_a};
      if (status_ring.arm_count_b !== (value[9:0] ^ 10'h2AA) || status_ring.fill_b !== (value[5:0] ^ 6'h15) ||
          status_ring.marker_skew_b !== value[7:0] + 8'd3)
        fail($sformatf("torn status counts %p", status_ring));
      age = int'(status_count - value);
      if (counts_fresh) begin
        if (age > max_age)
          max_age = age;
        if (age > 125)
          fail($sformatf("status counts %0d core cycles old", age));
      end
      if ({status_ring.arm_count_a, status_ring.arm_count_b, status_ring.fill_a, status_ring.fill_b,
           status_ring.marker_skew_b} != last_counts)
        count_updates++;
      last_counts = {status_ring.arm_count_a, status_ring.arm_count_b, status_ring.fill_a, status_ring.fill_b,
                     status_ring.marker_skew_b};
    end
  end

  // The ring takes the held counts without synchronizing them, so they must be still for a ring cycle before.
  logic [39:0] held_previous;

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1 && u_cross.take === 1'b1 && u_cross.counts_held !== held_previous)
      fail("held status counts changed within a ring cycle of being taken");
    held_previous = u_cross.counts_held;
  end

  // SNAPSHOT MONITOR
  // Words on the taps count from the cycle after the one in which snap_req is first high in the core.
  // The merged words start MERGE_LAG cycles after the pair's first word.
  int     pair_phase = 0, pair_words = 0, merged_words = 0;
  longint monitor_cycle = 0, merged_start = 0;

  always @(posedge core_clk) begin
    monitor_cycle++;
    if (snap_req_core !== 1'b1 || core_rst_n !== 1'b1) begin
      pair_phase   = 0;
      merged_start = 0;
    end else begin
      if (pair_phase == 0)
        pair_phase = 1;
      else if (pair_phase == 1 && a_valid && a_marker) begin
        pair_phase   = 2;
        pair_words   = 0;
        merged_words = 0;
        merged_start = monitor_cycle + MERGE_LAG;
      end
      if (pair_phase == 2 && pair_words < 128) begin
        expect_a[pair_words] = a_valid ? a_data : '0;
        expect_b[pair_words] = b_data;
        pair_words++;
      end
      if (merged_start != 0 && monitor_cycle >= merged_start && merged_words < 128) begin
        if (merged_words == 0 && !(m_valid && m_marker))
          fail("merged word of the marked cycle carries no marker");
        expect_m[merged_words] = m_valid ? m_data : '0;
        merged_words++;
      end
    end
  end

  // TEST STEPS
  task automatic reset_both();
    #1;
    rst_ring_pin = 1'b0;
    rst_core_pin = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge core_clk);
    rst_core_pin = 1'b1;
    @(negedge ring_clk);
    rst_ring_pin = 1'b1;
    idle(8);
  endtask

  task automatic check_core_copy(string step);
    if (cfg_core !== model_cfg())
      fail($sformatf("%s: core copy %p, ring registers %p", step, cfg_core, model_cfg()));
    if ({delay_a_core, delay_b_core} !== model_delays())
      fail($sformatf("%s: core delays %0d and %0d, ring registers %0d and %0d", step, delay_a_core, delay_b_core,
                     model_reg[7], model_reg[15]));
  endtask

  task automatic check_ring_registers(string step);
    logic [15:0] value;
    if (cfg_ring !== model_cfg())
      fail($sformatf("%s: cfg port differs from the register model", step));
    if ({delay_a_ring, delay_b_ring} !== model_delays())
      fail($sformatf("%s: delay ports %0d and %0d differ from the register model", step, delay_a_ring,
                     delay_b_ring));
    for (int address = 0; address <= 12'h019; address++)
      ring_read(12'(address), value);
  endtask

  task automatic random_config();
    for (int i = 0; i < CFG_REGS; i++)
      if ($urandom % 4 != 0)
        ring_write(12'(i + 2), 16'($urandom));
  endtask

  task automatic random_traffic(int packets);
    logic [1:0]  target;
    logic        write;
    logic [11:0] address;
    int          pick;
    for (int n = 0; n < packets; n++) begin
      target = ($urandom % 2 == 0) ? ring_id : 2'($urandom);
      write  = $urandom % 2;
      pick   = $urandom % 10;
      if (pick < 4)
        address = 12'h002 + 12'($urandom % 24);
      else if (pick < 6)
        address = ($urandom % 2 == 0) ? 12'h000 : 12'h020 + 12'($urandom % 6);
      else if (pick < 8)
        case ($urandom % 3)
          0:       address = 12'h01A + 12'($urandom % 6);
          1:       address = 12'h026 + 12'($urandom % 986);
          default: address = 12'hA00 + 12'($urandom % 1536);
        endcase
      else if (pick == 8)
        address = 12'h400 + 12'($urandom % 1536);
      else
        address = 12'h001;
      if (address == 12'h001)
        write = 1'b0;
      send(target, write, $urandom % 5 == 0, address, 16'($urandom), ($urandom % 8 == 0) ? 1 + $urandom % 3 : 4);
      if ($urandom % 2 == 0)
        idle(1 + $urandom % 3);
    end
    idle(4);
  endtask

  task automatic apply(output int polls, output int latency_ps);
    int      start_loads;
    realtime request_time;
    start_loads = loads;
    ring_write(12'h001, 16'h0001 | (16'(model_control[1]) << 1));
    @(posedge apply_req_ring);
    request_time = $realtime;
    wait_status(0, 1'b1, 20, polls);
    if (loads != start_loads + 1)
      fail($sformatf("apply gave %0d loads", loads - start_loads));
    latency_ps = int'((load_time - request_time) * 1000.0);
    check_core_copy("apply");
    ring_write(12'h001, 16'(model_control[1]) << 1);
    wait_status(0, 1'b0, 20, polls);
    if (loads != start_loads + 1)
      fail("load after APPLY_REQ fell");
  endtask

  // MAIN
  localparam logic [15:0] DELAY_VALUES [12] = '{16'd0, 16'd1, 16'd63, 16'd64, 16'd65, 16'd127, 16'd128, 16'd129,
                                                16'd255, 16'd256, 16'h5A5A, 16'hFFFF};

  initial begin
    int          polls, latency_ps, min_latency, max_latency, start_loads;
    int          delay_checks = 0;
    logic [15:0] value;
    cfg_t        kept;
    delay_t      kept_a, kept_b;

    ring_id = 2'($urandom);
    $display("ring_id %0d, delay fields of %0d bits, ID %04h", ring_id, DELAY_BITS, ID_VALUE);

    // Reset and the first load
    reset_both();
    repeat (20) @(posedge core_clk);
    if (loads != 1 || reset_load_edge != 6)
      fail($sformatf("reset load: %0d loads, seen on core edge %0d", loads, reset_load_edge));
    check_core_copy("reset load");

    // Ring protocol
    random_traffic(600);
    check_ring_registers("traffic");
    if (loads != 1)
      fail("ring traffic caused a core load");

    // Apply handshake
    min_latency = 1 << 30;
    max_latency = 0;
    for (int trial = 0; trial < 12; trial++) begin
      random_config();
      apply(polls, latency_ps);
      min_latency = latency_ps < min_latency ? latency_ps : min_latency;
      max_latency = latency_ps > max_latency ? latency_ps : max_latency;
    end
    $display("apply: request to cfg_load from %0d to %0d ps", min_latency, max_latency);

    // ID and delay fields
    ring_read(12'h000, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %04h, expected %04h", value, ID_VALUE));

    // Each value is written to A_DELAY and its complement to B_DELAY, so that the two fields cannot swap
    // unseen. Bits above the field read as zero, and values beyond the depth are kept as written.
    foreach (DELAY_VALUES[i]) begin
      logic [15:0] written, expected;
      written = DELAY_VALUES[i];
      ring_write(12'h009, written);
      ring_write(12'h011, ~written);
      ring_read(12'h009, value);
      expected = written & DELAY_MASK;
      if (value !== expected)
        fail($sformatf("A_DELAY written %04h reads %04h, expected %04h", written, value, expected));
      ring_read(12'h011, value);
      expected = ~written & DELAY_MASK;
      if (value !== expected)
        fail($sformatf("B_DELAY written %04h reads %04h, expected %04h", ~written, value, expected));
      if (delay_a_ring !== written[DELAY_BITS-1:0] || delay_b_ring !== ~written[DELAY_BITS-1:0])
        fail($sformatf("delay ports %0d and %0d after writes of %04h", delay_a_ring, delay_b_ring, written));
      apply(polls, latency_ps);
      delay_checks++;
    end
    $display("delay fields: %0d values through the crossing, %0d bits", delay_checks, DELAY_BITS);

    // Status crossing
    counts_fresh = 1;
    for (int trial = 0; trial < 6; trial++) begin
      status_flags = 11'($urandom);
      idle(3);
      ring_read(12'h020, value);
      if (value[12:2] !== {status_flags[0], status_flags[1], status_flags[2], status_flags[3], status_flags[4],
                           status_flags[5], status_flags[6], status_flags[7], status_flags[8], status_flags[9],
                           status_flags[10]})
        fail($sformatf("STATUS %04h with flags %b", value, status_flags));
    end
    for (int trial = 0; trial < 20; trial++) begin
      ring_read(12'h021 + 12'($urandom % 5), value);
      idle($urandom % 7);
    end
    $display("status counts: %0d updates in %0d ring cycles, oldest %0d core cycles", count_updates, ring_edges,
             max_age);
    counts_fresh = 0;

    // Ring reset keeps the core copy
    random_config();
    apply(polls, latency_ps);
    kept   = cfg_core;
    kept_a = delay_a_core;
    kept_b = delay_b_core;
    start_loads = loads;
    ring_write(12'h001, 16'h0001);
    wait_status(0, 1'b1, 20, polls);
    random_config();
    start_loads = loads;
    fork
      random_traffic(10);
      begin
        repeat (7) @(posedge ring_clk);
        #1 rst_ring_pin = 1'b0;
        repeat (6) @(posedge ring_clk);
        #1;
        if (cfg_ring !== CFG_RESET || delay_a_ring !== '0 || delay_b_ring !== '0 || apply_req_ring !== 1'b0
            || snap_req_ring !== 1'b0)
          fail("ring registers not at their reset values");
        rst_ring_pin = 1'b1;
      end
    join
    idle(40);
    if (loads != start_loads)
      fail("ring reset caused a core load");
    if (cfg_core !== kept || delay_a_core !== kept_a || delay_b_core !== kept_b)
      fail("ring reset changed the core copy");
    check_ring_registers("ring reset");

    // Core reset reloads on the third cycle
    for (int hold = 0; hold < 2; hold++) begin
      random_config();
      if (hold == 1)
        ring_write(12'h001, 16'h0001);
      idle(2);
      start_loads = loads;
      @(negedge core_clk);
      rst_core_pin = 1'b0;
      repeat (3 + $urandom % 5) @(posedge core_clk);
      if (cfg_core !== CFG_RESET || delay_a_core !== '0 || delay_b_core !== '0)
        fail("core copy not at reset values during the core reset");
      @(negedge core_clk);
      rst_core_pin = 1'b1;
      repeat (20) @(posedge core_clk);
      if (loads != start_loads + 1 || reset_load_edge != 6)
        fail($sformatf("core reset: %0d loads, seen on core edge %0d", loads - start_loads, reset_load_edge));
      check_core_copy("core reset");
      if (hold == 1) begin
        ring_write(12'h001, 16'h0000);
        wait_status(0, 1'b0, 20, polls);
      end
    end

    // Snapshot, first with sparse markers, then with markers on most words
    taps_on = 1;
    repeat (300) @(posedge core_clk);
    for (int capture = 0; capture < 6; capture++) begin
      dense_markers = capture > 0;
      ring_write(12'h001, 16'h0002);
      wait_status(1, 1'b1, 100, polls);
      if (pair_words != 128 || merged_words != 128)
        fail($sformatf("snapshot monitor saw %0d and %0d words", pair_words, merged_words));
      snapshot_known = 1;
      for (int i = 0; i < 3; i++) begin
        for (int word = 0; word < 128; word++)
          if (word < 3 || word > 124 || $urandom % 16 == 0)
            ring_read(12'h400 + 12'(i * 512 + word * 4 + $urandom % 4), value);
      end
      random_traffic(50);
      ring_write(12'h001, 16'h0000);
      wait_status(1, 1'b0, 20, polls);
      snapshot_known = 0;
    end
    snapshot_known = 1;
    taps_on = 0;

    // Final pass with the snapshot region in the traffic
    random_traffic(200);
    check_ring_registers("end");

    $display("ring: %0d bytes checked, %0d replaced, %0d edges silent in reset", bytes_checked, bytes_replaced,
             bytes_silent_in_reset);
    if (bytes_checked < 1000 || bytes_replaced < 100 || bytes_silent_in_reset < 5)
      fail("too little checked");
    for (int index = 0; index < 3; index++) begin
      $display("snapshot %0d: %0d write and %0d read clock edges", index, write_edges[index], read_edges[index]);
      if (write_edges[index] != write_expected[index] || read_edges[index] != read_expected[index]
          || write_edges[index] == 0 || read_edges[index] == 0)
        fail($sformatf("snapshot %0d clock edges: write %0d, expected %0d; read %0d, expected %0d", index,
                       write_edges[index], write_expected[index], read_edges[index], read_expected[index]));
    end
    if (errors != 0)
      $fatal(1, "FAIL %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL timeout");
  end

endmodule
