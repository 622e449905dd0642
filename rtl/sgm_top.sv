module sgm_top
  import sgm_pkg::*;
#(
  parameter int MAXIMUM_WIDTH = WIDTH_RESET,
  parameter int BANKS = RF_BANKS,
  parameter logic [31:0] IDENTIFICATION = 32'h5347_4D02
)
// ports and body, shared with sgm_top_2k
`include "sgm_top_body.svh"

endmodule
