module loughrea_brc_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import brc_ref_pkg::*;

  localparam int MAX_EDGES = 20480;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_PACKETS = 1024;
  localparam logic [1:0] OWN_ID = 2'd1;
  localparam int SYNC_PERIOD = 100;     // core cycles in one 80 ns timebase period
  localparam int LONG_PERIOD = 400;     // timebase period that puts arming counts above 255
  localparam int ARM_CYCLES = 4;        // marker capture to arming, with margin
  localparam int RING_PERIOD = 10000;

  // REGISTER ADDRESSES
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h001;
  localparam logic [11:0] REG_A_STEP_INT = 12'h002;
  localparam logic [11:0] REG_A_START_INT = 12'h007;
  localparam logic [11:0] REG_A_START_FRAC = 12'h008;
  localparam logic [11:0] REG_A_DELAY = 12'h009;
  localparam logic [11:0] REG_B_STEP_INT = 12'h00A;
  localparam logic [11:0] REG_B_START_INT = 12'h00F;
  localparam logic [11:0] REG_B_START_FRAC = 12'h010;
  localparam logic [11:0] REG_B_DELAY = 12'h011;
  localparam logic [11:0] REG_NCO_STEP_HI = 12'h012;
  localparam logic [11:0] REG_NCO_STEP_LO = 12'h013;
  localparam logic [11:0] REG_GAIN = 12'h014;
  localparam logic [11:0] REG_TB_PERIOD = 12'h015;
  localparam logic [11:0] REG_TB_RELEASE = 12'h016;
  localparam logic [11:0] REG_NCO_MOD_M = 12'h017;
  localparam logic [11:0] REG_NCO_MOD_K = 12'h018;
  localparam logic [11:0] REG_NCO_PHASE = 12'h019;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_ARM_COUNT_A = 12'h021;
  localparam logic [11:0] REG_FILL_A = 12'h023;
  localparam logic [11:0] REG_FILL_B = 12'h024;
  localparam logic [11:0] REG_MARKER_SKEW_B = 12'h025;
  localparam logic [11:0] REG_SNAP_A = 12'h400;
  localparam logic [11:0] REG_SNAP_B = 12'h600;
  localparam logic [11:0] REG_SNAP_MERGED = 12'h800;

  localparam int LAST_CONFIG = 'h19;

  // DUT PORTS
  logic core_clk;
  logic rst_core_n;
  logic timebase_sync;
  logic fclk_a;
  logic rst_a_n;
  logic [79:0] adc_a_data;
  logic [7:0] adc_a_over;
  logic adc_a_marker;
  logic fclk_b;
  logic rst_b_n;
  logic [79:0] adc_b_data;
  logic [7:0] adc_b_over;
  logic adc_b_marker;
  logic [47:0] out_data;
  logic out_valid;
  logic out_marker;
  logic ring_clk;
  logic rst_ring_n;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [1:0] ring_id;
  logic scan_en;
  logic test_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  loughrea_brc dut (
    .core_clk(core_clk),
    .rst_core_n(rst_core_n),
    .timebase_sync(timebase_sync),
    .fclk_a(fclk_a),
    .rst_a_n(rst_a_n),
    .adc_a_data(adc_a_data),
    .adc_a_over(adc_a_over),
    .adc_a_marker(adc_a_marker),
    .fclk_b(fclk_b),
    .rst_b_n(rst_b_n),
    .adc_b_data(adc_b_data),
    .adc_b_over(adc_b_over),
    .adc_b_marker(adc_b_marker),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_marker(out_marker),
    .ring_clk(ring_clk),
    .rst_ring_n(rst_ring_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_id(ring_id),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  real period_ns;
  longint core_period;
  longint core_t0;
  int cycle;
  int error_count;
  int note_count;
  bit setup_done;
  bit check_data;
  bit outputs_defined;
  int valid_count;
  int compared_count;
  bit marker_pending;
  int window_start;
  int window_end;
  int sync_period;

  // ERROR REPORTING
  task automatic fail(input string message);
    error_count++;
    if (error_count <= 25)
      $display("ERROR cycle %0d (%0t ps): %s", cycle, $time, message);
  endtask

  task automatic note(input string message);
    note_count++;
    if (note_count <= 40)
      $display("NOTE cycle %0d: %s", cycle, message);
  endtask

  function automatic longint edge_time(input longint edge_number);
    return core_t0 + edge_number * core_period;
  endfunction

  // index of the first core edge at or after a time
  function automatic int edge_at_or_after(input longint time_ps);
    if (time_ps <= core_t0)
      return 0;
    return int'((time_ps - core_t0 + core_period - 1) / core_period);
  endfunction

  // index of the last core edge at or before a time
  function automatic int edge_at_or_before(input longint time_ps);
    return int'((time_ps - core_t0) / core_period);
  endfunction

  // CORE AND RING CLOCKS
  initial begin
    longint count;
    core_clk = 1'b0;
    wait (setup_done);
    count = 0;
    forever begin
      #(edge_time(count) - $time);
      core_clk = 1'b1;
      #(edge_time(count) + core_period / 2 - $time);
      core_clk = 1'b0;
      count++;
    end
  end

  initial begin
    longint count;
    ring_clk = 1'b0;
    wait (setup_done);
    count = 0;
    forever begin
      #(2300 + count * RING_PERIOD - $time);
      ring_clk = 1'b1;
      #(2300 + count * RING_PERIOD + RING_PERIOD / 2 - $time);
      ring_clk = 1'b0;
      count++;
    end
  end

  // FORWARDED CLOCKS AND ADC WORDS
  // Edge times are computed from an origin with exact integer division, so
  // 44 periods of fclk_a are exactly 80 ns and the markers keep their phase.
  longint fclk_origin_time [2];
  longint fclk_origin_word [2];
  longint fclk_num [2];
  longint fclk_den [2];
  longint marker_origin [2];
  int marker_period [2];
  longint words_sent [2];
  longint cap_time [2][MAX_WORDS];
  int over_from [2];
  int over_to [2];

  function automatic longint rise_time(input int band, input longint word);
    return fclk_origin_time[band] + ((word - fclk_origin_word[band]) * fclk_num[band]) / fclk_den[band];
  endfunction

  function automatic longint fall_time(input int band, input longint word);
    return fclk_origin_time[band] + ((2 * (word - fclk_origin_word[band]) + 1) * fclk_num[band]) / (2 * fclk_den[band]);
  endfunction

  function automatic bit word_marked(input int band, input longint word);
    if (word < marker_origin[band])
      return 1'b0;
    return ((word - marker_origin[band]) % marker_period[band]) == 0;
  endfunction

  // Move the clock to a new period from the next word on, keeping its edges continuous.
  task automatic set_fclk_period(input int band, input longint num, input longint den, input int words_per_marker);
    longint next_word;
    next_word = words_sent[band] + 1;
    fclk_origin_time[band] = rise_time(band, next_word);
    fclk_origin_word[band] = next_word;
    fclk_num[band] = num;
    fclk_den[band] = den;
    marker_period[band] = words_per_marker;
  endtask

  task automatic shift_fclk(input int band, input longint shift_ps);
    fclk_origin_time[band] += shift_ps;
  endtask

  // REFERENCE CASES
  // The case files start at their own word 0, which is placed on the marked
  // word that bring-up starts from (word 88 of band A, word 82 of band B).
  localparam int CASE_WORDS = 4096;
  localparam int CASE_CYCLES = 2048;
  localparam longint CASE_FIRST [2] = '{88, 82};
  bit use_cases;
  logic [80:0] case_adc_a [CASE_WORDS];
  logic [80:0] case_adc_b [CASE_WORDS];
  logic [49:0] case_out [CASE_CYCLES];
  int case_first_valid;
  int case_mismatches;

  function automatic int band_data(input int band, input longint word, input int lane);
    longint index;
    if (!use_cases)
      return adc_sample(band, word, lane);
    index = (word >= CASE_FIRST[band]) ? word - CASE_FIRST[band] : word;
    if (band == 0)
      return int'($signed(case_adc_a[index % CASE_WORDS][10 * lane +: 10]));
    return int'($signed(case_adc_b[index % CASE_WORDS][10 * lane +: 10]));
  endfunction

  task automatic drive_word(input int band, input longint word);
    logic [79:0] data;
    logic [7:0] over;
    for (int lane = 0; lane < 8; lane++)
      data[10 * lane +: 10] = 10'(band_data(band, word, lane));
    over = (word >= over_from[band] && word < over_to[band]) ? 8'(1 << (word % 8)) : 8'h00;
    if (band == 0) begin
      adc_a_data = data;
      adc_a_over = over;
      adc_a_marker = word_marked(band, word);
    end else begin
      adc_b_data = data;
      adc_b_over = over;
      adc_b_marker = word_marked(band, word);
    end
  endtask

  task automatic run_fclk(input int band);
    longint word;
    longint when;
    word = 0;
    forever begin
      drive_word(band, word);
      when = rise_time(band, word);
      if (when <= $time)
        when = $time + 1;
      cap_time[band][word % MAX_WORDS] = when;
      #(when - $time);
      if (band == 0)
        fclk_a = 1'b1;
      else
        fclk_b = 1'b1;
      words_sent[band] = word;
      when = fall_time(band, word);
      if (when <= $time)
        when = $time + 1;
      #(when - $time);
      if (band == 0)
        fclk_a = 1'b0;
      else
        fclk_b = 1'b0;
      word++;
    end
  endtask

  initial begin
    fclk_a = 1'b0;
    wait (setup_done);
    run_fclk(0);
  end

  initial begin
    fclk_b = 1'b0;
    wait (setup_done);
    run_fclk(1);
  end

  // REGISTER TABLE
  function automatic logic [15:0] reset_value(input logic [11:0] address);
    case (address)
      12'h000: return 16'h5B2C;
      12'h002: return 16'd3;
      12'h003: return 16'h851E;
      12'h004: return 16'hB851;
      12'h005: return 16'd25;
      12'h006: return 16'd23;
      12'h00A: return 16'd3;
      12'h00B: return 16'h47AE;
      12'h00C: return 16'h147A;
      12'h00D: return 16'd25;
      12'h00E: return 16'd22;
      12'h014: return 16'd2048;
      12'h015: return 16'd100;
      12'h016: return 16'd50;
      12'h017: return 16'd25;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] field_mask(input logic [11:0] address);
    case (address)
      12'h001: return 16'h0003;
      12'h002, 12'h007, 12'h00A, 12'h00F: return 16'h0007;
      12'h005, 12'h006, 12'h00D, 12'h00E, 12'h017, 12'h018: return 16'h00FF;
      12'h012: return 16'h03FF;
      12'h009, 12'h011: return 16'h007F;
      12'h014: return 16'h0FFF;
      12'h015, 12'h016: return 16'h03FF;
      12'h003, 12'h004, 12'h008, 12'h00B, 12'h00C, 12'h010, 12'h013, 12'h019: return 16'hFFFF;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic bit read_only_live(input logic [11:0] address);
    return (address >= 12'h020 && address <= 12'h025) || (address >= 12'h400 && address <= 12'h9FF);
  endfunction

  // RING MODEL
  logic [15:0] ring_regs [0:LAST_CONFIG];
  int ring_cycle;
  int ring_high_edges;
  int ring_byte;
  bit ring_served;
  bit ring_is_write;
  logic [11:0] ring_address;
  logic [15:0] ring_read_value;
  bit ring_read_live;
  logic [7:0] ring_byte2;
  int tx_packet;

  bit hist_valid [64];
  logic [7:0] hist_expect [64];
  bit hist_live [64];
  int hist_packet [64];
  int hist_index [64];
  logic [11:0] hist_address [64];
  bit hist_reset [64];

  logic [15:0] response [MAX_PACKETS];
  bit response_done [MAX_PACKETS];
  int next_packet;

  task automatic ring_regs_reset();
    for (int address = 0; address <= LAST_CONFIG; address++)
      ring_regs[address] = reset_value(12'(address));
  endtask

  function automatic logic [15:0] ring_register_value(input logic [11:0] address);
    if (address == REG_ID)
      return 16'h5B2C;
    if (address <= LAST_CONFIG && field_mask(address) != 0)
      return ring_regs[address];
    return 16'h0000;
  endfunction

  always @(posedge ring_clk) begin
    int slot;
    ring_cycle++;
    slot = ring_cycle % 64;
    hist_valid[slot] = 1'b0;
    hist_live[slot] = 1'b0;
    hist_expect[slot] = 8'h00;
    hist_packet[slot] = -1;
    hist_index[slot] = -1;
    if (rst_ring_n !== 1'b1)
      ring_high_edges = 0;
    else if (ring_high_edges < 3)
      ring_high_edges++;
    hist_reset[slot] = ring_high_edges < 3;
    if (hist_reset[slot]) begin
      ring_byte = 0;
      ring_regs_reset();
    end else if (ring_in_valid !== 1'b1) begin
      ring_byte = 0;
    end else begin
      hist_valid[slot] = 1'b1;
      hist_packet[slot] = tx_packet;
      hist_index[slot] = ring_byte;
      hist_expect[slot] = ring_in_data;
      case (ring_byte)
        0: begin
          ring_served = ring_in_data[7:6] == ring_id;
          ring_is_write = ring_in_data[5];
          ring_address[11:8] = ring_in_data[3:0];
          if (ring_served)
            hist_expect[slot] = ring_in_data | 8'h10;
        end
        1: begin
          ring_address[7:0] = ring_in_data;
          ring_read_value = ring_register_value(ring_address);
          ring_read_live = read_only_live(ring_address);
        end
        2: begin
          ring_byte2 = ring_in_data;
          if (ring_served && !ring_is_write) begin
            hist_expect[slot] = ring_read_value[15:8];
            hist_live[slot] = ring_read_live;
          end
        end
        default: begin
          if (ring_served && !ring_is_write) begin
            hist_expect[slot] = ring_read_value[7:0];
            hist_live[slot] = ring_read_live;
          end
          if (ring_served && ring_is_write && ring_address <= LAST_CONFIG)
            ring_regs[ring_address] = {ring_byte2, ring_in_data} & field_mask(ring_address);
        end
      endcase
      hist_address[slot] = ring_address;
      ring_byte = (ring_byte == 3) ? 0 : ring_byte + 1;
    end
  end

  // Outputs are sampled half a ring cycle after the edge that set them. A byte
  // taken on edge k is on ring_out after edge k + 2, for the next block to take
  // on edge k + 3.
  always @(negedge ring_clk) begin
    int slot;
    int packet;
    if (ring_cycle >= 3) begin
      slot = (ring_cycle - 2) % 64;
      packet = hist_packet[slot];
      if (hist_reset[ring_cycle % 64]) begin
        if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)
          fail($sformatf("ring output %b/%h while the ring is in reset", ring_out_valid, ring_out_data));
      end else if (!hist_valid[slot]) begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid %b with no byte due", ring_out_valid));
      end else if (ring_out_valid !== 1'b1) begin
        fail($sformatf("ring byte %0d of packet %0d not forwarded after 3 cycles", hist_index[slot], packet));
      end else begin
        if (!hist_live[slot] && ring_out_data !== hist_expect[slot])
          fail($sformatf("ring byte %0d of packet %0d (address %h): expected %h, got %h", hist_index[slot], packet, hist_address[slot], hist_expect[slot], ring_out_data));
        if (packet >= 0) begin
          if (hist_index[slot] == 2)
            response[packet % MAX_PACKETS][15:8] = ring_out_data;
          if (hist_index[slot] == 3) begin
            response[packet % MAX_PACKETS][7:0] = ring_out_data;
            response_done[packet % MAX_PACKETS] = 1'b1;
          end
        end
      end
    end
  end

  // RING DRIVER
  task automatic ring_send(input logic [1:0] target, input bit write, input bit taken, input logic [11:0] address, input logic [15:0] data, input int bytes, output int packet);
    logic [7:0] packet_bytes [4];
    packet_bytes[0] = {target, write, taken, address[11:8]};
    packet_bytes[1] = address[7:0];
    packet_bytes[2] = data[15:8];
    packet_bytes[3] = data[7:0];
    packet = next_packet;
    next_packet++;
    response_done[packet % MAX_PACKETS] = 1'b0;
    for (int index = 0; index < bytes; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet_bytes[index];
      tx_packet = packet;
    end
  endtask

  task automatic ring_idle(input int cycles);
    for (int index = 0; index < cycles; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
      tx_packet = -1;
    end
  endtask

  task automatic ring_wait(input int packet, output logic [15:0] value);
    for (int index = 0; index < 12 && !response_done[packet % MAX_PACKETS]; index++)
      @(negedge ring_clk);
    if (!response_done[packet % MAX_PACKETS]) begin
      fail($sformatf("no response to ring packet %0d", packet));
      value = 16'hxxxx;
    end else begin
      value = response[packet % MAX_PACKETS];
    end
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [15:0] data);
    int packet;
    ring_send(OWN_ID, 1'b1, 1'b0, address, data, 4, packet);
    ring_idle(1);
  endtask

  task automatic ring_read(input logic [11:0] address, output logic [15:0] value);
    int packet;
    ring_send(OWN_ID, 1'b0, 1'b0, address, 16'h0000, 4, packet);
    ring_idle(1);
    ring_wait(packet, value);
  endtask

  // Back-to-back reads, answers in order.
  task automatic ring_read_burst(input logic [11:0] addresses [$], output logic [15:0] values [$]);
    int packets [$];
    int packet;
    logic [15:0] value;
    foreach (addresses[index]) begin
      ring_send(OWN_ID, 1'b0, 1'b0, addresses[index], 16'h0000, 4, packet);
      packets.push_back(packet);
    end
    ring_idle(1);
    values = {};
    foreach (packets[index]) begin
      ring_wait(packets[index], value);
      values.push_back(value);
    end
  endtask

  task automatic read_status(output logic [15:0] status);
    ring_read(REG_STATUS, status);
  endtask

  // MODEL CONFIGURATION
  logic [15:0] core_cfg [0:LAST_CONFIG];
  int delay_at [2][MAX_EDGES];
  int gain_at [MAX_EDGES];
  logic [25:0] nco_step_at [MAX_EDGES];
  int nco_m_at [MAX_EDGES];
  int nco_k_at [MAX_EDGES];
  logic [23:0] nco_phase_at [MAX_EDGES];
  bit skip_out [MAX_EDGES];
  int reload_edge;

  function automatic int cfg_delay(input int band);
    int value;
    value = int'(core_cfg[band == 0 ? REG_A_DELAY : REG_B_DELAY][6:0]);
    return (value > 64) ? 64 : value;
  endfunction

  task automatic skip_range(input int first, input int last);
    for (int edge_index = (first < 0 ? 0 : first); edge_index <= last && edge_index < MAX_EDGES; edge_index++)
      skip_out[edge_index] = 1'b1;
  endtask

  // BAND MODEL
  typedef enum int {BAND_HELD, BAND_WAIT, BAND_SCHEDULED, BAND_RUNNING} band_state_t;

  band_state_t band_state [2];
  longint ready_time [2];           // a marker must be taken at or after this time
  longint min_word [2];             // and be at least this word
  longint window_low [2];
  longint window_high [2];
  bit core_ready_pending [2];
  bit band_reset_held [2];
  longint start_word [2];
  longint start_capture [2];
  int start_edge [2];
  int stop_edge [2];
  longint position [2];
  longint fraction [2];
  int residue [2];
  longint step [2];
  int mod_m [2];
  int mod_k [2];
  longint repeat_fraction [2];
  int repeat_count [2];
  bit repeat_failed [2];
  int res_y [2][MAX_EDGES][4];
  bit res_valid [2][MAX_EDGES];
  bit res_marker [2][MAX_EDGES];
  int model_floor;
  int starts_a [$];
  longint start_captures_a [$];

  function automatic int band_sample(input int band, input longint index);
    if (index < 0)
      return 0;
    return band_data(band, start_word[band] + (index >>> 3), int'(index & 7));
  endfunction

  function automatic int release_after(input longint time_ps);
    int release_point;
    int edge_index;
    release_point = int'(core_cfg[REG_TB_RELEASE][9:0]);
    edge_index = edge_at_or_after(time_ps);
    while ((edge_index % sync_period) != release_point)
      edge_index++;
    return edge_index;
  endfunction

  task automatic schedule_start(input int band, input longint word);
    longint capture;
    capture = cap_time[band][word % MAX_WORDS];
    start_word[band] = word;
    start_capture[band] = capture;
    start_edge[band] = release_after(capture + ARM_CYCLES * core_period);
    if (edge_time(start_edge[band]) - capture < (ARM_CYCLES + 4) * core_period)
      note($sformatf("band %0d armed close to its release point", band));
    band_state[band] = BAND_SCHEDULED;
    note($sformatf("band %0d starts on edge %0d from word %0d", band, start_edge[band], word));
  endtask

  task automatic look_for_marker(input int band);
    longint word;
    word = min_word[band];
    if (word < words_sent[band] - 60)
      word = words_sent[band] - 60;
    for (; word <= words_sent[band]; word++) begin
      if (word_marked(band, word)) begin
        if (cap_time[band][word % MAX_WORDS] >= window_low[band] && cap_time[band][word % MAX_WORDS] <= window_high[band])
          note($sformatf("band %0d marker taken close to the ready level", band));
        if (cap_time[band][word % MAX_WORDS] >= ready_time[band]) begin
          schedule_start(band, word);
          return;
        end
      end
    end
  endtask

  task automatic start_band(input int band, input int edge_index);
    logic [11:0] base;
    base = (band == 0) ? REG_A_STEP_INT : REG_B_STEP_INT;
    step[band] = (longint'(core_cfg[base][2:0]) << 32) | (longint'(core_cfg[base + 1]) << 16) | longint'(core_cfg[base + 2]);
    mod_m[band] = int'(core_cfg[base + 3][7:0]);
    mod_k[band] = int'(core_cfg[base + 4][7:0]);
    position[band] = longint'(core_cfg[base + 5][2:0]);
    fraction[band] = longint'(core_cfg[base + 6]) << 16;
    residue[band] = 0;
    repeat_fraction[band] = fraction[band];
    repeat_count[band] = 0;
    band_state[band] = BAND_RUNNING;
    stop_edge[band] = MAX_EDGES;
    if (band == 0 && core_cfg[REG_A_START_INT][2:0] == 0)
      marker_pending = 1'b1;
    if (band == 0) begin
      starts_a.push_back(edge_index);
      start_captures_a.push_back(start_capture[band]);
    end
  endtask

  task automatic resample(input int band, input int edge_index);
    longint offset;
    longint point;
    longint sum;
    longint advance;
    longint first_sample;
    longint marked_word;
    int carry;
    int index;
    int fine;
    for (int sample = 0; sample < 4; sample++) begin
      offset = (longint'(sample) * step[band]) >>> 2;
      point = fraction[band] + offset;
      index = int'(point >>> 32);
      fine = int'((point >>> 22) & 1023);
      first_sample = position[band] + index;
      res_y[band][edge_index][sample] = farrow(band_sample(band, first_sample - 1), band_sample(band, first_sample),
                                               band_sample(band, first_sample + 1), band_sample(band, first_sample + 2), fine);
    end
    carry = (residue[band] + mod_k[band] >= mod_m[band]) ? 1 : 0;
    residue[band] = residue[band] + mod_k[band] - carry * mod_m[band];
    sum = fraction[band] + step[band] + carry;
    advance = sum >>> 32;
    fraction[band] = sum & 64'hFFFF_FFFF;
    marked_word = (position[band] + 7) >>> 3;
    res_marker[band][edge_index] = (8 * marked_word <= position[band] + advance - 1) && word_marked(band, start_word[band] + marked_word);
    res_valid[band][edge_index] = 1'b1;
    position[band] += advance;

    // the position must come back to the same fraction every M cycles
    repeat_count[band]++;
    if (repeat_count[band] == mod_m[band]) begin
      if (fraction[band] != repeat_fraction[band] && !repeat_failed[band] && ((longint'(mod_m[band]) * step[band] + mod_k[band]) & 64'hFFFF_FFFF) == 0) begin
        fail($sformatf("model: band %0d position does not repeat after %0d cycles", band, mod_m[band]));
        repeat_failed[band] = 1'b1;
      end
      repeat_count[band] = 0;
      repeat_fraction[band] = fraction[band];
    end
  endtask

  // CROSSOVER MODEL
  int latency;
  int cross_a [MAX_EDGES][4];
  int cross_b [MAX_EDGES][4];
  longint merged_sum [MAX_EDGES][4];
  bit cross_valid_a [MAX_EDGES];
  bit cross_valid_b [MAX_EDGES];
  bit cross_marker [MAX_EDGES];
  int cross_done;
  logic [23:0] nco_phase;
  int nco_residue;
  bit expect_valid;
  bit expect_marker;
  logic [47:0] expect_data;

  task automatic crossover(input int t);
    int source;
    int weight;
    int n;
    int carry;
    longint low;
    longint high;
    longint sum;
    logic [23:0] theta;
    expect_valid = 1'b0;
    expect_marker = 1'b0;
    expect_data = '0;
    if (t < 0)
      return;

    // alignment delay
    source = t - delay_at[0][t];
    cross_valid_a[t] = source >= model_floor && source >= 0 && res_valid[0][source];
    cross_marker[t] = cross_valid_a[t] && res_marker[0][source];
    for (int sample = 0; sample < 4; sample++)
      cross_a[t][sample] = cross_valid_a[t] ? res_y[0][source][sample] : 0;
    source = t - delay_at[1][t];
    cross_valid_b[t] = source >= model_floor && source >= 0 && res_valid[1][source];

    // upper-band mixer
    if (cross_valid_b[t]) begin
      for (int sample = 0; sample < 4; sample++) begin
        theta = nco_phase + 24'((longint'(sample) * longint'(nco_step_at[t])) >>> 2);
        cross_b[t][sample] = mix_sample(res_y[1][source][sample], gain_at[t], theta);
      end
      carry = (nco_residue + nco_k_at[t] >= nco_m_at[t]) ? 1 : 0;
      nco_residue = nco_residue + nco_k_at[t] - carry * nco_m_at[t];
      nco_phase = nco_phase + nco_step_at[t][23:0] + 24'(carry);
    end else begin
      for (int sample = 0; sample < 4; sample++)
        cross_b[t][sample] = 0;
      nco_phase = {nco_phase_at[t][15:0], 8'h00};
      nco_residue = 0;
    end

    // complementary filters and merge
    for (int sample = 0; sample < 4; sample++) begin
      low = 0;
      high = 0;
      for (int tap = 0; tap < 11; tap++) begin
        n = 4 * t + sample - tap;
        if (n >= 0) begin
          low += longint'(XOVER_TAPS[tap]) * cross_a[n / 4][n % 4];
          high -= longint'(XOVER_TAPS[tap]) * cross_b[n / 4][n % 4];
        end
      end
      n = 4 * t + sample - 5;
      if (n >= 0)
        high += 32768 * longint'(cross_b[n / 4][n % 4]);
      sum = low + high;
      merged_sum[t][sample] = sum;
      expect_data[12 * sample +: 12] = 12'(saturate((sum + 65536) >>> 17, 12));
    end
    expect_valid = cross_valid_a[t] || cross_valid_b[t];
    expect_marker = cross_marker[t];
    cross_done = t;
  endtask

  // CORE-SIDE MODEL STEP
  always @(posedge core_clk) begin
    cycle++;
    if (cycle < MAX_EDGES) begin
      if (cycle == reload_edge)
        for (int address = 2; address <= LAST_CONFIG; address++)
          core_cfg[address] = ring_regs[address];
      delay_at[0][cycle] = cfg_delay(0);
      delay_at[1][cycle] = cfg_delay(1);
      gain_at[cycle] = int'(core_cfg[REG_GAIN][11:0]);
      nco_step_at[cycle] = {core_cfg[REG_NCO_STEP_HI][9:0], core_cfg[REG_NCO_STEP_LO]};
      nco_m_at[cycle] = int'(core_cfg[REG_NCO_MOD_M][7:0]);
      nco_k_at[cycle] = int'(core_cfg[REG_NCO_MOD_K][7:0]);
      nco_phase_at[cycle] = {8'h00, core_cfg[REG_NCO_PHASE]};
      for (int band = 0; band < 2; band++) begin
        if (band_state[band] == BAND_WAIT)
          look_for_marker(band);
        if (band_state[band] == BAND_SCHEDULED && cycle == start_edge[band])
          start_band(band, cycle);
        if (band_state[band] == BAND_RUNNING && cycle >= stop_edge[band])
          band_state[band] = BAND_HELD;
        res_valid[band][cycle] = 1'b0;
        res_marker[band][cycle] = 1'b0;
        if (band_state[band] == BAND_RUNNING)
          resample(band, cycle);
      end
    end
  end

  // OUTPUT CHECK
  int reset_low_from;
  int reset_low_to;
  int marker_latencies [$];

  always @(negedge core_clk) begin
    int first;
    timebase_sync = ((cycle + 1) % sync_period) == 0;
    if (cycle >= 0 && cycle < MAX_EDGES && outputs_defined) begin

      // reset and idle levels
      if (cycle >= reset_low_from && cycle <= reset_low_to && out_valid !== 1'b0)
        fail($sformatf("out_valid %b during core reset", out_valid));
      if (out_valid !== 1'b1 && out_data !== 48'h0)
        fail($sformatf("out_data %h while out_valid is %b", out_data, out_valid));
      if (out_valid !== 1'b1 && out_marker !== 1'b0)
        fail($sformatf("out_marker %b while out_valid is %b", out_marker, out_valid));
      if ($isunknown({out_valid, out_marker}))
        fail("out_valid or out_marker unknown after reset");

      // latency learnt on the first valid word
      if (latency < 0 && out_valid === 1'b1) begin
        first = MAX_EDGES;
        for (int band = 0; band < 2; band++)
          if (band_state[band] == BAND_RUNNING && start_edge[band] + delay_at[band][start_edge[band]] < first)
            first = start_edge[band] + delay_at[band][start_edge[band]];
        if (first == MAX_EDGES) begin
          fail("out_valid before any band has started");
        end else begin
          latency = cycle - first;
          $display("NOTE start to east pins: %0d core cycles", latency);
          if (latency < 3 || latency > 80)
            fail($sformatf("implausible pipeline latency %0d", latency));
          for (int t = first - 8; t < first; t++)
            if (t >= 0)
              crossover(t);
        end
      end

      // word check
      if (latency >= 0 && cycle - latency >= 0) begin
        crossover(cycle - latency);
        if (use_cases && expect_valid && case_first_valid < 0)
          case_first_valid = cycle;
        if (use_cases && case_first_valid >= 0 && cycle - case_first_valid < CASE_CYCLES)
          if ({expect_valid, expect_marker, expect_data} !== case_out[cycle - case_first_valid]) begin
            case_mismatches++;
            if (case_mismatches <= 5)
              $display("NOTE model and case file differ on line %0d: %h against %h", cycle - case_first_valid,
                       {expect_valid, expect_marker, expect_data}, case_out[cycle - case_first_valid]);
          end
        if (check_data && !skip_out[cycle]) begin
          compared_count += expect_valid;
          if (out_valid !== expect_valid || out_marker !== expect_marker || (expect_valid && out_data !== expect_data))
            fail($sformatf("output: expected valid %b marker %b data %h, got %b %b %h", expect_valid, expect_marker, expect_data, out_valid, out_marker, out_data));
        end
      end

      // throughput and marker latency
      if (cycle >= window_start && cycle < window_end && out_valid === 1'b1)
        valid_count++;
      if (out_marker === 1'b1 && marker_pending) begin
        marker_pending = 1'b0;
        marker_latencies.push_back(cycle - edge_at_or_before(start_captures_a[$]));
      end
    end
  end

  // RESET CONTROL
  task automatic core_reset_assert();
    int first;
    rst_core_n = 1'b0;
    first = edge_at_or_after($time);
    note("core reset asserted");
    reset_low_from = first + 1;
    reset_low_to = MAX_EDGES;
    model_floor = MAX_EDGES;
    for (int band = 0; band < 2; band++) begin
      if (band_state[band] == BAND_RUNNING)
        stop_edge[band] = first;
      band_state[band] = BAND_HELD;
      core_ready_pending[band] = 1'b1;
    end
    if (latency >= 0)
      skip_range(first - 1, MAX_EDGES - 1);
    marker_pending = 1'b0;
  endtask

  task automatic core_reset_release();
    int first;
    int sync_edge;
    int ready_edge;
    first = edge_at_or_after($time + 1);
    rst_core_n = 1'b1;
    note("core reset released");
    reset_low_to = first + 1;
    model_floor = first;
    reload_edge = first + 2;
    sync_edge = first + 2;
    while (sync_edge % sync_period != 0)
      sync_edge++;
    ready_edge = sync_edge;
    if (ready_edge < reset_low_from + 12)
      ready_edge = reset_low_from + 12;
    for (int edge_index = first; edge_index < MAX_EDGES; edge_index++)
      skip_out[edge_index] = 1'b0;
    skip_range(first - 1, first + 3);
    for (int band = 0; band < 2; band++) begin
      core_ready_pending[band] = 1'b0;
      ready_time[band] = edge_time(ready_edge) + 6 * core_period;
      window_low[band] = edge_time(ready_edge) - 2 * core_period;
      window_high[band] = edge_time(ready_edge) + 12 * core_period;
      if (!band_reset_held[band])
        band_state[band] = BAND_WAIT;
    end
    outputs_defined = 1'b1;
  endtask

  task automatic band_reset_assert(input int band);
    int first;
    if (band == 0)
      rst_a_n = 1'b0;
    else
      rst_b_n = 1'b0;
    first = edge_at_or_after($time);
    note($sformatf("band %0d reset asserted", band));
    band_reset_held[band] = 1'b1;
    if (band_state[band] == BAND_RUNNING)
      stop_edge[band] = first + 4;
    else
      band_state[band] = BAND_HELD;
    if (latency >= 0)
      skip_range(first, first + latency + 14 + 64 + 5);
  endtask

  // Release so that the next marked word falls on the chosen rising edge after
  // the release (3: accepted, 2: ignored).
  task automatic band_reset_release_at_edge(input int band, input int edge_number);
    longint word;
    longint when;
    word = words_sent[band] + 6;
    while (!word_marked(band, word))
      word++;
    when = (rise_time(band, word - edge_number) + rise_time(band, word - edge_number + 1)) / 2;
    #(when - $time);
    if (band == 0)
      rst_a_n = 1'b1;
    else
      rst_b_n = 1'b1;
    band_reset_held[band] = 1'b0;
    note($sformatf("band %0d reset released, marked word %0d on rising edge %0d", band, word, edge_number));
    min_word[band] = word - edge_number + 3;
    window_low[band] = 0;
    window_high[band] = 0;
    if (!core_ready_pending[band]) begin
      ready_time[band] = 0;
      band_state[band] = BAND_WAIT;
    end
    // keep the stop from pre-empting a restart
    if (stop_edge[band] > edge_at_or_after($time))
      stop_edge[band] = edge_at_or_after($time);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_counter(input int value);
    @(posedge core_clk);
    while (cycle % sync_period != value)
      @(posedge core_clk);
  endtask

  task automatic wait_start_marker(input int limit);
    int count;
    count = marker_latencies.size();
    for (int index = 0; index < limit && marker_latencies.size() == count; index++)
      wait_cycles(1);
    if (marker_latencies.size() == count)
      fail("no out_marker after the start");
  endtask

  task automatic wait_marker(input int limit);
    int waited;
    waited = 0;
    @(negedge core_clk);
    while (out_marker !== 1'b1 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail("no out_marker within the expected time");
  endtask

  // APPLY HANDSHAKE
  task automatic apply_config(input bit changes_datapath);
    logic [15:0] status;
    int polls;
    int write_edge;
    ring_write(REG_CONTROL, 16'h0001);
    write_edge = cycle - 6;
    for (int address = 2; address <= LAST_CONFIG; address++)
      core_cfg[address] = ring_regs[address];
    if (changes_datapath && latency >= 0)
      skip_range(write_edge - 6, write_edge + latency + 30);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 20);
    if (status[0] !== 1'b1)
      fail("APPLY_ACK did not rise");
    read_status(status);
    if (status[0] !== 1'b1)
      fail("APPLY_ACK fell while APPLY_REQ is high");
    ring_write(REG_CONTROL, 16'h0000);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 20);
    if (status[0] !== 1'b0)
      fail("APPLY_ACK did not fall");
  endtask

  // BRING-UP
  task automatic bring_up(input int release_counter);
    wait_counter(release_counter);
    #(300);
    core_reset_release();
  endtask

  task automatic wait_running(input int limit);
    int waited;
    waited = 0;
    while (out_valid !== 1'b1 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (out_valid !== 1'b1)
      fail("out_valid never rose");
  endtask

  task automatic check_status(input string label, input logic [15:0] mask, input logic [15:0] expected);
    logic [15:0] status;
    read_status(status);
    if ((status & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", label, status, expected, mask));
  endtask

  // WORKLOAD
  task automatic fill_levels(input string label, output int low_a, output int high_a, output int low_b, output int high_b);
    logic [11:0] addresses [$];
    logic [15:0] values [$];
    low_a = 99;
    high_a = -1;
    low_b = 99;
    high_b = -1;
    for (int index = 0; index < 4; index++) begin
      wait_counter((60 + 20 * index) % SYNC_PERIOD);
      addresses = {REG_FILL_A, REG_FILL_B};
      ring_read_burst(addresses, values);
      if (int'(values[0]) < low_a) low_a = int'(values[0]);
      if (int'(values[0]) > high_a) high_a = int'(values[0]);
      if (int'(values[1]) < low_b) low_b = int'(values[1]);
      if (int'(values[1]) > high_b) high_b = int'(values[1]);
    end
    $display("NOTE %s fill A %0d..%0d, B %0d..%0d words", label, low_a, high_a, low_b, high_b);
  endtask

  task automatic test_workload();
    int low_a [2];
    int high_a [2];
    int low_b [2];
    int high_b [2];
    logic [15:0] values [$];
    logic [11:0] addresses [$];
    over_from[0] = 1503;
    over_to[0] = 1504;
    bring_up(30);
    wait_running(600);
    wait_cycles(50);
    window_start = cycle + 1;
    window_end = cycle + 1 + 4000;
    check_status("running", 16'h1FFE, 16'h100C);
    addresses = {REG_ARM_COUNT_A, REG_ARM_COUNT_A + 12'd1, REG_MARKER_SKEW_B};
    ring_read_burst(addresses, values);
    $display("NOTE ARM_COUNT_A %0d, ARM_COUNT_B %0d, MARKER_SKEW_B %0d", values[0], values[1], values[2]);
    if (values[2] !== 16'd0)
      fail("MARKER_SKEW_B should be 0 with both bands started together from their marked words");
    fill_levels("start", low_a[0], high_a[0], low_b[0], high_b[0]);
    wait (cycle >= window_end - 500);
    fill_levels("end", low_a[1], high_a[1], low_b[1], high_b[1]);
    if (low_a[1] != low_a[0] || high_a[1] != high_a[0] || low_b[1] != low_b[0] || high_b[1] != high_b[0])
      fail("fill levels moved over the workload");
    if (high_a[0] >= 31 || high_b[0] >= 31 || low_a[0] < 1 || low_b[0] < 1)
      fail("fill level outside the buffer");

    // Both pointers move by the same number of words in every timebase period, so the
    // fill can only wander by the word step of each pointer across the crossing.
    for (int index = 0; index < 2; index++)
      if (high_a[index] - low_a[index] > 2 || high_b[index] - low_b[index] > 2)
        fail($sformatf("fill level spread A %0d..%0d, B %0d..%0d", low_a[index], high_a[index], low_b[index], high_b[index]));
    wait (cycle >= window_end);
    check_status("end", 16'h1FFE, 16'h110C);
    $display("FIGURE output_samples_per_cycle %0.3f", 4.0 * valid_count / (window_end - window_start));
    if (repeat_failed[0] || repeat_failed[1] || starts_a.size() == 0)
      fail("band position did not repeat every M cycles");
  endtask

  // RING REGISTER ACCESS
  task automatic test_ring();
    logic [11:0] addresses [$];
    logic [15:0] values [$];
    logic [15:0] value;
    int packet;
    check_data = 1'b0;
    bring_up(30);
    wait_cycles(100);

    // reset values, ID and unused space
    addresses = {};
    for (int address = 0; address <= LAST_CONFIG; address++)
      addresses.push_back(12'(address));
    addresses.push_back(12'h01A);
    addresses.push_back(12'h01F);
    addresses.push_back(12'h026);
    addresses.push_back(12'h0FF);
    addresses.push_back(12'h3FF);
    addresses.push_back(12'hA00);
    addresses.push_back(12'hFFF);
    ring_read_burst(addresses, values);

    // every RW field with three patterns
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int address = 1; address <= LAST_CONFIG; address++)
        if (field_mask(12'(address)) != 0)
          ring_write(12'(address), (pattern == 0) ? 16'hFFFF : (pattern == 1) ? 16'h0000 : (16'hA5C3 ^ 16'(address * 16'h0101)));
      ring_read_burst(addresses, values);
    end
    for (int address = 1; address <= LAST_CONFIG; address++)
      if (field_mask(12'(address)) != 0)
        ring_write(12'(address), reset_value(12'(address)));

    // read-only writes change nothing
    ring_write(REG_ID, 16'h1234);
    ring_write(REG_STATUS, 16'hFFFF);
    ring_write(REG_FILL_A, 16'h003F);
    ring_write(REG_SNAP_A, 16'hFFFF);
    ring_write(12'h01C, 16'hFFFF);
    ring_read(REG_ID, value);
    ring_read(12'h01C, value);

    // packets for other blocks and a taken bit already set
    for (int target = 0; target < 4; target++) begin
      ring_send(2'(target), 1'b1, 1'b0, REG_GAIN, 16'h0123, 4, packet);
      ring_send(2'(target), 1'b0, 1'b0, REG_GAIN, 16'hBEEF, 4, packet);
    end
    ring_send(OWN_ID, 1'b0, 1'b1, REG_TB_RELEASE, 16'h0000, 4, packet);
    ring_idle(1);
    ring_wait(packet, value);
    ring_write(REG_GAIN, 16'd2048);

    // packets cut short write nothing
    ring_send(OWN_ID, 1'b1, 1'b0, REG_GAIN, 16'h0456, 3, packet);
    ring_idle(2);
    ring_send(OWN_ID, 1'b1, 1'b0, REG_NCO_PHASE, 16'h0456, 2, packet);
    ring_idle(1);
    ring_read(REG_GAIN, value);
    ring_read(REG_NCO_PHASE, value);

    // ring reset with an access on the third edge
    ring_write(REG_GAIN, 16'h0777);
    @(negedge ring_clk);
    #(1000);
    rst_ring_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(1000);
    rst_ring_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_read(REG_GAIN, value);
    if (value !== 16'd2048)
      fail($sformatf("GAIN %h after ring reset", value));

    // a byte on the second edge is dropped
    @(negedge ring_clk);
    #(1000);
    rst_ring_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #(1000);
    rst_ring_n = 1'b1;
    @(posedge ring_clk);
    ring_send(OWN_ID, 1'b0, 1'b0, REG_ID, 16'h0000, 4, packet);
    ring_idle(2);
    ring_read(REG_ID, value);
    if (value !== 16'h5B2C)
      fail($sformatf("ID %h", value));
    wait_cycles(50);
  endtask

  // APPLY AND RECONFIGURATION
  task automatic test_apply();
    logic [15:0] status;
    over_from[0] = 900;
    over_to[0] = 905;
    bring_up(30);
    wait_running(600);
    wait_cycles(300);

    // gain change while running
    ring_write(REG_GAIN, 16'd1500);
    wait_cycles(60);
    apply_config(1'b1);
    wait_cycles(200);

    // overrange sets its sticky flag, a load clears it
    wait (words_sent[0] > 1000);
    wait_cycles(100);
    check_status("overrange", 16'h0300, 16'h0100);
    ring_write(REG_GAIN, 16'd2047);
    apply_config(1'b1);
    check_status("after load", 16'h0FF0, 16'h0000);

    // equal delay of 20 with the marker on its sample, then unequal
    ring_write(REG_A_DELAY, 16'd20);
    ring_write(REG_B_DELAY, 16'd20);
    apply_config(1'b1);
    wait_cycles(250);
    ring_write(REG_B_DELAY, 16'd7);
    apply_config(1'b1);
    wait_cycles(250);

    // the NCO runs from its start phase only after a band B restart
    ring_write(REG_NCO_STEP_HI, 16'h0051);
    ring_write(REG_NCO_STEP_LO, 16'hEB85);
    ring_write(REG_NCO_MOD_K, 16'd5);
    ring_write(REG_NCO_PHASE, 16'h4000);
    band_reset_assert(1);
    apply_config(1'b1);
    band_reset_release_at_edge(1, 5);
    wait_cycles(500);
  endtask

  // DELAY SWEEP
  task automatic test_delay();
    int settings [7] = '{0, 1, 62, 63, 64, 100, 20};
    bring_up(30);
    wait_running(600);
    wait_cycles(150);
    foreach (settings[index]) begin
      ring_write(REG_A_DELAY, 16'(settings[index]));
      ring_write(REG_B_DELAY, 16'(settings[(index + 3) % 7]));
      apply_config(1'b1);
      wait_cycles(220);
    end
    ring_write(REG_B_DELAY, 16'd64);
    ring_write(REG_A_DELAY, 16'd64);
    apply_config(1'b1);
    wait_cycles(250);

    // core reset with band A 64 cycles behind band B: words and markers from before the reset must not
    // come out of band A's delay once the bands restart
    ring_write(REG_B_DELAY, 16'd0);
    apply_config(1'b1);
    wait_cycles(150);
    core_reset_assert();
    #(core_period * 2 + 130);
    core_reset_release();
    wait_start_marker(700);
    wait_cycles(200);
  endtask

  // SNAPSHOT
  task automatic test_snapshot();
    logic [11:0] addresses [$];
    logic [15:0] values [$];
    logic [15:0] status;
    int marker_edge;
    int base;
    int word;
    int sample;
    int polls;
    logic [15:0] expected;
    int words [11] = '{0, 1, 2, 4, 8, 16, 32, 64, 100, 126, 127};
    ring_write(REG_NCO_STEP_HI, 16'h002E);
    ring_write(REG_NCO_STEP_LO, 16'h1F3A);
    ring_write(REG_NCO_MOD_M, 16'd25);
    ring_write(REG_NCO_MOD_K, 16'd7);
    ring_write(REG_NCO_PHASE, 16'h1234);
    ring_write(REG_GAIN, 16'd2400);
    ring_write(REG_A_DELAY, 16'd3);
    ring_write(REG_B_DELAY, 16'd5);
    bring_up(30);
    wait_running(600);
    for (int round = 0; round < 2; round++) begin
      wait_marker(200);
      marker_edge = cycle - latency;
      ring_write(REG_CONTROL, 16'h0002);
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[1] !== 1'b1 && polls < 40);
      if (status[1] !== 1'b1)
        fail("SNAP_DONE did not rise");

      addresses = {};
      foreach (words[index]) begin
        for (int region = 0; region < 3; region++) begin
          sample = (round == 0) ? (index + region) % 4 : (index + 2 * region + 1) % 4;
          addresses.push_back(12'h400 + 12'(region * 12'h200) + 12'(words[index] * 4 + sample));
        end
      end
      ring_read_burst(addresses, values);

      // first marked word after the request
      base = marker_edge + 1;
      while (base < cross_done && !cross_marker[base])
        base++;
      if (base + 127 > cross_done)
        fail("model has not reached the end of the snapshot");
      foreach (addresses[index]) begin
        word = int'(addresses[index][8:2]);
        sample = int'(addresses[index][1:0]);
        case (addresses[index][11:9])
          3'b010: expected = 16'(cross_a[base + word][sample]);
          3'b011: expected = 16'(cross_b[base + word][sample]);
          default: expected = 16'(saturate(merged_sum[base + word][sample] >>> 15, 16));
        endcase
        if (values[index] !== expected)
          fail($sformatf("snapshot %h: expected %h, got %h", addresses[index], expected, values[index]));
      end
      ring_write(REG_CONTROL, 16'h0000);
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[1] !== 1'b0 && polls < 20);
      if (status[1] !== 1'b0)
        fail("SNAP_DONE did not fall");
      wait_cycles(150);
    end
  endtask

  // REPEATED CORE RESETS
  task automatic test_resets();
    int spread;
    int lowest;
    int highest;
    int released;
    ring_write(REG_TB_RELEASE, 16'd40);
    bring_up(30);
    wait_start_marker(700);
    $display("START 0: first release, marker latency %0d core cycles", marker_latencies[$]);
    for (int index = 0; index < 8; index++) begin
      if (cycle % SYNC_PERIOD > 75)
        wait_counter(0);
      wait_counter(76 + index % 4);
      #(100 * index);
      core_reset_assert();
      shift_fclk(0, (index % 2 == 0) ? 70 : -90);
      shift_fclk(1, (index % 3 == 0) ? -60 : 50);
      #(core_period * (index % 5) + 250);
      core_reset_release();
      released = cycle;
      wait_start_marker(400);
      $display("START %0d: release at cycle %0d, fclk_a moved %0d ps, fclk_b %0d ps, marker latency %0d core cycles",
               index + 1, released, (index % 2 == 0) ? 70 : -90, (index % 3 == 0) ? -60 : 50, marker_latencies[$]);
    end
    wait_cycles(50);
    lowest = 1 << 30;
    highest = -(1 << 30);
    foreach (marker_latencies[index]) begin
      if (marker_latencies[index] < lowest) lowest = marker_latencies[index];
      if (marker_latencies[index] > highest) highest = marker_latencies[index];
    end
    spread = highest - lowest;
    $display("NOTE marker latency over %0d starts: %0d..%0d core cycles", marker_latencies.size(), lowest, highest);
    if (marker_latencies.size() < 7)
      fail("fewer than seven restarts measured");
    $display("FIGURE marker_latency_spread_cycles %0d", spread);
    if (spread != 0)
      fail("marker latency depends on the reset");
  endtask

  // RESETS OF ONE DOMAIN
  task automatic ring_reset_pulse();
    logic [15:0] value;
    @(negedge ring_clk);
    #(1000);
    rst_ring_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #(1000);
    rst_ring_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_read(REG_ID, value);
    if (value !== 16'h5B2C)
      fail($sformatf("ID %h after ring reset", value));
  endtask

  task automatic test_domain_resets();
    logic [15:0] value;
    bring_up(30);
    wait_running(600);
    wait_cycles(200);

    // band A alone, marker on the third edge
    band_reset_assert(0);
    wait_cycles(23);
    band_reset_release_at_edge(0, 3);
    wait_cycles(350);

    // band B alone, marker on the second edge is ignored
    band_reset_assert(1);
    wait_cycles(17);
    band_reset_release_at_edge(1, 2);
    wait_cycles(400);

    // ring reset after one apply
    ring_write(REG_GAIN, 16'd1500);
    ring_write(REG_A_DELAY, 16'd2);
    ring_write(REG_B_DELAY, 16'd2);
    apply_config(1'b1);
    wait_cycles(100);
    ring_reset_pulse();
    ring_read(REG_GAIN, value);
    if (value !== 16'd2048)
      fail("GAIN did not return to its reset value");
    wait_cycles(200);

    // ring reset after two applies, one left with APPLY_REQ high
    ring_write(REG_GAIN, 16'd1700);
    apply_config(1'b1);
    ring_write(REG_NCO_PHASE, 16'h0000);
    ring_write(REG_GAIN, 16'd1800);
    ring_write(REG_B_DELAY, 16'd4);
    ring_write(REG_CONTROL, 16'h0001);
    for (int address = 2; address <= LAST_CONFIG; address++)
      core_cfg[address] = ring_regs[address];
    skip_range(cycle - 6, cycle + latency + 30);
    wait_cycles(80);
    ring_reset_pulse();
    wait_cycles(150);
    check_status("ring reset with request high", 16'h0001, 16'h0000);

    // core reset reloads what the ring holds, sync on the third edge
    ring_write(REG_GAIN, 16'd1234);
    wait_counter(80);
    core_reset_assert();
    wait_cycles(5);
    wait_counter(97);
    #(core_period / 2);
    core_reset_release();
    wait_running(400);
    wait_cycles(300);

    // core reset shorter than a cycle, on the edge of the next out_marker
    wait_marker(2 * SYNC_PERIOD);
    wait_cycles(SYNC_PERIOD - 1);
    #(200);
    core_reset_assert();
    #(500);
    core_reset_release();
    wait_running(400);
    wait_cycles(300);
  endtask

  // ELASTIC BUFFER FAULTS
  task automatic test_buffer_faults();
    check_data = 1'b0;

    // a release point too late for the buffer
    ring_write(REG_TB_RELEASE, 16'd8);
    bring_up(30);
    wait_running(600);
    wait_cycles(500);
    check_status("late release", 16'h0010, 16'h0010);

    // a core reset clears the flags and a good release point keeps them clear
    ring_write(REG_TB_RELEASE, 16'd50);
    apply_config(1'b0);
    wait_counter(70);
    core_reset_assert();
    wait_cycles(4);
    core_reset_release();
    wait_cycles(8);
    check_status("after core reset", 16'h0FF0, 16'h0000);
    wait_running(500);
    wait_cycles(500);
    check_status("release in range", 16'h00F0, 16'h0000);

    // band A slower and band B faster than the core reads them
    set_fclk_period(0, 80000, 40, 44);
    set_fclk_period(1, 80000, 45, 41);
    wait_cycles(1000);
    check_status("rate mismatch", 16'h0060, 16'h0060);
  endtask

  // BOTH ENDS OF THE RATE RANGE
  task automatic test_rates();
    ring_write(REG_A_STEP_INT, 16'd4);
    ring_write(REG_A_STEP_INT + 12'd1, 16'h0000);
    ring_write(REG_A_STEP_INT + 12'd2, 16'h0000);
    ring_write(REG_A_STEP_INT + 12'd4, 16'd0);
    ring_write(REG_B_STEP_INT, 16'd2);
    ring_write(REG_B_STEP_INT + 12'd1, 16'h147A);
    ring_write(REG_B_STEP_INT + 12'd2, 16'hE147);
    ring_write(REG_B_STEP_INT + 12'd4, 16'd17);
    bring_up(30);
    wait_running(600);
    wait_cycles(1500);
    if (repeat_failed[0] || repeat_failed[1])
      fail("band position did not repeat every M cycles");
  endtask

  // A-TO-B OFFSET SWEEP
  task automatic test_offset();
    longint offset;
    bring_up(30);
    wait_running(600);
    wait_cycles(100);
    for (int index = 1; index <= 8; index++) begin
      offset = (longint'(index) * 82 * 65536) / 200;   // steps of 1/8 core cycle in band B samples
      ring_write(REG_B_START_INT, 16'(offset >>> 16));
      ring_write(REG_B_START_FRAC, 16'(offset & 16'hFFFF));
      if (index == 8)
        ring_write(REG_A_START_INT, 16'd2);
      band_reset_assert(1);
      if (index == 8)
        band_reset_assert(0);
      apply_config(1'b0);
      wait_cycles(20);
      band_reset_release_at_edge(1, 4);
      if (index == 8)
        band_reset_release_at_edge(0, 4);
      wait_cycles(200);
    end
  endtask

  // CROSS-CHECK WITH THE CASE FILES
  task automatic test_cases();
    bring_up(30);
    wait_running(600);
    wait_cycles(CASE_CYCLES + 20);
    if (start_word[0] != CASE_FIRST[0] || start_word[1] != CASE_FIRST[1])
      fail($sformatf("bands started from words %0d and %0d", start_word[0], start_word[1]));
    $display("NOTE %0d of %0d case lines differ from the bench model", case_mismatches, CASE_CYCLES);
    if (case_mismatches != 0)
      fail("bench model and case file disagree");
  endtask

  // ARMING NEAR THE RELEASE POINT
  task automatic test_arm_near();
    logic [15:0] value;
    logic [15:0] status;
    int arm_count;
    int base_latency;
    int release_point;
    int distance;
    int latency_now;
    int offsets [8] = '{1, 2, 3, 4, 5, 8, 0, -2};
    int arm_counts [2];
    int first_counts [2];
    check_data = 1'b0;
    bring_up(30);
    wait_running(600);
    wait_marker(200);
    ring_read(REG_ARM_COUNT_A, value);
    arm_count = int'(value);
    base_latency = marker_latencies[0];
    $display("NOTE band A arms at count %0d", arm_count);
    foreach (offsets[index]) begin
      release_point = (arm_count + offsets[index] + SYNC_PERIOD) % SYNC_PERIOD;
      ring_write(REG_TB_RELEASE, 16'(release_point));
      wait_counter(85);
      core_reset_assert();
      wait_cycles(3);
      core_reset_release();
      wait_cycles(320);
      read_status(status);
      ring_read(REG_ARM_COUNT_A, value);
      distance = (int'(value) - release_point + SYNC_PERIOD) % SYNC_PERIOD;
      if (SYNC_PERIOD - distance < distance)
        distance = SYNC_PERIOD - distance;
      if (int'(value) != arm_count)
        fail($sformatf("ARM_COUNT_A %0d, earlier %0d", value, arm_count));
      if (status[10] !== (distance <= 3))
        fail($sformatf("ARM_NEAR_A %b at distance %0d", status[10], distance));
      if (offsets[index] >= 4) begin
        latency_now = marker_latencies[$];
        if (latency_now != base_latency + release_point - 50)
          fail($sformatf("marker latency %0d with release %0d, expected %0d", latency_now, release_point, base_latency + release_point - 50));
      end
    end

    // LONG TIMEBASE PERIOD
    // One sync and one marker per band every 400 cycles, the markers late in the period.
    sync_period = LONG_PERIOD;
    marker_origin[0] = 3 * 44;
    marker_period[0] = 4 * 44;
    marker_origin[1] = 3 * 41;
    marker_period[1] = 4 * 41;
    ring_write(REG_TB_PERIOD, 16'(LONG_PERIOD));
    long_period_restart(LONG_PERIOD - 40, arm_counts);
    if (arm_counts[0] < 256 || arm_counts[1] < 256)
      fail($sformatf("arming counts %0d and %0d, expected above 255", arm_counts[0], arm_counts[1]));

    // Band B arms last, so a release 2 counts after it also starts band A in the period of its marked word.
    first_counts = arm_counts;
    long_period_restart(first_counts[1] + 2, arm_counts);
    if (arm_counts != first_counts)
      fail($sformatf("ARM_COUNT_A %0d and ARM_COUNT_B %0d, earlier %0d and %0d", arm_counts[0], arm_counts[1], first_counts[0], first_counts[1]));
  endtask

  // Core reset with a new release point on the long period. Neither band can arm before the marker
  // that follows the next sync, which leaves time to read the arming counts at their reset value.
  task automatic long_period_restart(input int release_point, output int arm_counts [2]);
    logic [11:0] addresses [$];
    logic [15:0] values [$];
    int distance;
    ring_write(REG_TB_RELEASE, 16'(release_point));
    wait_counter(2);
    core_reset_assert();
    wait_cycles(3);
    core_reset_release();

    // reset values before arming
    wait_counter(150);
    addresses = {REG_ARM_COUNT_A, REG_ARM_COUNT_A + 12'd1};
    ring_read_burst(addresses, values);
    if (values[0] !== 16'd0 || values[1] !== 16'd0)
      fail($sformatf("ARM_COUNT_A %0d and ARM_COUNT_B %0d after a core reset, before arming", values[0], values[1]));

    // arming counts and flags once both bands have armed, a period after the first sync
    wait_cycles(LONG_PERIOD);
    wait_counter(80);
    addresses = {REG_ARM_COUNT_A, REG_ARM_COUNT_A + 12'd1, REG_STATUS};
    ring_read_burst(addresses, values);
    $display("NOTE release %0d of %0d: ARM_COUNT_A %0d, ARM_COUNT_B %0d, STATUS %h", release_point, LONG_PERIOD, values[0], values[1], values[2]);
    for (int band = 0; band < 2; band++) begin
      arm_counts[band] = int'(values[band]);
      distance = (arm_counts[band] - release_point + LONG_PERIOD) % LONG_PERIOD;
      if (LONG_PERIOD - distance < distance)
        distance = LONG_PERIOD - distance;
      if (values[2][10 + band] !== (distance <= 3))
        fail($sformatf("ARM_NEAR_%s %b at count %0d, release %0d", band == 0 ? "A" : "B", values[2][10 + band], arm_counts[band], release_point));
    end
  endtask

  // WATCHDOG
  initial begin
    wait (setup_done);
    #(16_000_000);
    $display("ERROR watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8;
    core_period = longint'(period_ns * 1000.0);
    core_t0 = core_period / 2;
    cycle = -1;
    ring_cycle = 0;
    ring_high_edges = 0;
    ring_byte = 0;
    error_count = 0;
    note_count = 0;
    check_data = 1'b1;
    outputs_defined = 1'b0;
    latency = -1;
    model_floor = 0;
    reload_edge = -1;
    next_packet = 0;
    tx_packet = -1;
    valid_count = 0;
    compared_count = 0;
    window_start = MAX_EDGES;
    window_end = MAX_EDGES;
    sync_period = SYNC_PERIOD;
    reset_low_from = MAX_EDGES;
    reset_low_to = MAX_EDGES;
    marker_pending = 1'b0;
    cross_done = -1;
    nco_phase = '0;
    nco_residue = 0;
    for (int edge_index = 0; edge_index < MAX_EDGES; edge_index++)
      skip_out[edge_index] = 1'b0;
    for (int band = 0; band < 2; band++) begin
      band_state[band] = BAND_HELD;
      band_reset_held[band] = 1'b1;
      core_ready_pending[band] = 1'b1;
      ready_time[band] = 0;
      min_word[band] = 0;
      window_low[band] = 0;
      window_high[band] = 0;
      words_sent[band] = -1;
      fclk_origin_word[band] = 0;
      marker_origin[band] = 0;
      over_from[band] = 0;
      over_to[band] = 0;
      stop_edge[band] = MAX_EDGES;
      start_edge[band] = MAX_EDGES;
      repeat_failed[band] = 1'b0;
    end
    ring_regs_reset();
    for (int address = 0; address <= LAST_CONFIG; address++)
      core_cfg[address] = reset_value(12'(address));

    // markers 20.4 (A) and 25.2 (B) core cycles after each sync edge
    fclk_origin_time[0] = core_t0 + 16300;
    fclk_origin_time[1] = core_t0 + 20150;
    fclk_num[0] = 80000;
    fclk_den[0] = 44;
    marker_period[0] = 44;
    fclk_num[1] = 80000;
    fclk_den[1] = 41;
    marker_period[1] = 41;
    use_cases = test_name == "cases";
    case_first_valid = -1;
    case_mismatches = 0;
    if (use_cases) begin
      $readmemh("tests/cases/adc_a.hex", case_adc_a);
      $readmemh("tests/cases/adc_b.hex", case_adc_b);
      $readmemh("tests/cases/out_default.hex", case_out);
    end
    if (test_name == "rates") begin
      fclk_num[0] = 1600;
      fclk_den[0] = 1;
      marker_period[0] = 50;
      fclk_num[1] = 80000;
      fclk_den[1] = 26;
      marker_period[1] = 26;
    end

    rst_core_n = 1'b0;
    rst_a_n = 1'b0;
    rst_b_n = 1'b0;
    rst_ring_n = 1'b0;
    timebase_sync = 1'b0;
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    ring_id = OWN_ID;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    adc_a_data = '0;
    adc_a_over = '0;
    adc_a_marker = 1'b0;
    adc_b_data = '0;
    adc_b_over = '0;
    adc_b_marker = 1'b0;
    reset_low_from = 0;
    setup_done = 1'b1;
    #(40000);
    rst_ring_n = 1'b1;
    #(7000);
    rst_a_n = 1'b1;
    rst_b_n = 1'b1;
    band_reset_held[0] = 1'b0;
    band_reset_held[1] = 1'b0;
    repeat (3) @(posedge ring_clk);

    case (test_name)
      "workload": test_workload();
      "ring": test_ring();
      "apply": test_apply();
      "delay": test_delay();
      "snapshot": test_snapshot();
      "resets": test_resets();
      "domain_resets": test_domain_resets();
      "buffer_faults": test_buffer_faults();
      "rates": test_rates();
      "offset": test_offset();
      "arm_near": test_arm_near();
      "cases": test_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("NOTE %s: %0d core cycles, %0d valid words compared, %0d errors", test_name, cycle, compared_count, error_count);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
