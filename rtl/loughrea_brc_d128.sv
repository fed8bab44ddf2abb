// Two-band sample-rate-converting recombiner: top level, band delays up to 128 core cycles.
module loughrea_brc_d128
  import brc_pkg::*;
#(
  parameter int          DELAY_DEPTH = 128,       // words of each band delay RAM
  parameter logic [15:0] ID          = 16'h5B83   // ID register
) (
`include "brc_top_ports.svh"
);

`include "brc_top_body.svh"

endmodule
