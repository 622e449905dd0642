module sgm_tile_path
  import sgm_pkg::*;
#(
  parameter int COUNT = DISPARITIES_PER_TILE,
  parameter int DELAY = 1
) (
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      row_zero,
  input  logic [COUNT-1:0][PATH_COST_BITS-1:0]      stored,
  input  logic [PATH_COST_BITS-1:0]                 west_predecessor,
  input  logic [PATH_COST_BITS-1:0]                 east_predecessor,
  input  logic [PENALTY_BITS-1:0]                   p1,
  input  logic [PENALTY_BITS-1:0]                   p1_late,
  input  logic [COUNT-1:0][COST_BITS-1:0]           costs,
  input  logic [PENALTY_BITS-1:0]                   p2,
  input  logic                                      start,
  input  logic [PATH_COST_BITS-1:0]                 previous_minimum,
  output logic [PATH_COST_BITS-1:0]                 first_predecessor,
  output logic [PATH_COST_BITS-1:0]                 last_predecessor,
  output logic [COUNT-1:0][PATH_COST_BITS-1:0]      path_costs,
  output logic [PATH_COST_BITS-1:0]                 minimum
);

  function automatic logic [PATH_COST_BITS-1:0] stepped_minimum(
    input logic [PATH_COST_BITS-1:0] centre,
    input logic [PATH_COST_BITS-1:0] neighbour,
    input logic [PENALTY_BITS-1:0] penalty
  );
    logic [PATH_COST_BITS:0] step;

    step = (PATH_COST_BITS+1)'(neighbour) + (PATH_COST_BITS+1)'(penalty);
    if (step < (PATH_COST_BITS+1)'(centre)) begin
      return step[PATH_COST_BITS-1:0];
    end
    return centre;
  endfunction

  // predecessor delay line
  logic [COUNT-1:0][PATH_COST_BITS-1:0] delayed;

  if (DELAY > 1) begin : g_line
    logic [DELAY-2:0][COUNT-1:0][PATH_COST_BITS-1:0] line;

    always_ff @(posedge clk) begin
      if (reset) begin
        line <= '0;
      end else begin
        line[0] <= path_costs;
        for (int i = 1; i < DELAY - 1; i++) begin
          line[i] <= line[i-1];
        end
      end
    end

    assign delayed = line[DELAY-2];
  end else begin : g_direct
    assign delayed = path_costs;
  end

  // predecessor costs, phase 1
  logic [COUNT-1:0][PATH_COST_BITS-1:0] predecessor;

  always_ff @(posedge clk) begin
    if (reset) begin
      predecessor <= '0;
    end else if (row_zero) begin
      predecessor <= stored;
    end else begin
      predecessor <= delayed;
    end
  end

  assign first_predecessor = predecessor[0];
  assign last_predecessor = predecessor[COUNT-1];

  // smoothness term m3 over the tile's own disparities, phase 1
  // The middle disparities compare their neighbours unsummed, so the P1
  // adders run beside the compares.
  logic [COUNT-1:0][PATH_COST_BITS-1:0] inner;
  logic [COUNT-1:0][PATH_COST_BITS-1:0] inner_q;

  for (genvar j = 0; j < COUNT; j++) begin : g_inner
    if (j == 0) begin : g_first
      assign inner[j] = stepped_minimum(predecessor[j], predecessor[j+1], p1);
    end else if (j == COUNT - 1) begin : g_last
      assign inner[j] = stepped_minimum(predecessor[j], predecessor[j-1], p1);
    end else begin : g_middle
      logic [PATH_COST_BITS:0] below_step;
      logic [PATH_COST_BITS:0] above_step;
      logic below_first;
      logic below_wins;
      logic above_wins;

      assign below_step = (PATH_COST_BITS+1)'(predecessor[j-1]) + (PATH_COST_BITS+1)'(p1);
      assign above_step = (PATH_COST_BITS+1)'(predecessor[j+1]) + (PATH_COST_BITS+1)'(p1);
      assign below_first = (predecessor[j-1] <= predecessor[j+1]);
      assign below_wins = below_first & (below_step < (PATH_COST_BITS+1)'(predecessor[j]));
      assign above_wins = ~below_first & (above_step < (PATH_COST_BITS+1)'(predecessor[j]));

      always_comb begin
        if (below_wins) begin
          inner[j] = below_step[PATH_COST_BITS-1:0];
        end else if (above_wins) begin
          inner[j] = above_step[PATH_COST_BITS-1:0];
        end else begin
          inner[j] = predecessor[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inner_q <= '0;
    end else begin
      inner_q <= inner;
    end
  end

  // neighbour terms at the tile edges, phase 2
  logic [COUNT-1:0][PATH_COST_BITS-1:0] smooth;
  logic [COUNT-1:0][PATH_COST_BITS-1:0] smooth_q;

  always_comb begin
    smooth = inner_q;
    smooth[0] = stepped_minimum(inner_q[0], west_predecessor, p1_late);
    smooth[COUNT-1] = stepped_minimum(inner_q[COUNT-1], east_predecessor, p1_late);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      smooth_q <= '0;
    end else begin
      smooth_q <= smooth;
    end
  end

  // path costs, loop stage 4
  // M3 - m < P2 is the sign of one 8-bit difference, since M3 - m lies in
  // 0 to 111 and P2 in 1 to 63. Both sums are formed beside it, so only a
  // select follows the carry network.
  logic [COUNT-1:0][PATH_COST_BITS-1:0] next_costs;

  for (genvar j = 0; j < COUNT; j++) begin : g_cost
    logic [PATH_COST_BITS:0] margin;
    logic [PATH_COST_BITS-1:0] raised;
    logic [PATH_COST_BITS-1:0] capped;

    assign margin = (PATH_COST_BITS+1)'(smooth_q[j]) - (PATH_COST_BITS+1)'(previous_minimum) - (PATH_COST_BITS+1)'(p2);
    assign raised = PATH_COST_BITS'(costs[j]) + smooth_q[j] - previous_minimum;
    assign capped = PATH_COST_BITS'(costs[j]) + PATH_COST_BITS'(p2);

    always_comb begin
      if (start) begin
        next_costs[j] = PATH_COST_BITS'(costs[j]);
      end else if (margin[PATH_COST_BITS]) begin
        next_costs[j] = raised;
      end else begin
        next_costs[j] = capped;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      path_costs <= '0;
    end else begin
      path_costs <= next_costs;
    end
  end

  // path minimum, loop stage 1
  logic [COUNT-1:0] lowest;
  logic [PATH_COST_BITS-1:0] lowest_cost;

  sgm_tile_lowest #(
    .COUNT(COUNT),
    .WIDTH(PATH_COST_BITS)
  ) u_lowest (
    .values(path_costs),
    .eligible({COUNT{1'b1}}),
    .selected(lowest)
  );

  always_comb begin
    lowest_cost = '0;
    for (int j = 0; j < COUNT; j++) begin
      lowest_cost = lowest_cost | ({PATH_COST_BITS{lowest[j]}} & path_costs[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      minimum <= '0;
    end else begin
      minimum <= lowest_cost;
    end
  end

endmodule
