// Snapshot capture of the bands at the crossover and of the merged sum.
module brc_snapshot (
  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        snap_req,
  output logic        snap_done,
  input  logic        a_valid,
  input  logic        a_marker,
  input  logic [63:0] a_data,
  input  logic [63:0] b_data,
  input  logic        m_valid,
  input  logic        m_marker,
  input  logic [63:0] m_data,

  // RING SIDE
  input  logic        rclk,
  input  logic        rd_en,
  input  logic [1:0]  rd_sel,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] RUN  = 2'd2;
  localparam logic [1:0] FULL = 2'd3;

  // MARKERS IN FLIGHT
  // Band A markers that have passed the pair's taps but not yet the merged tap. The merged capture skips
  // that many merged markers, so it starts on the merge's word of the pair's first cycle.
  logic [1:0] marked;
  logic [3:0] in_flight;
  logic [3:0] skip;

  logic       count_up;
  logic       count_down;

  assign marked     = {m_valid && m_marker, a_valid && a_marker};
  assign count_up   = marked[0] && !marked[1] && in_flight != '1;
  assign count_down = marked[1] && !marked[0] && in_flight != '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_flight <= '0;
    else
      in_flight <= in_flight + {3'd0, count_up} - {3'd0, count_down};
  end

  // CAPTURE CONTROL
  // Index 0 is the band pair, which starts on band A's marker. Index 1 is the merged sum.
  logic [1:0][1:0] state;
  logic [1:0][6:0] count;
  logic [1:0]      take;
  logic            pair_start;

  assign pair_start = state[0] == WAIT && marked[0];
  assign take[0]    = state[0] == RUN || pair_start;
  assign take[1]    = state[1] == RUN || (state[1] == WAIT && marked[1] && skip == '0);

  always_ff @(posedge clk) begin
    if (!rst_n || !snap_req) begin
      state <= {IDLE, IDLE};
      count <= '0;
      skip  <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        count[i] <= state[i] == RUN ? count[i] + 7'd1 : 7'(take[i]);
        case (state[i])
          IDLE:    if (i == 0 || pair_start) state[i] <= WAIT;
          WAIT:    if (take[i]) state[i] <= RUN;
          RUN:     if (count[i] == 7'd127) state[i] <= FULL;
          default: state[i] <= FULL;
        endcase
      end

      if (pair_start)
        skip <= (marked[1] && in_flight != '0) ? in_flight - 4'd1 : in_flight;
      else if (state[1] == WAIT && marked[1] && skip != '0)
        skip <= skip - 4'd1;
    end
  end

  // The last word is written on the same edge that raises snap_done.
  always_ff @(posedge clk) begin
    if (!rst_n)
      snap_done <= 1'b0;
    else
      snap_done <= snap_req && state[0] == FULL && state[1] == FULL;
  end

  // WRITE STAGE
  logic [1:0]      write_en;
  logic [1:0][6:0] write_addr;
  logic [63:0]     a_word, b_word, m_word;
  logic            pair_gclk, merged_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_en <= '0;
    else
      write_en <= take;
  end

  brc_clock_gate u_pair_gate   (.clk(clk), .enable(take[0]), .scan_en(scan_en), .gclk(pair_gclk));
  brc_clock_gate u_merged_gate (.clk(clk), .enable(take[1]), .scan_en(scan_en), .gclk(merged_gclk));

  always_ff @(posedge pair_gclk) begin
    write_addr[0] <= count[0];
    a_word        <= a_valid ? a_data : '0;
    b_word        <= b_data;
  end

  always_ff @(posedge merged_gclk) begin
    write_addr[1] <= count[1];
    m_word        <= m_valid ? m_data : '0;
  end

  // MEMORIES
  logic [2:0][63:0] ram_data;

  brc_ram_128x64 u_ram0 (
    .wclk  (clk),
    .wen   (write_en[0]),
    .waddr (write_addr[0]),
    .wdata (a_word),
    .rclk  (rclk),
    .ren   (rd_en && rd_sel == 2'd0),
    .raddr (rd_addr),
    .rdata   (ram_data[0]),
    .scan_en (scan_en)
  );

  brc_ram_128x64 u_ram1 (
    .wclk  (clk),
    .wen   (write_en[0]),
    .waddr (write_addr[0]),
    .wdata (b_word),
    .rclk  (rclk),
    .ren   (rd_en && rd_sel == 2'd1),
    .raddr (rd_addr),
    .rdata   (ram_data[1]),
    .scan_en (scan_en)
  );

  brc_ram_128x64 u_ram2 (
    .wclk  (clk),
    .wen   (write_en[1]),
    .waddr (write_addr[1]),
    .wdata (m_word),
    .rclk  (rclk),
    .ren   (rd_en && rd_sel == 2'd2),
    .raddr (rd_addr),
    .rdata   (ram_data[2]),
    .scan_en (scan_en)
  );

  // READ SELECT
  logic [1:0] read_sel;

  always_ff @(posedge rclk)
    if (rd_en)
      read_sel <= rd_sel;

  always_comb
    case (read_sel)
      2'd0:    rd_data = ram_data[0];
      2'd1:    rd_data = ram_data[1];
      2'd2:    rd_data = ram_data[2];
      default: rd_data = '0;
    endcase

endmodule
