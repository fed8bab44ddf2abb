module loughrea_brc_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import brc_ref_pkg::*;

  localparam int MAX_EDGES = 65536;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_PACKETS = 1024;
  localparam logic [1:0] OWN_ID = 2'd1;
  localparam int SYNC_PERIOD = 100;     // core cycles in one 80 ns timebase period
  localparam int LONG_PERIOD = 400;     // timebase period that puts arming counts above 255
  localparam int ARM_CYCLES = 4;        // marker capture to arming, with margin
  localparam int RING_PERIOD = 10000;
  localparam longint WATCHDOG_PS = 16_000_000;

  // 5.5 GS/S SPEED GRADE
  localparam longint GRADE_NUM = 80000;       // core period 80000/110 ps, 1.375 GHz
  localparam longint GRADE_DEN = 110;
  localparam int GRADE_PERIOD = 110;          // core cycles in one 80 ns timebase period
  localparam int GRADE_RELEASE = 55;          // 40 ns after the sync, as 50 of 100 on the 5.0 grid
  localparam int GRADE_WINDOW = 22000;        // steady window, 200 timebase periods
  localparam int GRADE_CASE_WORDS = 1024;     // case words per band, enough for CASE_CYCLES output cycles
  localparam longint GRADE_WATCHDOG_PS = 24_000_000;
  localparam int GRADE_DELAY = 2;             // smallest delay that reads the delay RAMs
  localparam int GRADE_DELAY_WINDOW = 22000;  // as the grade's, for power
  localparam int GRADE_DEEP_WINDOW = 2200;    // 20 timebase periods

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

  // PRODUCT
  // The derivative has band delays of up to 128 cycles and a delay field one bit wider.
`ifdef BRC_D128
  localparam int DELAY_DEPTH = 128;
  localparam logic [15:0] ID_VALUE = 16'h5B83;
`else
  localparam int DELAY_DEPTH = 64;
  localparam logic [15:0] ID_VALUE = 16'h5B2F;
`endif
  localparam logic [15:0] DELAY_MASK = 16'(2 * DELAY_DEPTH - 1);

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

`ifdef BRC_D128
  loughrea_brc_d128 dut (.*);
