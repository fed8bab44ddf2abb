// Register ring node with the block's register file and snapshot read-out.
module brc_ring
  import brc_pkg::*;
#(
  parameter int          DELAY_BITS = 7,         // width of each delay field
  parameter logic [15:0] ID_VALUE   = 16'h5B2C   // value of the ID register
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  ring_id,

  // RING
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // REGISTERS
  output cfg_t        cfg,
  output logic [DELAY_BITS-1:0] delay_a,
  output logic [DELAY_BITS-1:0] delay_b,
  output logic        apply_req,
  output logic        snap_req,
  input  logic        apply_ack,
  input  logic        snap_done,
  input  status_t     status,

  // SNAPSHOT READ PORT
  output logic        snap_rd_en,
  output logic [1:0]  snap_rd_sel,
  output logic [6:0]  snap_rd_addr,
  input  logic [63:0] snap_rd_data
);

  localparam int CFG_REGS = 24;          // 0x002 to 0x019

  typedef logic [CFG_REGS-1:0][15:0] cfg_words_t;

  // REGISTER MAP
  function automatic logic [7:0][15:0] band_words(band_cfg_t band, logic [DELAY_BITS-1:0] delay);
    band_words    = '0;
    band_words[0] = 16'(band.step_int);
    band_words[1] = band.step_frac[31:16];
    band_words[2] = band.step_frac[15:0];
    band_words[3] = 16'(band.mod_m);
    band_words[4] = 16'(band.mod_k);
    band_words[5] = 16'(band.start_int);
    band_words[6] = band.start_frac;
    band_words[7] = 16'(delay);
  endfunction

  function automatic band_cfg_t band_fields(logic [7:0][15:0] words);
    band_cfg_t band;
    band.step_int   = words[0][2:0];
    band.step_frac  = {words[1], words[2]};
    band.mod_m      = words[3][7:0];
    band.mod_k      = words[4][7:0];
    band.start_int  = words[5][2:0];
    band.start_frac = words[6];
    return band;
  endfunction

  function automatic cfg_words_t cfg_words(cfg_t c, logic [DELAY_BITS-1:0] a_delay, logic [DELAY_BITS-1:0] b_delay);
    cfg_words        = '0;
    cfg_words[7:0]   = band_words(c.a, a_delay);
    cfg_words[15:8]  = band_words(c.b, b_delay);
    cfg_words[16]    = 16'(c.nco_step[25:16]);
    cfg_words[17]    = c.nco_step[15:0];
    cfg_words[18]    = 16'(c.gain);
    cfg_words[19]    = 16'(c.tb_period);
    cfg_words[20]    = 16'(c.tb_release);
    cfg_words[21]    = 16'(c.nco_mod_m);
    cfg_words[22]    = 16'(c.nco_mod_k);
    cfg_words[23]    = c.nco_phase;
  endfunction

  function automatic cfg_t cfg_fields(cfg_words_t words);
    cfg_t c;
    c.a          = band_fields(words[7:0]);
    c.b          = band_fields(words[15:8]);
    c.nco_step   = {words[16][9:0], words[17]};
    c.gain       = words[18][11:0];
    c.tb_period  = words[19][9:0];
    c.tb_release = words[20][9:0];
    c.nco_mod_m  = words[21][7:0];
    c.nco_mod_k  = words[22][7:0];
    c.nco_phase  = words[23];
    return c;
  endfunction

  localparam cfg_words_t USED_BITS   = cfg_words(cfg_t'('1), '1, '1);
  localparam cfg_words_t RESET_WORDS = cfg_words(CFG_RESET, '0, '0);

  // BYTE PIPELINE, ONE STAGE A RING CYCLE
  logic [7:0] stage1_data, stage2_data, stage3_data;
  logic       stage1_valid, stage2_valid, stage3_valid;
  logic [1:0] stage1_index, stage2_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_data  <= '0;
      stage1_index <= '0;
    end else begin
      stage1_valid <= ring_in_valid;
      stage1_data  <= ring_in_valid ? ring_in_data : '0;
      stage1_index <= (ring_in_valid && stage1_valid && stage1_index != 2'd3) ? stage1_index + 2'd1 : 2'd0;
    end
  end

  // PACKET DECODE
  logic        first_byte;
  logic        addressed;
  logic        served;          // packet in the pipeline is for this block
  logic        write_packet;
  logic [3:0]  address_high;
  logic [11:0] address;
  logic        read_now;
  logic        write_now;

  assign first_byte = stage1_valid && stage1_index == 2'd0;
  assign addressed  = first_byte && stage1_data[7:6] == ring_id;
  assign address    = {address_high, stage1_data};
  assign read_now   = stage1_valid && stage1_index == 2'd1 && served && !write_packet;
  assign write_now  = stage1_valid && stage1_index == 2'd3 && served && write_packet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served       <= 1'b0;
      write_packet <= 1'b0;
      address_high <= '0;
    end else if (first_byte) begin
      served       <= addressed;
      write_packet <= stage1_data[5];
      address_high <= stage1_data[3:0];
    end
  end

  // The write address is completed by byte 1 and must survive until byte 3.
  logic [11:0] write_address;
  logic [15:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_address <= '0;
    else if (stage1_valid && stage1_index == 2'd1)
      write_address <= address;
  end

  assign write_data = {stage2_data, stage1_data};

  // CONFIGURATION REGISTERS
  cfg_words_t cfg_value;
  logic       load_window;

  for (genvar i = 0; i < CFG_REGS; i++) begin : g_cfg
    localparam int WIDTH = $clog2(int'(USED_BITS[i]) + 1);

    logic             gclk;
    logic [WIDTH-1:0] value;

    brc_clock_gate u_gate (
      .clk     (clk),
      .enable  (!rst_n || (write_now && write_address == 12'(i + 2) && !load_window)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n)
        value <= RESET_WORDS[i][WIDTH-1:0];
      else
        value <= write_data[WIDTH-1:0];
    end

    assign cfg_value[i] = 16'(value);
  end

  assign cfg     = cfg_fields(cfg_value);
  assign delay_a = cfg_value[7][DELAY_BITS-1:0];
  assign delay_b = cfg_value[15][DELAY_BITS-1:0];

  // CONTROL
  logic       control_gclk;
  logic [1:0] control;

  brc_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (!rst_n || (write_now && write_address == 12'h001)),
    .scan_en (scan_en),
    .gclk    (control_gclk)
  );

  always_ff @(posedge control_gclk) begin
    if (!rst_n)
      control <= '0;
    else
      control <= write_data[1:0];
  end

  assign apply_req = control[0];
  assign snap_req  = control[1];

  // LOAD WINDOW
  // A field write that comes while the core can be copying the fields is dropped and flagged.
  logic field_write;
  logic clear_dropped;
  logic write_dropped;

  assign load_window   = control[0] && !apply_ack;
  assign field_write   = write_now && write_address >= 12'h002 && write_address <= 12'h019;
  assign clear_dropped = write_now && write_address == 12'h001 && write_data[2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_dropped <= 1'b0;
    else if (clear_dropped)
      write_dropped <= 1'b0;
    else if (field_write && load_window)
      write_dropped <= 1'b1;
  end

  // READ MUX
  logic [31:0][15:0] low_page;         // 0x000 to 0x01F
  logic [7:0][15:0]  status_page;      // 0x020 to 0x027
  logic [15:0]       register_value;
  logic              snapshot_address;

  always_comb begin
    low_page       = '0;
    low_page[0]    = ID_VALUE;
    low_page[1]    = 16'(control);
    low_page[25:2] = cfg_value;

    status_page    = '0;
    status_page[0] = {1'b0, write_dropped, status.out_clip, status.out_valid, status.arm_near_b, status.arm_near_a,
                      status.overrange_b, status.overrange_a, status.underflow_b, status.underflow_a,
                      status.overflow_b, status.overflow_a, status.running_b, status.running_a,
                      snap_done, apply_ack};
    status_page[1] = 16'(status.arm_count_a);
    status_page[2] = 16'(status.arm_count_b);
    status_page[3] = 16'(status.fill_a);
    status_page[4] = 16'(status.fill_b);
    status_page[5] = 16'(status.marker_skew_b);

    register_value = '0;
    if (address[11:5] == 7'h00)
      register_value = low_page[address[4:0]];
    else if (address[11:3] == 9'h004)
      register_value = status_page[address[2:0]];
  end

  assign snapshot_address = address >= 12'h400 && address <= 12'h9FF;

  // SNAPSHOT READ
  // The macro's word arrives one cycle after the request, still a cycle ahead of byte 2 leaving.
  logic       snapshot_pending;
  logic [1:0] sample_select;

  assign snap_rd_en   = read_now && snapshot_address;
  assign snap_rd_sel  = address[10:9] ^ 2'b10;
  assign snap_rd_addr = address[8:2];

  // READ DATA
  logic [15:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data        <= '0;
      snapshot_pending <= 1'b0;
      sample_select    <= '0;
    end else begin
      snapshot_pending <= snap_rd_en;
      if (read_now) begin
        read_data     <= snapshot_address ? 16'd0 : register_value;
        sample_select <= address[1:0];
      end else if (snapshot_pending) begin
        read_data     <= snap_rd_data[16*sample_select +: 16];
      end
    end
  end

  // FORWARDING
  logic [7:0] stage2_next, stage3_next;
  logic       replace;

  assign stage2_next = addressed ? (stage1_data | 8'h10) : stage1_data;
  assign replace     = stage2_valid && stage2_index[1] && served && !write_packet;

  always_comb begin
    stage3_next = stage2_data;
    if (replace)
      stage3_next = stage2_index[0] ? read_data[7:0] : read_data[15:8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_data  <= '0;
      stage2_index <= '0;
      stage3_valid <= 1'b0;
      stage3_data  <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_data  <= stage2_next;
      stage2_index <= stage1_index;
      stage3_valid <= stage2_valid;
      stage3_data  <= stage3_next;
    end
  end

  assign ring_out_valid = stage3_valid;
  assign ring_out_data  = stage3_data;

endmodule
