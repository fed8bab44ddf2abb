// Alignment delay of one band's word stream, 0 to DEPTH core cycles.
module brc_delay #(
  parameter int DEPTH = 64   // words of the delay RAM, 64 or 128
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [$clog2(DEPTH):0]   cfg_delay,
  input  logic                     in_valid,
  input  logic                     in_marker,
  input  logic [59:0]              in_data,
  output logic                     out_valid,
  output logic                     out_marker,
  output logic [59:0]              out_data
);

  localparam int ADDR_BITS  = $clog2(DEPTH);
  localparam int FIELD_BITS = ADDR_BITS + 1;

  // DELAY SETTING
  logic [FIELD_BITS-1:0] delay;
  logic [ADDR_BITS-1:0]  delay_low;
  logic                  use_ram;

  assign delay     = cfg_delay[ADDR_BITS] ? FIELD_BITS'(DEPTH) : cfg_delay;
  assign delay_low = delay[ADDR_BITS-1:0];
  assign use_ram   = delay > FIELD_BITS'(1);

  // INPUT AND BYPASS REGISTERS
  // The RAM is written with the input one cycle late, so that a read for delay D
  // trails the write address by D - 1 and never meets it. Delays 0 and 1 bypass it.
  logic [61:0] in_word;
  logic [61:0] in_reg;
  logic [61:0] bypass_reg;

  assign in_word = {in_valid, in_valid & in_marker, in_data};

  always_ff @(posedge clk) begin
    in_reg     <= in_word;
    bypass_reg <= (delay == '0) ? in_word : in_reg;
  end

  // ADDRESSES
  logic [ADDR_BITS-1:0] write_addr;
  logic [ADDR_BITS-1:0] read_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) write_addr <= '0;
    else        write_addr <= write_addr + ADDR_BITS'(1);
  end

  assign read_addr = write_addr + ADDR_BITS'(1) - delay_low;

  // RAM
  // Both depths keep the block name g_ram, so the macro's path is the same in either product.
  logic [63:0] ram_rdata;

  if (DEPTH == 128) begin : g_ram
    brc_delay_ram_128x64 u_ram (
      .wclk    (clk),
      .wen     (1'b1),
      .waddr   (write_addr),
      .wdata   ({2'b00, in_reg}),
      .rclk    (clk),
      .ren     (use_ram),
      .raddr   (read_addr),
      .rdata   (ram_rdata),
      .scan_en (scan_en)
    );
  end else begin : g_ram
    brc_ram_64x64 u_ram (
      .wclk    (clk),
      .wen     (1'b1),
      .waddr   (write_addr),
      .wdata   ({2'b00, in_reg}),
      .rclk    (clk),
      .ren     (use_ram),
      .raddr   (read_addr),
      .rdata   (ram_rdata),
      .scan_en (scan_en)
    );
  end

  // AGE SINCE RESET
  // Words written before the end of a reset are old; the age count masks them.
  logic [FIELD_BITS-1:0] age;
  logic                  age_ok;
  logic                  from_ram;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age      <= '0;
      age_ok   <= 1'b0;
      from_ram <= 1'b0;
    end else begin
      if (age != FIELD_BITS'(DEPTH)) age <= age + FIELD_BITS'(1);
      age_ok   <= age >= delay;
      from_ram <= use_ram;
    end
  end

  // OUTPUT
  logic [61:0] word;

  assign word       = from_ram ? ram_rdata[61:0] : bypass_reg;
  assign out_valid  = age_ok & word[61];
  assign out_marker = out_valid & word[60];
  assign out_data   = out_valid ? word[59:0] : '0;

endmodule