`else
  loughrea_brc dut (.*);
`endif

  // RUN STATE
  string test_name;
  string test_list [$];
  int list_start;
  int test_index;
  real period_ns;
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
  int sync_origin;                    // an edge on which the timebase counter would be 0
  longint watchdog_end;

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

  // CORE CLOCK EDGES
  // Each segment starts at an origin edge and time and runs at num/den ps, so that 110 cycles of
  // 80000/110 ps are exactly 80 ns. A new segment starts where the old one would have put its edge.
  longint core_edge [$];
  longint core_time [$];
  longint core_num [$];
  longint core_den [$];

  function automatic int segment_of_edge(input longint edge_number);
    for (int index = core_edge.size() - 1; index > 0; index--)
      if (edge_number >= core_edge[index])
        return index;
    return 0;
  endfunction

  function automatic int segment_at(input longint time_ps);
    for (int index = core_time.size() - 1; index > 0; index--)
      if (time_ps >= core_time[index])
        return index;
    return 0;
  endfunction

  function automatic longint edge_time(input longint edge_number);
    int segment;
    segment = segment_of_edge(edge_number);
    return core_time[segment] + ((edge_number - core_edge[segment]) * core_num[segment]) / core_den[segment];
  endfunction

  function automatic longint edge_fall_time(input longint edge_number);
    int segment;
    segment = segment_of_edge(edge_number);
    return core_time[segment] + ((2 * (edge_number - core_edge[segment]) + 1) * core_num[segment]) / (2 * core_den[segment]);
  endfunction

  // index of the first core edge at or after a time
  function automatic int edge_at_or_after(input longint time_ps);
    int segment;
    if (time_ps <= core_time[0])
      return 0;
    segment = segment_at(time_ps);
    return int'(core_edge[segment] + ((time_ps - core_time[segment]) * core_den[segment] + core_num[segment] - 1) / core_num[segment]);
  endfunction

  // index of the last core edge at or before a time
  function automatic int edge_at_or_before(input longint time_ps);
    int segment;
    segment = segment_at(time_ps);
    return int'(core_edge[segment] + ((time_ps - core_time[segment] + 1) * core_den[segment] - 1) / core_num[segment]);
  endfunction

  // a number of core cycles in ps, at the period in force at a time
  function automatic longint core_cycles_ps(input longint time_ps, input int cycles);
    int segment;
    segment = segment_at(time_ps);
    return (longint'(cycles) * core_num[segment]) / core_den[segment];
  endfunction

  // The clock has already placed the next edge, so the new period starts on the edge after it.
  task automatic set_core_period(input longint num, input longint den, output int origin_edge);
    longint origin_time;
    origin_edge = cycle + 2;
    origin_time = edge_time(origin_edge);
    core_edge.push_back(origin_edge);
    core_time.push_back(origin_time);
    core_num.push_back(num);
    core_den.push_back(den);
  endtask

  function automatic int timebase_count(input int edge_index);
    return ((edge_index - sync_origin) % sync_period + sync_period) % sync_period;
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
      #(edge_fall_time(count) - $time);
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

  // Restart a clock on a new period with its marked words a fixed time after the sync edges. The
  // next word may already be placed, so the new origin is two words on and at least 8 ns away.
  task automatic rephase_fclk(input int band, input longint num, input longint den, input int words_per_marker, input longint offset_ps);
    int sync_edge;
    sync_edge = sync_origin;
    while (edge_time(sync_edge) + offset_ps < $time + 8000)
      sync_edge += sync_period;
    fclk_origin_word[band] = words_sent[band] + 2;
    fclk_origin_time[band] = edge_time(sync_edge) + offset_ps;
    fclk_num[band] = num;
    fclk_den[band] = den;
    marker_origin[band] = fclk_origin_word[band];
    marker_period[band] = words_per_marker;
  endtask

  // REFERENCE CASES
  // The case files start at their own word 0, which is placed on the marked
  // word that bring-up starts from (word 88 of band A, word 82 of band B).
  localparam int CASE_WORDS = 4096;
  localparam int CASE_CYCLES = 2048;
  localparam longint CASE_FIRST [2] = '{88, 82};
  bit use_cases;
  bit grade_case;                     // the grade's case words, from each band's start word
  longint case_from [2];
  logic [80:0] case_adc_a [CASE_WORDS];
  logic [80:0] case_adc_b [CASE_WORDS];
  logic [49:0] case_out [CASE_CYCLES];
  int case_first_valid;
  int case_mismatches;

  // LEVEL PATTERN
  // A DC level and a tone near the crossover (1.4 GHz on band A, 1.6 GHz on band B), each ramped
  // linearly between key words. Keys are only added for words not yet driven, because the model
  // reads the samples again when it resamples them.
  longint level_from [2];
  longint key_word [2][$];
  real key_dc [2][$];
  real key_tone [2][$];

  function automatic real key_value(input int band, input real word, input bit tone);
    int last;
    real share;
    last = key_word[band].size() - 1;
    if (word >= real'(key_word[band][last]))
      return tone ? key_tone[band][last] : key_dc[band][last];
    for (int index = last - 1; index >= 0; index--)
      if (word >= real'(key_word[band][index])) begin
        share = (word - real'(key_word[band][index])) / real'(key_word[band][index + 1] - key_word[band][index]);
        if (tone)
          return key_tone[band][index] + share * (key_tone[band][index + 1] - key_tone[band][index]);
        return key_dc[band][index] + share * (key_dc[band][index + 1] - key_dc[band][index]);
      end
    return tone ? key_tone[band][0] : key_dc[band][0];
  endfunction

  function automatic int level_sample(input int band, input longint word, input int lane);
    real position;
    real turns;
    real value;
    position = real'(word) + real'(lane) / 8.0;
    turns = (band == 0) ? real'((8 * word + lane) * 7 % 22) / 22.0 : real'((8 * word + lane) * 16 % 41) / 41.0;
    value = key_value(band, position, 1'b0) + key_value(band, position, 1'b1) * $cos(6.283185307179586 * turns);
    if (value >= 511.0)
      return 511;
    if (value <= -512.0)
      return -512;
    return int'(value);
  endfunction

  // Ramp from the level in force to a new one over a number of words, from a word on.
  task automatic set_level_at(input int band, input longint from_word, input real dc, input real tone, input int ramp_words);
    longint word;
    real dc_now;
    real tone_now;
    if (level_from[band] < 0) begin
      level_from[band] = words_sent[band] + 4;
      key_word[band].push_back(level_from[band]);
      key_dc[band].push_back(0.0);
      key_tone[band].push_back(0.0);
    end
    word = from_word;
    if (word < words_sent[band] + 4) begin
      fail($sformatf("band %0d level change at word %0d, already driven", band, from_word));
      return;
    end
    if (word < key_word[band][$])
      word = key_word[band][$];
    dc_now = key_value(band, real'(word), 1'b0);
    tone_now = key_value(band, real'(word), 1'b1);
    key_word[band].push_back(word);
    key_dc[band].push_back(dc_now);
    key_tone[band].push_back(tone_now);
    key_word[band].push_back(word + (ramp_words < 1 ? 1 : ramp_words));
    key_dc[band].push_back(dc);
    key_tone[band].push_back(tone);
  endtask

  task automatic set_level(input int band, input real dc, input real tone, input int ramp_words);
    set_level_at(band, words_sent[band] + 4, dc, tone, ramp_words);
  endtask

  function automatic int band_data(input int band, input longint word, input int lane);
    longint index;
    if (level_from[band] >= 0 && word >= level_from[band])
      return level_sample(band, word, lane);
    if (grade_case && word >= case_from[band] && word < case_from[band] + GRADE_CASE_WORDS) begin
      index = word - case_from[band];
      if (band == 0)
        return int'($signed(case_adc_a[index][10 * lane +: 10]));
      return int'($signed(case_adc_b[index][10 * lane +: 10]));
    end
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
      12'h000: return ID_VALUE;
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
      12'h009, 12'h011: return DELAY_MASK;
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
  int control_cycle;                  // core cycle and ring edge of the last write that sets APPLY_REQ
  int control_ring;
  bit ring_dropped;                   // WRITE_DROPPED
  int ack_low_from;                   // ring edges on which a test holds APPLY_ACK low under the request
  int ack_low_to;

  bit hist_valid [64];
  logic [7:0] hist_expect [64];
  bit hist_live [64];
  int hist_packet [64];
  int hist_index [64];
  logic [11:0] hist_address [64];
  bit hist_reset [64];
  logic [7:0] hist_known [64];        // bits of a live byte that the model knows

  logic [15:0] response [MAX_PACKETS];
  bit response_done [MAX_PACKETS];
  int next_packet;

  task automatic ring_regs_reset();
    for (int address = 0; address <= LAST_CONFIG; address++)
      ring_regs[address] = reset_value(12'(address));
    ring_dropped = 1'b0;
  endtask

  function automatic logic [15:0] ring_register_value(input logic [11:0] address);
    if (address == REG_ID)
      return ID_VALUE;
    if (address <= LAST_CONFIG && field_mask(address) != 0)
      return ring_regs[address];
    if (address == REG_STATUS)
      return {1'b0, ring_dropped, 14'h0000};
    return 16'h0000;
  endfunction

  // a field write inside the load window stores nothing
  function automatic bit write_held(input logic [11:0] address);
    return address >= REG_A_STEP_INT && address <= REG_NCO_PHASE && ring_regs[REG_CONTROL][0] &&
           ring_cycle >= ack_low_from && ring_cycle < ack_low_to;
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
    hist_known[slot] = 8'h00;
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
          if (ring_served && !ring_is_write && ring_address == REG_STATUS)
            hist_known[slot] = 8'hC0;
        end
        default: begin
          if (ring_served && !ring_is_write) begin
            hist_expect[slot] = ring_read_value[7:0];
            hist_live[slot] = ring_read_live;
          end
          if (ring_served && ring_is_write && ring_address <= LAST_CONFIG && !write_held(ring_address))
            ring_regs[ring_address] = {ring_byte2, ring_in_data} & field_mask(ring_address);
          if (ring_served && ring_is_write && write_held(ring_address))
            ring_dropped = 1'b1;
          if (ring_served && ring_is_write && ring_address == REG_CONTROL && ring_in_data[2])
            ring_dropped = 1'b0;
          if (ring_served && ring_is_write && ring_address == REG_CONTROL && ring_in_data[0]) begin
            control_cycle = cycle;
            control_ring = ring_cycle;
          end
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
        if (hist_live[slot] && ((ring_out_data ^ hist_expect[slot]) & hist_known[slot]) != 8'h00)
          fail($sformatf("ring byte %0d of packet %0d (address %h): bits %h are %h, expected %h", hist_index[slot], packet, hist_address[slot],
                         hist_known[slot], ring_out_data & hist_known[slot], hist_expect[slot] & hist_known[slot]));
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
  logic [15:0] reset_copy [0:LAST_CONFIG];
  int delay_at [2][MAX_EDGES];
  int gain_at [MAX_EDGES];
  logic [25:0] nco_step_at [MAX_EDGES];
  int nco_m_at [MAX_EDGES];
  int nco_k_at [MAX_EDGES];
  logic [23:0] nco_phase_at [MAX_EDGES];
  bit skip_out [MAX_EDGES];
  int reload_edge;
  int own_load_edge;                  // the model takes the core's own load on this edge
  bit reload_at [MAX_EDGES];          // a further load that the bench places to the cycle
  bit load_at [MAX_EDGES];            // a load reaches the delay's output on this cycle
  bit core_reset_at [MAX_EDGES];      // the core's copy holds its reset values

  // The model counts a band's cycles from its start at the release point, so its cycle t is the cycle of the
  // word at the delay's output, which a start reaches START_TO_DELAY cycles later (at DELAY 0). A request's L
  // is found at the pins in those cycles. A core reset and the core's own load act on the copy at the ports,
  // on the reset's first edge and on the fourth edge after its release, and are moved back by that much.
  localparam int START_TO_DELAY = 16;
  bit follow_loads;                   // the test places every load to the cycle, so a running band may take new rates

  // The accumulator's word of cycle t, and a start on cycle t, take the band's fields that stood in the core's
  // copy PHASE_LAG cycles earlier.
  localparam int PHASE_LAG = 13;

  typedef struct {
    longint step;
    int mod_m;
    int mod_k;
    int start_int;
    longint start_frac;
  } band_fields_t;

  band_fields_t band_fields_at [2][MAX_EDGES];

  function automatic band_fields_t band_fields_of(input int band, input logic [15:0] settings [0:LAST_CONFIG]);
    band_fields_t fields;
    int base;
    base = (band == 0) ? int'(REG_A_STEP_INT) : int'(REG_B_STEP_INT);
    fields.step = (longint'(settings[base][2:0]) << 32) | (longint'(settings[base + 1]) << 16) | longint'(settings[base + 2]);
    fields.mod_m = int'(settings[base + 3][7:0]);
    fields.mod_k = int'(settings[base + 4][7:0]);
    fields.start_int = int'(settings[base + 5][2:0]);
    fields.start_frac = longint'(settings[base + 6]) << 16;
    return fields;
  endfunction

  function automatic band_fields_t fields_for(input int band, input int t);
    return band_fields_at[band][(t < PHASE_LAG) ? 0 : t - PHASE_LAG];
  endfunction

  function automatic int cfg_delay(input int band);
    int value;
    value = int'(core_cfg[band == 0 ? REG_A_DELAY : REG_B_DELAY] & DELAY_MASK);
    return (value > DELAY_DEPTH) ? DELAY_DEPTH : value;
  endfunction

  // The model takes a request's copy when the write is sent, not on the load's cycle, so the words around it
  // are skipped. It still counts the request as a load for the mixer.
  task automatic mark_load(input int edge_index);
    if (edge_index >= 0 && edge_index < MAX_EDGES)
      load_at[edge_index] = 1'b1;
  endtask

  task automatic skip_range(input int first, input int last);
    for (int edge_index = (first < 0 ? 0 : first); edge_index <= last && edge_index < MAX_EDGES; edge_index++)
      skip_out[edge_index] = 1'b1;
  endtask

  // BAND MODEL
  typedef enum int {BAND_HELD, BAND_WAIT, BAND_SCHEDULED, BAND_RUNNING} band_state_t;

  band_state_t band_state [2];
  int ready_edge [2];               // the ready level rises on this core edge or later
  longint running_word [2];         // the receiver's running level falls on this word's edge, or -1
  longint min_word [2];             // third word with the capture reset released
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
  bit rate_check;                     // the configuration must match the clocks
  int rate_misses [2];
  longint period_position [2];
  int res_y [2][MAX_EDGES][4];
  longint position_at [2][MAX_EDGES];   // B, F and Q at the beginning of each cycle of a run
  longint fraction_at [2][MAX_EDGES];
  int residue_at [2][MAX_EDGES];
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

  function automatic int release_at(input longint time_ps, input int release_point);
    int edge_index;
    edge_index = edge_at_or_after(time_ps);
    while (timebase_count(edge_index) != release_point)
      edge_index++;
    return edge_index;
  endfunction

  function automatic int release_after(input longint time_ps);
    return release_at(time_ps, int'(core_cfg[REG_TB_RELEASE][9:0]));
  endfunction

  task automatic schedule_start(input int band, input longint word);
    longint capture;
    capture = cap_time[band][word % MAX_WORDS];
    start_word[band] = word;
    start_capture[band] = capture;
    start_edge[band] = release_after(capture + core_cycles_ps(capture, ARM_CYCLES));
    if (edge_time(start_edge[band]) - capture < core_cycles_ps(capture, ARM_CYCLES + 4))
      note($sformatf("band %0d armed close to its release point", band));
    band_state[band] = BAND_SCHEDULED;
    note($sformatf("band %0d starts on edge %0d from word %0d", band, start_edge[band], word));
  endtask

  function automatic longint word_time(input int band, input longint word);
    if (word <= words_sent[band] + 1)
      return cap_time[band][word % MAX_WORDS];
    return rise_time(band, word);
  endfunction

  // The core edge on which the ready level rises, once the receiver's running level has fallen and been seen
  // low through its synchronizer
  function automatic int ready_rise_edge(input int band);
    int seen;
    if (running_word[band] < 0)
      return ready_edge[band];
    seen = edge_at_or_after(word_time(band, running_word[band]) + 1) + 3;
    return (seen > ready_edge[band]) ? seen : ready_edge[band];
  endfunction

  // Rising edges of the forwarded clock from the ready level's rise to the word's own, counted up to 3
  function automatic int ready_edges(input int band, input longint word);
    int rise;
    int count;
    rise = ready_rise_edge(band);
    count = 0;
    for (longint earlier = word; earlier >= 0 && count < 3; earlier--) begin
      if (word_time(band, earlier) < edge_time(rise))
        break;
      count++;
    end
    return count;
  endfunction

  // The receiver takes a marked word from the third rising edge after its capture reset pin rises, never on the
  // first edge after the ready level rises, and always from the third. The second is the ready synchronizer's
  // uncertain edge, where the model takes the word, as a zero-delay simulation of the synchronizer does.
  task automatic look_for_marker(input int band);
    longint word;
    int edges;
    word = min_word[band];
    if (word < words_sent[band] - 60)
      word = words_sent[band] - 60;
    for (; word <= words_sent[band]; word++)
      if (word_marked(band, word)) begin
        edges = ready_edges(band, word);
        if (edges == 2)
          note($sformatf("band %0d marker taken close to the ready level", band));
        if (edges >= 2) begin
          schedule_start(band, word);
          return;
        end
      end
  endtask

  // Capture reset pin released: the third rising edge from here on is the first that can take a word.
  task automatic band_reset_pin_high(input int band);
    if (band == 0)
      rst_a_n = 1'b1;
    else
      rst_b_n = 1'b1;
    band_reset_held[band] = 1'b0;
    min_word[band] = words_sent[band] + 3;
  endtask

  task automatic start_band(input int band, input int edge_index);
    band_fields_t fields;
    fields = fields_for(band, edge_index);
    step[band] = fields.step;
    mod_m[band] = fields.mod_m;
    mod_k[band] = fields.mod_k;
    position[band] = longint'(fields.start_int);
    fraction[band] = fields.start_frac;
    residue[band] = 0;
    repeat_fraction[band] = fraction[band];
    repeat_count[band] = 0;
    period_position[band] = position[band];
    band_state[band] = BAND_RUNNING;
    stop_edge[band] = MAX_EDGES;
    if (band == 0 && fields.start_int == 0)
      marker_pending = 1'b1;
    if (band == 0) begin
      starts_a.push_back(edge_index);
      start_captures_a.push_back(start_capture[band]);
    end
  endtask

  // A running band takes a load's step, K and M with the word of cycle L + PHASE_LAG, with B, F and Q running on.
  task automatic follow_rate_fields(input int band, input int edge_index);
    band_fields_t fields;
    fields = fields_for(band, edge_index);
    if (fields.step == step[band] && fields.mod_m == mod_m[band] && fields.mod_k == mod_k[band])
      return;
    if (!follow_loads)
      fail($sformatf("model: band %0d's step, K or M changed while it runs, by a load whose cycle the bench does not know", band));
    step[band] = fields.step;
    mod_m[band] = fields.mod_m;
    mod_k[band] = fields.mod_k;
    repeat_fraction[band] = fraction[band];
    repeat_count[band] = 0;
  endtask

  // Sample j of the word that a position, fraction and step give
  function automatic int word_y(input int band, input longint at, input longint fraction_now, input longint step_now, input int sample);
    longint point;
    longint first_sample;
    point = fraction_now + ((longint'(sample) * step_now) >>> 2);
    first_sample = at + (point >>> 32);
    return farrow(band_sample(band, first_sample - 1), band_sample(band, first_sample), band_sample(band, first_sample + 1),
                  band_sample(band, first_sample + 2), int'((point >>> 22) & 1023));
  endfunction

  // No carry while K is 0, not even from a Q that a load of a smaller M has left at M or above.
  function automatic int phase_carry(input int residue_now, input int count, input int modulus);
    return (count > 0 && residue_now + count >= modulus) ? 1 : 0;
  endfunction

  task automatic resample(input int band, input int edge_index);
    longint sum;
    longint advance;
    longint marked_word;
    int carry;
    position_at[band][edge_index] = position[band];
    fraction_at[band][edge_index] = fraction[band];
    residue_at[band][edge_index] = residue[band];
    for (int sample = 0; sample < 4; sample++)
      res_y[band][edge_index][sample] = word_y(band, position[band], fraction[band], step[band], sample);
    carry = phase_carry(residue[band], mod_k[band], mod_m[band]);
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
      if (rate_check && fraction[band] != repeat_fraction[band]) begin
        if (rate_misses[band] == 0)
          fail($sformatf("band %0d fraction %h does not repeat after %0d cycles (%h)", band, fraction[band], mod_m[band], repeat_fraction[band]));
        rate_misses[band]++;
      end
      repeat_count[band] = 0;
      repeat_fraction[band] = fraction[band];
    end

    // every timebase period takes exactly the samples of one marker period
    if (rate_check && (edge_index - start_edge[band]) % sync_period == sync_period - 1) begin
      if (position[band] - period_position[band] != 8 * marker_period[band]) begin
        if (rate_misses[band] == 0)
          fail($sformatf("band %0d took %0d samples in a timebase period, %0d expected", band, position[band] - period_position[band], 8 * marker_period[band]));
        rate_misses[band]++;
      end
      period_position[band] = position[band];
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
  int nco_words;                      // valid band B words since the NCO started
  logic [23:0] nco_start;
  int nco_misses;
  bit expect_valid;
  bit expect_marker;
  logic [47:0] expect_data;
  bit ref_clip [MAX_EDGES];           // a valid word that sat12 limits
  bit ref_idle_clip [MAX_EDGES];      // a sum beyond the limits in a cycle with no valid word
  int ref_high [MAX_EDGES];           // rounded extremes of a valid word
  int ref_low [MAX_EDGES];

  // MIXER SETTINGS
  // A load's setting reaches the first three words of a run only from L + MIX_SWAP on. Later words of a run
  // that starts at L + MIX_FRESH or later take it, as if the whole run had had it, and earlier runs switch at
  // L + MIX_SWAP with the phase running on. A second load before the swap takes the place of the first.
  localparam int MIX_SWAP = 15;
  localparam int MIX_FRESH = 3;

  typedef struct {
    logic [25:0] step;
    int mod_m;
    int mod_k;
    logic [15:0] phase;
    int gain;
  } nco_setting_t;

  nco_setting_t mix_active;           // setting in use
  nco_setting_t mix_pending;          // setting of the last load, until the swap
  int mix_load;                       // cycle of that load, -1 after the swap
  bit run_fresh;
  int run_words;
  nco_setting_t run_first;
  nco_setting_t run_later;
  logic [23:0] first_phase;
  int first_residue;
  nco_setting_t mix_used [MAX_EDGES];
  logic [23:0] mix_run_phase [MAX_EDGES];   // running phase and residue before the word of each cycle
  logic [23:0] mix_phase_at [MAX_EDGES];    // phase that weights the word of each cycle
  int mix_run_residue [MAX_EDGES];

  function automatic nco_setting_t live_setting(input int t);
    nco_setting_t setting;
    setting.step = nco_step_at[t];
    setting.mod_m = nco_m_at[t];
    setting.mod_k = nco_k_at[t];
    setting.phase = nco_phase_at[t][15:0];
    setting.gain = gain_at[t];
    return setting;
  endfunction

  function automatic nco_setting_t reset_setting();
    nco_setting_t setting;
    setting.step = {reset_value(REG_NCO_STEP_HI)[9:0], reset_value(REG_NCO_STEP_LO)};
    setting.mod_m = int'(reset_value(REG_NCO_MOD_M)[7:0]);
    setting.mod_k = int'(reset_value(REG_NCO_MOD_K)[7:0]);
    setting.phase = reset_value(REG_NCO_PHASE);
    setting.gain = int'(reset_value(REG_GAIN)[11:0]);
    return setting;
  endfunction

  function automatic bit same_setting(input nco_setting_t first, input nco_setting_t second);
    return first.step == second.step && first.mod_m == second.mod_m && first.mod_k == second.mod_k &&
           first.phase == second.phase && first.gain == second.gain;
  endfunction

  task automatic nco_advance(input nco_setting_t setting, inout logic [23:0] phase, inout int residue);
    int carry;
    carry = (residue + setting.mod_k >= setting.mod_m) ? 1 : 0;
    residue = residue + setting.mod_k - carry * setting.mod_m;
    phase = phase + setting.step[23:0] + 24'(carry);
  endtask

  function automatic int nco_weigh(input int y, input nco_setting_t setting, input logic [23:0] phase, input int sample);
    return mix_sample(y, setting.gain, phase + 24'((longint'(sample) * longint'(setting.step)) >>> 2));
  endfunction

  task automatic mix_reset();
    mix_active = reset_setting();
    mix_pending = mix_active;
    mix_load = -1;
    run_fresh = 1'b0;
    run_words = 0;
  endtask

  // Band B's word of cycle t through the mixer.
  task automatic mix_word(input int t, input int source);
    nco_setting_t setting;
    logic [23:0] phase;

    // setting in use and the last load
    if (core_reset_at[t]) begin
      mix_reset();
    end else begin
      if (mix_load >= 0 && t >= mix_load + MIX_SWAP) begin
        mix_active = mix_pending;
        mix_load = -1;
      end
      if (load_at[t]) begin
        mix_pending = live_setting(t);
        mix_load = t;
        run_fresh = 1'b0;
      end else if (mix_load >= 0) begin
        mix_pending = live_setting(t);
      end else begin
        mix_active = live_setting(t);
      end
    end

    if (!cross_valid_b[t]) begin
      for (int sample = 0; sample < 4; sample++)
        cross_b[t][sample] = 0;
      run_words = 0;
      return;
    end

    // run start
    if (run_words == 0) begin
      run_first = mix_active;
      run_fresh = mix_load >= 0 && t >= mix_load + MIX_FRESH;
      run_later = run_fresh ? mix_pending : mix_active;
      first_phase = {run_first.phase, 8'h00};
      first_residue = 0;
      nco_phase = {run_later.phase, 8'h00};
      nco_residue = 0;
      nco_words = 0;
      nco_start = nco_phase;
    end

    // The first three words keep the run's first setting, and the phase of the fourth is counted beside them.
    mix_run_phase[t] = nco_phase;
    mix_run_residue[t] = nco_residue;
    if (run_words < 3) begin
      setting = run_first;
      phase = first_phase;
      nco_advance(run_first, first_phase, first_residue);
      nco_advance(run_later, nco_phase, nco_residue);
    end else begin
      setting = (mix_load >= 0 && run_fresh) ? mix_pending : mix_active;
      phase = nco_phase;
      nco_advance(setting, nco_phase, nco_residue);
    end
    for (int sample = 0; sample < 4; sample++)
      cross_b[t][sample] = nco_weigh(res_y[1][source][sample], setting, phase, sample);
    mix_used[t] = setting;
    mix_phase_at[t] = phase;
    run_words++;

    // the grade's re-mix frequencies make whole turns in every NCO_MOD_M cycles
    nco_words++;
    if (rate_check && nco_words % setting.mod_m == 0 && nco_phase != nco_start) begin
      if (nco_misses == 0)
        fail($sformatf("NCO phase %h after %0d words, started at %h", nco_phase, nco_words, nco_start));
      nco_misses++;
    end
  endtask

  task automatic crossover(input int t);
    int source;
    int weight;
    int n;
    longint low;
    longint high;
    longint sum;
    longint rounded;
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
    mix_word(t, source);

    // complementary filters and merge
    ref_clip[t] = 1'b0;
    ref_idle_clip[t] = 1'b0;
    ref_high[t] = -(1 << 30);
    ref_low[t] = 1 << 30;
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
      rounded = (sum + 65536) >>> 17;
      if (rounded > 2047 || rounded < -2048)
        ref_idle_clip[t] = 1'b1;
      if (rounded > ref_high[t])
        ref_high[t] = int'(rounded);
      if (rounded < ref_low[t])
        ref_low[t] = int'(rounded);
    end
    expect_valid = cross_valid_a[t] || cross_valid_b[t];
    if (expect_valid) begin
      ref_clip[t] = ref_idle_clip[t];
      ref_idle_clip[t] = 1'b0;
    end else begin
      ref_high[t] = 0;
      ref_low[t] = 0;
    end
    expect_marker = cross_marker[t];
    cross_done = t;
  endtask

  // CORE-SIDE MODEL STEP
  task automatic record_copy(input int t);
    for (int band = 0; band < 2; band++)
      band_fields_at[band][t] = core_reset_at[t] ? band_fields_of(band, reset_copy) : band_fields_of(band, core_cfg);
    delay_at[0][t] = cfg_delay(0);
    delay_at[1][t] = cfg_delay(1);
    gain_at[t] = int'(core_cfg[REG_GAIN][11:0]);
    nco_step_at[t] = {core_cfg[REG_NCO_STEP_HI][9:0], core_cfg[REG_NCO_STEP_LO]};
    nco_m_at[t] = int'(core_cfg[REG_NCO_MOD_M][7:0]);
    nco_k_at[t] = int'(core_cfg[REG_NCO_MOD_K][7:0]);
    nco_phase_at[t] = {8'h00, core_cfg[REG_NCO_PHASE]};
  endtask

  always @(posedge core_clk) begin
    cycle++;
    if (cycle < MAX_EDGES) begin
      if (cycle == reload_edge || reload_at[cycle]) begin
        for (int address = 2; address <= LAST_CONFIG; address++)
          core_cfg[address] = ring_regs[address];
        load_at[cycle] = 1'b1;
      end

      // The core's own load is taken from the ring now and reaches the model's cycles from reload_edge on,
      // which have passed already.
      if (cycle == own_load_edge) begin
        for (int address = 2; address <= LAST_CONFIG; address++)
          core_cfg[address] = ring_regs[address];
        load_at[reload_edge] = 1'b1;
        for (int t = (reload_edge < 0 ? 0 : reload_edge); t < cycle; t++)
          record_copy(t);
      end
      record_copy(cycle);

      for (int band = 0; band < 2; band++) begin
        if (band_state[band] == BAND_WAIT)
          look_for_marker(band);
        if (band_state[band] == BAND_SCHEDULED && cycle == start_edge[band])
          start_band(band, cycle);
        if (band_state[band] == BAND_RUNNING && cycle >= stop_edge[band])
          band_state[band] = BAND_HELD;
        res_valid[band][cycle] = 1'b0;
        res_marker[band][cycle] = 1'b0;
        if (band_state[band] == BAND_RUNNING) begin
          follow_rate_fields(band, cycle);
          resample(band, cycle);
        end
      end
    end
  end

  // OUTPUT CHECK
  logic port_valid [MAX_EDGES];
  logic port_marker [MAX_EDGES];
  logic [47:0] port_data [MAX_EDGES];
  int reset_low_from;
  int reset_low_to;
  int marker_latencies [$];
  bit trial_output;                   // words are counted against a guess of the core's copy, not failed
  int trial_compared;
  int trial_mismatches;

  always @(negedge core_clk) begin
    int first;
    timebase_sync = timebase_count(cycle + 1) == 0;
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
        if ((use_cases || grade_case) && expect_valid && case_first_valid < 0)
          case_first_valid = cycle;
        if ((use_cases || grade_case) && case_first_valid >= 0 && cycle - case_first_valid < CASE_CYCLES)
          if ({expect_valid, expect_marker, expect_data} !== case_out[cycle - case_first_valid]) begin
            case_mismatches++;
            if (case_mismatches <= 5)
              $display("NOTE model and case file differ on line %0d: %h against %h", cycle - case_first_valid,
                       {expect_valid, expect_marker, expect_data}, case_out[cycle - case_first_valid]);
          end
        if (check_data && !skip_out[cycle] && trial_output) begin
          trial_compared += expect_valid;
          if (out_valid !== expect_valid || out_marker !== expect_marker || (expect_valid && out_data !== expect_data))
            trial_mismatches++;
        end else if (check_data && !skip_out[cycle]) begin
          compared_count += expect_valid;
          if (out_valid !== expect_valid || out_marker !== expect_marker || (expect_valid && out_data !== expect_data))
            fail($sformatf("output: expected valid %b marker %b data %h, got %b %b %h", expect_valid, expect_marker, expect_data, out_valid, out_marker, out_data));
        end
      end

      port_valid[cycle] = out_valid;
      port_marker[cycle] = out_marker;
      port_data[cycle] = out_data;

      // throughput and marker latency
      if (cycle >= window_start && cycle < window_end && out_valid === 1'b1)
        valid_count++;
      if (out_marker === 1'b1 && marker_pending) begin
        marker_pending = 1'b0;
        marker_latencies.push_back(cycle - edge_at_or_before(start_captures_a[$]));
      end
    end
  end

  // CORE PERIOD AT THE PORT
  bit period_on;
  longint period_from;                // edges from this time to the next are counted
  longint period_to;
  int period_edges;
  longint period_first;
  longint period_last;
  longint period_low;
  longint period_high;

  always @(posedge core_clk) begin
    if (period_on && $time >= period_from && $time <= period_to) begin
      if (period_edges == 0) begin
        period_first = $time;
        period_low = 1 << 30;
        period_high = 0;
      end else begin
        if ($time - period_last < period_low)
          period_low = $time - period_last;
        if ($time - period_last > period_high)
          period_high = $time - period_last;
      end
      period_last = $time;
      period_edges++;
    end
  end

  // RATE PLANS
  // The grade tests run the core on the 5.5 GS/s grid, every other test on the 5.0 GS/s grid.
  function automatic bit at_grade(input string name);
    if (name == "grade" || name == "grade_delay" || name == "grade_deep")
      return 1'b1;
    return name.len() > 9 && name.substr(name.len() - 9, name.len() - 1) == "_at_grade";
  endfunction

  task automatic rate_plan(input string name, output longint num, output longint den);
    if (at_grade(name)) begin
      num = GRADE_NUM;
      den = GRADE_DEN;
    end else begin
      num = 800;
      den = 1;
    end
  endtask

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
      if (band_state[band] == BAND_RUNNING || band_state[band] == BAND_SCHEDULED)
        running_word[band] = words_sent[band] + 3;
      band_state[band] = BAND_HELD;
      core_ready_pending[band] = 1'b1;
    end
    if (latency >= 0)
      skip_range(first - 1, MAX_EDGES - 1);
    for (int edge_index = (first < START_TO_DELAY ? 0 : first - START_TO_DELAY); edge_index < MAX_EDGES; edge_index++)
      core_reset_at[edge_index] = 1'b1;
    marker_pending = 1'b0;
  endtask

  task automatic core_reset_release();
    int first;
    int sync_edge;
    first = edge_at_or_after($time + 1);
    rst_core_n = 1'b1;
    note("core reset released");
    reset_low_to = first + 1;
    model_floor = first;
    own_load_edge = first + 2;
    reload_edge = first + 4 - START_TO_DELAY;
    sync_edge = first + 2;
    while (timebase_count(sync_edge) != 0)
      sync_edge++;
    for (int edge_index = first; edge_index < MAX_EDGES; edge_index++)
      skip_out[edge_index] = 1'b0;
    for (int edge_index = reload_edge; edge_index < MAX_EDGES; edge_index++)
      core_reset_at[edge_index] = 1'b0;
    skip_range(first - 1, first + 3);
    for (int band = 0; band < 2; band++) begin
      core_ready_pending[band] = 1'b0;
      ready_edge[band] = (sync_edge + 2 > first + 5) ? sync_edge + 2 : first + 5;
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
      skip_range(first, first + latency + 14 + DELAY_DEPTH + 5);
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
    band_reset_pin_high(band);
    note($sformatf("band %0d reset released, marked word %0d on rising edge %0d", band, word, edge_number));
    if (!core_ready_pending[band])
      band_state[band] = BAND_WAIT;
    // keep the stop from pre-empting a restart
    if (stop_edge[band] > edge_at_or_after($time))
      stop_edge[band] = edge_at_or_after($time);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_counter(input int value);
    @(posedge core_clk);
    while (timebase_count(cycle) != value)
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
    mark_load(cycle + 1);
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

  // RATES OF A TEST
  // A test at the grade's rates, or one that follows another test in the run, starts with every
  // domain in reset and the clocks and model set afresh, as grade does. A 5.0 GS/s test that opens
  // the run starts as it always has.
  task automatic start_rates(input bit grade);
    int origin_edge;
    longint num;
    longint den;
    if (!grade && !outputs_defined)
      return;
    rate_plan(grade ? "grade" : "", num, den);

    // every domain in reset
    if (rst_core_n === 1'b1)
      core_reset_assert();
    band_reset_assert(0);
    band_reset_assert(1);
    @(negedge ring_clk);
    #(1000);
    rst_ring_n = 1'b0;

    // clocks and model
    @(negedge core_clk);
    set_core_period(num, den, origin_edge);
    init_model_state();
    watchdog_end = $time + WATCHDOG_PS;
    sync_period = grade ? GRADE_PERIOD : SYNC_PERIOD;
    sync_origin = origin_edge;
    reset_low_from = cycle + 1;

    // The level pattern's tones repeat every 11 words of band A and 41 of band B. Each band's new
    // first word is put on a multiple of these, so tuned levels peak alike after every restart.
    while ((words_sent[0] + 2) % 11 != 0)
      @(negedge fclk_a);
    rephase_fclk(0, 80000, 44, 44, 16300);
    while ((words_sent[1] + 2) % 41 != 0)
      @(negedge fclk_b);
    rephase_fclk(1, 80000, 41, 41, 20150);
    note($sformatf("core_clk at %0d/%0d ps from edge %0d", num, den, origin_edge));

    // ring and the grade's configuration
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    #(1000);
    rst_ring_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    if (grade)
      write_grade_config();
    band_reset_pin_high(0);
    band_reset_pin_high(1);
  endtask

  // A ring reset returns these fields to the 5.0 GS/s values, so a grade test writes them again
  // after one, before the next load.
  task automatic write_grade_config();
    ring_write(REG_A_STEP_INT, 16'd3);
    ring_write(REG_A_STEP_INT + 12'd1, 16'h3333);
    ring_write(REG_A_STEP_INT + 12'd2, 16'h3333);
    ring_write(REG_A_STEP_INT + 12'd3, 16'd5);
    ring_write(REG_A_STEP_INT + 12'd4, 16'd1);
    ring_write(REG_B_STEP_INT, 16'd2);
    ring_write(REG_B_STEP_INT + 12'd1, 16'hFB58);
    ring_write(REG_B_STEP_INT + 12'd2, 16'h6FB5);
    ring_write(REG_B_STEP_INT + 12'd3, 16'd55);
    ring_write(REG_B_STEP_INT + 12'd4, 16'd29);
    ring_write(REG_TB_PERIOD, 16'(GRADE_PERIOD));
    ring_write(REG_TB_RELEASE, 16'(GRADE_RELEASE));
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
      wait_counter(((60 + 20 * index) * sync_period / SYNC_PERIOD) % sync_period);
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
    if (value !== ID_VALUE)
      fail($sformatf("ID %h", value));
    wait_cycles(50);
  endtask

  // LOAD WINDOW
  // Every window held by a core reset opens and closes HOLD_OFFSET after ring edges of one phase to the core
  // clock, so the synchronized acknowledge moves on the same ring edges each time. Its edges are found with
  // STATUS reads in some resets and tried with writes in others.
  localparam longint HOLD_OFFSET = 2300;      // at least 200 ps from every core edge at 800 ps
  localparam longint STRETCH_PS = 24000;      // one core cycle of 30 periods
  localparam int RECOVER_CYCLES = 319;        // cycles at 80000/110 ps that win the stretch back
  localparam logic [15:0] STATUS_ACK = 16'h0001;
  localparam logic [15:0] STATUS_DROPPED = 16'h4000;
  localparam logic [11:0] REG_UNUSED = 12'h01A;

  longint hold_phase;
  int hold_open;                              // ring edges from a core reset to the first read of APPLY_ACK = 0
  int hold_close;                             // ring edges from its release to the first read of APPLY_ACK = 1
  int expect_packet [$];
  logic [15:0] expect_mask [$];
  logic [15:0] expect_value [$];
  string expect_label [$];

  function automatic longint ring_time(input int edge_number);
    return 2300 + longint'(edge_number - 1) * RING_PERIOD;
  endfunction

  function automatic longint ring_phase(input int edge_number);
    return ring_time(edge_number) - edge_time(edge_at_or_before(ring_time(edge_number)));
  endfunction

  function automatic int edge_in_phase(input int edge_number);
    for (int step = 0; step < 200; step++)
      if (ring_phase(edge_number + step) == hold_phase)
        return edge_number + step;
    return -1;
  endfunction

  // ring edge that takes a byte driven on the next falling edge
  function automatic int next_arrival();
    return (ring_clk === 1'b1) ? ring_cycle + 1 : ring_cycle + 2;
  endfunction

  function automatic logic [15:0] other_value(input logic [11:0] address, input logic [15:0] pattern);
    return (ring_regs[address] ^ pattern) & field_mask(address);
  endfunction

  // Byte `index` of the packet arrives on ring edge `edge_number`. The last byte stays on the ring, so that
  // packets can follow back to back, and the caller idles the ring after the last one.
  task automatic send_at(input int edge_number, input int index, input bit write, input logic [11:0] address,
                         input logic [15:0] data, output int packet);
    int idle;
    idle = edge_number - index - next_arrival();
    if (idle < 0)
      fail($sformatf("ring packet for edge %0d is %0d cycles late", edge_number, -idle));
    if (idle > 0)
      ring_idle(idle);
    ring_send(OWN_ID, write, 1'b0, address, data, 4, packet);
  endtask

  task automatic write_at(input int edge_number, input logic [11:0] address, input logic [15:0] data);
    int packet;
    send_at(edge_number, 3, 1'b1, address, data, packet);
  endtask

  task automatic write_next(input logic [11:0] address, input logic [15:0] data);
    write_at(next_arrival() + 3, address, data);
  endtask

  // a read whose byte 1 arrives on ring edge `edge_number`, checked once the ring is idle again
  task automatic expect_read(input int edge_number, input logic [11:0] address, input logic [15:0] mask,
                             input logic [15:0] expected, input string label);
    int packet;
    send_at(edge_number, 1, 1'b0, address, 16'h0000, packet);
    expect_packet.push_back(packet);
    expect_mask.push_back(mask);
    expect_value.push_back(expected);
    expect_label.push_back(label);
  endtask

  task automatic expect_next(input logic [11:0] address, input logic [15:0] mask, input logic [15:0] expected,
                             input string label);
    expect_read(next_arrival() + 1, address, mask, expected, label);
  endtask

  task automatic check_expected();
    logic [15:0] value;
    foreach (expect_packet[index]) begin
      ring_wait(expect_packet[index], value);
      if ((value & expect_mask[index]) !== (expect_value[index] & expect_mask[index]))
        fail($sformatf("%s: read %h, expected %h under mask %h", expect_label[index], value, expect_value[index], expect_mask[index]));
    end
    expect_packet.delete();
    expect_mask.delete();
    expect_value.delete();
    expect_label.delete();
  endtask

  task automatic check_register(input logic [11:0] address, input logic [15:0] expected, input string label);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", label, address, value, expected));
  endtask

  task automatic wait_ack(input bit level, input string label);
    logic [15:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[0] !== level && polls < 40);
    if (status[0] !== level)
      fail($sformatf("%s: APPLY_ACK did not reach %b", label, level));
  endtask

  // CONTROL write that raises APPLY_REQ on ring edge store_edge, with the model's copy taken as apply_config
  // takes it. The core loads about 20 core cycles after the write's last byte is driven.
  task automatic request_at(input int store_edge, input bit changes_datapath);
    write_at(store_edge - 1, REG_CONTROL, 16'h0001);
    for (int address = 2; address <= LAST_CONFIG; address++)
      core_cfg[address] = ring_regs[address];
    mark_load(cycle + 1);
    if (changes_datapath && latency >= 0)
      skip_range(cycle - 6, cycle + latency + 60);
  endtask

  task automatic raise_request(input bit changes_datapath);
    request_at(next_arrival() + 4, changes_datapath);
    ring_idle(1);
    wait_ack(1'b1, "request");
  endtask

  task automatic core_reset_edges(input int first, input int last);
    if (first < 0 || last < 0 || $time > ring_time(first) + HOLD_OFFSET) begin
      fail($sformatf("core reset for ring edges %0d to %0d planned too late", first, last));
      return;
    end
    #(ring_time(first) + HOLD_OFFSET - $time);
    core_reset_assert();
    #(ring_time(last) + HOLD_OFFSET - $time);
    core_reset_release();
  endtask

  // Ring reset over two rising edges, released 1 ns after one. Edge `third` is the first to take a byte.
  task automatic ring_reset_edges(output int third);
    @(negedge ring_clk);
    #(1000);
    rst_ring_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #(1000);
    rst_ring_n = 1'b1;
    third = ring_cycle + 3;
  endtask

  // One core cycle of STRETCH_PS from edge first_edge + 1, then RECOVER_CYCLES at 80000/110 ps. Every later edge
  // is back on its place at 800 ps and the elastic buffers are back at their fill.
  task automatic stretch_core(input int first_edge);
    int origin;
    longint num;
    longint den;
    while (cycle < first_edge - 1)
      @(negedge core_clk);
    set_core_period(STRETCH_PS, 1, origin);
    if (origin != first_edge + 1)
      fail($sformatf("stretched cycle from edge %0d, planned from %0d", origin, first_edge + 1));
    @(negedge core_clk);
    set_core_period(GRADE_NUM, GRADE_DEN, origin);
    while (cycle < first_edge + RECOVER_CYCLES)
      @(negedge core_clk);
    rate_plan("write_hold", num, den);
    set_core_period(num, den, origin);
    if (origin != first_edge + 2 + RECOVER_CYCLES)
      fail($sformatf("core period restored on edge %0d", origin));
  endtask

  // Four core resets with APPLY_REQ high, each read on every fourth ring edge from a different offset.
  task automatic find_window_edges();
    int first;
    int last;
    int packets [4];
    logic [15:0] value;
    bit ack_fall [8];                         // APPLY_ACK on ring edges first to first + 7
    bit ack_rise [9];                         // and on edges last + 1 to last + 8
    bit ordered;
    hold_phase = ring_phase(next_arrival() + 4);
    for (int offset = 0; offset < 4; offset++) begin
      wait_ack(1'b1, "before a held window");
      first = edge_in_phase(next_arrival() + 4);
      last = edge_in_phase(first + 14);
      fork
        core_reset_edges(first, last);
        begin
          send_at(first + offset, 1, 1'b0, REG_STATUS, 16'h0000, packets[0]);
          send_at(first + offset + 4, 1, 1'b0, REG_STATUS, 16'h0000, packets[1]);
          send_at(last + 1 + offset, 1, 1'b0, REG_STATUS, 16'h0000, packets[2]);
          send_at(last + 5 + offset, 1, 1'b0, REG_STATUS, 16'h0000, packets[3]);
          ring_idle(1);
        end
      join
      for (int index = 0; index < 4; index++) begin
        ring_wait(packets[index], value);
        if (index < 2)
          ack_fall[offset + 4 * index] = value[0];
        else
          ack_rise[1 + offset + 4 * (index - 2)] = value[0];
      end
    end

    hold_open = 8;
    for (int index = 7; index >= 0; index--)
      if (!ack_fall[index])
        hold_open = index;
    hold_close = 9;
    for (int index = 8; index >= 1; index--)
      if (ack_rise[index])
        hold_close = index;
    ordered = 1'b1;
    for (int index = 0; index < 8; index++)
      if (ack_fall[index] != (index < hold_open))
        ordered = 1'b0;
    for (int index = 1; index < 9; index++)
      if (ack_rise[index] != (index >= hold_close))
        ordered = 1'b0;
    $display("NOTE load window: APPLY_ACK reads 0 from ring edge %0d after the core reset's edge and 1 from edge %0d after the release's edge",
             hold_open, hold_close);

    // the acknowledge needs two ring edges through its synchronizer, so the first ring cycle after the
    // core reset ends still finds the window open
    if (!ordered || hold_open < 1 || hold_open > 3 || hold_close < 2 || hold_close > 4) begin
      fail($sformatf("APPLY_ACK around a core reset: %p after the reset, %p after the release", ack_fall, ack_rise));
      hold_open = 2;
      hold_close = 2;
    end
  endtask

  task automatic test_write_hold();
    int first;
    int last;
    int third;
    int store_edge;
    int first_edge;
    logic [15:0] value;
    logic [15:0] old_value;
    logic [15:0] old_phase;
    logic [15:0] new_phase;

    // The test mostly runs after another one in the same simulation, so it starts its own watchdog.
    watchdog_end = $time + WATCHDOG_PS;
    if (!outputs_defined)
      bring_up(30);
    wait_running(600);
    wait_cycles(100);

    // test_ring leaves the output check off
    check_data = 1'b1;
    ring_write(REG_CONTROL, 16'h0004);
    wait_ack(1'b0, "start");
    check_status("start", STATUS_DROPPED, 16'h0000);

    // OUTSIDE THE WINDOW
    value = other_value(REG_GAIN, 16'h0155);
    ring_write(REG_GAIN, value);
    check_register(REG_GAIN, value, "GAIN written with APPLY_REQ low");
    check_status("field write with APPLY_REQ low", STATUS_DROPPED, 16'h0000);

    // With the core running, APPLY_ACK shows from ring edge s + 2 after the edge s that stores the request,
    // and a write back to back with the request has its byte 3 on edge s + 3, so it is stored.
    for (int gap = 0; gap < 2; gap++) begin
      store_edge = next_arrival() + 4;
      request_at(store_edge, gap == 0);
      expect_read(store_edge + 1 + gap, REG_STATUS, STATUS_DROPPED | STATUS_ACK, gap == 0 ? 16'h0000 : STATUS_ACK,
                  $sformatf("APPLY_ACK on ring edge s + %0d", 1 + gap));
      ring_idle(1);
      check_expected();
      ring_write(REG_CONTROL, 16'h0000);
      wait_ack(1'b0, "request with the core running");
    end
    value = other_value(REG_B_DELAY, 16'h0006);
    request_at(next_arrival() + 4, 1'b0);
    write_next(REG_B_DELAY, value);
    expect_next(REG_STATUS, STATUS_DROPPED, 16'h0000, "write back to back with the request");
    expect_next(REG_B_DELAY, 16'hFFFF, value, "B_DELAY written back to back with the request");
    ring_idle(1);
    check_expected();
    wait_ack(1'b1, "request with a write back to back");
    value = other_value(REG_A_DELAY, 16'h0003);
    ring_write(REG_A_DELAY, value);
    check_register(REG_A_DELAY, value, "A_DELAY written after APPLY_ACK");
    check_status("field write after APPLY_ACK", STATUS_DROPPED | STATUS_ACK, STATUS_ACK);
    ring_write(REG_CONTROL, 16'h0000);
    wait_ack(1'b0, "after the write outside the window");
    apply_config(1'b1);
    wait_cycles(150);

    // HELD BY A STRETCHED CORE CYCLE
    // The request's third core edge after ring edge s comes 24 ns late, so the synchronizer cannot show the
    // acknowledge before edge s + 4, and a write back to back with the request has its byte 3 on edge s + 3.
    // Both bands keep running and every output word is checked.
    old_value = ring_regs[REG_GAIN];
    store_edge = next_arrival() + 8;
    first_edge = edge_at_or_after(ring_time(store_edge));
    ack_low_from = store_edge;
    ack_low_to = store_edge + 4;
    fork
      stretch_core(first_edge);
      begin
        request_at(store_edge, 1'b0);
        write_next(REG_GAIN, other_value(REG_GAIN, 16'h0321));
        expect_next(REG_STATUS, STATUS_DROPPED, STATUS_DROPPED, "read after a write in the stretched cycle");
        ring_idle(1);
      end
    join
    check_expected();
    wait_ack(1'b1, "stretched cycle");
    check_register(REG_GAIN, old_value, "GAIN written in the stretched cycle");
    check_status("buffers after the stretched cycle", 16'h00F0, 16'h0000);
    ring_write(REG_CONTROL, 16'h0000);
    wait_ack(1'b0, "stretched cycle");

    // A second load takes the fields again, and the output shows that the core still has the old GAIN.
    apply_config(1'b0);
    wait_cycles(150);
    check_status("after the second load", STATUS_DROPPED, STATUS_DROPPED);

    // clear with APPLY_REQ low
    ring_write(REG_CONTROL, 16'h0004);
    check_register(REG_CONTROL, 16'h0000, "CONTROL after a clear");
    check_status("after a clear", STATUS_DROPPED, 16'h0000);

    // WINDOW EDGES
    raise_request(1'b0);
    find_window_edges();

    // the last edge before the window opens stores, the last edge on which it is open drops
    wait_ack(1'b1, "before the edge writes");
    old_value = ring_regs[REG_GAIN];
    new_phase = other_value(REG_NCO_PHASE, 16'h5A5A);
    first = edge_in_phase(next_arrival() + 6);
    last = edge_in_phase(first + 14);
    ack_low_from = first + hold_open;
    ack_low_to = last + hold_close;
    fork
      core_reset_edges(first, last);
      begin
        write_at(first + hold_open - 1, REG_NCO_PHASE, new_phase);
        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, 16'h0000, "write on the edge before the window opens");
        write_at(last + hold_close - 1, REG_GAIN, other_value(REG_GAIN, 16'h0246));
        expect_next(REG_STATUS, STATUS_DROPPED, STATUS_DROPPED, "write on the last edge of the window");
        ring_idle(1);
      end
    join
    check_expected();
    check_register(REG_NCO_PHASE, new_phase, "NCO_PHASE written on the edge before the window opens");
    check_register(REG_GAIN, old_value, "GAIN written on the last edge of the window");

    // A core reset leaves the flag. A field write in the first ring cycle after the reset ends is dropped.
    wait_ack(1'b1, "before the first-cycle write");
    old_value = ring_regs[REG_B_DELAY];
    first = edge_in_phase(next_arrival() + 4);
    last = edge_in_phase(first + 22);
    ack_low_from = first + hold_open;
    ack_low_to = last + hold_close;
    fork
      core_reset_edges(first, last);
      begin
        expect_read(first + 4, REG_STATUS, STATUS_DROPPED | STATUS_ACK, STATUS_DROPPED, "flag during a core reset");
        write_next(REG_CONTROL, 16'h0005);
        expect_next(REG_CONTROL, 16'hFFFF, 16'h0001, "CONTROL after a clear with APPLY_REQ");
        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, 16'h0000, "clear inside the window");
        write_at(last + 1, REG_B_DELAY, other_value(REG_B_DELAY, 16'h0005));
        expect_next(REG_STATUS, STATUS_DROPPED, STATUS_DROPPED, "write in the first ring cycle after a core reset");
        ring_idle(1);
      end
    join
    check_expected();
    check_register(REG_B_DELAY, old_value, "B_DELAY written in the first ring cycle after a core reset");

    // the first edge on which the window is open drops, the first edge after it closes stores
    wait_ack(1'b1, "before the second edge writes");
    ring_write(REG_CONTROL, 16'h0005);
    check_status("clear with APPLY_REQ high", STATUS_DROPPED | STATUS_ACK, STATUS_ACK);
    old_phase = ring_regs[REG_NCO_PHASE];
    value = other_value(REG_GAIN, 16'h0407);
    first = edge_in_phase(next_arrival() + 6);
    last = edge_in_phase(first + 22);
    ack_low_from = first + hold_open;
    ack_low_to = last + hold_close;
    fork
      core_reset_edges(first, last);
      begin
        write_at(first + hold_open, REG_NCO_PHASE, other_value(REG_NCO_PHASE, 16'h0F0F));
        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, STATUS_DROPPED, "write on the first edge of the window");
        write_next(REG_CONTROL, 16'h0005);
        expect_next(REG_CONTROL, 16'hFFFF, 16'h0001, "CONTROL after a clear inside the window");
        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, 16'h0000, "clear inside the window");
        write_at(last + hold_close, REG_GAIN, value);
        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, STATUS_ACK, "write on the first edge after the window");
        ring_idle(1);
      end
    join
    check_expected();
    check_register(REG_NCO_PHASE, old_phase, "NCO_PHASE written on the first edge of the window");
    check_register(REG_GAIN, value, "GAIN written on the first edge after the window");

    // OTHER WRITES INSIDE THE WINDOW
    // Addresses outside 0x002 to 0x019 store nothing new and set nothing, both ends of the field range are
    // dropped, and CONTROL is stored whatever it holds.
    wait_ack(1'b1, "before the window writes");
    old_value = ring_regs[REG_A_STEP_INT];
    old_phase = ring_regs[REG_NCO_PHASE];
    first = edge_in_phase(next_arrival() + 4);
    last = edge_in_phase(first + 140);
    ack_low_from = first + hold_open;
    ack_low_to = last + hold_close;
    fork
      core_reset_edges(first, last);
      begin
        expect_read(first + 4, REG_STATUS, STATUS_DROPPED | STATUS_ACK, 16'h0000, "window writes, start");
        write_next(REG_ID, 16'h1234);
        write_next(REG_UNUSED, 16'hFFFF);
        write_next(REG_STATUS, 16'hFFFF);
        expect_next(REG_STATUS, STATUS_DROPPED, 16'h0000, "writes to ID, 0x01A and STATUS inside the window");
        expect_next(REG_ID, 16'hFFFF, ID_VALUE, "ID after a write inside the window");
        expect_next(REG_UNUSED, 16'hFFFF, 16'h0000, "0x01A after a write inside the window");
        write_next(REG_A_STEP_INT, other_value(REG_A_STEP_INT, 16'h0006));
        expect_next(REG_STATUS, STATUS_DROPPED, STATUS_DROPPED, "A_STEP_INT written inside the window");
        expect_next(REG_A_STEP_INT, 16'hFFFF, old_value, "A_STEP_INT written inside the window");
        write_next(REG_CONTROL, 16'h0005);
        expect_next(REG_STATUS, STATUS_DROPPED, 16'h0000, "clear inside the window");
        write_next(REG_CONTROL, 16'h0003);
        expect_next(REG_CONTROL, 16'hFFFF, 16'h0003, "SNAP_REQ set inside the window");
        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, 16'h0000, "SNAP_REQ set inside the window");
        write_next(REG_NCO_PHASE, other_value(REG_NCO_PHASE, 16'hC003));
        expect_next(REG_STATUS, STATUS_DROPPED, STATUS_DROPPED, "NCO_PHASE written inside the window");
        expect_next(REG_NCO_PHASE, 16'hFFFF, old_phase, "NCO_PHASE written inside the window");
        write_next(REG_CONTROL, 16'h0001);
        expect_next(REG_CONTROL, 16'hFFFF, 16'h0001, "SNAP_REQ cleared inside the window");
        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, STATUS_DROPPED, "SNAP_REQ cleared inside the window");
        write_next(REG_CONTROL, 16'h0005);
        write_next(REG_CONTROL, 16'h0000);
        expect_next(REG_CONTROL, 16'hFFFF, 16'h0000, "APPLY_REQ cleared inside the window");
        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, 16'h0000, "APPLY_REQ cleared inside the window");
        value = other_value(REG_GAIN, 16'h0099);
        write_next(REG_GAIN, value);
        expect_next(REG_STATUS, STATUS_DROPPED, 16'h0000, "GAIN written after APPLY_REQ is cleared");
        expect_next(REG_GAIN, 16'hFFFF, value, "GAIN written after APPLY_REQ is cleared");
        write_next(REG_CONTROL, 16'h0001);
        write_next(REG_A_START_FRAC, other_value(REG_A_START_FRAC, 16'h8001));
        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, STATUS_DROPPED, "APPLY_REQ raised again inside the window");
        ring_idle(1);
        if (ring_cycle >= last)
          fail("window writes ran past the end of the core reset");
      end
    join
    check_expected();

    // RING RESET WITH THE REQUEST ACKNOWLEDGED
    wait_ack(1'b1, "before the first ring reset");
    check_status("before the first ring reset", STATUS_DROPPED, STATUS_DROPPED);
    ring_reset_edges(third);
    expect_read(third + 1, REG_STATUS, STATUS_DROPPED, 16'h0000, "STATUS in the first ring cycle after a ring reset");
    expect_next(REG_CONTROL, 16'hFFFF, 16'h0000, "CONTROL after a ring reset");
    ring_idle(1);
    check_expected();
    wait_ack(1'b0, "after the first ring reset");

    // CORE RESET BEFORE THE ACKNOWLEDGE
    // The reset comes 1 ns after the ring edge that stores APPLY_REQ, within the three core cycles that the
    // core takes to answer, so the acknowledge never rises before the reset load.
    old_value = ring_regs[REG_A_DELAY];
    store_edge = next_arrival() + 6;
    last = edge_in_phase(store_edge + 20);
    ack_low_from = store_edge;
    ack_low_to = last + hold_close;
    fork
      begin
        #(ring_time(store_edge) + 1000 - $time);
        core_reset_assert();
        #(ring_time(last) + HOLD_OFFSET - $time);
        core_reset_release();
      end
      begin
        write_at(store_edge - 1, REG_CONTROL, 16'h0001);
        write_next(REG_A_DELAY, other_value(REG_A_DELAY, 16'h0011));
        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, STATUS_DROPPED, "write before the acknowledge");
        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, STATUS_DROPPED, "write before the acknowledge, later");
        ring_idle(1);
      end
    join
    check_expected();
    wait_ack(1'b1, "reset load with the request");
    check_register(REG_A_DELAY, old_value, "A_DELAY written before the acknowledge");

    // RING RESET, FIRST WRITE AFTER IT
    ring_reset_edges(third);
    value = other_value(REG_B_DELAY, 16'h0009);
    write_at(third + 3, REG_B_DELAY, value);
    expect_next(REG_STATUS, STATUS_DROPPED, 16'h0000, "STATUS after the second ring reset");
    expect_next(REG_B_DELAY, 16'hFFFF, value, "B_DELAY in the first ring cycle after a ring reset");
    expect_next(REG_CONTROL, 16'hFFFF, 16'h0000, "CONTROL after the second ring reset");
    ring_idle(1);
    check_expected();
    wait_ack(1'b0, "after the second ring reset");

    // RING RESET INSIDE A HELD WINDOW
    // The ring reset clears APPLY_REQ while the core is still in reset, and the first write after it is stored.
    raise_request(1'b1);
    first = edge_in_phase(next_arrival() + 4);
    last = edge_in_phase(first + 40);
    ack_low_from = first + hold_open;
    ack_low_to = last + hold_close;
    fork
      core_reset_edges(first, last);
      begin
        write_at(first + 6, REG_NCO_PHASE, other_value(REG_NCO_PHASE, 16'h1111));
        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, STATUS_DROPPED, "write before a ring reset in the window");
        ring_idle(1);
        check_expected();
        ring_reset_edges(third);
        value = other_value(REG_GAIN, 16'h0111);
        write_at(third + 3, REG_GAIN, value);
        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, 16'h0000, "STATUS after a ring reset in the window");
        expect_next(REG_CONTROL, 16'hFFFF, 16'h0000, "CONTROL after a ring reset in the window");
        expect_next(REG_GAIN, 16'hFFFF, value, "GAIN written after a ring reset in the window");
        ring_idle(1);
      end
    join
    check_expected();

    // END
    wait_running(800);
    wait_cycles(200);
    check_status("end", STATUS_DROPPED | STATUS_ACK, 16'h0000);
  endtask

  // LOAD WINDOW EDGES
  // Short core resets sweep length and phase against ring_clk, with APPLY_REQ and APPLY_ACK both 1 before each.
  // Every reset is asserted 200 ps or more from a core edge, at 800 ps and on the phase of hold_phase.
  localparam longint RESET_LENGTH [5] = '{800, 10000, 20000, 30000, 40000};
  localparam longint RESET_OFFSET [3] = '{2300, 6300, 8300};
  localparam longint COVERED_LENGTH = 30000;  // shortest core reset that the window covers
  localparam longint SLOW_PERIOD = 400000;    // core period that keeps an old acknowledge through a ring reset

  task automatic core_reset_pulse(input int first, input longint offset, input longint length);
    if ($time > ring_time(first) + offset) begin
      fail($sformatf("core reset after ring edge %0d planned too late", first));
      return;
    end
    #(ring_time(first) + offset - $time);
    core_reset_assert();
    #(length);
    core_reset_release();
  endtask

  // The output is compared first against the written GAIN, then against the old one.
  task automatic observe_load(input logic [15:0] old_gain, input logic [15:0] new_gain, output string seen);
    logic [15:0] guess [2];
    guess[0] = new_gain;
    guess[1] = old_gain;
    seen = "torn";
    trial_output = 1'b1;
    wait_running(800);
    wait_cycles(60);
    for (int index = 0; index < 2 && seen == "torn"; index++) begin
      core_cfg[REG_GAIN] = guess[index];
      wait_cycles(latency + 8);
      trial_compared = 0;
      trial_mismatches = 0;
      wait_cycles(48);
      if (trial_compared == 0)
        fail("no output words to show the loaded GAIN");
      else if (trial_mismatches == 0)
        seen = (index == 0) ? "new" : "old";
    end
    trial_output = 1'b0;

    // Neither whole value fits, so the output stays unchecked up to the next core reset.
    if (seen == "torn")
      skip_range(cycle, MAX_EDGES - 1);
  endtask

  task automatic sweep_short_resets();
    int first;
    int release_edge;                         // first ring edge after rst_core_n rises
    int write_edge;
    int packets [2];
    logic [15:0] value;
    bit ack_seen [2];
    bit dropped;
    logic [15:0] old_gain;
    logic [15:0] new_gain;
    longint offset;
    longint length;
    string seen;
    string outcome;

    foreach (RESET_LENGTH[length_index])
      foreach (RESET_OFFSET[offset_index])
        for (int step = 0; step < 2; step++) begin
          length = RESET_LENGTH[length_index];
          offset = RESET_OFFSET[offset_index];
          watchdog_end = $time + WATCHDOG_PS;

          // APPLY_ACK on the write's edge and four edges later
          wait_ack(1'b1, "before a short reset");
          first = edge_in_phase(next_arrival() + 4);
          release_edge = first + int'((offset + length) / RING_PERIOD) + 1;
          write_edge = release_edge - 2 + step;
          fork
            core_reset_pulse(first, offset, length);
            begin
              send_at(write_edge, 1, 1'b0, REG_STATUS, 16'h0000, packets[0]);
              send_at(write_edge + 4, 1, 1'b0, REG_STATUS, 16'h0000, packets[1]);
              ring_idle(1);
            end
          join
          for (int index = 0; index < 2; index++) begin
            ring_wait(packets[index], value);
            ack_seen[index] = value[0];
          end

          // The same reset again, with a GAIN write whose byte 3 comes on that edge. The model drops the
          // write exactly when the read above found APPLY_ACK = 0.
          wait_ack(1'b1, "before a short reset with a write");
          first = edge_in_phase(next_arrival() + 4);
          release_edge = first + int'((offset + length) / RING_PERIOD) + 1;
          write_edge = release_edge - 2 + step;
          dropped = !ack_seen[0];
          old_gain = ring_regs[REG_GAIN];
          new_gain = other_value(REG_GAIN, 16'h0123);
          ack_low_from = dropped ? write_edge : 0;
          ack_low_to = dropped ? write_edge + 1 : 0;
          trial_output = 1'b1;
          fork
            core_reset_pulse(first, offset, length);
            begin
              write_at(write_edge, REG_GAIN, new_gain);
              expect_next(REG_STATUS, STATUS_DROPPED, dropped ? STATUS_DROPPED : 16'h0000, "flag after a write near a short reset's end");
              expect_next(REG_GAIN, 16'hFFFF, dropped ? old_gain : new_gain, "GAIN written near a short reset's end");
              ring_idle(1);
            end
          join
          check_expected();
          seen = "old";
          if (dropped) begin
            trial_output = 1'b0;
            ring_write(REG_CONTROL, 16'h0005);
          end else begin
            observe_load(old_gain, new_gain, seen);
          end
          outcome = dropped ? "dropped" : "stored";
          $display("NOTE core reset of %0d ps from %0d ps after a ring edge: APPLY_ACK %b on edge r%0d and %b on edge r+%0d, GAIN write %s, core holds the %s GAIN",
                   length, offset, ack_seen[0], step - 2, ack_seen[1], step + 2, outcome, seen);

          // a covered reset drops a write on the last edge before its release, and loads an earlier one whole
          if (length >= COVERED_LENGTH && step == 1 && !dropped)
            fail($sformatf("core reset of %0d ps: write on the last ring edge before the release stored", length));
          if (length >= COVERED_LENGTH && !dropped && seen != "new")
            fail($sformatf("core reset of %0d ps: write stored before the release, core holds the %s GAIN", length, seen));
        end
    ack_low_from = 0;
    ack_low_to = 0;
  endtask

  // The core runs so slowly that its acknowledge outlives a ring reset, and the new request after the reset is
  // set against it. The core clock is slowed, not stopped, because the bench places every core edge ahead.
  task automatic stale_acknowledge();
    int origin;
    int slow_edge;
    int third;
    int first;
    int last;
    longint num;
    longint den;
    logic [15:0] status;
    logic [15:0] old_gain;
    logic [15:0] new_gain;

    raise_request(1'b1);
    check_status("before the slowed core", STATUS_DROPPED | STATUS_ACK, STATUS_ACK);

    // The elastic buffers cannot follow the slow core. The output is unchecked until the core reset below.
    skip_range(cycle, MAX_EDGES - 1);
    set_core_period(SLOW_PERIOD, 1, origin);
    while (edge_at_or_before($time) < origin)
      @(posedge core_clk);
    slow_edge = edge_at_or_before($time);

    // RING RESET UNDER THE OLD ACKNOWLEDGE
    // All of this comes before the next core edge, so the core never samples APPLY_REQ = 0.
    ring_reset_edges(third);
    new_gain = other_value(REG_GAIN, 16'h0314);
    ack_low_from = 0;
    ack_low_to = 0;
    expect_read(third + 1, REG_STATUS, STATUS_DROPPED | STATUS_ACK, STATUS_ACK, "stale APPLY_ACK after a ring reset");
    expect_next(REG_CONTROL, 16'hFFFF, 16'h0000, "CONTROL after a ring reset with the core slowed");
    write_next(REG_CONTROL, 16'h0001);
    write_next(REG_GAIN, new_gain);
    expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, STATUS_ACK, "write under a stale APPLY_ACK");
    expect_next(REG_GAIN, 16'hFFFF, new_gain, "GAIN written under a stale APPLY_ACK");
    ring_idle(1);
    if ($time >= edge_time(slow_edge + 1))
      fail("ring reset sequence ran past the slow core edge");
    check_expected();

    // RESUME
    rate_plan("write_hold", num, den);
    set_core_period(num, den, origin);
    while (cycle < origin + 20)
      @(posedge core_clk);
    read_status(status);
    $display("NOTE stale acknowledge: APPLY_ACK reads %b with the core running again and APPLY_REQ never seen low", status[0]);

    // DOCUMENTED ORDER
    // Clear the request, wait for APPLY_ACK = 0, request again, then hold the window with a core reset.
    ring_write(REG_CONTROL, 16'h0000);
    wait_ack(1'b0, "request cleared after the stale acknowledge");
    raise_request(1'b1);
    old_gain = ring_regs[REG_GAIN];
    first = next_arrival() + 4;
    last = first + 20;
    ack_low_from = first + 3;
    ack_low_to = last + 1;
    fork
      begin
        #(ring_time(first) + 2300 - $time);
        @(negedge core_clk);
        core_reset_assert();
        #(ring_time(last) - $time);
        @(negedge core_clk);
        core_reset_release();
      end
      begin
        write_at(first + 8, REG_GAIN, other_value(REG_GAIN, 16'h0271));
        expect_next(REG_STATUS, STATUS_DROPPED | STATUS_ACK, STATUS_DROPPED, "write in a window opened in the documented order");
        expect_next(REG_GAIN, 16'hFFFF, old_gain, "GAIN written in a window opened in the documented order");
        ring_idle(1);
      end
    join
    check_expected();
    wait_ack(1'b1, "reset load after the documented order");
    ring_write(REG_CONTROL, 16'h0004);
    wait_ack(1'b0, "end of the stale acknowledge");
    check_status("end of the stale acknowledge", STATUS_DROPPED | STATUS_ACK, 16'h0000);
    ack_low_from = 0;
    ack_low_to = 0;
  endtask

  task automatic test_write_hold_edges();
    int checked;
    watchdog_end = $time + WATCHDOG_PS;
    if (!outputs_defined)
      bring_up(30);
    wait_running(600);
    wait_cycles(100);
    hold_phase = ring_phase(next_arrival() + 4);

    // test_ring leaves the output check off
    check_data = 1'b1;

    // SHORT CORE RESETS
    ring_write(REG_CONTROL, 16'h0004);
    wait_ack(1'b0, "edges start");
    raise_request(1'b1);
    wait_cycles(200);
    sweep_short_resets();
    wait_ack(1'b1, "after the short resets");
    ring_write(REG_CONTROL, 16'h0004);
    wait_ack(1'b0, "after the short resets");
    apply_config(1'b1);
    wait_running(800);
    wait_cycles(200);

    // STALE ACKNOWLEDGE
    watchdog_end = $time + WATCHDOG_PS;
    stale_acknowledge();

    // END
    checked = compared_count;
    wait_running(800);
    wait_cycles(300);
    if (compared_count - checked < 100)
      fail($sformatf("%0d output words checked after the stale acknowledge", compared_count - checked));
    check_status("edges end", STATUS_DROPPED | STATUS_ACK, 16'h0000);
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
  task automatic test_delay(input bit grade = 1'b0);
    int settings [7] = '{0, 1, 62, 63, 64, 100, 20};
    start_rates(grade);
    bring_up(30);
    wait_running(600);
    wait_cycles(150);
    foreach (settings[index]) begin
      ring_write(REG_A_DELAY, 16'(settings[index]));
      ring_write(REG_B_DELAY, 16'(settings[(index + 3) % 7]));
      apply_config(1'b1);
      wait_cycles(220);
    end
    ring_write(REG_B_DELAY, 16'(DELAY_DEPTH));
    ring_write(REG_A_DELAY, 16'(DELAY_DEPTH));
    apply_config(1'b1);
    wait_cycles(250);

    // core reset with band A the full depth behind band B: words and markers from before the reset must
    // not come out of band A's delay once the bands restart
    ring_write(REG_B_DELAY, 16'd0);
    apply_config(1'b1);
    wait_cycles(150);
    core_reset_assert();
    #(core_cycles_ps($time, 2) + 130);
    core_reset_release();
    wait_start_marker(700);
    wait_cycles(200);
  endtask

  // SNAPSHOT
  task automatic test_snapshot(input bit grade = 1'b0);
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
    start_rates(grade);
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
  task automatic test_resets(input int delay = 0, input string label = "");
    int spread;
    int lowest;
    int highest;
    int released;
    start_rates(1'b0);
    ring_write(REG_TB_RELEASE, 16'd40);
    if (delay != 0) begin
      ring_write(REG_A_DELAY, 16'(delay));
      ring_write(REG_B_DELAY, 16'(delay));
    end
    bring_up(30);
    wait_start_marker(700 + delay);
    $display("START 0: first release, marker latency %0d core cycles", marker_latencies[$]);
    for (int index = 0; index < 8; index++) begin
      if (timebase_count(cycle) > 75)
        wait_counter(0);
      wait_counter(76 + index % 4);
      #(100 * index);
      core_reset_assert();
      shift_fclk(0, (index % 2 == 0) ? 70 : -90);
      shift_fclk(1, (index % 3 == 0) ? -60 : 50);
      #(core_cycles_ps($time, index % 5) + 250);
      core_reset_release();
      released = cycle;
      wait_start_marker(400 + delay);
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
    $display("FIGURE %smarker_latency_spread_cycles %0d", label, spread);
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
    if (value !== ID_VALUE)
      fail($sformatf("ID %h after ring reset", value));
  endtask

  task automatic test_domain_resets(input bit grade = 1'b0);
    logic [15:0] value;
    start_rates(grade);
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
    if (grade)
      write_grade_config();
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
    if (grade)
      write_grade_config();

    // core reset reloads what the ring holds, sync on the third edge
    ring_write(REG_GAIN, 16'd1234);
    wait_counter(80);
    core_reset_assert();
    wait_cycles(5);
    wait_counter(sync_period - 3);
    #(core_cycles_ps($time, 1) / 2);
    core_reset_release();
    wait_running(400);
    wait_cycles(300);

    // core reset shorter than a cycle, on the edge of the next out_marker
    wait_marker(2 * sync_period);
    wait_cycles(sync_period - 1);
    #(core_cycles_ps($time, 1) / 4);
    core_reset_assert();
    #(core_cycles_ps($time, 5) / 8);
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

  // RELEASE POINT LATE IN A LONG TIMEBASE PERIOD
  // The sync comes once in ten 80 ns periods (nine at the grade, so that TB_PERIOD fits its 10 bits) and
  // the marked words 60 ns and 64 ns after it. A release early in the period makes both bands wait most of
  // a period, hundreds of words, with nothing read.
  localparam int WAIT_PERIODS = 10;
  localparam int WAIT_PERIODS_GRADE = 9;
  localparam longint WAIT_MARKER_PS [2] = '{60000, 64000};
  localparam int WAIT_LATE_RELEASE = 45;
  localparam int WAIT_RELEASE_AFTER_ARM = 55;   // band A then starts 25 to 27 words after its marked word
  localparam int WAIT_WORDS = 48;               // a wait that wraps a 6-bit count of written words
  localparam int START_FILL_LIMIT = 31;        // words in the buffer at a start, from the marked word on
  localparam longint STATUS_AGE_PS = 100000;    // a read returns a value up to about 90 ns old

  // Words written after the band's marked word, up to its start edge
  function automatic int words_waited(input int band);
    longint word;
    word = start_word[band];
    while (word < words_sent[band] && cap_time[band][(word + 1) % MAX_WORDS] < edge_time(start_edge[band]))
      word++;
    return int'(word - start_word[band]);
  endfunction

  // Core reset with a new release point, released 10 cycles before a sync, until both bands have taken
  // their marked words. The forwarded clocks must run before the reset ends, because a marked word on
  // the first edge after a stopped clock starts again is not taken.
  task automatic release_wait_restart(input int release_point);
    int waited;
    ring_write(REG_TB_RELEASE, 16'(release_point));
    if (rst_core_n === 1'b1) begin
      wait_counter(sync_period - 35);
      core_reset_assert();
    end
    while (words_sent[0] < marker_origin[0] || words_sent[1] < marker_origin[1])
      wait_cycles(1);
    bring_up(sync_period - 10);
    waited = 0;
    while ((band_state[0] < BAND_SCHEDULED || band_state[1] < BAND_SCHEDULED) && waited < 2 * sync_period) begin
      wait_cycles(1);
      waited++;
    end
    if (band_state[0] < BAND_SCHEDULED || band_state[1] < BAND_SCHEDULED)
      fail($sformatf("release %0d: no marked word taken within two periods", release_point));
  endtask

  task automatic wait_both_started(input int cycles_after);
    int last;
    last = (start_edge[0] > start_edge[1]) ? start_edge[0] : start_edge[1];
    while (cycle < last + cycles_after)
      wait_cycles(1);
  endtask

  task automatic test_release_wait(input bit grade = 1'b0);
    logic [11:0] addresses [$];
    logic [15:0] values [$];
    int long_period;
    int release_point;
    int arm_counts [2];
    int waited [2];
    int compared_before;
    bit read_late;
    logic [15:0] status;

    start_rates(grade);
    check_data = 1'b0;
    long_period = grade ? WAIT_PERIODS_GRADE * GRADE_PERIOD : WAIT_PERIODS * SYNC_PERIOD;
    sync_period = long_period;
    rephase_fclk(0, 80000, 44, 44, WAIT_MARKER_PS[0]);
    rephase_fclk(1, 80000, 41, 41, WAIT_MARKER_PS[1]);
    ring_write(REG_TB_PERIOD, 16'(long_period));

    // LATE RELEASE
    // Read while both bands wait, once 48 words and the read's age have passed since the later marked
    // word. OVERFLOW_x must be set and stay set after the start, and UNDERFLOW_x clear while waiting.
    release_wait_restart(WAIT_LATE_RELEASE);
    while (words_sent[0] < start_word[0] + WAIT_WORDS || words_sent[1] < start_word[1] + WAIT_WORDS)
      wait_cycles(1);
    #(STATUS_AGE_PS);
    addresses = {REG_STATUS, REG_ARM_COUNT_A, REG_ARM_COUNT_A + 12'd1};
    ring_read_burst(addresses, values);
    read_late = cycle >= start_edge[0] || cycle >= start_edge[1];
    status = values[0];
    arm_counts[0] = int'(values[1]);
    arm_counts[1] = int'(values[2]);
    $display("NOTE release %0d of %0d, waiting: STATUS %h, ARM_COUNT_A %0d, ARM_COUNT_B %0d",
             WAIT_LATE_RELEASE, long_period, status, arm_counts[0], arm_counts[1]);
    if (read_late)
      fail("late release: STATUS read after a band had started");
    if ((status & 16'h0CFC) !== 16'h0030)
      fail($sformatf("late release, waiting: STATUS %h, expected 0030 under mask 0CFC", status));

    wait_both_started(200);
    for (int band = 0; band < 2; band++)
      waited[band] = words_waited(band);
    read_status(status);
    $display("NOTE release %0d of %0d, started after %0d and %0d words: STATUS %h",
             WAIT_LATE_RELEASE, long_period, waited[0], waited[1], status);
    if (waited[0] < WAIT_WORDS || waited[1] < WAIT_WORDS)
      fail($sformatf("late release: bands waited %0d and %0d words, fewer than %0d", waited[0], waited[1], WAIT_WORDS));
    if ((status & 16'h0C3C) !== 16'h003C)
      fail($sformatf("late release, started: STATUS %h, expected 003C under mask 0C3C", status));

    // RELEASE IN RANGE
    // The same period with the release 55 counts after the later arming count, past the 15 to 40 that the
    // integration note suggests but with fewer than 31 words in each buffer at the start. Neither flag may
    // be set, so a flag raised early in the wait fails here. The words of the core reset's restart are
    // compared with the model again.
    release_point = ((arm_counts[0] > arm_counts[1]) ? arm_counts[0] : arm_counts[1]) + WAIT_RELEASE_AFTER_ARM;
    release_wait_restart(release_point);
    check_data = 1'b1;
    compared_before = compared_count;
    wait_both_started(long_period);
    if (compared_count == compared_before)
      fail("release in range: no output word compared");
    for (int band = 0; band < 2; band++)
      waited[band] = words_waited(band);
    read_status(status);
    $display("NOTE release %0d of %0d, started after %0d and %0d words: STATUS %h",
             release_point, long_period, waited[0], waited[1], status);
    if (waited[0] + 1 >= START_FILL_LIMIT || waited[1] + 1 >= START_FILL_LIMIT)
      fail($sformatf("release in range: bands started with %0d and %0d words in the buffer", waited[0] + 1, waited[1] + 1));
    if ((status & 16'h0CFC) !== 16'h000C)
      fail($sformatf("release in range: STATUS %h, expected 000C under mask 0CFC", status));

    // the bench's own timebase for the tests that follow
    start_rates(grade);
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
    start_rates(1'b0);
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

  // OUTPUT CLIP FLAG
  localparam real CLIP_TONE_BELOW = 423.25;  // tone level of both bands that peaks at 2047
  localparam real CLIP_OFFSET_BELOW = -108.65; // band A offset that takes the trough to -2048

  // At the grade's rates, band A's offset and tone and band B's tone that peak at 2047, and the
  // band A offset that then takes the trough to -2048.
  localparam real CLIP_GRADE_OFFSET = 171.7;
  localparam real CLIP_GRADE_TONE_A = 150.0;
  localparam real CLIP_GRADE_TONE_B = 450.75;
  localparam real CLIP_GRADE_OFFSET_BELOW = -347.75;

  task automatic check_clip(input string label, input bit expected);
    logic [15:0] status;
    read_status(status);
    $display("NOTE %s: OUT_CLIP %b", label, status[13]);
    if (status[13] !== expected)
      fail($sformatf("%s: OUT_CLIP %b, expected %b", label, status[13], expected));
  endtask

  // reference over the words that reach the pins in a range of cycles
  function automatic int ref_clips(input int first, input int last, input bit idle);
    int count;
    count = 0;
    for (int t = first - latency; t <= last - latency; t++)
      if (t >= 0 && t < MAX_EDGES && (idle ? ref_idle_clip[t] : ref_clip[t]))
        count++;
    return count;
  endfunction

  function automatic int ref_high_in(input int first, input int last);
    int high;
    high = 0;
    for (int t = first - latency; t <= last - latency; t++)
      if (t >= 0 && t < MAX_EDGES && ref_high[t] > high)
        high = ref_high[t];
    return high;
  endfunction

  function automatic int ref_low_in(input int first, input int last);
    int low;
    low = 0;
    for (int t = first - latency; t <= last - latency; t++)
      if (t >= 0 && t < MAX_EDGES && ref_low[t] < low)
        low = ref_low[t];
    return low;
  endfunction

  // One band alone, its delay switched between two settings from cycle switch_edge on. Band B goes through
  // the mixer with the NCO at rest (step and phase 0), so that each of its samples is scaled by the gain only.
  function automatic longint band_sum(input int band, input int t, input int sample, input int switch_edge,
                                      input int delay_old, input int delay_new);
    longint sum;
    longint value;
    int n;
    int source;
    sum = 0;
    for (int tap = 0; tap < 11; tap++) begin
      n = 4 * t + sample - tap;
      source = (n >>> 2) - ((n >>> 2) < switch_edge ? delay_old : delay_new);
      if (n >= 0 && source >= model_floor && source >= 0 && res_valid[band][source]) begin
        value = res_y[band][source][n & 3];
        if (band == 0) begin
          sum += longint'(XOVER_TAPS[tap]) * value;
        end else begin
          value = mix_sample(int'(value), gain_at[n >>> 2], 24'h000000);
          sum -= longint'(XOVER_TAPS[tap]) * value;
          if (tap == 5)
            sum += 32768 * value;
        end
      end
    end
    return sum;
  endfunction

  function automatic bit band_valid(input int band, input int t, input int switch_edge, input int delay_old, input int delay_new);
    int source;
    source = t - (t < switch_edge ? delay_old : delay_new);
    return source >= model_floor && source >= 0 && res_valid[band][source];
  endfunction

  function automatic bit band_a_clips(input int t, input int switch_edge, input int delay_old, input int delay_new);
    longint rounded;
    if (!band_valid(0, t, switch_edge, delay_old, delay_new))
      return 1'b0;
    for (int sample = 0; sample < 4; sample++) begin
      rounded = (band_sum(0, t, sample, switch_edge, delay_old, delay_new) + 65536) >>> 17;
      if (rounded > 2047 || rounded < -2048)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit band_matches(input int band, input int t, input int switch_edge, input int delay_old, input int delay_new);
    logic [47:0] data;
    bit valid;
    valid = band_valid(band, t, switch_edge, delay_old, delay_new);
    data = '0;
    if (valid)
      for (int sample = 0; sample < 4; sample++)
        data[12 * sample +: 12] = 12'(saturate((band_sum(band, t, sample, switch_edge, delay_old, delay_new) + 65536) >>> 17, 12));
    return port_valid[t + latency] === valid && port_data[t + latency] === data;
  endfunction

  // The load cycle is seen at the pins as the first word taken through the new delay. Every switch
  // cycle in the window is tried, and exactly one must explain all the words around it.
  function automatic int find_switch(input int band, input int first, input int last, input int delay_old, input int delay_new);
    int found;
    bit all_match;
    found = -1;
    for (int switch_edge = first; switch_edge <= last; switch_edge++) begin
      all_match = 1'b1;
      for (int t = first - 4; t <= last + 4; t++)
        if (!band_matches(band, t, switch_edge, delay_old, delay_new))
          all_match = 1'b0;
      if (all_match && found >= 0)
        return -2;
      if (all_match)
        found = switch_edge;
    end
    return found;
  endfunction

  task automatic test_out_clip(input bit grade = 1'b0);
    logic [15:0] value;
    int mark;
    int packet;
    int late_packet;
    int switch_edge;
    int predicted;
    int load_offset;
    int parity;
    int idle;
    int last_clip;
    longint sample_index;
    longint step_word;
    real offset_a;
    real tone_a;
    real tone_b;
    real offset_below;
    real full_offset_a;
    real full_tone_a;
    int ring_phases;

    // LEVELS AND PHASES OF THE RATE
    // At the grade the crossover passes 1.4 GHz at 0.73 and 1.6 GHz at 0.45 (0.61 each at 5.0 GS/s),
    // so two equal tones stay inside the limits even at full scale, and band A adds an offset. The
    // ring and core edges repeat every two ring cycles at 800 ps and every four at the grade's period.
    if (grade) begin
      offset_a = CLIP_GRADE_OFFSET;
      tone_a = CLIP_GRADE_TONE_A;
      tone_b = CLIP_GRADE_TONE_B;
      offset_below = CLIP_GRADE_OFFSET_BELOW;
      full_offset_a = CLIP_GRADE_OFFSET;
      full_tone_a = CLIP_GRADE_TONE_A;
      ring_phases = 4;
      start_rates(1'b1);
    end else begin
      offset_a = 0.0;
      tone_a = CLIP_TONE_BELOW;
      tone_b = CLIP_TONE_BELOW;
      offset_below = CLIP_OFFSET_BELOW;
      full_offset_a = 0.0;
      full_tone_a = 511.0;
      ring_phases = 2;
    end

    // BAND A ALONE
    // Band B is held in reset, so band A's stop leaves no valid word.
    set_level(0, 0.0, 0.0, 1);
    set_level(1, 0.0, 0.0, 1);
    band_reset_assert(1);
    if (outputs_defined) begin
      wait_counter(70);
      core_reset_assert();
      wait_cycles(4);
      core_reset_release();
    end else begin
      bring_up(30);
    end
    wait_running(600);
    wait_cycles(50);
    check_clip("band A at zero", 1'b0);

    // DC -511 rounds to -2045 and -512 to -2049; ramps keep the filters from overshooting
    mark = cycle;
    set_level(0, -511.0, 0.0, 48);
    wait_cycles(400);
    check_clip("band A at -511", 1'b0);
    if (ref_clips(mark, cycle, 1'b0) != 0 || ref_low_in(mark, cycle) > -2040)
      fail($sformatf("stimulus: band A at -511 reaches %0d", ref_low_in(mark, cycle)));

    // the filter tail after a stop reaches 1.08 times the level, in cycles with out_valid low
    mark = cycle;
    band_reset_assert(0);
    wait_cycles(100);
    read_status(value);
    $display("NOTE band A stopped at -511: STATUS %h", value);
    if (value[13:12] !== 2'b00)
      fail($sformatf("band A stopped at -511: OUT_CLIP %b, OUT_VALID %b, expected 0 0", value[13], value[12]));
    if (ref_clips(mark, cycle, 1'b1) == 0)
      fail("stimulus: no sum beyond the limits while out_valid is low");
    set_level(0, 0.0, 0.0, 1);
    band_reset_release_at_edge(0, 3);
    wait_running(600);
    wait_cycles(50);

    mark = cycle;
    set_level(0, -512.0, 0.0, 48);
    wait_cycles(400);
    check_clip("band A at -512", 1'b1);
    if (ref_clips(mark, cycle, 1'b0) == 0)
      fail("stimulus: band A at -512 does not clip");

    // later clean traffic leaves the flag set, and a load clears it
    set_level(0, -400.0, 0.0, 48);
    wait_cycles(200);
    mark = cycle;
    wait_cycles(200);
    check_clip("band A back at -400", 1'b1);
    if (ref_clips(mark, cycle, 1'b0) != 0)
      fail("stimulus: band A at -400 clips");
    apply_config(1'b0);
    check_clip("after a load", 1'b0);

    // BOTH BANDS NEAR THE CROSSOVER
    // 1.4 GHz on band A and 1.6 GHz on band B, each about 0.6 through its filter, so that the sum
    // of two full-scale tones goes past the output range.
    set_level(0, 0.0, 0.0, 48);
    band_reset_release_at_edge(1, 3);
    wait_cycles(300);
    // the lower levels reach 2047 and then -2048 exactly, which are not limited
    mark = cycle;
    set_level(0, offset_a, tone_a, 64);
    set_level(1, 0.0, tone_b, 64);
    wait_cycles(550);
    $display("NOTE both bands at the lower level: %0d to %0d", ref_low_in(mark, cycle), ref_high_in(mark, cycle));
    if (ref_clips(mark, cycle, 1'b0) != 0 || ref_high_in(mark, cycle) != 2047)
      fail($sformatf("stimulus: both bands at the lower level peak at %0d", ref_high_in(mark, cycle)));
    mark = cycle;
    set_level(0, offset_below, tone_a, 32);
    wait_cycles(300);
    check_clip("both bands at the lower level", 1'b0);
    $display("NOTE band A offset to %0.0f: %0d to %0d", offset_below, ref_low_in(mark, cycle), ref_high_in(mark, cycle));
    if (ref_clips(mark, cycle, 1'b0) != 0 || ref_low_in(mark, cycle) != -2048)
      fail($sformatf("stimulus: band A offset to %0.0f reaches %0d", offset_below, ref_low_in(mark, cycle)));
    mark = cycle;
    set_level(0, full_offset_a, full_tone_a, 16);
    set_level(1, 0.0, 511.0, 16);
    wait_cycles(300);
    check_clip("both bands at full scale", 1'b1);
    if (ref_clips(mark, cycle, 1'b0) == 0)
      fail("stimulus: both bands at full scale do not clip");

    // CLIP AND LOAD IN ONE CYCLE
    // Band A alone at -512 with its delay going from 64 to 0 at the load: the words before the
    // load come from the clipping level 64 cycles back and those from the load on from a zero
    // level, so the last clipped word is the one of the load cycle. The load cycle is taken from
    // the pins (the first word through the new delay). A first load, from 0 to 64 during a ramp,
    // gives the cycles from the ring edge that takes the CONTROL write to the load; the ring and
    // core edges repeat, so the second load is placed on the same ring phase.
    band_reset_assert(1);
    set_level(0, -300.0, 0.0, 32);
    wait_cycles(200);
    set_level(0, -512.0, 0.0, 120);
    wait_cycles(60);
    ring_write(REG_A_DELAY, 16'd64);
    apply_config(1'b1);
    switch_edge = find_switch(0, control_cycle - 4, control_cycle + 40, 0, 64);
    if (switch_edge < 0)
      fail($sformatf("delay change to 64 not found at the pins (%0d)", switch_edge));
    load_offset = switch_edge - control_cycle;
    parity = control_ring % ring_phases;
    $display("NOTE load %0d core cycles after the ring edge of the CONTROL write", load_offset);
    wait_cycles(200);

    ring_write(REG_A_DELAY, 16'd0);
    @(negedge ring_clk);
    idle = 6;
    while ((ring_cycle + idle + 5) % ring_phases != parity)
      idle++;
    predicted = edge_at_or_before(2300 + longint'(ring_cycle + idle + 4) * RING_PERIOD) + load_offset;
    sample_index = position[0] + (longint'(predicted - 30 - cycle) * 8 * marker_period[0]) / sync_period;
    step_word = start_word[0] + (sample_index >>> 3);
    set_level_at(0, step_word, 0.0, 0.0, 1);
    ring_idle(idle);
    apply_config(1'b1);
    switch_edge = find_switch(0, predicted - 20, predicted + 20, 64, 0);
    $display("NOTE clip and load: load predicted on cycle %0d, seen on %0d", predicted, switch_edge);
    if (switch_edge != predicted)
      fail($sformatf("delay change to 0 seen on cycle %0d, predicted %0d", switch_edge, predicted));
    last_clip = -1;
    for (int t = switch_edge - 80; t <= switch_edge + 20; t++)
      if (band_a_clips(t, switch_edge, 64, 0))
        last_clip = t;
    if (last_clip != switch_edge || !band_a_clips(switch_edge - 70, switch_edge, 64, 0))
      fail($sformatf("stimulus: last clipped word on cycle %0d, load on %0d", last_clip, switch_edge));
    check_clip("clip in the load cycle", 1'b1);

    // CORE RESET
    // Reset 2 ns after a ring edge: the read whose byte 1 comes 40 ns after that edge is the first
    // that is at least three ring cycles after the reset.
    @(posedge ring_clk);
    #(2000);
    core_reset_assert();
    repeat (2) @(posedge ring_clk);
    ring_send(OWN_ID, 1'b0, 1'b0, REG_STATUS, 16'h0000, 4, packet);
    ring_idle(1);
    ring_wait(packet, value);
    $display("NOTE first read after the core reset: OUT_CLIP %b", value[13]);
    if (value[13] !== 1'b0)
      fail("OUT_CLIP set three ring cycles after a core reset");
    wait_counter(70);
    core_reset_release();
    wait_running(600);
    wait_cycles(50);
    check_clip("after the core reset", 1'b0);

    // RING AND BAND RESETS
    set_level(0, -512.0, 0.0, 48);
    wait_cycles(300);
    check_clip("band A at -512 again", 1'b1);
    set_level(0, -400.0, 0.0, 48);
    wait_cycles(300);
    @(negedge ring_clk);
    #(1000);
    rst_ring_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #(1000);
    rst_ring_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    check_clip("first read after a ring reset", 1'b1);
    wait_cycles(100);
    check_clip("after a ring reset", 1'b1);
    band_reset_assert(0);
    wait_cycles(100);
    check_clip("band A in reset", 1'b1);
    set_level(0, 0.0, 0.0, 1);
    band_reset_release_at_edge(0, 3);
    wait_running(600);
    wait_cycles(100);
    check_clip("band A restarted", 1'b1);

    // A read whose byte 1 comes on the first ring edge after a core reset still sees the flag
    // through the synchronizer, and the next read sees it cleared.
    @(negedge ring_clk);
    fork
      ring_send(OWN_ID, 1'b0, 1'b0, REG_STATUS, 16'h0000, 4, packet);
      begin
        @(negedge ring_clk);
        @(posedge ring_clk);
        #(2000);
        core_reset_assert();
      end
    join
    ring_send(OWN_ID, 1'b0, 1'b0, REG_STATUS, 16'h0000, 4, late_packet);
    ring_idle(1);
    ring_wait(packet, value);
    $display("NOTE read with byte 1 on the first ring edge after a core reset: OUT_CLIP %b", value[13]);
    if (value[13] !== 1'b1)
      fail("OUT_CLIP already clear on the first ring edge after a core reset");
    ring_wait(late_packet, value);
    $display("NOTE read with byte 1 on the fifth ring edge after a core reset: OUT_CLIP %b", value[13]);
    if (value[13] !== 1'b0)
      fail("OUT_CLIP set five ring cycles after a core reset");
    wait_counter(70);
    core_reset_release();
    wait_running(600);
    wait_cycles(50);
  endtask

  // 5.5 GS/S SPEED GRADE
  // Both ADCs keep their rates, so each 80 ns timebase period holds 110 core cycles, 44 words of
  // band A and 41 of band B. The register values are derived in doc/verification.rst.
  task automatic test_grade(input int delay = 0, input int window = GRADE_WINDOW, input string label = "grade",
                           input int delay_b = -1, input string case_file = "tests/cases/out_grade.hex");
    logic [11:0] addresses [$];
    logic [15:0] values [$];
    int origin_edge;
    int earlier_latency;
    int low_a [2];
    int high_a [2];
    int low_b [2];
    int high_b [2];
    int distance;
    int released;
    int lowest;
    int highest;
    longint num;
    longint den;
    longint words [2];
    real mean_period;
    int skew;
    earlier_latency = latency;

    // EVERY DOMAIN IN RESET
    if (rst_core_n === 1'b1)
      core_reset_assert();
    band_reset_assert(0);
    band_reset_assert(1);
    @(negedge ring_clk);
    #(1000);
    rst_ring_n = 1'b0;

    // CLOCKS AND MODEL AT THE GRADE'S RATES
    @(negedge core_clk);
    rate_plan("grade", num, den);
    set_core_period(num, den, origin_edge);
    init_model_state();
    watchdog_end = $time + GRADE_WATCHDOG_PS;
    sync_period = GRADE_PERIOD;
    sync_origin = origin_edge;
    reset_low_from = cycle + 1;
    rate_check = 1'b1;
    rephase_fclk(0, 80000, 44, 44, 16300);
    rephase_fclk(1, 80000, 41, 41, 20150);
    $display("NOTE cycle %0d: core_clk at %0d/%0d ps from edge %0d at %0d ps", cycle, num, den, origin_edge, edge_time(origin_edge));

    // CONFIGURATION
    // The NCO keeps its reset setting, 0 Hz, as in the workload.
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    #(1000);
    rst_ring_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    ring_write(REG_A_STEP_INT, 16'd3);
    ring_write(REG_A_STEP_INT + 12'd1, 16'h3333);
    ring_write(REG_A_STEP_INT + 12'd2, 16'h3333);
    ring_write(REG_A_STEP_INT + 12'd3, 16'd5);
    ring_write(REG_A_STEP_INT + 12'd4, 16'd1);
    ring_write(REG_B_STEP_INT, 16'd2);
    ring_write(REG_B_STEP_INT + 12'd1, 16'hFB58);
    ring_write(REG_B_STEP_INT + 12'd2, 16'h6FB5);
    ring_write(REG_B_STEP_INT + 12'd3, 16'd55);
    ring_write(REG_B_STEP_INT + 12'd4, 16'd29);
    ring_write(REG_TB_PERIOD, 16'(GRADE_PERIOD));
    ring_write(REG_TB_RELEASE, 16'(GRADE_RELEASE));

    // Equal delays move the whole output stream by the delay and leave every word as it was, so
    // the first valid cycle still takes line 0 of out_grade.hex. Unequal delays have a case file of
    // their own, which starts at the first valid cycle too.
    if (delay != 0 || delay_b >= 0) begin
      ring_write(REG_A_DELAY, 16'(delay));
      ring_write(REG_B_DELAY, 16'(delay_b < 0 ? delay : delay_b));
    end

    // BRING-UP
    band_reset_pin_high(0);
    band_reset_pin_high(1);
    $readmemh("tests/cases/adc_a.hex", case_adc_a);
    $readmemh("tests/cases/adc_b.hex", case_adc_b);
    $readmemh(case_file, case_out);
    bring_up(33);

    // The case words start at the marked word that each band will start from.
    for (int band = 0; band < 2; band++) begin
      case_from[band] = marker_origin[band];
      while (case_from[band] < min_word[band] || ready_edges(band, case_from[band]) < 2)
        case_from[band] += marker_period[band];
      if (case_from[band] <= words_sent[band] + 1)
        fail($sformatf("band %0d case word %0d already driven", band, case_from[band]));
    end
    grade_case = 1'b1;
    wait_running(660);
    wait_cycles(55);
    if (earlier_latency >= 0 && latency != earlier_latency)
      fail($sformatf("start to east pins %0d core cycles, %0d at 800 ps", latency, earlier_latency));

    // RELEASE RULE
    // Band B's marker comes the difference of the delays after band A's. With unequal delays the first band B
    // marker has no band A marker before it, so the skew is read once a later one has latched it.
    skew = ((cfg_delay(1) - cfg_delay(0)) % GRADE_PERIOD + GRADE_PERIOD) % GRADE_PERIOD;
    if (skew != 0)
      wait_cycles(2 * GRADE_PERIOD);
    addresses = {REG_ARM_COUNT_A, REG_ARM_COUNT_A + 12'd1, REG_MARKER_SKEW_B};
    ring_read_burst(addresses, values);
    for (int band = 0; band < 2; band++) begin
      distance = (int'(values[band]) - GRADE_RELEASE + GRADE_PERIOD) % GRADE_PERIOD;
      if (GRADE_PERIOD - distance < distance)
        distance = GRADE_PERIOD - distance;
      words[band] = ((edge_time(start_edge[band]) - start_capture[band]) * fclk_den[band]) / fclk_num[band];
      if (distance <= 3 || words[band] >= 32)
        fail($sformatf("band %0d armed at count %0d and started %0d words after its marked word", band, values[band], words[band]));
    end
    $display("NOTE grade: ARM_COUNT_A %0d, ARM_COUNT_B %0d, MARKER_SKEW_B %0d, starts %0d (A) and %0d (B) words after the marked words",
             values[0], values[1], values[2], words[0], words[1]);
    if (values[2] !== 16'(skew))
      fail($sformatf("MARKER_SKEW_B should be %0d with both bands started together from their marked words", skew));

    // STEADY WINDOW
    window_start = cycle + 2;
    window_end = window_start + window;
    period_from = edge_time(window_start);
    period_to = edge_time(window_end);
    period_on = 1'b1;
    check_status("grade running", 16'h1FFE, 16'h100C);
    fill_levels("grade start", low_a[0], high_a[0], low_b[0], high_b[0]);
    wait (cycle >= window_end - 8 * GRADE_PERIOD);
    fill_levels("grade end", low_a[1], high_a[1], low_b[1], high_b[1]);
    if (low_a[1] != low_a[0] || high_a[1] != high_a[0] || low_b[1] != low_b[0] || high_b[1] != high_b[0])
      fail("fill levels moved over the grade's window");
    for (int index = 0; index < 2; index++)
      if (high_a[index] >= 31 || high_b[index] >= 31 || low_a[index] < 1 || low_b[index] < 1 ||
          high_a[index] - low_a[index] > 2 || high_b[index] - low_b[index] > 2)
        fail($sformatf("fill level A %0d..%0d, B %0d..%0d", low_a[index], high_a[index], low_b[index], high_b[index]));
    wait (cycle >= window_end);
    period_on = 1'b0;
    check_status("grade end", 16'h1FFE, 16'h100C);
    mean_period = real'(period_last - period_first) / real'(period_edges - 1);
    $display("FIGURE %s_window_from_ns %0.3f", label, period_from / 1000.0);
    $display("FIGURE %s_window_to_ns %0.3f", label, period_to / 1000.0);
    $display("FIGURE %s_core_period_ps %0.3f", label, mean_period);
    $display("NOTE grade: %0d core_clk edges in the window, %0d to %0d ps apart", period_edges, period_low, period_high);
    if (mean_period < 0.99 * 727.3 || mean_period > 1.01 * 727.3)
      fail($sformatf("core_clk at %0.3f ps in the window, 727.3 ps expected", mean_period));
    if (period_low < 727 || period_high > 728)
      fail("core_clk left 80000/110 ps in the window");
    $display("FIGURE %s_output_samples_per_cycle %0.3f", label, 4.0 * valid_count / (window_end - window_start));
    if (starts_a.size() == 0 || rate_misses[0] != 0 || rate_misses[1] != 0)
      fail("band position did not repeat every M cycles at the grade's rates");

    // CASE FROM THE PYTHON MODEL
    $display("NOTE grade: %0d of %0d case lines differ from the bench model", case_mismatches, CASE_CYCLES);
    if (case_first_valid < 0 || cycle - case_first_valid < CASE_CYCLES || start_word[0] != case_from[0] || start_word[1] != case_from[1])
      fail($sformatf("bands started from words %0d and %0d, the case from %0d and %0d", start_word[0], start_word[1], case_from[0], case_from[1]));
    if (case_mismatches != 0)
      fail("bench model and grade case file disagree");

    // REPEATED CORE RESETS
    if (marker_latencies.size() == 0)
      fail("no out_marker after the grade's first start");
    else
      $display("NOTE grade start 0: first release, marker latency %0d core cycles", marker_latencies[$]);
    for (int index = 0; index < 8; index++) begin
      if (timebase_count(cycle) > 83)
        wait_counter(0);
      wait_counter(84 + index % 4);

      // The reset changes at least 37 ps away from a core edge: on an edge, the order of the reset and the clock is the simulator's choice.
      #(40 + 80 * index);
      core_reset_assert();
      shift_fclk(0, (index % 2 == 0) ? 70 : -90);
      shift_fclk(1, (index % 3 == 0) ? -60 : 50);
      #(core_cycles_ps($time, index % 5) + 250);
      core_reset_release();
      released = cycle;
      wait_start_marker(440 + cfg_delay(0));
      $display("NOTE grade start %0d: release at cycle %0d, marker latency %0d core cycles", index + 1, released, marker_latencies[$]);
    end
    wait_cycles(55);
    lowest = 1 << 30;
    highest = -(1 << 30);
    foreach (marker_latencies[index]) begin
      if (marker_latencies[index] < lowest) lowest = marker_latencies[index];
      if (marker_latencies[index] > highest) highest = marker_latencies[index];
    end
    $display("NOTE grade: marker latency over %0d starts: %0d..%0d core cycles", marker_latencies.size(), lowest, highest);
    if (marker_latencies.size() < 9)
      fail("fewer than nine grade starts measured");
    $display("FIGURE %s_marker_latency_spread_cycles %0d", label, highest - lowest);
    if (highest != lowest)
      fail("marker latency depends on the reset at the grade's rates");

    // NCO AT 400 MHZ
    // 16/55 of a turn per cycle: the step is truncated and 36 carries in 55 cycles make it exact.
    ring_write(REG_NCO_STEP_HI, 16'h004A);
    ring_write(REG_NCO_STEP_LO, 16'h7904);
    ring_write(REG_NCO_MOD_M, 16'd55);
    ring_write(REG_NCO_MOD_K, 16'd36);
    band_reset_assert(1);
    apply_config(1'b1);
    band_reset_release_at_edge(1, 5);
    wait_cycles(660);
    if (nco_misses != 0 || rate_misses[0] != 0 || rate_misses[1] != 0)
      fail("NCO or band position drifts at the grade's rates");
    if (cycle >= MAX_EDGES - 1)
      fail("the grade ran past the model's arrays");
  endtask

  // DELAYS AT AND ABOVE 64
  // Each band takes 64, 65, 127, 128 and two values above 128, each against another setting on the other
  // band, and several changes cross 64 in each direction. The block takes 65 and above as 64 and keeps only
  // bits 6:0 of 128, 200 and 255.
  task automatic test_deep_delay(input bit grade = 1'b0);
    int settings [8] = '{64, 65, 127, 128, 200, 30, 255, 100};
    int other;
    int checked;
    start_rates(grade);
    bring_up(30);
    wait_running(600);
    wait_cycles(150);
    foreach (settings[index]) begin
      other = settings[(index + 4) % 8];
      ring_write(REG_A_DELAY, 16'(settings[index]));
      ring_write(REG_B_DELAY, 16'(other));
      check_register(REG_A_DELAY, 16'(settings[index]) & DELAY_MASK, "A_DELAY read back");
      check_register(REG_B_DELAY, 16'(other) & DELAY_MASK, "B_DELAY read back");
      apply_config(1'b1);
      checked = compared_count;
      wait_cycles(DELAY_DEPTH + 150);
      $display("NOTE A_DELAY %0d and B_DELAY %0d: %0d and %0d cycles, %0d words checked", settings[index], other,
               cfg_delay(0), cfg_delay(1), compared_count - checked);
      if (compared_count - checked < 100)
        fail($sformatf("%0d words checked at A_DELAY %0d and B_DELAY %0d", compared_count - checked, settings[index], other));
    end

    // core reset with band B the full depth behind band A: no word from before the reset may come out of
    // band B's delay once the bands restart
    ring_write(REG_A_DELAY, 16'd0);
    ring_write(REG_B_DELAY, 16'h00FF);
    apply_config(1'b1);
    wait_cycles(DELAY_DEPTH + 100);
    core_reset_assert();
    #(core_cycles_ps($time, 3) + 170);
    core_reset_release();
    wait_start_marker(700);
    wait_cycles(DELAY_DEPTH + 100);
  endtask

  // DELAY FIELD WIDTH
  // Writes of 0x0080 and 0x00FF to both fields. The block keeps bits 6:0 (0 and 64 cycles), the derivative
  // bits 7:0 (128 cycles for both).
  localparam logic [15:0] READ_0080 = (DELAY_DEPTH == 128) ? 16'h0080 : 16'h0000;
  localparam logic [15:0] READ_00FF = (DELAY_DEPTH == 128) ? 16'h00FF : 16'h007F;
  localparam int CYCLES_0080 = (DELAY_DEPTH == 128) ? 128 : 0;

  function automatic logic [15:0] delay_read(input logic [15:0] written);
    if (written == 16'h0080)
      return READ_0080;
    if (written == 16'h00FF)
      return READ_00FF;
    return written;
  endfunction

  function automatic int delay_applied(input logic [15:0] written);
    if (written == 16'h0080)
      return CYCLES_0080;
    if (written == 16'h00FF)
      return DELAY_DEPTH;
    return int'(written);
  endfunction

  task automatic test_delay_field(input bit grade = 1'b0);
    logic [15:0] written [4][2] = '{'{16'h0080, 16'h0011}, '{16'h00FF, 16'h0080}, '{16'h0011, 16'h00FF},
                                    '{16'h0080, 16'h00FF}};
    logic [11:0] address [2] = '{REG_A_DELAY, REG_B_DELAY};
    int checked;
    start_rates(grade);
    bring_up(30);
    wait_running(600);
    wait_cycles(150);
    foreach (written[index]) begin
      for (int band = 0; band < 2; band++)
        ring_write(address[band], written[index][band]);
      for (int band = 0; band < 2; band++)
        check_register(address[band], delay_read(written[index][band]), "delay field read back");
      apply_config(1'b1);
      for (int band = 0; band < 2; band++)
        if (cfg_delay(band) != delay_applied(written[index][band]))
          fail($sformatf("model: band %0d takes %h as %0d cycles", band, written[index][band], cfg_delay(band)));
      checked = compared_count;
      wait_cycles(DELAY_DEPTH + 150);
      $display("NOTE A_DELAY written %h reads %h, B_DELAY written %h reads %h: %0d and %0d cycles, %0d words checked",
               written[index][0], delay_read(written[index][0]), written[index][1], delay_read(written[index][1]),
               cfg_delay(0), cfg_delay(1), compared_count - checked);
      if (compared_count - checked < 100)
        fail($sformatf("%0d words checked after the delay fields were written", compared_count - checked));
    end

    // the core's reset load takes the fields as they read
    core_reset_assert();
    #(core_cycles_ps($time, 4) + 210);
    core_reset_release();
    wait_start_marker(700 + DELAY_DEPTH);
    for (int band = 0; band < 2; band++)
      check_register(address[band], delay_read(written[3][band]), "delay field after a core reset");
    wait_cycles(DELAY_DEPTH + 100);
  endtask

  // DELAY CHANGES ACROSS 64
  // One band runs alone, the other held in reset, and its delay goes from 40 to 100 cycles and back. The
  // load cycle is found at the pins, and exactly one load cycle must explain every word around the change,
  // so that words are only repeated or skipped. Band B needs the NCO at rest for this (step and phase 0).
  task automatic test_delay_switch(input bit grade = 1'b0);
    int settings [3] = '{40, 100, 40};
    int delay_old;
    int delay_new;
    int switch_edge;
    logic [11:0] address;
    start_rates(grade);
    band_reset_assert(1);
    bring_up(30);
    wait_running(600);
    for (int band = 0; band < 2; band++) begin
      address = (band == 0) ? REG_A_DELAY : REG_B_DELAY;
      if (band == 1) begin
        band_reset_assert(0);
        wait_cycles(20);
        band_reset_release_at_edge(1, 3);
        wait_cycles(300);
      end
      if ({core_cfg[REG_NCO_STEP_HI], core_cfg[REG_NCO_STEP_LO], core_cfg[REG_NCO_PHASE]} != '0)
        fail("delay switch needs the NCO at rest");
      ring_write(address, 16'(settings[0]));
      apply_config(1'b1);
      wait_cycles(DELAY_DEPTH + 100);
      for (int step = 1; step < 3; step++) begin
        delay_old = cfg_delay(band);
        ring_write(address, 16'(settings[step]));
        apply_config(1'b1);
        delay_new = cfg_delay(band);
        switch_edge = find_switch(band, control_cycle - 4, control_cycle + 40, delay_old, delay_new);
        $display("NOTE band %0d delay from %0d to %0d cycles: load %0d core cycles after the ring edge of the CONTROL write",
                 band, delay_old, delay_new, switch_edge - control_cycle);
        if (switch_edge < 0)
          fail($sformatf("band %0d delay change from %0d to %0d not explained by one load cycle (%0d)", band, delay_old,
                         delay_new, switch_edge));
        wait_cycles(DELAY_DEPTH + 100);
      end
    end
  endtask

  // DELAY RAMS AT FULL DEPTH
  // At the full delay a word waits DELAY_DEPTH cycles, so each band's register file holds a whole depth of
  // words at once and every address is in use. Three depths of consecutive words checked at the pins, all
  // different, leave no address unwritten or unread, and two addresses that alias would corrupt one word in
  // every DELAY_DEPTH. Equal delays keep the bands aligned (MARKER_SKEW_B 0), and unequal ones move band B's
  // marker by their difference.
  function automatic bit words_differ(input int band, input int first, input int last);
    for (int t = first; t <= last; t++)
      for (int other = first; other < t; other++)
        if (res_y[band][t] == res_y[band][other])
          return 1'b0;
    return 1'b1;
  endfunction

  task automatic test_delay_ram(input bit grade = 1'b0);
    int pairs [3][2] = '{'{DELAY_DEPTH, DELAY_DEPTH - 50}, '{DELAY_DEPTH - 30, DELAY_DEPTH}, '{DELAY_DEPTH, DELAY_DEPTH}};
    int checked;
    int first;
    int skew;
    logic [15:0] value;
    start_rates(grade);
    ring_write(REG_A_DELAY, 16'(DELAY_DEPTH));
    ring_write(REG_B_DELAY, 16'(DELAY_DEPTH));
    bring_up(30);
    wait_running(600 + DELAY_DEPTH);
    first = cycle;
    checked = compared_count;
    wait_cycles(3 * DELAY_DEPTH);
    $display("NOTE both delays at %0d cycles: %0d consecutive words checked from cycle %0d", cfg_delay(0),
             compared_count - checked, first);
    if (cfg_delay(0) != DELAY_DEPTH || cfg_delay(1) != DELAY_DEPTH || compared_count - checked < 3 * DELAY_DEPTH - 1)
      fail($sformatf("%0d words checked at delays of %0d and %0d cycles", compared_count - checked, cfg_delay(0), cfg_delay(1)));
    for (int band = 0; band < 2; band++)
      if (!words_differ(band, first - latency - DELAY_DEPTH, cycle - latency - DELAY_DEPTH))
        fail($sformatf("stimulus: band %0d repeats a word in the full-depth window", band));
    ring_read(REG_MARKER_SKEW_B, value);
    if (value !== 16'd0)
      fail($sformatf("MARKER_SKEW_B %0d with equal delays", value));

    foreach (pairs[index]) begin
      ring_write(REG_A_DELAY, 16'(pairs[index][0]));
      ring_write(REG_B_DELAY, 16'(pairs[index][1]));
      apply_config(1'b1);
      wait_cycles(3 * sync_period);
      skew = ((pairs[index][1] - pairs[index][0]) % sync_period + sync_period) % sync_period;
      ring_read(REG_MARKER_SKEW_B, value);
      $display("NOTE A_DELAY %0d, B_DELAY %0d: MARKER_SKEW_B %0d", pairs[index][0], pairs[index][1], value);
      if (value !== 16'(skew))
        fail($sformatf("MARKER_SKEW_B %0d at A_DELAY %0d and B_DELAY %0d, expected %0d", value, pairs[index][0],
                       pairs[index][1], skew));
    end
  endtask

  // LOADS AROUND BAND B'S START
  // A load changes the NCO, the gain and A_DELAY on a ring edge planned from each ring phase's measured load
  // cycle, and band A's delay change shows at the pins that it came on that cycle. The model weights every
  // band B word by the mixer's rule and every output word is compared with it. The first band B word on the
  // new setting (W) is also found from the pins alone, with every switch word near the load tried in turn.
  // The release 4.0 tests load about 20, 12 and 3 cycles before band B's first word after a gap. With
  // `strict` cleared the six output cycles that its first three words reach are not compared, and the fit of
  // the previous and the new weights over their twelve samples is only reported.
  localparam int HAZARD_WINDOW = 24;
  localparam int HAZARD_TARGET [3] = '{20, 12, 3};
  localparam int NCO_SETS = 4;
  localparam logic [15:0] SET_STEP_HI [NCO_SETS] = '{16'h0051, 16'h002E, 16'h0093, 16'h0107};
  localparam logic [15:0] SET_STEP_LO [NCO_SETS] = '{16'hEB85, 16'h1F3A, 16'h3C41, 16'h0AB7};
  localparam logic [15:0] SET_MOD_M [NCO_SETS] = '{16'd25, 16'd25, 16'd25, 16'd7};
  localparam logic [15:0] SET_MOD_K [NCO_SETS] = '{16'd5, 16'd7, 16'd13, 16'd6};    // sets 2 and 3 carry within three words
  localparam logic [15:0] SET_PHASE [NCO_SETS] = '{16'h4000, 16'h1234, 16'h9A00, 16'h0777};
  localparam logic [15:0] SET_GAIN [NCO_SETS] = '{16'd1500, 16'd2400, 16'd1800, 16'd3000};
  localparam int SWITCH_BEFORE = 6;   // band B words tried for W around the load
  localparam int SWITCH_AFTER = 45;
  localparam int TRIAL_EDGES = 3000;  // cycles that a trial needs at most

  int ring_phases;
  int load_offset [4];
  string trial_label;

  task automatic write_nco_set(input int set);
    ring_write(REG_NCO_STEP_HI, SET_STEP_HI[set]);
    ring_write(REG_NCO_STEP_LO, SET_STEP_LO[set]);
    if (ring_regs[REG_NCO_MOD_M] != SET_MOD_M[set])
      ring_write(REG_NCO_MOD_M, SET_MOD_M[set]);
    ring_write(REG_NCO_MOD_K, SET_MOD_K[set]);
    ring_write(REG_NCO_PHASE, SET_PHASE[set]);
    ring_write(REG_GAIN, SET_GAIN[set]);
    ring_write(REG_A_DELAY, (set % 2 == 0) ? 16'd21 : 16'd9);
  endtask

  function automatic nco_setting_t setting_of(input logic [15:0] settings [0:LAST_CONFIG]);
    nco_setting_t setting;
    setting.step = {settings[REG_NCO_STEP_HI][9:0], settings[REG_NCO_STEP_LO]};
    setting.mod_m = int'(settings[REG_NCO_MOD_M][7:0]);
    setting.mod_k = int'(settings[REG_NCO_MOD_K][7:0]);
    setting.phase = settings[REG_NCO_PHASE];
    setting.gain = int'(settings[REG_GAIN][11:0]);
    return setting;
  endfunction

  // Band B's first three words as a run started with one setting weights them.
  task automatic run_weights(input int first_word, input nco_setting_t setting, output int weights [12]);
    logic [23:0] phase;
    int residue;
    int source;
    phase = {setting.phase, 8'h00};
    residue = 0;
    for (int word = 0; word < 3; word++) begin
      source = first_word + word - delay_at[1][first_word + word];
      for (int sample = 0; sample < 4; sample++)
        weights[4 * word + sample] = nco_weigh(res_y[1][source][sample], setting, phase, sample);
      nco_advance(setting, phase, residue);
    end
  endtask

  // Output word of cycle t with the previous weights on the samples that a mask selects.
  function automatic logic [47:0] weights_output(input int first_word, input int previous [12], input int fresh [12],
                                                 input int mask, input int t);
    logic [47:0] data;
    longint sum;
    int distance;
    for (int sample = 0; sample < 4; sample++) begin
      sum = merged_sum[t][sample];
      for (int index = 0; index < 12; index++) begin
        distance = 4 * (t - first_word) + sample - index;
        if (distance >= 0 && distance <= 10)
          sum += (longint'(distance == 5 ? 32768 : 0) - longint'(XOVER_TAPS[distance])) *
                 longint'((mask[index] ? previous[index] : fresh[index]) - cross_b[first_word + index / 4][index % 4]);
      end
      data[12 * sample +: 12] = 12'(saturate((sum + 65536) >>> 17, 12));
    end
    return data;
  endfunction

  // Each of the 4096 choices of previous and new weights over the twelve samples is tried on the six output
  // cycles that they reach. Returns the number of choices that fit, and the first in `choice`.
  function automatic int fit_weights(input int first_word, input int previous [12], input int fresh [12], output int choice);
    int count;
    bit fits;
    count = 0;
    choice = -1;
    for (int mask = 0; mask < 4096; mask++) begin
      fits = 1'b1;
      for (int t = first_word; t < first_word + 6 && fits; t++)
        fits = port_data[t + latency] === weights_output(first_word, previous, fresh, mask, t);
      if (fits && count == 0)
        choice = mask;
      count += fits;
    end
    return count;
  endfunction

  // LOAD CYCLES
  function automatic int ring_edge_after(input longint time_ps);
    int edge_number;
    edge_number = int'((time_ps - 2300) / RING_PERIOD) + 1;
    while (ring_time(edge_number) <= time_ps)
      edge_number++;
    return edge_number;
  endfunction

  function automatic int edge_load(input int edge_number);
    return edge_at_or_before(ring_time(edge_number)) + load_offset[edge_number % ring_phases];
  endfunction

  // The ring edge of the CONTROL write whose load comes closest to `target` cycles before a word, or -1.
  function automatic int load_edge(input int first_word, input int target, input int earliest, output int load);
    int best;
    int candidate;
    best = -1;
    load = 0;
    for (int edge_number = earliest; ring_time(edge_number) < edge_time(first_word); edge_number++) begin
      candidate = edge_load(edge_number);
      if (first_word - candidate >= 1 && first_word - candidate <= HAZARD_WINDOW &&
          (best < 0 || (first_word - candidate - target) ** 2 < (first_word - load - target) ** 2)) begin
        best = edge_number;
        load = candidate;
      end
    end
    return best;
  endfunction

  // The ring edge whose load comes exactly `target` cycles before the word of cycle first_word, or -1.
  function automatic int exact_load_edge(input int first_word, input int target, input int earliest, output int load);
    for (int edge_number = earliest; ring_time(edge_number) < edge_time(first_word + 40); edge_number++)
      if (first_word - edge_load(edge_number) == target) begin
        load = edge_load(edge_number);
        return edge_number;
      end
    load = 0;
    return -1;
  endfunction

  // The ring edges keep their phase to the timebase, so the distances that a load can have from band B's first
  // word depend on the release point alone. Returns the smallest shift of it that gives `target`, or -1.
  function automatic int release_shift(input int target, input int release_point);
    int start;
    int load;
    for (int shift = 0; shift <= 13; shift++) begin
      start = release_at(edge_time(cycle + 1000), release_point + shift);
      if (exact_load_edge(start + cfg_delay(1), target, ring_edge_after(edge_time(start - 200)), load) >= 0)
        return shift;
    end
    return -1;
  endfunction

  // Band A alone, its delay changed by a load from each phase of the ring edges to the core clock.
  task automatic calibrate_loads(input bit grade);
    int delay_old;
    int delay_new;
    int store;
    int switch_edge;
    ring_phases = grade ? 4 : 2;
    for (int phase = 0; phase < ring_phases; phase++) begin
      delay_old = cfg_delay(0);
      ring_write(REG_A_DELAY, (phase % 2 == 0) ? 16'd9 : 16'd21);
      store = next_arrival() + 4;
      while ((store - 1) % ring_phases != phase)
        store++;
      request_at(store, 1'b1);
      ring_idle(1);
      wait_ack(1'b1, "calibration load");
      ring_write(REG_CONTROL, 16'h0000);
      wait_ack(1'b0, "calibration load");
      delay_new = cfg_delay(0);
      switch_edge = find_switch(0, control_cycle - 4, control_cycle + 40, delay_old, delay_new);
      load_offset[phase] = switch_edge - control_cycle;
      $display("NOTE ring phase %0d: load %0d core cycles after the ring edge of the CONTROL write", phase, load_offset[phase]);
      if (switch_edge < 0)
        fail($sformatf("calibration load of ring phase %0d not found at the pins (%0d)", phase, switch_edge));
      wait_cycles(100);
    end
  endtask

  // Bring-up shared by the load tests: band B held, band A running, both delays and the first setting loaded.
  task automatic load_test_start(input bit grade, input int delay_b, input int set);
    start_rates(grade);
    watchdog_end = $time + longint'(MAX_EDGES) * 800;
    band_reset_assert(1);
    bring_up(30);
    wait_running(600);
    ring_write(REG_B_DELAY, 16'(delay_b));
    write_nco_set(set);
    apply_config(1'b1);
    wait_cycles(200);
    calibrate_loads(grade);
  endtask

  // SWITCH WORD AT THE PINS
  // Band B's run through `word` starts at the cycle returned.
  function automatic int run_start_of(input int word);
    int start;
    start = word;
    while (start > 0 && cross_valid_b[start - 1])
      start--;
    return start;
  endfunction

  // W by the rule: a run's first word if the run starts at L + MIX_SWAP or later, or a fourth or later word
  // of a run that starts at L + MIX_FRESH or later or that comes at L + MIX_SWAP or later.
  function automatic int rule_switch_word(input int load);
    int start;
    for (int t = load; t <= load + 400; t++)
      if (cross_valid_b[t]) begin
        start = run_start_of(t);
        if (t == start && start >= load + MIX_SWAP)
          return t;
        if (t - start >= 3 && (start >= load + MIX_FRESH || t >= load + MIX_SWAP))
          return t;
      end
    return load + 401;
  endfunction

  // Every switch word w in the window is tried: band B words before w weighted with the previous setting,
  // from w on with the new one, the phase of each as the rule gives it. Returns the first w that explains
  // every output word of the window, or -1, and in `fitting` how many do.
  task automatic find_switch_word(input int load, input int expected, input nco_setting_t previous,
                                  input nco_setting_t fresh, output int found, output int fitting);
    int first;
    int last;
    int start;
    int distance;
    bit own_start;
    logic [23:0] phase_old;
    logic [23:0] phase_new;
    logic [23:0] phase;
    int residue_old;
    int residue_new;
    nco_setting_t setting;
    int hypothesis [SWITCH_BEFORE + SWITCH_AFTER + 4][4];
    longint sum;
    logic [47:0] data;
    bit fits;
    last = (expected + 8 > load + SWITCH_AFTER) ? expected + 8 : load + SWITCH_AFTER;
    first = last - SWITCH_AFTER - SWITCH_BEFORE;
    if (cross_valid_b[first] && first - run_start_of(first) < 3)
      first = run_start_of(first);
    found = -1;
    fitting = 0;
    for (int w = first; w <= last + 1; w++) begin
      if (w <= last && !cross_valid_b[w])
        continue;

      // band B under the hypothesis
      start = -1;
      own_start = 1'b0;
      for (int t = first; t <= last; t++) begin
        if (!cross_valid_b[t]) begin
          start = -1;
          for (int sample = 0; sample < 4; sample++)
            hypothesis[t - first][sample] = 0;
          continue;
        end
        if (start < 0) begin
          start = run_start_of(t);
          own_start = start == t;
          phase_old = own_start ? {previous.phase, 8'h00} : mix_run_phase[t];
          residue_old = own_start ? 0 : mix_run_residue[t];
          phase_new = {fresh.phase, 8'h00};
          residue_new = 0;
        end
        if (t < w) begin
          setting = previous;
          phase = phase_old;
          nco_advance(previous, phase_old, residue_old);
          nco_advance(fresh, phase_new, residue_new);
        end else if (own_start && (start >= load + MIX_FRESH || start >= w)) begin
          setting = fresh;
          phase = phase_new;
          nco_advance(fresh, phase_new, residue_new);
        end else begin
          setting = fresh;
          phase = phase_old;
          nco_advance(fresh, phase_old, residue_old);
        end
        for (int sample = 0; sample < 4; sample++)
          hypothesis[t - first][sample] = nco_weigh(res_y[1][t - delay_at[1][t]][sample], setting, phase, sample);
      end

      // output words of the window
      fits = 1'b1;
      for (int t = first; t <= last + 3 && fits; t++) begin
        for (int sample = 0; sample < 4; sample++) begin
          sum = merged_sum[t][sample];
          for (int tap = 0; tap < 11; tap++) begin
            distance = 4 * t + sample - tap;
            if (distance >= 4 * first && distance <= 4 * last + 3)
              sum += (longint'(tap == 5 ? 32768 : 0) - longint'(XOVER_TAPS[tap])) *
                     longint'(hypothesis[distance / 4 - first][distance % 4] - cross_b[distance / 4][distance % 4]);
          end
          data[12 * sample +: 12] = 12'(saturate((sum + 65536) >>> 17, 12));
        end
        if (port_valid[t + latency] === 1'b1 && port_data[t + latency] !== data)
          fits = 1'b0;
      end
      if (fits && found < 0)
        found = w;
      fitting += fits;
    end
  endtask

  // W at the pins against the rule and its bound, one line per trial.
  task automatic check_switch(input int load, input logic [15:0] settings_old [0:LAST_CONFIG],
                              input logic [15:0] settings_new [0:LAST_CONFIG]);
    nco_setting_t previous;
    nco_setting_t fresh;
    int found;
    int fitting;
    int expected;
    int first_word;
    int late;
    previous = setting_of(settings_old);
    fresh = setting_of(settings_new);
    expected = rule_switch_word(load);
    first_word = load - 40;
    if (cross_valid_b[expected])
      first_word = run_start_of(expected);
    find_switch_word(load, expected, previous, fresh, found, fitting);
    $display("NOTE %s: load offset %0d, g - L %0d, W - L %0d (rule %0d), %0d switch words fit", trial_label, load - first_word,
             first_word - load, found - load, expected - load, fitting);
    if (found < 0 || found > expected + 8) begin
      fail($sformatf("%s: no switch word near the load of cycle %0d explains the pins", trial_label, load));
      return;
    end
    if (found != expected)
      fail($sformatf("%s: band B takes the new setting from cycle %0d, the rule gives %0d (load on cycle %0d)", trial_label,
                     found, expected, load));
    late = 0;
    for (int t = load + MIX_SWAP; t < found; t++)
      late += cross_valid_b[t];
    if (found < load + MIX_FRESH || (found > load + MIX_SWAP + 2 && late > 0))
      fail($sformatf("%s: W - L = %0d is outside the bound", trial_label, found - load));
  endtask

  // ONE LOAD ON A PLANNED EDGE
  // A load `target` cycles before band B's first word after a gap (negative: after it). The gap comes from a
  // band B reset, or with `core_gap` from a core reset with band B held through it.
  task automatic offset_trial(input int target, input int set, input bit core_gap, input int release_point,
                              inout int shift, input bit start_fields = 1'b0);
    int word;
    int start;
    int first_word;
    int best;
    int load;
    int wanted;
    longint capture;
    logic [15:0] settings_old [0:LAST_CONFIG];
    logic [15:0] settings_new [0:LAST_CONFIG];
    if (cycle > MAX_EDGES - TRIAL_EDGES) begin
      fail($sformatf("%s: no room left in the model's cycle arrays", trial_label));
      return;
    end
    if (!band_reset_held[1]) begin
      band_reset_assert(1);
      wait_cycles(20);
    end

    // release point, and with a core reset its own load
    wanted = release_shift(target, release_point);
    if (wanted < 0) begin
      fail($sformatf("%s: no release point gives a load %0d cycles before band B's first word", trial_label, target));
      return;
    end
    if (wanted != shift || core_gap)
      ring_write(REG_TB_RELEASE, 16'(release_point + wanted));
    if (core_gap) begin
      core_reset_assert();
      wait_cycles(20);
      @(negedge core_clk);
      core_reset_release();
      wait_cycles(10);
    end else if (wanted != shift) begin
      apply_config(1'b0);
    end
    shift = wanted;

    // the new setting waits in the ring while band B is held
    settings_old = core_cfg;
    if (start_fields) begin
      ring_write(REG_B_START_INT, (set % 2 == 1) ? 16'd2 : 16'd0);
      ring_write(REG_B_START_FRAC, (set % 2 == 1) ? 16'hA3C5 : 16'h0000);
    end else begin
      write_nco_set(set);
    end
    settings_new = ring_regs;

    // Band B takes the first marked word six or more words on, as band_reset_release_at_edge chooses it,
    // and starts on the release point after it.
    // A start too soon for the ring waits for the next marker.
    for (int attempt = 0; attempt < 3; attempt++) begin
      word = int'(words_sent[1]) + 6;
      while (!word_marked(1, word))
        word++;
      capture = rise_time(1, word);
      start = release_after(capture + core_cycles_ps(capture, ARM_CYCLES));
      first_word = start + cfg_delay(1);
      best = exact_load_edge(first_word, target, next_arrival() + 4, load);
      if (best >= 0)
        break;
      wait_cycles(sync_period / 2);
    end
    if (best < 0) begin
      fail($sformatf("%s: no ring edge puts a load %0d cycles before band B's first word on cycle %0d", trial_label, target,
                     first_word));
      return;
    end

    reload_edge = load;
    fork
      band_reset_release_at_edge(1, 3);
      begin
        write_at(best, REG_CONTROL, 16'h0001);
        ring_idle(1);
      end
    join
    wait_ack(1'b1, trial_label);
    ring_write(REG_CONTROL, 16'h0000);
    wait_ack(1'b0, trial_label);
    while (cycle < (first_word > load ? first_word : load) + latency + SWITCH_AFTER + 8)
      wait_cycles(1);
    if (control_ring != best || start_edge[1] != start)
      fail($sformatf("%s: CONTROL write on ring edge %0d and band B's start on cycle %0d, planned %0d and %0d", trial_label,
                     control_ring, start_edge[1], best, start));
    if (cross_valid_b[first_word - 1] || !cross_valid_b[first_word])
      fail($sformatf("%s: model: band B's first word after the gap is not on cycle %0d", trial_label, first_word));
    if (!start_fields)
      check_switch(load, settings_old, settings_new);
  endtask

  // RELEASE 4.0 HAZARD TESTS
  task automatic test_nco_hazard(input bit grade = 1'b0, input bit strict = 1'b1);
    int word;
    longint capture;
    int start;
    int first_word;
    int best;
    int load;
    int release_point;
    int best_shift;
    int best_distance;
    int previous [12];
    int fresh [12];
    int rule [12];
    int fits;
    int choice;
    string message;
    logic [15:0] settings_old [0:LAST_CONFIG];
    logic [15:0] settings_new [0:LAST_CONFIG];
    release_point = grade ? GRADE_RELEASE : 50;
    start_rates(grade);
    band_reset_assert(1);
    bring_up(30);
    wait_running(600);
    ring_write(REG_B_DELAY, 16'(DELAY_DEPTH));
    write_nco_set(0);
    apply_config(1'b1);
    wait_cycles(200);
    calibrate_loads(grade);

    foreach (HAZARD_TARGET[trial]) begin
      if (trial > 0) begin
        band_reset_assert(1);
        wait_cycles(20);
      end
      best_shift = 0;
      best_distance = -100;
      for (int shift = 0; shift <= 12; shift++) begin
        start = release_at(edge_time(cycle + 1000), release_point + shift);
        first_word = start + cfg_delay(1);
        if (load_edge(first_word, HAZARD_TARGET[trial], next_arrival(), load) >= 0 &&
            (first_word - load - HAZARD_TARGET[trial]) ** 2 < (best_distance - HAZARD_TARGET[trial]) ** 2) begin
          best_shift = shift;
          best_distance = first_word - load;
        end
      end
      ring_write(REG_TB_RELEASE, 16'(release_point + best_shift));
      apply_config(1'b0);

      // the new settings wait in the ring while band B is held
      write_nco_set((trial + 1) % 2);
      settings_old = core_cfg;
      settings_new = ring_regs;

      word = int'(words_sent[1]) + 6;
      while (!word_marked(1, word))
        word++;
      capture = rise_time(1, word);
      start = release_after(capture + core_cycles_ps(capture, ARM_CYCLES));
      first_word = start + cfg_delay(1);
      best = load_edge(first_word, HAZARD_TARGET[trial], next_arrival() + 4, load);
      if (best < 0) begin
        fail($sformatf("no ring edge puts a load within %0d cycles before band B's first word on cycle %0d", HAZARD_WINDOW,
                       first_word));
        continue;
      end

      reload_edge = load;
      if (!strict)
        for (int t = first_word; t < first_word + 6; t++)
          skip_out[t + latency] = 1'b1;
      fork
        band_reset_release_at_edge(1, 3);
        begin
          write_at(best, REG_CONTROL, 16'h0001);
          ring_idle(1);
        end
      join
      wait_ack(1'b1, "load before band B's first word");
      ring_write(REG_CONTROL, 16'h0000);
      wait_ack(1'b0, "load before band B's first word");
      while (cycle < first_word + latency + SWITCH_AFTER + 8)
        wait_cycles(1);
      if (control_ring != best || start_edge[1] != start)
        fail($sformatf("CONTROL write on ring edge %0d and band B's start on cycle %0d, planned %0d and %0d", control_ring,
                       start_edge[1], best, start));
      if (cross_valid_b[first_word - 1] || !cross_valid_b[first_word])
        fail($sformatf("model: band B's first word after the gap is not on cycle %0d", first_word));

      // the choices of previous and new weights
      run_weights(first_word, setting_of(settings_old), previous);
      run_weights(first_word, setting_of(settings_new), fresh);
      fits = fit_weights(first_word, previous, fresh, choice);
      if (fits > 0)
        $display("NOTE TB_RELEASE %0d, load %0d cycles before band B's first word: %0d of 4096 choices fit, the first with the previous weights on samples %b",
                 release_point + best_shift, first_word - load, fits, 12'(choice));
      if (fits == 0) begin
        message = $sformatf("TB_RELEASE %0d, load %0d cycles before band B's first word: its first three words fit no choice of previous and new weights",
                            release_point + best_shift, first_word - load);
        if (strict)
          fail(message);
        else
          $display("NOTE %s", message);
        for (int t = first_word; t < first_word + 6; t++)
          $display("NOTE cycle %0d: %h at the pins, %h with the new weights, %h with the previous ones", t, port_data[t + latency],
                   weights_output(first_word, previous, fresh, 0, t), weights_output(first_word, previous, fresh, 4095, t));
      end
      for (int t = first_word; t < first_word + 6; t++)
        if (port_valid[t + latency] !== 1'b1 || port_marker[t + latency] !== cross_marker[t])
          fail($sformatf("output of cycle %0d: valid %b marker %b, expected 1 %b", t, port_valid[t + latency],
                         port_marker[t + latency], cross_marker[t]));
      trial_label = $sformatf("%s trial %0d", test_list[test_index], trial);
      check_switch(load, settings_old, settings_new);
      wait_cycles(200);
    end
  endtask

  // PHASE ACCUMULATOR LOADS
  // Band A runs on a step 1 LSB short of a multiple of 2^22, with M = 25 and K = 24, so its fraction stays
  // just below a 2^22 boundary early in a run. A load then changes K to 20 while the residue is small, where
  // a carry decided with the previous K and M is 1 and with the new ones 0, though none of the seven loads
  // comes early enough in a run to show it (phase_running does). Trial 0 changes the step alone. The test is in
  // the sign-off's runs.
  task automatic test_phase_mod_load(input bit grade);
    int best;
    int load;
    int errors;
    logic [15:0] frac_high;
    frac_high = grade ? 16'h32FF : 16'h84FF;
    load_test_start(grade, 0, 0);
    follow_loads = 1'b1;
    for (int trial = 0; trial < 8; trial++) begin
      trial_label = $sformatf("%s trial %0d", test_list[test_index], trial);
      band_reset_assert(0);
      wait_cycles(DELAY_DEPTH + 60);
      ring_write(REG_A_STEP_INT, 16'd3);
      ring_write(REG_A_STEP_INT + 12'd1, frac_high);
      ring_write(REG_A_STEP_INT + 12'd2, 16'hFFFF);
      ring_write(REG_A_STEP_INT + 12'd3, 16'd25);
      ring_write(REG_A_STEP_INT + 12'd4, 16'd24);
      apply_config(1'b0);
      band_reset_release_at_edge(0, 3);
      while (band_state[0] != BAND_RUNNING)
        wait_cycles(1);
      wait_cycles(10 + 7 * trial);
      if (trial == 0)
        ring_write(REG_A_STEP_INT + 12'd1, frac_high + 16'd1);
      else
        ring_write(REG_A_STEP_INT + 12'd4, 16'd20);
      errors = error_count;
      best = next_arrival() + 4 + trial % ring_phases;
      load = edge_load(best);
      reload_edge = load;
      write_at(best, REG_CONTROL, 16'h0001);
      ring_idle(1);
      wait_ack(1'b1, trial_label);
      ring_write(REG_CONTROL, 16'h0000);
      wait_ack(1'b0, trial_label);
      while (cycle < load + latency + 300)
        wait_cycles(1);
      $display("NOTE %s: load %0d cycles after band A's start (%0d mod 25), %0d output errors", trial_label,
               load - start_edge[0], (load - start_edge[0]) % 25, error_count - errors);
    end
  endtask

  // The load tests below run in the project's own bench runs, which define BRC_LOAD_TESTS. The sign-off
  // runs none of them, and they would double the time and size of its two-state build.
`ifdef BRC_LOAD_TESTS
  // Loads that change B_START_INT and B_START_FRAC from 2 cycles before band B's start to 4 after it.
  task automatic test_phase_start_load(input bit grade);
    int release_point;
    int shift;
    int errors;
    int targets [$];
    int shifts [$];
    int order [$];
    int trial;
    release_point = grade ? GRADE_RELEASE : 50;
    load_test_start(grade, 0, 0);
    for (int target = 2; target >= -4; target--) begin
      targets.push_back(target);
      shifts.push_back(release_shift(target, release_point));
    end
    for (int wanted = -1; wanted <= 13; wanted++)
      foreach (targets[index])
        if (shifts[index] == wanted)
          order.push_back(index);
    shift = -1;
    trial = 0;
    foreach (order[index]) begin
      trial_label = $sformatf("%s trial %0d", test_list[test_index], trial);
      errors = error_count;
      offset_trial(targets[order[index]], trial + 1, 1'b0, release_point, shift, 1'b1);
      $display("NOTE %s: load at band B's start %0d, %0d output errors", trial_label, -targets[order[index]],
               error_count - errors);
      trial++;
    end
  endtask

  // EVERY LOAD OFFSET
  // Loads from 30 cycles before to 5 after band B's first word after a gap, one trial each, ordered by the
  // release point that each needs. Some of the gaps come from a core reset.
  task automatic test_nco_offsets(input bit grade, input int delay_b);
    int release_point;
    int shift;
    int targets [$];
    int shifts [$];
    int order [$];
    int trial;
    if (delay_b > DELAY_DEPTH) begin
      fail($sformatf("DELAY_B %0d is beyond this product's delay", delay_b));
      return;
    end
    release_point = grade ? GRADE_RELEASE : 50;
    load_test_start(grade, delay_b, 0);
    for (int target = 30; target >= -5; target--) begin
      targets.push_back(target);
      shifts.push_back(release_shift(target, release_point));
    end
    for (int wanted = -1; wanted <= 13; wanted++)
      foreach (targets[index])
        if (shifts[index] == wanted)
          order.push_back(index);
    shift = -1;
    trial = 0;
    foreach (order[index]) begin
      trial_label = $sformatf("%s trial %0d", test_list[test_index], trial);
      offset_trial(targets[order[index]], (trial + 1) % NCO_SETS, targets[order[index]] % 9 == 4, release_point, shift);
      trial++;
    end
  endtask

  // LOAD WITH BAND B'S RESET RELEASE
  // The load comes on the core cycle in which rst_b_n rises, with DELAY_B at 0 and at the full delay.
  task automatic band_reset_release_at(input int band, input longint when);
    longint word;
    word = words_sent[band];
    while (rise_time(band, word) <= when)
      word++;
    if (rise_time(band, word) - when < 300 || when - rise_time(band, word - 1) < 300)
      when += 400;
    while (rise_time(band, word) <= when)
      word++;
    #(when - $time);
    band_reset_pin_high(band);
    note($sformatf("band %0d reset released before word %0d", band, word));
    if (!core_ready_pending[band])
      band_state[band] = BAND_WAIT;
    if (stop_edge[band] > edge_at_or_after($time))
      stop_edge[band] = edge_at_or_after($time);
  endtask

  task automatic test_nco_release_load(input bit grade);
    int best;
    int load;
    logic [15:0] settings_old [0:LAST_CONFIG];
    logic [15:0] settings_new [0:LAST_CONFIG];
    load_test_start(grade, 0, 0);
    for (int trial = 0; trial < 4; trial++) begin
      trial_label = $sformatf("%s trial %0d", test_list[test_index], trial);
      band_reset_assert(1);
      wait_cycles(20);
      ring_write(REG_B_DELAY, (trial < 2) ? 16'd0 : 16'(DELAY_DEPTH));
      apply_config(1'b1);
      wait_cycles(DELAY_DEPTH + 40);
      settings_old = core_cfg;
      write_nco_set(trial % 2 == 0 ? 2 : 3);
      settings_new = ring_regs;
      best = next_arrival() + 4 + trial % ring_phases;
      load = edge_load(best);
      reload_edge = load;
      fork
        band_reset_release_at(1, edge_time(load) + core_cycles_ps(edge_time(load), 1) / 2);
        begin
          write_at(best, REG_CONTROL, 16'h0001);
          ring_idle(1);
        end
      join
      wait_ack(1'b1, trial_label);
      ring_write(REG_CONTROL, 16'h0000);
      wait_ack(1'b0, trial_label);
      wait_running(400);
      while (band_state[1] != BAND_RUNNING || cycle < start_edge[1] + cfg_delay(1) + latency + 20)
        wait_cycles(1);
      if (control_ring != best)
        fail($sformatf("%s: CONTROL write on ring edge %0d, planned %0d", trial_label, control_ring, best));
      check_switch(load, settings_old, settings_new);
    end
  endtask

  // TWO LOADS CLOSE TOGETHER
  // The core's load on the third cycle after a core reset and a request 1, 3 and 12 cycles later. The second
  // takes the place of the first, so band B switches once from the copy's reset values. Band B is held through
  // the reset and starts a few cycles after the request.
  task automatic test_nco_double_load(input bit grade);
    int distance [3] = '{1, 3, 12};
    int best;
    int load;
    int first;
    int word;
    int start;
    int first_word;
    longint capture;
    logic [15:0] settings_old [0:LAST_CONFIG];
    logic [15:0] settings_new [0:LAST_CONFIG];
    load_test_start(grade, 0, 0);
    foreach (distance[trial]) begin
      trial_label = $sformatf("%s trial %0d", test_list[test_index], trial);
      band_reset_assert(1);
      wait_cycles(20);
      write_nco_set(trial + 1);
      settings_new = ring_regs;
      for (int address = 0; address <= LAST_CONFIG; address++)
        settings_old[address] = reset_value(12'(address));

      // core reset released so that its load comes `distance` cycles before the request's
      core_reset_assert();
      best = next_arrival() + 8 + trial % ring_phases;
      load = edge_load(best);
      first = load - distance[trial] - 4 + START_TO_DELAY;
      reload_at[load] = 1'b1;
      fork
        begin
          #(edge_time(first) - 300 - $time);
          core_reset_release();
        end
        begin
          write_at(best, REG_CONTROL, 16'h0001);
          ring_idle(1);
        end
      join
      if (reload_edge != load - distance[trial])
        fail($sformatf("%s: core load on cycle %0d, planned %0d", trial_label, reload_edge, load - distance[trial]));
      wait_ack(1'b1, trial_label);
      ring_write(REG_CONTROL, 16'h0000);
      wait_ack(1'b0, trial_label);

      // band B's first word a few cycles after the request
      word = int'(words_sent[1]) + 6;
      while (!word_marked(1, word))
        word++;
      capture = rise_time(1, word);
      start = release_after(capture + core_cycles_ps(capture, ARM_CYCLES));
      first_word = start + cfg_delay(1);
      band_reset_release_at_edge(1, 3);
      while (cycle < first_word + latency + SWITCH_AFTER + 8)
        wait_cycles(1);
      check_switch(load, settings_old, settings_new);
      for (int t = load - distance[trial] + 1; t < load; t++)
        if (cross_valid_b[t])
          fail($sformatf("%s: band B word on cycle %0d between the two loads", trial_label, t));
    end
  endtask

  // LOADS WHILE BAND B RUNS
  // No gap: band B switches at L + 15 with its phase running on. With `with_delay` the same loads also
  // change DELAY_B, between 0 and the full delay, so the words at the delay's output jump but stay valid.
  task automatic test_nco_running(input bit grade, input bit with_delay);
    int best;
    int load;
    int delay_b;
    logic [15:0] settings_old [0:LAST_CONFIG];
    logic [15:0] settings_new [0:LAST_CONFIG];
    load_test_start(grade, 0, 0);
    band_reset_release_at_edge(1, 3);
    wait_cycles(400 + DELAY_DEPTH);
    for (int trial = 0; trial < 8; trial++) begin
      trial_label = $sformatf("%s trial %0d", test_list[test_index], trial);
      settings_old = core_cfg;
      write_nco_set((trial + 1) % NCO_SETS);
      delay_b = cfg_delay(1);
      if (with_delay) begin
        delay_b = (trial % 3 == 0) ? DELAY_DEPTH : (trial % 3 == 1) ? DELAY_DEPTH / 2 : 0;
        ring_write(REG_B_DELAY, 16'(delay_b));
      end
      settings_new = ring_regs;
      best = next_arrival() + 4 + trial % ring_phases;
      load = edge_load(best);
      reload_edge = load;
      write_at(best, REG_CONTROL, 16'h0001);
      ring_idle(1);
      wait_ack(1'b1, trial_label);
      ring_write(REG_CONTROL, 16'h0000);
      wait_ack(1'b0, trial_label);
      while (cycle < load + latency + SWITCH_AFTER + 8)
        wait_cycles(1);
      if (control_ring != best)
        fail($sformatf("%s: CONTROL write on ring edge %0d, planned %0d", trial_label, control_ring, best));
      if (!cross_valid_b[load + MIX_SWAP])
        fail($sformatf("%s: band B has no word on cycle %0d", trial_label, load + MIX_SWAP));
      check_switch(load, settings_old, settings_new);
      wait_cycles(40 + trial * 7);
    end
  endtask

  // RESTART PHASE CARRY
  // Band B runs on a DC level with a step of 0xAAA, K = 14 and M = 21, which carry 0, 1, 1 in a run's first
  // three words. Three steps and two carries then add exactly 0x2000, so from the fourth word on every third
  // word's phase sits on a multiple of 2^12, and the one at the cosine's zero crossing moves the weight most.
  // A phase one LSB short of that puts the cosine index one lower and shows at the pins.
  task automatic test_nco_restart_carry(input bit grade);
    start_rates(grade);
    band_reset_assert(1);
    bring_up(30);
    wait_running(600);
    set_level(1, 480.0, 0.0, 1);
    ring_write(REG_NCO_STEP_HI, 16'h0000);
    ring_write(REG_NCO_STEP_LO, 16'h0AAA);
    ring_write(REG_NCO_MOD_M, 16'd21);
    ring_write(REG_NCO_MOD_K, 16'd14);
    ring_write(REG_NCO_PHASE, 16'h4000);
    ring_write(REG_GAIN, 16'd4095);
    apply_config(1'b1);
    wait_cycles(200);
    for (int trial = 0; trial < 4; trial++) begin
      band_reset_release_at_edge(1, 3);
      wait_running(600);
      wait_cycles(500 + 40 * trial);
      band_reset_assert(1);
      wait_cycles(DELAY_DEPTH + 60);
    end
    if (compared_count == 0)
      fail("no output word compared");
  endtask

  // REQUEST LOAD AFTER THE CORE'S OWN LOAD
  // The core's load on the third cycle after a core reset (L1) and a request RESET_GAP cycles later (L2)
  // merge, so the swap of L1 never comes and band B's first three words take the reset values. Band B's first
  // word must then come 3 to 14 cycles after L2, 28 at most after L1. The bench moves timebase_sync to
  // SYNC_AFTER cycles after L1 and band B's marker to MARK_AFTER cycles after the sync, and the release point
  // is RESET_RELEASE counts on. Both banks hold another setting before the reset, so a bank that keeps it
  // shows. Band A stays held, because its markers lose their phase to the moved sync.
  // The forwarded clock stops while the core is in reset, so its first edges after the gap are also its first
  // after band B's reset and after the ready level rises, and the receiver ignores a marked word on them. With
  // `early_clock` the clock comes back EARLY_WORDS words before the marked word, which is then taken.
  localparam int SYNC_AFTER = 2;
  localparam int MARK_AFTER = 14;
  localparam int RESET_RELEASE = 23;
  localparam int RESET_GAP = 13;
  localparam int EARLY_WORDS = 3;

  task automatic test_nco_reset_merge(input bit grade, input bit early_clock = 1'b0);
    int best;
    int load;
    int core_load;
    int first;
    int first_word;
    int pins_word;
    logic [15:0] settings_old [0:LAST_CONFIG];
    logic [15:0] settings_new [0:LAST_CONFIG];
    load_test_start(grade, 0, 0);
    band_reset_assert(0);
    for (int trial = 0; trial < 2; trial++) begin
      trial_label = $sformatf("%s trial %0d", test_list[test_index], trial);
      band_reset_assert(1);
      wait_cycles(DELAY_DEPTH + 60);

      // both banks on another setting, the new one waiting in the ring
      write_nco_set(trial + 1);
      apply_config(1'b0);
      apply_config(1'b0);
      write_nco_set(trial + 2);
      ring_write(REG_TB_RELEASE, 16'(RESET_RELEASE));
      settings_new = ring_regs;
      for (int address = 0; address <= LAST_CONFIG; address++)
        settings_old[address] = reset_value(12'(address));

      // sync, marker and reset release placed from the request's ring edge
      core_reset_assert();
      wait_cycles(20);
      best = next_arrival() + 8 + trial % ring_phases;
      load = edge_load(best);
      core_load = load - RESET_GAP;
      first = core_load - 2;
      sync_origin = core_load + SYNC_AFTER;
      if (early_clock) begin
        rephase_fclk(1, 80000, 41, 41, core_cycles_ps($time, MARK_AFTER) + core_cycles_ps($time, 1) / 2 - (EARLY_WORDS * 80000) / 41);
        marker_origin[1] = fclk_origin_word[1] + EARLY_WORDS;
      end else begin
        rephase_fclk(1, 80000, 41, 41, core_cycles_ps($time, MARK_AFTER) + core_cycles_ps($time, 1) / 2);
      end
      band_reset_pin_high(1);
      reload_at[load] = 1'b1;
      fork
        begin
          #(edge_time(first) - 300 - $time);
          core_reset_release();
        end
        begin
          write_at(best, REG_CONTROL, 16'h0001);
          ring_idle(1);
        end
      join
      if (reload_edge != core_load)
        fail($sformatf("%s: core load on cycle %0d, planned %0d", trial_label, reload_edge, core_load));
      wait_ack(1'b1, trial_label);
      ring_write(REG_CONTROL, 16'h0000);
      wait_ack(1'b0, trial_label);
      while (band_state[1] != BAND_RUNNING || cycle < start_edge[1] + cfg_delay(1) + latency + SWITCH_AFTER + 8)
        wait_cycles(1);

      // band B's first word against the window that the reset values serve
      first_word = start_edge[1] + cfg_delay(1);
      pins_word = core_load;
      while (pins_word < cycle - latency && port_valid[pins_word + latency] !== 1'b1)
        pins_word++;
      $display("NOTE %s: core load %0d, request load %0d (+%0d), sync %0d, band B's first word %0d (L2 + %0d), at the pins %0d",
               trial_label, core_load, load, load - core_load, core_load + SYNC_AFTER, first_word, first_word - load, pins_word);
      if (control_ring != best)
        fail($sformatf("%s: CONTROL write on ring edge %0d, planned %0d", trial_label, control_ring, best));
      if (first_word - load < MIX_FRESH || first_word - load >= MIX_SWAP)
        fail($sformatf("%s: band B's first word %0d cycles after the request load, 3 to 14 planned", trial_label,
                       first_word - load));
      if (cross_valid_b[first_word - 1] || !cross_valid_b[first_word])
        fail($sformatf("%s: model: band B's first word is not on cycle %0d", trial_label, first_word));
      check_switch(load, settings_old, settings_new);
    end
  endtask

  // PHASE ACCUMULATOR LOAD TESTS
  // A band's run is replayed from the model's state of one cycle under another hypothesis: a load's fields from
  // another cycle than L + PHASE_LAG, the carry of one cycle decided with the fields of the cycle before, release
  // 3.2's carry with K at 0, or other start fields. The output words that the replayed words reach are then
  // compared with the pins, so a hypothesis is judged at the ports alone.
  localparam int REPLAY_WORDS = 48;
  localparam longint FRACTION_LOW = 64'h3F_FFFF;    // fraction bits below the interpolation fraction
  localparam string START_CHOICE [4] = '{"the previous fields", "the new fields", "the previous START_INT with the new START_FRAC",
                                        "the new START_INT with the previous START_FRAC"};

  int replay_from;
  int replay_words;
  int replay_y [REPLAY_WORDS][4];

  // The fields of cycle t with the load of cycle `load` switching them at `switch_at` (-1: as the model has them)
  function automatic band_fields_t hypothesis_fields(input int band, input int t, input int load, input int switch_at);
    if (switch_at < 0)
      return fields_for(band, t);
    if (t < switch_at)
      return fields_for(band, (t < load + PHASE_LAG) ? t : load + PHASE_LAG - 1);
    return fields_for(band, (t >= load + PHASE_LAG) ? t : load + PHASE_LAG);
  endfunction

  task automatic replay(input int band, input int from, input int words, input longint position_from, input longint fraction_from,
                        input int residue_from, input int load, input int switch_at, input int old_carry_at,
                        input bit k0_carry = 1'b0);
    band_fields_t fields;
    band_fields_t decides;
    longint at;
    longint fraction_now;
    longint sum;
    int residue_now;
    int carry;
    at = position_from;
    fraction_now = fraction_from;
    residue_now = residue_from;
    replay_from = from;
    replay_words = (words > REPLAY_WORDS) ? REPLAY_WORDS : words;
    for (int word = 0; word < replay_words; word++) begin
      fields = hypothesis_fields(band, from + word, load, switch_at);
      for (int sample = 0; sample < 4; sample++)
        replay_y[word][sample] = word_y(band, at, fraction_now, fields.step, sample);
      decides = (from + word == old_carry_at) ? hypothesis_fields(band, from + word - 1, load, switch_at) : fields;
      if (k0_carry)
        carry = (residue_now + decides.mod_k >= decides.mod_m) ? 1 : 0;
      else
        carry = phase_carry(residue_now, decides.mod_k, decides.mod_m);
      residue_now = residue_now + fields.mod_k - carry * fields.mod_m;
      sum = fraction_now + fields.step + carry;
      at += sum >>> 32;
      fraction_now = sum & 64'hFFFF_FFFF;
    end
  endtask

  function automatic int replayed_sample(input int band, input int word, input int source, input int sample);
    if (band == 0)
      return replay_y[source - replay_from][sample];
    return nco_weigh(replay_y[source - replay_from][sample], mix_used[word], mix_phase_at[word], sample);
  endfunction

  // The pins against the model with the replayed words in place of the band's own, on every valid output word
  // that they reach
  function automatic bit replay_fits(input int band);
    longint sum;
    int distance;
    int word;
    int source;
    longint coefficient;
    logic [47:0] data;
    for (int t = replay_from; t < replay_from + replay_words + cfg_delay(band); t++) begin
      if (port_valid[t + latency] !== 1'b1)
        continue;
      for (int sample = 0; sample < 4; sample++) begin
        sum = merged_sum[t][sample];
        for (int tap = 0; tap < 11; tap++) begin
          distance = 4 * t + sample - tap;
          if (distance < 0)
            continue;
          word = distance / 4;
          source = word - delay_at[band][word];
          if (source < replay_from || source >= replay_from + replay_words || !(band == 0 ? cross_valid_a[word] : cross_valid_b[word]))
            continue;
          coefficient = (band == 0) ? XOVER_TAPS[tap] : (tap == 5 ? 32768 : 0) - XOVER_TAPS[tap];
          sum += coefficient * longint'(replayed_sample(band, word, source, distance % 4) -
                                        (band == 0 ? cross_a[word][distance % 4] : cross_b[word][distance % 4]));
        end
        data[12 * sample +: 12] = 12'(saturate((sum + 65536) >>> 17, 12));
      end
      if (port_data[t + latency] !== data)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // The pins are read up to the last output word that a replay of `words` words from cycle `from` reaches.
  task automatic wait_replay_pins(input int band, input int from, input int words);
    while (cycle < from + words + cfg_delay(band) + 3 + latency + 2)
      wait_cycles(1);
  endtask

  // Switch cycles from `spread` before to `spread` after L + PHASE_LAG, each tried at the pins: the number that
  // fit, and in `found` the one nearest the rule's that fits.
  task automatic switch_at_pins(input int band, input int load, input int spread, input int words, output int found,
                                output int fitting);
    int rule;
    int from;
    int switch_cycle;
    rule = load + PHASE_LAG;
    found = -1;
    fitting = 0;
    for (int distance = 0; distance <= spread; distance++)
      for (int side = -1; side <= 1; side += 2) begin
        if (distance == 0 && side > 0)
          continue;
        switch_cycle = rule + side * distance;
        from = (switch_cycle < rule) ? switch_cycle : rule;
        replay(band, from, words, position_at[band][from], fraction_at[band][from], residue_at[band][from], load,
               switch_cycle, -1);
        if (replay_fits(band)) begin
          fitting++;
          if (found < 0)
            found = switch_cycle;
        end
      end
  endtask

  // Which of START_CHOICE the pins follow for the run that starts on cycle s, a bit for each
  task automatic start_at_pins(input int band, input int s, input band_fields_t previous, input band_fields_t fresh,
                               output int fits);
    fits = 0;
    for (int choice = 0; choice < 4; choice++) begin
      replay(band, s, REPLAY_WORDS, longint'((choice % 2 == 1) ? fresh.start_int : previous.start_int),
             (choice == 1 || choice == 2) ? fresh.start_frac : previous.start_frac, 0, 0, -1, -1);
      if (replay_fits(band))
        fits |= 1 << choice;
    end
  endtask

  function automatic string start_choices(input int fits);
    string text;
    text = "";
    for (int choice = 0; choice < 4; choice++)
      if (fits[choice])
        text = (text == "") ? START_CHOICE[choice] : {text, " and ", START_CHOICE[choice]};
    return (text == "") ? "none of the four choices" : text;
  endfunction

  // A band's start on its new fields, a check for each load test
  task automatic check_start(input int band, input int load, input band_fields_t previous, input band_fields_t fresh,
                             output string seen);
    int fits;
    int rule;
    rule = (start_edge[band] >= load + PHASE_LAG) ? 2 : 1;
    wait_replay_pins(band, start_edge[band], REPLAY_WORDS);
    start_at_pins(band, start_edge[band], previous, fresh, fits);
    seen = start_choices(fits);
    if (fits != rule)
      fail($sformatf("%s: band %0d's start on cycle %0d follows %s at the pins, the rule gives %s (load on cycle %0d)",
                     trial_label, band, start_edge[band], seen, START_CHOICE[rule - 1], load));
  endtask

  // Start fields of set 0 or 1 with K and M of the rate's own ratio, written for a band
  task automatic write_start_set(input int band, input int set, input bit grade);
    logic [11:0] base;
    int mod_m;
    int mod_k;
    base = (band == 0) ? REG_A_STEP_INT : REG_B_STEP_INT;
    mod_m = (band == 0) ? (grade ? 5 : 25) : (grade ? 55 : 25);
    mod_k = (band == 0) ? (grade ? 1 : 23) : (grade ? 29 : 22);
    ring_write(base + 12'd3, 16'(mod_m * (set + 1)));
    ring_write(base + 12'd4, 16'(mod_k * (set + 1)));
    ring_write(base + 12'd5, (set == 1) ? 16'd1 + 16'(band) : 16'd3);
    ring_write(base + 12'd6, (set == 1) ? 16'h6B3D - 16'(band) * 16'h2A40 : 16'h1180);
  endtask

  // EVERY LOAD OFFSET AROUND A START
  // A load that changes B_START_INT and B_START_FRAC at every offset s - (L + PHASE_LAG) from -5 to 5 of band B's
  // start s, one trial each, ordered by the release point that each needs. Before offset 0 the start takes both
  // previous fields, from it both new ones, and the pins must show neither mix of the two.
  task automatic test_phase_start_offsets(input bit grade);
    int release_point;
    int shift;
    int errors;
    int targets [$];
    int shifts [$];
    int order [$];
    int trial;
    int load;
    string seen;
    release_point = grade ? GRADE_RELEASE : 50;
    load_test_start(grade, 0, 0);
    for (int offset = -5; offset <= 5; offset++) begin
      targets.push_back(PHASE_LAG + offset);
      shifts.push_back(release_shift(PHASE_LAG + offset, release_point));
    end
    for (int wanted = -1; wanted <= 13; wanted++)
      foreach (targets[index])
        if (shifts[index] == wanted)
          order.push_back(index);
    shift = -1;
    trial = 0;
    foreach (order[index]) begin
      trial_label = $sformatf("%s trial %0d", test_list[test_index], trial);
      errors = error_count;
      offset_trial(targets[order[index]], trial + 1, 1'b0, release_point, shift, 1'b1);
      load = reload_edge;
      check_start(1, load, band_fields_at[1][load - 1], band_fields_at[1][load], seen);
      $display("NOTE %s: L %0d, band B's start %0d (s - L - %0d = %0d), the start follows %s, %0d errors", trial_label, load,
               start_edge[1], PHASE_LAG, start_edge[1] - load - PHASE_LAG, seen, error_count - errors);
      trial++;
    end
  endtask

  // LOADS WHILE A BAND RUNS
  // Band A runs on a tone through loads that change its step, K and M alone and together, K to and from 0, and
  // finally to a step of 4.0 with K = 0. Each load that changes K or M is placed where the carry of its switch
  // cycle L + PHASE_LAG differs between the previous K and M and the new ones, at a residue that the model
  // predicts, and the fraction is put one LSB short of a 2^22 boundary there, so that this carry moves sample 0
  // of the next word across an interpolation step, by at least MIN_STEP_Y at the interpolator's output. The step
  // of a step load before it, or the step of the load itself, is chosen for that. The moduli have no factor 5
  // or 11, so that the residue at the ring edges' loads takes every value. Every word is compared, the switch
  // cycle is found at the pins, and the carry decided with the previous K and M must not fit them.
  localparam int STEP_KEPT = 0;       // the load keeps the step, and a step load before it sets the fraction
  localparam int STEP_SOLVED = 1;     // the load's own step sets the fraction
  localparam int STEP_FOUR = 2;       // the load sets 4.0 with K = 0, after a step load
  localparam int RUN_TRIALS = 7;
  localparam string RUN_KIND [RUN_TRIALS] = '{"K alone", "M alone", "K to 0", "K from 0", "K and M", "step, K and M",
                                             "step 4.0 and K to 0"};
  localparam int RUN_RULE [RUN_TRIALS] = '{STEP_KEPT, STEP_KEPT, STEP_KEPT, STEP_KEPT, STEP_KEPT, STEP_SOLVED, STEP_FOUR};
  localparam int RUN_START_K [2] = '{21, 1};
  localparam int RUN_START_M [2] = '{23, 7};
  localparam int RUN_K [2][RUN_TRIALS] = '{'{4, 4, 0, 6, 16, 2, 0}, '{5, 5, 0, 6, 3, 1, 0}};
  localparam int RUN_M [2][RUN_TRIALS] = '{'{23, 29, 29, 29, 17, 13, 13}, '{7, 13, 13, 13, 4, 7, 7}};
  localparam int FOUR_WORDS = 24;     // words compared at 4.0, which drains the buffer
  localparam int MIN_STEP_Y = 7;      // moves the output word at the centre tap by one LSB or more

  // Band A's position, fraction and residue at the beginning of cycle `target`, on the fields that the model
  // has now with the step `fresh_step` from cycle `fresh_from` on, and its carries from cycle `count_from` on
  task automatic predict_band(input int band, input int target, input int count_from, input longint fresh_step,
                              input int fresh_from, output longint position_out, output longint fraction_out,
                              output int residue_out, output int carries);
    band_fields_t fields;
    band_fields_t current;
    longint sum;
    int carry;
    current = band_fields_of(band, core_cfg);
    position_out = position[band];
    fraction_out = fraction[band];
    residue_out = residue[band];
    carries = 0;
    for (int t = cycle + 1; t < target; t++) begin
      fields = (t - PHASE_LAG <= cycle) ? fields_for(band, t) : current;
      if (t >= fresh_from)
        fields.step = fresh_step;
      carry = phase_carry(residue_out, fields.mod_k, fields.mod_m);
      residue_out += fields.mod_k - carry * fields.mod_m;
      sum = fraction_out + fields.step + carry;
      position_out += sum >>> 32;
      fraction_out = sum & 64'hFFFF_FFFF;
      if (t >= count_from)
        carries += carry;
    end
  endtask

  // x with count * x + rest = 0 modulo 2^22, for an odd count
  function automatic longint solve_fraction(input longint rest, input longint count);
    longint inverse;
    inverse = 1;
    for (int round = 0; round < 5; round++)
      inverse = (inverse * (2 - count * inverse)) & FRACTION_LOW;
    return ((-rest) * inverse) & FRACTION_LOW;
  endfunction

  // How far one carry moves sample 0 of the word after a cycle that starts at this position and fraction
  function automatic int carry_step_y(input int band, input longint at, input longint fraction_now, input longint step_now);
    longint sum;
    int y [2];
    for (int carry = 0; carry < 2; carry++) begin
      sum = fraction_now + step_now + carry;
      y[carry] = word_y(band, at + (sum >>> 32), sum & 64'hFFFF_FFFF, step_now, 0);
    end
    return (y[1] > y[0]) ? y[1] - y[0] : y[0] - y[1];
  endfunction

  task automatic write_step(input longint step_now);
    ring_write(REG_A_STEP_INT, 16'(step_now >>> 32));
    ring_write(REG_A_STEP_INT + 12'd1, 16'(step_now >>> 16));
    ring_write(REG_A_STEP_INT + 12'd2, 16'(step_now));
  endtask

  // A request whose load comes on cycle `load` from a CONTROL write on ring edge `edge_number`
  task automatic placed_request(input int edge_number, input int load);
    reload_at[load] = 1'b1;
    write_at(edge_number, REG_CONTROL, 16'h0001);
    ring_idle(1);
    if (control_ring != edge_number)
      fail($sformatf("%s: CONTROL write on ring edge %0d, planned %0d", trial_label, control_ring, edge_number));
  endtask

  task automatic end_request();
    wait_ack(1'b1, trial_label);
    ring_write(REG_CONTROL, 16'h0000);
    wait_ack(1'b0, trial_label);
  endtask

  // The switch of a load at the pins, and for one that changes K or M the carry of its switch cycle
  task automatic check_running_switch(input int load, input string kind, input bit carry_check, input int words,
                                      input int errors);
    int found;
    int fitting;
    int rule;
    int residue_now;
    int carry_old;
    int carry_new;
    band_fields_t previous;
    band_fields_t fresh;
    bit shown;
    string carry_text;
    rule = load + PHASE_LAG;
    wait_replay_pins(0, rule + 3, words);
    switch_at_pins(0, load, 3, words, found, fitting);
    if (found != rule)
      fail($sformatf("%s (%s): band A takes the load's fields from cycle %0d at the pins, the rule gives %0d", trial_label, kind,
                     found, rule));
    if (!carry_check && fitting != 1)
      fail($sformatf("%s (%s): %0d switch cycles fit the pins", trial_label, kind, fitting));
    carry_text = "";
    if (carry_check) begin
      previous = fields_for(0, rule - 1);
      fresh = fields_for(0, rule);
      residue_now = residue_at[0][rule];
      carry_old = phase_carry(residue_now, previous.mod_k, previous.mod_m);
      carry_new = phase_carry(residue_now, fresh.mod_k, fresh.mod_m);
      replay(0, rule, words, position_at[0][rule], fraction_at[0][rule], residue_now, load, rule, rule);
      shown = !replay_fits(0);
      carry_text = $sformatf(", residue %0d carries %0d with the previous K and M and %0d with the new, the previous carry %s at the pins",
                             residue_now, carry_old, carry_new, shown ? "shows" : "does not show");
      if (carry_old == carry_new)
        fail($sformatf("%s (%s): the load's switch cycle carries %0d with both settings", trial_label, kind, carry_old));
      if (!shown)
        fail($sformatf("%s (%s): the carry decided with the previous K and M fits the pins as well", trial_label, kind));
    end
    $display("NOTE %s (%s): L %0d, switch %0d, at the pins %0d (%0d of 7 switch cycles fit)%s, %0d errors", trial_label, kind,
             load, rule, found, fitting, carry_text, error_count - errors);
  endtask

  task automatic running_trial(input bit grade, input int trial);
    band_fields_t current;
    longint position_then;
    longint fraction_then;
    longint fraction_step;
    longint new_step;
    longint change_step;
    int residue_then;
    int carries;
    int step_edge;
    int step_load;
    int change_edge;
    int change_load;
    int count;
    int errors;
    int ignored;
    bit found;
    int rule;
    int new_k;
    int new_m;
    rule = RUN_RULE[trial];
    new_k = RUN_K[grade][trial];
    new_m = RUN_M[grade][trial];
    trial_label = $sformatf("%s trial %0d", test_list[test_index], trial);
    errors = error_count;
    @(negedge core_clk);
    current = band_fields_of(0, core_cfg);

    // Ring edges of the loads: the change where the two carries differ and one carry moves the next word
    // enough, after the step load if there is one. The step that puts the fraction one LSB short of a 2^22
    // boundary after the switch cycle is solved for each.
    step_edge = next_arrival() + 4 + 5 * ((rule == STEP_SOLVED) ? 5 : 2);
    step_load = edge_load(step_edge);
    found = 1'b0;
    for (int extra = 0; extra < 120 && !found; extra++) begin
      change_edge = (rule == STEP_SOLVED) ? step_edge + extra : step_edge + 64 + extra;
      change_load = edge_load(change_edge);
      count = (rule == STEP_FOUR) ? change_load - step_load : change_load - step_load + 1;
      if (rule != STEP_SOLVED && count % 2 == 0)
        continue;
      predict_band(0, change_load + PHASE_LAG, step_load + PHASE_LAG, current.step, 0, position_then, fraction_then,
                   residue_then, carries);
      if (phase_carry(residue_then, current.mod_k, current.mod_m) == phase_carry(residue_then, new_k, new_m))
        continue;
      if (rule == STEP_SOLVED) begin
        new_step = (current.step & ~FRACTION_LOW) | ((-1 - fraction_then) & FRACTION_LOW);
        change_step = new_step;
      end else begin
        predict_band(0, step_load + PHASE_LAG, 0, current.step, 0, position_then, fraction_step, residue_then, ignored);
        new_step = (current.step & ~FRACTION_LOW) | solve_fraction(fraction_step + carries + 1, count);
        change_step = (rule == STEP_FOUR) ? 64'h4_0000_0000 : new_step;
        predict_band(0, change_load + PHASE_LAG, 0, new_step, step_load + PHASE_LAG, position_then, fraction_then,
                     residue_then, ignored);
      end
      found = carry_step_y(0, position_then, fraction_then, change_step) >= MIN_STEP_Y;
    end
    if (!found) begin
      fail($sformatf("%s (%s): no ring edge puts the switch where the carries differ and show", trial_label, RUN_KIND[trial]));
      return;
    end

    if (rule == STEP_SOLVED) begin
      write_step(new_step);
    end else begin
      ring_write(REG_A_STEP_INT + 12'd1, 16'(new_step >>> 16));
      ring_write(REG_A_STEP_INT + 12'd2, 16'(new_step));
      placed_request(step_edge, step_load);
      wait_ack(1'b1, trial_label);
      if (rule == STEP_FOUR)
        write_step(change_step);
    end
    if (new_m != current.mod_m)
      ring_write(REG_A_STEP_INT + 12'd3, 16'(new_m));
    if (new_k != current.mod_k)
      ring_write(REG_A_STEP_INT + 12'd4, 16'(new_k));
    if (rule != STEP_SOLVED)
      end_request();
    placed_request(change_edge, change_load);

    // At 4.0 the buffer drains, so band A is stopped once its words have reached the pins.
    if (rule == STEP_FOUR) begin
      check_running_switch(change_load, RUN_KIND[trial], 1'b1, FOUR_WORDS, errors);
      band_reset_assert(0);
      end_request();
      check_running_switch(step_load, "step alone", 1'b0, REPLAY_WORDS, errors);
    end else begin
      end_request();
      if (rule != STEP_SOLVED)
        check_running_switch(step_load, "step alone", 1'b0, REPLAY_WORDS, errors);
      check_running_switch(change_load, RUN_KIND[trial], 1'b1, REPLAY_WORDS, errors);
    end
  endtask

  task automatic test_phase_running(input bit grade);
    load_test_start(grade, 0, 0);
    follow_loads = 1'b1;
    band_reset_assert(0);
    wait_cycles(DELAY_DEPTH + 60);
    set_level(0, 0.0, 480.0, 1);
    ring_write(REG_A_STEP_INT + 12'd3, 16'(RUN_START_M[grade]));
    ring_write(REG_A_STEP_INT + 12'd4, 16'(RUN_START_K[grade]));
    apply_config(1'b0);
    band_reset_release_at_edge(0, 3);
    while (band_state[0] != BAND_RUNNING)
      wait_cycles(1);
    wait_cycles(100);
    for (int trial = 0; trial < RUN_TRIALS; trial++)
      running_trial(grade, trial);
    wait_cycles(DELAY_DEPTH + 60);
    if (compared_count == 0)
      fail("no output word compared");
  endtask

  // TWO LOADS CLOSE TOGETHER
  // The core's own load and a request 1 and 3 cycles later, placed as nco_double_load places them, with new start
  // fields and K and M of the same ratio in the ring for both bands. Both loads copy the same fields: a field
  // write and a CONTROL write are separate packets, and a write inside the load window is dropped, so no field
  // can change between them. Both bands must start on the loads' fields, not on the reset values.
  task automatic test_phase_double_load(input bit grade);
    int distance [2] = '{1, 3};
    int best;
    int load;
    int first;
    int errors;
    string seen [2];
    load_test_start(grade, 0, 0);
    follow_loads = 1'b1;
    foreach (distance[trial]) begin
      trial_label = $sformatf("%s trial %0d", test_list[test_index], trial);
      errors = error_count;
      band_reset_assert(1);
      wait_cycles(20);
      write_start_set(0, (trial + 1) % 2, grade);
      write_start_set(1, (trial + 1) % 2, grade);

      core_reset_assert();
      best = next_arrival() + 8 + trial % ring_phases;
      load = edge_load(best);
      first = load - distance[trial] - 4 + START_TO_DELAY;
      reload_at[load] = 1'b1;
      fork
        begin
          #(edge_time(first) - 300 - $time);
          core_reset_release();
        end
        begin
          write_at(best, REG_CONTROL, 16'h0001);
          ring_idle(1);
        end
      join
      if (reload_edge != load - distance[trial])
        fail($sformatf("%s: core load on cycle %0d, planned %0d", trial_label, reload_edge, load - distance[trial]));
      end_request();
      band_reset_release_at_edge(1, 3);
      while (band_state[0] != BAND_RUNNING || band_state[1] != BAND_RUNNING)
        wait_cycles(1);
      for (int band = 0; band < 2; band++)
        check_start(band, load, band_fields_of(band, reset_copy), band_fields_at[band][load], seen[band]);
      $display("NOTE %s: core load %0d, request load %0d (+%0d), band A starts on %0d and band B on %0d, band A follows %s and band B %s, %0d errors",
               trial_label, load - distance[trial], load, distance[trial], start_edge[0], start_edge[1], seen[0], seen[1],
               error_count - errors);
    end
  endtask

  // LOADS AT A RESET'S END
  // A request whose copy changes in the core cycle in which a band's capture reset pin rises (band B, then band
  // A), then a core reset, whose own load is the load at its end, each with new start fields and K and M of the
  // same ratio. The copy changes START_TO_DELAY cycles after the model's cycle of the load. A band starts long
  // after such a load, so it must start on the new fields.
  task automatic test_phase_release_load(input bit grade);
    int best;
    int load;
    int errors;
    int band;
    string seen [2];
    load_test_start(grade, 0, 0);
    follow_loads = 1'b1;
    for (int trial = 0; trial < 2; trial++) begin
      band = 1 - trial;
      trial_label = $sformatf("%s trial %0d", test_list[test_index], trial);
      errors = error_count;
      band_reset_assert(band);
      wait_cycles(DELAY_DEPTH + 60);
      write_start_set(band, 1, grade);
      best = next_arrival() + 4 + trial % ring_phases;
      load = edge_load(best);
      reload_at[load] = 1'b1;
      fork
        band_reset_release_at(band, edge_time(load + START_TO_DELAY) + core_cycles_ps(edge_time(load), 1) / 2);
        begin
          write_at(best, REG_CONTROL, 16'h0001);
          ring_idle(1);
        end
      join
      end_request();
      while (band_state[band] != BAND_RUNNING)
        wait_cycles(1);
      check_start(band, load, band_fields_at[band][load - 1], band_fields_at[band][load], seen[band]);
      $display("NOTE %s: L %0d, band %s's reset pin rises in the copy's cycle %0d, start %0d, the start follows %s, %0d errors",
               trial_label, load, (band == 0) ? "A" : "B", load + START_TO_DELAY, start_edge[band], seen[band], error_count - errors);
    end

    // the core's own load
    trial_label = $sformatf("%s trial 2", test_list[test_index]);
    errors = error_count;
    band_reset_assert(1);
    wait_cycles(20);
    write_start_set(0, 0, grade);
    write_start_set(1, 0, grade);
    core_reset_assert();
    wait_cycles(30);
    @(negedge core_clk);
    core_reset_release();
    load = reload_edge;
    wait_cycles(20);
    band_reset_release_at_edge(1, 3);
    while (band_state[0] != BAND_RUNNING || band_state[1] != BAND_RUNNING)
      wait_cycles(1);
    for (band = 0; band < 2; band++)
      check_start(band, load, band_fields_of(band, reset_copy), band_fields_at[band][load], seen[band]);
    $display("NOTE %s: the core's own load L %0d, band A starts on %0d and band B on %0d, band A follows %s and band B %s, %0d errors",
             trial_label, load, start_edge[0], start_edge[1], seen[0], seen[1], error_count - errors);
  endtask

  // BAND AT THE PINS
  // The output word of cycle t with one band's words taken out of the model's, valid bit first
  function automatic logic [48:0] output_without(input int band, input int t);
    longint sum;
    int n;
    bit valid;
    logic [47:0] data;
    valid = (band == 0) ? cross_valid_b[t] : cross_valid_a[t];
    data = '0;
    for (int sample = 0; sample < 4 && valid; sample++) begin
      sum = 0;
      for (int tap = 0; tap < 11; tap++) begin
        n = 4 * t + sample - tap;
        if (n < 0)
          continue;
        if (band == 1)
          sum += longint'(XOVER_TAPS[tap]) * cross_a[n / 4][n % 4];
        else
          sum -= longint'(XOVER_TAPS[tap]) * cross_b[n / 4][n % 4];
      end
      n = 4 * t + sample - 5;
      if (band == 0 && n >= 0)
        sum += 32768 * longint'(cross_b[n / 4][n % 4]);
      data[12 * sample +: 12] = 12'(saturate((sum + 65536) >>> 17, 12));
    end
    return {valid, data};
  endfunction

  // The first output word from `first` to `last` that differs from the output without the band, at the pins or
  // in the model, or -1
  function automatic int first_shown(input int band, input int first, input int last, input bit pins);
    logic [48:0] word;
    bit valid;
    for (int t = (first < 0 ? 0 : first); t <= last; t++) begin
      if (pins) begin
        word = {port_valid[t + latency] === 1'b1, port_data[t + latency]};
      end else begin
        valid = cross_valid_a[t] || cross_valid_b[t];
        word = '0;
        word[48] = valid;
        for (int sample = 0; sample < 4 && valid; sample++)
          word[12 * sample +: 12] = 12'(saturate((merged_sum[t][sample] + 65536) >>> 17, 12));
      end
      if (word !== output_without(band, t))
        return t;
    end
    return -1;
  endfunction

  // RECEIVER EDGES
  // The note's choice of a placed marked word or the next one, against the model's start and the band's first
  // word at the pins
  localparam longint MARKER_OFFSET [2] = '{16300, 20150};    // marked words after the sync edge, as start_rates puts them
  localparam longint EDGE_MARGIN_PS = 100;

  // A word's rise time is taken from cap_time only once run_fclk has placed it, on the falling edge before it.
  // word_time reads cap_time for the next word while the clock is still high, where it holds an older lap's time.
  function automatic longint placed_time(input int band, input longint word);
    if (word <= words_sent[band] || (word == words_sent[band] + 1 && ((band == 0) ? fclk_a : fclk_b) === 1'b0))
      return cap_time[band][word % MAX_WORDS];
    return rise_time(band, word);
  endfunction

  function automatic int start_after_word(input int band, input longint word);
    longint capture;
    capture = placed_time(band, word);
    return release_after(capture + core_cycles_ps(capture, ARM_CYCLES));
  endfunction

  task automatic release_pin_at(input int band, input longint when);
    #(when - $time);
    band_reset_pin_high(band);
    if (!core_ready_pending[band])
      band_state[band] = BAND_WAIT;
    if (stop_edge[band] > edge_at_or_after($time))
      stop_edge[band] = edge_at_or_after($time);
  endtask

  task automatic check_marked_word(input int band, input longint word, input bit taken, input string placed,
                                   input int errors);
    longint next_word;
    int start_taken;
    int start_next;
    int start_rule;
    int model_first;
    int pins_first;
    bit shows_marked;
    next_word = word + marker_period[band];
    start_taken = start_after_word(band, word);
    start_next = start_after_word(band, next_word);
    start_rule = taken ? start_taken : start_next;
    while (cycle < start_next + cfg_delay(band) + latency + 12)
      wait_cycles(1);
    model_first = first_shown(band, start_taken + cfg_delay(band) - 8, start_next + cfg_delay(band) + 8, 1'b0);
    pins_first = first_shown(band, start_taken + cfg_delay(band) - 8, start_next + cfg_delay(band) + 8, 1'b1);
    if (band_state[band] != BAND_RUNNING || start_word[band] != (taken ? word : next_word) || start_edge[band] != start_rule)
      fail($sformatf("%s: model: band %0d starts on cycle %0d from word %0d, the note gives %0d from word %0d", trial_label, band,
                     start_edge[band], start_word[band], start_rule, taken ? word : next_word));
    if (pins_first != model_first || model_first < start_rule + cfg_delay(band) || model_first > start_rule + cfg_delay(band) + 2)
      fail($sformatf("%s: band %0d's first word at the pins on cycle %0d, in the model %0d, the note gives %0d", trial_label,
                     band, pins_first, model_first, start_rule + cfg_delay(band)));
    shows_marked = pins_first >= start_taken + cfg_delay(band) && pins_first <= start_taken + cfg_delay(band) + 2;
    $display("NOTE %s: %s, marked word %0d %s by the note, band %0d starts from word %0d on cycle %0d, first word at the pins %0d (%s), %0d errors",
             trial_label, placed, word, taken ? "taken" : "not taken", band, start_word[band], start_edge[band], pins_first,
             shows_marked ? "the marked word's" : "the next marked word's", error_count - errors);
  endtask

  // A marker on edge 1 to 4 after rst_a_n or rst_b_n rises, the pin EDGE_MARGIN_PS after the edge before or
  // ahead of the edge after, with the clock running and the ready level high
  task automatic test_capture_reset_edges(input bit grade);
    longint word;
    longint when;
    int errors;
    int trial;
    start_rates(grade);
    watchdog_end = $time + longint'(MAX_EDGES) * 800;
    bring_up(30);
    wait_running(600);
    wait_cycles(200);
    trial = 0;
    for (int band = 0; band < 2; band++)
      for (int edge_number = 1; edge_number <= 4; edge_number++)
        for (int side = 0; side < 2; side++) begin
          trial_label = $sformatf("%s trial %0d", test_list[test_index], trial);
          errors = error_count;
          band_reset_assert(band);
          wait_cycles(DELAY_DEPTH + 60);
          word = words_sent[band] + 6;
          while (!word_marked(band, word))
            word++;
          when = (side == 0) ? rise_time(band, word - edge_number) + EDGE_MARGIN_PS
                             : rise_time(band, word - edge_number + 1) - EDGE_MARGIN_PS;
          release_pin_at(band, when);
          check_marked_word(band, word, edge_number >= 3,
                            $sformatf("%s released %0d ps %s an edge, marker on edge %0d", (band == 0) ? "rst_a_n" : "rst_b_n",
                                      EDGE_MARGIN_PS, (side == 0) ? "after" : "before", edge_number), errors);
          trial++;
        end
    if (compared_count == 0)
      fail("no output word compared");
  endtask

  // STOPPED FORWARDED CLOCK
  // Stop a forwarded clock after the word it has placed and start it again `words_before` words ahead of a
  // marked word at its place after sync edge `sync_edge`. Called on a falling edge, when the next word is placed.
  task automatic restart_fclk(input int band, input int sync_edge, input int words_before);
    fclk_origin_word[band] = words_sent[band] + 2;
    fclk_origin_time[band] = edge_time(sync_edge) + MARKER_OFFSET[band]
                             - (longint'(words_before) * fclk_num[band]) / fclk_den[band];
    marker_origin[band] = fclk_origin_word[band] + words_before;
  endtask

  task automatic wait_fclk_fall(input int band);
    if (band == 0)
      @(negedge fclk_a);
    else
      @(negedge fclk_b);
  endtask

  function automatic int sync_after(input int edge_index);
    int sync_edge;
    sync_edge = edge_index;
    while (timebase_count(sync_edge) != 0)
      sync_edge++;
    return sync_edge;
  endfunction

  // Band B's forwarded clock stopped and started again 0, 1 and 2 words before its marked word: with rst_b_n
  // rising while it is stopped, with the ready level rising while it is stopped (a core reset), and with band B
  // waiting, its reset and ready level long through. The ready level rises some 15 ns before the first edge, so
  // a marked word on the second edge is taken.
  localparam string RESTART_CASE [3] = '{"rst_b_n rises while fclk_b is stopped", "the ready level rises while fclk_b is stopped",
                                        "band B waits with its reset and ready level long through"};

  task automatic test_phase_restart_edges(input bit grade);
    longint word;
    longint stop_time;
    int sync_edge;
    int release_edge;
    int errors;
    bit taken;
    start_rates(grade);
    watchdog_end = $time + longint'(MAX_EDGES) * 800;
    bring_up(30);
    wait_running(600);
    wait_cycles(200);
    for (int restart_case = 0; restart_case < 3; restart_case++)
      for (int words_before = 0; words_before < 3; words_before++) begin
        trial_label = $sformatf("%s trial %0d", test_list[test_index], 3 * restart_case + words_before);
        errors = error_count;
        band_reset_assert(1);
        wait_cycles(DELAY_DEPTH + 60);
        case (restart_case)
          0: begin
            wait_fclk_fall(1);
            stop_time = cap_time[1][(words_sent[1] + 1) % MAX_WORDS];
            sync_edge = sync_after(cycle + 2 * sync_period);
            restart_fclk(1, sync_edge, words_before);
            release_pin_at(1, (stop_time + rise_time(1, fclk_origin_word[1])) / 2);
            taken = words_before >= 2;
          end
          1: begin
            core_reset_assert();
            wait_cycles(10);
            word = words_sent[1] + 2;
            release_pin_at(1, (rise_time(1, word) + rise_time(1, word + 1)) / 2);
            repeat (6)
              wait_fclk_fall(1);
            release_edge = cycle + 1;
            while (timebase_count(release_edge) != 30)
              release_edge++;
            sync_edge = sync_after(release_edge);
            restart_fclk(1, sync_edge, words_before);
            bring_up(30);
            if (ready_rise_edge(1) != sync_edge + 2)
              fail($sformatf("%s: model: band B's ready level rises on cycle %0d, planned %0d", trial_label, ready_rise_edge(1),
                             sync_edge + 2));
            taken = words_before >= 1;
          end
          default: begin
            word = words_sent[1] + 3;
            while (!word_marked(1, word))
              word++;
            release_pin_at(1, (rise_time(1, word) + rise_time(1, word + 1)) / 2);
            repeat (8)
              wait_fclk_fall(1);
            sync_edge = sync_after(cycle + sync_period + 40);
            restart_fclk(1, sync_edge, words_before);
            taken = 1'b1;
          end
        endcase
        check_marked_word(1, fclk_origin_word[1] + words_before, taken,
                          $sformatf("%s, fclk_b back %0d words before the marked word", RESTART_CASE[restart_case], words_before),
                          errors);
      end
    if (compared_count == 0)
      fail("no output word compared");
  endtask

  // LOADS AT A DELAY
  // Each band in turn: loads of its step alone while it runs at DELAY_x 0 and 5, loads that change DELAY_x
  // between 0 and 5 with the step, and loads of its start fields at s - (L + PHASE_LAG) of -5, -1 and 0 at both
  // delays. A running switch is tried from DELAY_SPREAD cycles before to DELAY_SPREAD after L + PHASE_LAG, so a
  // switch counted where the word leaves the delay would show at a delay of 5, and so would a start at -5 to -1.
  localparam int LOAD_DELAY = 5;
  localparam int DELAY_SPREAD = 6;
  localparam longint STEP_NUDGE = 64'h200_0000;    // 1/128 of a sample in every cycle
  localparam int DELAY_OFFSETS [3] = '{-5, -1, 0};

  function automatic logic [11:0] delay_register(input int band);
    return (band == 0) ? REG_A_DELAY : REG_B_DELAY;
  endfunction

  // The smallest shift of the release point that puts a load `target` cycles before a start, or -1
  function automatic int start_shift(input int target, input int release_point);
    int start;
    int load;
    for (int shift = 0; shift <= 13; shift++) begin
      start = release_at(edge_time(cycle + 1000), release_point + shift);
      if (exact_load_edge(start, target, ring_edge_after(edge_time(start - 200)), load) >= 0)
        return shift;
    end
    return -1;
  endfunction

  task automatic delay_step_trial(input int band, input int delay_new, input longint nudge, input string kind);
    logic [11:0] base;
    band_fields_t current;
    longint step_new;
    int delay_old;
    int best;
    int load;
    int found;
    int fitting;
    int errors;
    errors = error_count;
    base = (band == 0) ? REG_A_STEP_INT : REG_B_STEP_INT;
    current = band_fields_of(band, core_cfg);
    step_new = current.step + nudge;
    delay_old = cfg_delay(band);
    ring_write(base, 16'(step_new >>> 32));
    ring_write(base + 12'd1, 16'(step_new >>> 16));
    ring_write(base + 12'd2, 16'(step_new));
    if (delay_new != delay_old)
      ring_write(delay_register(band), 16'(delay_new));
    best = next_arrival() + 4;
    load = edge_load(best);
    placed_request(best, load);
    end_request();
    wait_replay_pins(band, load + PHASE_LAG + DELAY_SPREAD, REPLAY_WORDS);
    switch_at_pins(band, load, DELAY_SPREAD, REPLAY_WORDS, found, fitting);
    if (found != load + PHASE_LAG || fitting != 1)
      fail($sformatf("%s (%s): band %0d takes the load's step from cycle %0d at the pins, %0d switch cycles fit, the rule gives %0d",
                     trial_label, kind, band, found, fitting, load + PHASE_LAG));
    $display("NOTE %s (%s): band %s, DELAY %0d to %0d, L %0d, switch %0d, at the pins %0d (%0d of %0d switch cycles fit), %0d errors",
             trial_label, kind, (band == 0) ? "A" : "B", delay_old, delay_new, load, load + PHASE_LAG, found, fitting,
             2 * DELAY_SPREAD + 1, error_count - errors);
  endtask

  task automatic delay_start_trial(input int band, input int offset, input int release_point, inout int shift);
    logic [11:0] start_int;
    logic [11:0] start_frac;
    longint word;
    int target;
    int wanted;
    int start;
    int best;
    int load;
    int errors;
    string seen;
    errors = error_count;
    target = PHASE_LAG + offset;
    if (cycle > MAX_EDGES - TRIAL_EDGES) begin
      fail($sformatf("%s: no room left in the model's cycle arrays", trial_label));
      return;
    end
    if (!band_reset_held[band]) begin
      band_reset_assert(band);
      wait_cycles(DELAY_DEPTH + 60);
    end
    wanted = start_shift(target, release_point);
    if (wanted < 0) begin
      fail($sformatf("%s: no release point gives a load %0d cycles before band %0d's start", trial_label, target, band));
      return;
    end
    if (wanted != shift) begin
      ring_write(REG_TB_RELEASE, 16'(release_point + wanted));
      apply_config(1'b0);
    end
    shift = wanted;
    start_int = (band == 0) ? REG_A_START_INT : REG_B_START_INT;
    start_frac = (band == 0) ? REG_A_START_FRAC : REG_B_START_FRAC;
    if (ring_regs[start_int] == 16'd2) begin
      ring_write(start_int, 16'd0);
      ring_write(start_frac, 16'h0000);
    end else begin
      ring_write(start_int, 16'd2);
      ring_write(start_frac, 16'hA3C5);
    end

    // the first marked word six or more words on whose start a ring edge can reach
    best = -1;
    for (int attempt = 0; attempt < 3 && best < 0; attempt++) begin
      word = words_sent[band] + 6;
      while (!word_marked(band, word))
        word++;
      start = start_after_word(band, word);
      best = exact_load_edge(start, target, next_arrival() + 4, load);
      if (best < 0)
        wait_cycles(sync_period / 2);
    end
    if (best < 0) begin
      fail($sformatf("%s: no ring edge puts a load %0d cycles before band %0d's start", trial_label, target, band));
      return;
    end
    fork
      band_reset_release_at_edge(band, 3);
      placed_request(best, load);
    join
    end_request();
    if (start_edge[band] != start)
      fail($sformatf("%s: band %0d starts on cycle %0d, planned %0d", trial_label, band, start_edge[band], start));
    check_start(band, load, band_fields_at[band][load - 1], band_fields_at[band][load], seen);
    $display("NOTE %s: band %s at DELAY %0d, L %0d, start %0d (s - L - %0d = %0d), the start follows %s, %0d errors", trial_label,
             (band == 0) ? "A" : "B", cfg_delay(band), load, start_edge[band], PHASE_LAG, start_edge[band] - load - PHASE_LAG, seen,
             error_count - errors);
  endtask

  task automatic test_phase_delay_load(input bit grade);
    int release_point;
    int shift;
    int trial;
    release_point = grade ? GRADE_RELEASE : 50;
    load_test_start(grade, 0, 0);
    follow_loads = 1'b1;
    shift = 0;
    trial = 0;
    for (int band = 0; band < 2; band++) begin
      if (!band_reset_held[band]) begin
        band_reset_assert(band);
        wait_cycles(DELAY_DEPTH + 60);
      end
      ring_write(delay_register(band), 16'd0);
      apply_config(1'b0);
      band_reset_release_at_edge(band, 3);
      while (band_state[band] != BAND_RUNNING)
        wait_cycles(1);
      wait_cycles(100);

      // running loads
      for (int step_trial = 0; step_trial < 4; step_trial++) begin
        trial_label = $sformatf("%s trial %0d", test_list[test_index], trial);
        delay_step_trial(band, (step_trial == 1 || step_trial == 2) ? LOAD_DELAY : 0, (step_trial % 2 == 0) ? STEP_NUDGE : -STEP_NUDGE,
                         (step_trial % 2 == 0) ? "step alone" : "step and DELAY");
        trial++;
      end

      // start loads at both delays
      for (int delay = 0; delay <= LOAD_DELAY; delay += LOAD_DELAY) begin
        band_reset_assert(band);
        wait_cycles(DELAY_DEPTH + 60);
        ring_write(delay_register(band), 16'(delay));
        apply_config(1'b0);
        foreach (DELAY_OFFSETS[index]) begin
          trial_label = $sformatf("%s trial %0d", test_list[test_index], trial);
          delay_start_trial(band, DELAY_OFFSETS[index], release_point, shift);
          trial++;
        end
      end
    end
    wait_cycles(DELAY_DEPTH + 60);
    if (compared_count == 0)
      fail("no output word compared");
  endtask

  // STEP OF 4.0 AFTER A LOWERED M
  // Band A runs on M = 2, K = 1 and S = 4 x 2^32 - d, its clock at 4r = 4.0, and is switched to S = 4.0, M = 1,
  // K = 0. Q is 1 and K is 0 at the switch cycle, where release 3.2's carry would be taken. d and START_FRAC are
  // solved so that F is exactly 2^32 - 1 there, so that carry would advance the band by 5. d stays below 2^16,
  // which keeps the rate within 2^-16 of a sample per cycle of the clock's.
  localparam longint STEP4_LEAD_PS = 2_500_000;    // for the ring's writes before band A's marked word
  localparam int STEP4_TRIALS = 2;
  localparam int STEP4_WORDS = 300;   // words compared after the switch

  // d and START_FRAC x 2^16 that put F at 2^32 - 1 on cycle `count` of a run (odd, so that Q is 1), or d = 0
  task automatic step4_solve(input longint count, output longint deficit, output longint start_fraction);
    longint inverse;
    inverse = 1;
    for (int round = 0; round < 5; round++)
      inverse = (inverse * (2 - count * inverse)) & 64'hFFFF;
    deficit = (((count + 1) / 2) * inverse) & 64'hFFFF;
    start_fraction = (deficit * count - (count + 1) / 2) & 64'hFFFF_FFFF;
  endtask

  task automatic test_phase_step4_load(input bit grade);
    longint word;
    longint deficit;
    longint start_fraction;
    longint sum;
    int start;
    int best;
    int load;
    int switch_cycle;
    int errors;
    int words_per_period;
    bit fits_note;
    bit fits_old;
    band_fields_t previous;
    band_fields_t fresh;
    load_test_start(grade, 0, 0);
    follow_loads = 1'b1;
    words_per_period = sync_period / 2;
    for (int trial = 0; trial < STEP4_TRIALS; trial++) begin
      trial_label = $sformatf("%s trial %0d", test_list[test_index], trial);
      errors = error_count;
      band_reset_assert(0);
      wait_cycles(DELAY_DEPTH + 60);
      if (trial == 0) begin
        wait_fclk_fall(0);
        rephase_fclk(0, 80000, words_per_period, words_per_period, MARKER_OFFSET[0]);
      end

      // marked word, start and load, the switch on an odd cycle of the run
      word = words_sent[0] + 6;
      while (!word_marked(0, word) || rise_time(0, word) < $time + STEP4_LEAD_PS)
        word++;
      start = start_after_word(0, word);
      best = ring_edge_after(edge_time(start - 20));
      deficit = 0;
      while (deficit == 0) begin
        best++;
        load = edge_load(best);
        switch_cycle = load + PHASE_LAG;
        if (switch_cycle - start >= 9 + 100 * trial && (switch_cycle - start) % 2 == 1)
          step4_solve(switch_cycle - start, deficit, start_fraction);
      end
      if (start_fraction[15:0] != 16'h0000)
        fail($sformatf("%s: START_FRAC solved as %h", trial_label, start_fraction));

      // the first setting loaded while band A is held, the second waiting in the ring
      write_step(64'h4_0000_0000 - deficit);
      ring_write(REG_A_STEP_INT + 12'd3, 16'd2);
      ring_write(REG_A_STEP_INT + 12'd4, 16'd1);
      ring_write(REG_A_START_INT, 16'd0);
      ring_write(REG_A_START_FRAC, 16'(start_fraction >>> 16));
      apply_config(1'b0);
      write_step(64'h4_0000_0000);
      ring_write(REG_A_STEP_INT + 12'd3, 16'd1);
      ring_write(REG_A_STEP_INT + 12'd4, 16'd0);
      if (rise_time(0, word - 3) < $time + 40000)
        fail($sformatf("%s: the ring's writes end %0d ps before the marked word's release", trial_label,
                       rise_time(0, word - 3) - $time));
      fork
        release_pin_at(0, (rise_time(0, word - 3) + rise_time(0, word - 2)) / 2);
        placed_request(best, load);
      join
      end_request();
      wait_replay_pins(0, switch_cycle, REPLAY_WORDS);

      // the switch cycle's state, and the carry of each rule at the pins
      previous = fields_for(0, switch_cycle - 1);
      fresh = fields_for(0, switch_cycle);
      if (start_edge[0] != start || start_word[0] != word)
        fail($sformatf("%s: band A starts on cycle %0d from word %0d, planned %0d from %0d", trial_label, start_edge[0],
                       start_word[0], start, word));
      if (previous.mod_m != 2 || previous.mod_k != 1 || fresh.mod_m != 1 || fresh.mod_k != 0 || fresh.step != 64'h4_0000_0000)
        fail($sformatf("%s: model: the fields do not switch on cycle %0d", trial_label, switch_cycle));
      if (residue_at[0][switch_cycle] != 1 || fraction_at[0][switch_cycle] != 64'hFFFF_FFFF)
        fail($sformatf("%s: Q %0d and F %h at the switch cycle, planned 1 and ffffffff", trial_label, residue_at[0][switch_cycle],
                       32'(fraction_at[0][switch_cycle])));
      sum = fraction_at[0][switch_cycle] + fresh.step + 1;
      replay(0, switch_cycle, REPLAY_WORDS, position_at[0][switch_cycle], fraction_at[0][switch_cycle], residue_at[0][switch_cycle],
             0, -1, -1);
      fits_note = replay_fits(0);
      replay(0, switch_cycle, REPLAY_WORDS, position_at[0][switch_cycle], fraction_at[0][switch_cycle], residue_at[0][switch_cycle],
             0, -1, -1, 1'b1);
      fits_old = replay_fits(0);
      if (!fits_note)
        fail($sformatf("%s: the pins do not follow the note's carry from cycle %0d", trial_label, switch_cycle));
      if (fits_old)
        fail($sformatf("%s: release 3.2's carry fits the pins as well", trial_label));
      while (cycle < switch_cycle + STEP4_WORDS + latency)
        wait_cycles(1);
      $display("NOTE %s: d %0d, START_FRAC %h, L %0d, switch %0d (cycle %0d of the run), Q %0d and F %h there, advance 4 by the note and %0d with release 3.2's carry, which %s at the pins, %0d errors",
               trial_label, deficit, 16'(start_fraction >>> 16), load, switch_cycle, switch_cycle - start, residue_at[0][switch_cycle],
               32'(fraction_at[0][switch_cycle]), sum >>> 32, fits_old ? "fits" : "does not fit", error_count - errors);
    end
    band_reset_assert(0);
    wait_cycles(DELAY_DEPTH + 60);
    if (compared_count == 0)
      fail("no output word compared");
  endtask

`endif
  // MODEL STATE
  // Set at the start of a run, and again by a test that brings the block up afresh at other rates.
  task automatic init_model_state();
    check_data = 1'b1;
    latency = -1;
    model_floor = 0;
    reload_edge = -1;
    own_load_edge = -1;
    valid_count = 0;
    window_start = MAX_EDGES;
    window_end = MAX_EDGES;
    sync_period = SYNC_PERIOD;
    sync_origin = 0;
    reset_low_from = MAX_EDGES;
    reset_low_to = MAX_EDGES;
    marker_pending = 1'b0;
    cross_done = -1;
    nco_phase = '0;
    nco_residue = 0;
    nco_words = 0;
    nco_start = '0;
    nco_misses = 0;
    for (int edge_index = 0; edge_index < MAX_EDGES; edge_index++) begin
      skip_out[edge_index] = 1'b0;
      reload_at[edge_index] = 1'b0;
      load_at[edge_index] = 1'b0;
      core_reset_at[edge_index] = 1'b0;
    end
    follow_loads = 1'b0;
    mix_reset();
    for (int band = 0; band < 2; band++) begin
      band_state[band] = BAND_HELD;
      band_reset_held[band] = 1'b1;
      core_ready_pending[band] = 1'b1;
      ready_edge[band] = 0;
      running_word[band] = -1;
      min_word[band] = 0;
      marker_origin[band] = 0;
      over_from[band] = 0;
      over_to[band] = 0;
      stop_edge[band] = MAX_EDGES;
      start_edge[band] = MAX_EDGES;
      repeat_failed[band] = 1'b0;
      level_from[band] = -1;
      key_word[band].delete();
      key_dc[band].delete();
      key_tone[band].delete();
      rate_misses[band] = 0;
      case_from[band] = 0;
    end
    starts_a.delete();
    start_captures_a.delete();
    marker_latencies.delete();
    rate_check = 1'b0;
    use_cases = 1'b0;
    grade_case = 1'b0;
    case_first_valid = -1;
    case_mismatches = 0;
    period_on = 1'b0;
    period_from = 0;
    period_to = 0;
    period_edges = 0;
    for (int address = 0; address <= LAST_CONFIG; address++) begin
      core_cfg[address] = reset_value(12'(address));
      reset_copy[address] = reset_value(12'(address));
    end
  endtask

  // WATCHDOG
  initial begin
    wait (setup_done);
    while ($time < watchdog_end)
      #(watchdog_end - $time);
    $display("ERROR watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN

  initial begin
    longint num;
    longint den;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // a comma list runs its tests in order in one simulation
    test_list = {};
    list_start = 0;
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name[index] == ",") begin
        test_list.push_back(test_name.substr(list_start, index - 1));
        list_start = index + 1;
      end

    cycle = -1;
    ring_cycle = 0;
    ring_high_edges = 0;
    ring_byte = 0;
    error_count = 0;
    note_count = 0;
    outputs_defined = 1'b0;
    next_packet = 0;
    tx_packet = -1;
    compared_count = 0;
    watchdog_end = WATCHDOG_PS;

    // Each test runs at its own rate plan, so +period_ns is only checked against the two grades.
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8;
    $display("NOTE +period_ns=%0.4f: tests of the 5.0 GS/s grid run at 800 ps, the grade test at 80000/110 ps", period_ns);
    if ((period_ns < 0.792 || period_ns > 0.808) && (period_ns < 0.72003 || period_ns > 0.73457))
      fail($sformatf("+period_ns=%0.4f is neither 0.8 nor 0.7273 within 1%%", period_ns));
    rate_plan(test_list[0], num, den);
    core_edge = {0};
    core_time = {num / (2 * den)};
    core_num = {num};
    core_den = {den};

    init_model_state();
    for (int band = 0; band < 2; band++) begin
      words_sent[band] = -1;
      fclk_origin_word[band] = 0;
    end
    ring_regs_reset();

    // markers 20.4 (A) and 25.2 (B) core cycles after each sync edge
    fclk_origin_time[0] = core_time[0] + 16300;
    fclk_origin_time[1] = core_time[0] + 20150;
    fclk_num[0] = 80000;
    fclk_den[0] = 44;
    marker_period[0] = 44;
    fclk_num[1] = 80000;
    fclk_den[1] = 41;
    marker_period[1] = 41;
    use_cases = test_list[0] == "cases";
    if (use_cases) begin
      $readmemh("tests/cases/adc_a.hex", case_adc_a);
      $readmemh("tests/cases/adc_b.hex", case_adc_b);
      $readmemh("tests/cases/out_default.hex", case_out);
    end
    if (test_list[0] == "rates") begin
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
    band_reset_pin_high(0);
    band_reset_pin_high(1);
    repeat (3) @(posedge ring_clk);

    foreach (test_list[index]) begin
      test_index = index;
      case (test_list[index])
        "workload": test_workload();
        "ring": test_ring();
        "write_hold": test_write_hold();
        "write_hold_edges": test_write_hold_edges();
        "apply": test_apply();
        "delay": test_delay();
        "delay_at_grade": test_delay(1'b1);
        "snapshot_at_grade": test_snapshot(1'b1);
        "domain_resets_at_grade": test_domain_resets(1'b1);
        "out_clip_at_grade": test_out_clip(1'b1);
        "grade_delay": test_grade(GRADE_DELAY, GRADE_DELAY_WINDOW, "grade_delay");
        "snapshot": test_snapshot();
        "resets": test_resets();
        "domain_resets": test_domain_resets();
        "buffer_faults": test_buffer_faults();
        "release_wait": test_release_wait();
        "release_wait_at_grade": test_release_wait(1'b1);
        "rates": test_rates();
        "offset": test_offset();
        "arm_near": test_arm_near();
        "cases": test_cases();
        "out_clip": test_out_clip();
        "grade": test_grade();
        "deep_delay": test_deep_delay();
        "deep_delay_at_grade": test_deep_delay(1'b1);
        "delay_field": test_delay_field();
        "delay_field_at_grade": test_delay_field(1'b1);
        "delay_switch": test_delay_switch();
        "delay_switch_at_grade": test_delay_switch(1'b1);
        "delay_ram": test_delay_ram();
        "delay_ram_at_grade": test_delay_ram(1'b1);
        "nco_hazard": test_nco_hazard();
        "nco_hazard_at_grade": test_nco_hazard(1'b1);
        "nco_load_window": test_nco_hazard(1'b0, 1'b0);
        "nco_load_window_at_grade": test_nco_hazard(1'b1, 1'b0);
        "resets_deep": test_resets(DELAY_DEPTH, "resets_deep_");
        "grade_deep": test_grade(16'h00FF, GRADE_DEEP_WINDOW, "grade_deep", DELAY_DEPTH - 28,
                                 $sformatf("tests/cases/out_grade_d%0d.hex", DELAY_DEPTH));
        "phase_mod_load": test_phase_mod_load(1'b0);
        "phase_mod_load_at_grade": test_phase_mod_load(1'b1);
`ifdef BRC_LOAD_TESTS
        "phase_start_load": test_phase_start_load(1'b0);
        "phase_start_load_at_grade": test_phase_start_load(1'b1);
        "nco_offsets": test_nco_offsets(1'b0, 0);
        "nco_offsets_at_grade": test_nco_offsets(1'b1, 0);
        "nco_offsets_d64": test_nco_offsets(1'b0, 64);
        "nco_offsets_d64_at_grade": test_nco_offsets(1'b1, 64);
        "nco_offsets_d128": test_nco_offsets(1'b0, 128);
        "nco_offsets_d128_at_grade": test_nco_offsets(1'b1, 128);
        "nco_release_load": test_nco_release_load(1'b0);
        "nco_release_load_at_grade": test_nco_release_load(1'b1);
        "nco_double_load": test_nco_double_load(1'b0);
        "nco_double_load_at_grade": test_nco_double_load(1'b1);
        "nco_running": test_nco_running(1'b0, 1'b0);
        "nco_running_at_grade": test_nco_running(1'b1, 1'b0);
        "nco_delay_load": test_nco_running(1'b0, 1'b1);
        "nco_delay_load_at_grade": test_nco_running(1'b1, 1'b1);
        "nco_restart_carry": test_nco_restart_carry(1'b0);
        "nco_restart_carry_at_grade": test_nco_restart_carry(1'b1);
        "nco_reset_merge": test_nco_reset_merge(1'b0);
        "nco_reset_merge_at_grade": test_nco_reset_merge(1'b1);
        "nco_reset_merge_edges": test_nco_reset_merge(1'b0, 1'b1);
        "nco_reset_merge_edges_at_grade": test_nco_reset_merge(1'b1, 1'b1);
        "phase_start_offsets": test_phase_start_offsets(1'b0);
        "phase_start_offsets_at_grade": test_phase_start_offsets(1'b1);
        "phase_running": test_phase_running(1'b0);
        "phase_running_at_grade": test_phase_running(1'b1);
        "phase_double_load": test_phase_double_load(1'b0);
        "phase_double_load_at_grade": test_phase_double_load(1'b1);
        "phase_release_load": test_phase_release_load(1'b0);
        "phase_release_load_at_grade": test_phase_release_load(1'b1);
        "phase_restart_edges": test_phase_restart_edges(1'b0);
        "phase_restart_edges_at_grade": test_phase_restart_edges(1'b1);
        "capture_reset_edges": test_capture_reset_edges(1'b0);
        "capture_reset_edges_at_grade": test_capture_reset_edges(1'b1);
        "phase_delay_load": test_phase_delay_load(1'b0);
        "phase_delay_load_at_grade": test_phase_delay_load(1'b1);
        "phase_step4_load": test_phase_step4_load(1'b0);
        "phase_step4_load_at_grade": test_phase_step4_load(1'b1);
`endif
        default: fail($sformatf("unknown test %s", test_list[index]));
      endcase
    end

    $display("NOTE %s: %0d core cycles, %0d valid words compared, %0d errors", test_name, cycle, compared_count, error_count);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
