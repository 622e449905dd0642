module sgm_top_2k
  import sgm_pkg::*;
#(
  parameter int MAXIMUM_WIDTH = 2048,
  parameter int BANKS = 8,
  parameter logic [31:0] IDENTIFICATION = 32'h5347_4B02
)
// ports and body, shared with sgm_top
`include "sgm_top_body.svh"

endmodule
