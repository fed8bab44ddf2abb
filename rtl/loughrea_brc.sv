// Two-band sample-rate-converting recombiner: top level, band delays up to 64 core cycles.
module loughrea_brc
  import brc_pkg::*;
#(
  parameter int          DELAY_DEPTH = 64,        // words of each band delay RAM
  parameter logic [15:0] ID          = 16'h5B2F   // ID register
) (
`include "brc_top_ports.svh"
);

`include "brc_top_body.svh"

endmodule
