module sgm_tile_cost
  import sgm_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic [DESCRIPTOR_BITS-1:0] left,
  input  logic [DESCRIPTOR_BITS-1:0] right,
  input  logic                       border,
  output logic [COST_BITS-1:0]       cost
);

  localparam int GROUPS = 4;
  localparam int GROUP_BITS = DESCRIPTOR_BITS / GROUPS;
  localparam int PARTIAL_BITS = 4;

  function automatic logic [PARTIAL_BITS-1:0] count_ones(input logic [GROUP_BITS-1:0] bits);
    logic [PARTIAL_BITS-1:0] count;
    count = '0;
    for (int i = 0; i < GROUP_BITS; i++) begin
      count = count + PARTIAL_BITS'(bits[i]);
    end
    return count;
  endfunction

  // xor and partial counts
  logic [DESCRIPTOR_BITS-1:0] difference;
  logic [GROUPS-1:0][PARTIAL_BITS-1:0] partial;
  logic [GROUPS-1:0][PARTIAL_BITS-1:0] partial_q;

  assign difference = left ^ right;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      partial[g] = count_ones(difference[g*GROUP_BITS +: GROUP_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_q <= '0;
    end else begin
      partial_q <= partial;
    end
  end

  // total and border cost
  logic [COST_BITS-1:0] total;

  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + COST_BITS'(partial_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cost <= '0;
    end else if (border) begin
      cost <= COST_BITS'(BORDER_COST);
    end else begin
      cost <= total;
    end
  end

endmodule
