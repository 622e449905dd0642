module sgm_top_minimum
  import sgm_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic [TILES-1:0][PATH_VECTOR_BITS-1:0] min_out,
  input  logic [1:0]                             slot,
  input  logic [PATH_COST_BITS-1:0]              stored_up_left,
  input  logic [PATH_COST_BITS-1:0]              stored_up,
  input  logic [PATH_COST_BITS-1:0]              stored_up_right,
  output logic [PATH_VECTOR_BITS-1:0]            min_in,
  output logic [RF_MINIMUM_BITS-1:0]             row_minimum
);

  localparam int GROUPS = TILES / 4;
  localparam int UP_DELAY = 5;
  localparam int UP_LEFT_DELAY = 9;

  // stage 2, four tiles per group, into the centre registers
  logic [GROUPS-1:0][PATHS-1:0][PATH_COST_BITS-1:0] group_lowest;
  logic [GROUPS-1:0][PATHS-1:0][PATH_COST_BITS-1:0] centre;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar r = 0; r < PATHS; r++) begin : g_path
      logic [3:0][PATH_COST_BITS-1:0] values;

      for (genvar i = 0; i < 4; i++) begin : g_tile
        assign values[i] = min_out[4*g+i][r*PATH_COST_BITS+:PATH_COST_BITS];
      end

      sgm_top_lowest u_lowest (
        .values(values),
        .lowest(group_lowest[g][r])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      centre <= '0;
    end else begin
      centre <= group_lowest;
    end
  end

  // stage 3, over the four groups
  logic [PATHS-1:0][PATH_COST_BITS-1:0] network;

  for (genvar r = 0; r < PATHS; r++) begin : g_network
    logic [3:0][PATH_COST_BITS-1:0] values;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign values[g] = centre[g][r];
    end

    sgm_top_lowest u_lowest (
      .values(values),
      .lowest(network[r])
    );
  end

  // cross-row delays
  // A row-0 pixel in cycle 3 takes the register file's minima instead of
  // those of the row above.
  logic substitute;
  logic [PATH_COST_BITS-1:0] up_right;
  logic [PATH_COST_BITS-1:0] up_right_row;
  logic [UP_DELAY-1:0][PATH_COST_BITS-1:0] up;
  logic [UP_LEFT_DELAY-1:0][PATH_COST_BITS-1:0] up_left;

  always_ff @(posedge clk) begin
    if (reset) begin
      substitute <= 1'b0;
      up_right <= '0;
      up_right_row <= '0;
      up <= '0;
      up_left <= '0;
    end else begin
      substitute <= (slot == 2'd0);
      up_right <= substitute ? stored_up_right : network[PATH_UP_RIGHT];
      up_right_row <= network[PATH_UP_RIGHT];
      up[UP_DELAY-2:0] <= {up[UP_DELAY-3:0], network[PATH_UP]};
      up[UP_DELAY-1] <= substitute ? stored_up : up[UP_DELAY-2];
      up_left[UP_LEFT_DELAY-2:0] <= {up_left[UP_LEFT_DELAY-3:0], network[PATH_UP_LEFT]};
      up_left[UP_LEFT_DELAY-1] <= substitute ? stored_up_left : up_left[UP_LEFT_DELAY-2];
    end
  end

  // left path straight from stage 3, cross paths from their last register
  assign min_in = {up_right, up[UP_DELAY-1], up_left[UP_LEFT_DELAY-1], network[PATH_LEFT]};

  // minima of a row-3 pixel, one cycle after stage 3
  assign row_minimum = {up_right_row, up[0], up_left[0]};

endmodule
