module sgm_tile
  import sgm_pkg::*;
#(
  parameter int TILE_DISPARITIES = DISPARITIES_PER_TILE
) (
  input  logic                                                   clk,
  input  logic                                                   rst_n,
  input  logic                                                   scan_en,
  input  logic                                                   scan_in,
  output logic                                                   scan_out,
  input  logic [3:0]                                             tile_index,
  input  logic [DESCRIPTOR_BITS-1:0]                             left,
  input  logic [COLUMN_BITS-1:0]                                 column,
  input  logic [1:0]                                             slot,
  input  logic                                                   last_column,
  input  logic                                                   top_edge,
  input  logic [PENALTY_BITS-1:0]                                p1,
  input  logic [PENALTY_BITS-1:0]                                p2,
  input  logic [PATH_VECTOR_BITS-1:0]                            min_in,
  output logic [PATH_VECTOR_BITS-1:0]                            min_out,
  output logic [SUM_BITS-1:0]                                    win_sum,
  output logic [INDEX_BITS-1:0]                                  win_index,
  output logic                                                   win_none,
  input  logic [CROSS_PATHS*TILE_DISPARITIES*PATH_COST_BITS-1:0] rf_in,
  output logic [CROSS_PATHS*TILE_DISPARITIES*PATH_COST_BITS-1:0] rf_out,
  input  logic [DESCRIPTOR_BITS-1:0]                             right_in,
  output logic [DESCRIPTOR_BITS-1:0]                             right_out,
  input  logic [PATH_VECTOR_BITS-1:0]                            west_in,
  output logic [PATH_VECTOR_BITS-1:0]                            west_out,
  input  logic [PATH_VECTOR_BITS-1:0]                            east_in,
  output logic [PATH_VECTOR_BITS-1:0]                            east_out
);

  localparam int STAGES = ROWS_PER_BAND * TILE_DISPARITIES;
  localparam int LAST_SLOT = ROWS_PER_BAND - 1;

  // scan is stitched in the layout
  assign scan_out = 1'b0;

  // verilator lint_off UNUSEDSIGNAL
  logic scan_unused;
  assign scan_unused = scan_in;
  // verilator lint_on UNUSEDSIGNAL

  // reset register
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // input port registers, phase 1
  logic [DESCRIPTOR_BITS-1:0] left_q;
  logic [COLUMN_BITS-1:0] column_q;
  logic [1:0] slot_q;
  logic last_column_q;
  logic top_edge_q;
  logic [PENALTY_BITS-1:0] p1_q;
  logic [PENALTY_BITS-1:0] p2_q;
  logic [PATH_VECTOR_BITS-1:0] west_q;
  logic [PATH_VECTOR_BITS-1:0] east_q;
  logic [PATH_VECTOR_BITS-1:0] min_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      left_q <= '0;
      column_q <= '0;
      slot_q <= '0;
      last_column_q <= 1'b0;
      top_edge_q <= 1'b0;
      p1_q <= '0;
      p2_q <= '0;
      west_q <= '0;
      east_q <= '0;
      min_q <= '0;
    end else begin
      left_q <= left;
      column_q <= column;
      slot_q <= slot;
      last_column_q <= last_column;
      top_edge_q <= top_edge;
      p1_q <= p1;
      p2_q <= p2;
      west_q <= west_in;
      east_q <= east_in;
      min_q <= min_in;
    end
  end

  // register file input, phase 0
  // slot_q holds the slot of the previous cycle, and the slot counter runs
  // freely modulo 4, so slot_q = 2 marks phase -1 of a row-0 pixel and
  // slot_q = 3 its phase 0.
  logic rf_in_enable;
  logic rf_in_clk;
  logic row_zero;
  logic [CROSS_PATHS*TILE_DISPARITIES*PATH_COST_BITS-1:0] rf_q;

  assign rf_in_enable = reset | (slot_q == 2'(LAST_SLOT - 1));
  assign row_zero = (slot_q == 2'(LAST_SLOT));

  sgm_clock_gate u_rf_in_gate (
    .clk(clk),
    .enable(rf_in_enable),
    .test_enable(scan_en),
    .gated_clk(rf_in_clk)
  );

  always_ff @(posedge rf_in_clk) begin
    if (reset) begin
      rf_q <= '0;
    end else begin
      rf_q <= rf_in;
    end
  end

  // right descriptor chain
  logic [STAGES-1:0][DESCRIPTOR_BITS-1:0] chain;

  always_ff @(posedge clk) begin
    if (reset) begin
      chain <= '0;
    end else begin
      chain <= {chain[STAGES-2:0], right_in};
    end
  end

  assign right_out = chain[STAGES-1];

  // border mask and path starts, phase 1
  logic [COLUMN_BITS-1:0] first_disparity;
  logic [TILE_DISPARITIES-1:0] border;
  logic [PATHS-1:0] start;

  assign first_disparity = COLUMN_BITS'(tile_index) * COLUMN_BITS'(TILE_DISPARITIES);

  // The strap's timing exception holds only while it never changes.
  strap_constant: assert property (@(posedge clk) 1 |=> $stable(tile_index));

  always_comb begin
    for (int j = 0; j < TILE_DISPARITIES; j++) begin
      border[j] = (first_disparity + COLUMN_BITS'(j)) > column_q;
    end
  end

  assign start[PATH_LEFT] = (column_q == '0);
  assign start[PATH_UP_LEFT] = (column_q == '0) | top_edge_q;
  assign start[PATH_UP] = top_edge_q;
  assign start[PATH_UP_RIGHT] = last_column_q | top_edge_q;

  // control pipeline, phases 2 to 5
  logic [TILE_DISPARITIES-1:0] border_2;
  logic [TILE_DISPARITIES-1:0] border_3;
  logic [TILE_DISPARITIES-1:0] border_4;
  logic [TILE_DISPARITIES-1:0] border_5;
  logic [PATHS-1:0] start_2;
  logic [PATHS-1:0] start_3;
  logic [PENALTY_BITS-1:0] p1_2;
  logic [PENALTY_BITS-1:0] p2_2;
  logic [PENALTY_BITS-1:0] p2_3;
  logic row_three_2;
  logic row_three_3;
  logic row_three_4;

  always_ff @(posedge clk) begin
    if (reset) begin
      border_2 <= '0;
      border_3 <= '0;
      border_4 <= '0;
      border_5 <= '0;
      start_2 <= '0;
      start_3 <= '0;
      p1_2 <= '0;
      p2_2 <= '0;
      p2_3 <= '0;
      row_three_2 <= 1'b0;
      row_three_3 <= 1'b0;
      row_three_4 <= 1'b0;
    end else begin
      border_2 <= border;
      border_3 <= border_2;
      border_4 <= border_3;
      border_5 <= border_4;
      start_2 <= start;
      start_3 <= start_2;
      p1_2 <= p1_q;
      p2_2 <= p2_q;
      p2_3 <= p2_2;
      row_three_2 <= (slot_q == 2'(LAST_SLOT));
      row_three_3 <= row_three_2;
      row_three_4 <= row_three_3;
    end
  end

  // matching costs, phase 3
  logic [TILE_DISPARITIES-1:0][COST_BITS-1:0] costs;

  for (genvar j = 0; j < TILE_DISPARITIES; j++) begin : g_cost
    sgm_tile_cost u_cost (
      .clk(clk),
      .reset(reset),
      .left(left_q),
      .right(chain[ROWS_PER_BAND*j]),
      .border(border_2[j]),
      .cost(costs[j])
    );
  end

  // path aggregation
  // Predecessors reach phase 1 after 1, 10, 6 and 2 cycles from the L
  // registers of the left pixel and of row s-1 at columns x-1, x and x+1.
  localparam int DELAY_LEFT = 1;
  localparam int DELAY_UP_LEFT = 10;
  localparam int DELAY_UP = 6;
  localparam int DELAY_UP_RIGHT = 2;

  logic [PATHS-1:0][TILE_DISPARITIES-1:0][PATH_COST_BITS-1:0] path_costs;
  logic [PATHS-1:0][TILE_DISPARITIES-1:0][PATH_COST_BITS-1:0] stored;
  logic [PATHS-1:0][PATH_COST_BITS-1:0] west_vector;
  logic [PATHS-1:0][PATH_COST_BITS-1:0] east_vector;
  logic [PATHS-1:0][PATH_COST_BITS-1:0] minimum;

  assign stored = {rf_q, {(TILE_DISPARITIES*PATH_COST_BITS){1'b0}}};

  for (genvar p = 0; p < PATHS; p++) begin : g_path
    localparam int DELAY = (p == PATH_LEFT) ? DELAY_LEFT : (p == PATH_UP_LEFT) ? DELAY_UP_LEFT : (p == PATH_UP) ? DELAY_UP : DELAY_UP_RIGHT;

    sgm_tile_path #(
      .COUNT(TILE_DISPARITIES),
      .DELAY(DELAY)
    ) u_path (
      .clk(clk),
      .reset(reset),
      .row_zero((p != PATH_LEFT) & row_zero),
      .stored(stored[p]),
      .west_predecessor(west_q[p*PATH_COST_BITS +: PATH_COST_BITS]),
      .east_predecessor(east_q[p*PATH_COST_BITS +: PATH_COST_BITS]),
      .p1(p1_q),
      .p1_late(p1_2),
      .costs(costs),
      .p2(p2_3),
      .start(start_3[p]),
      .previous_minimum(min_q[p*PATH_COST_BITS +: PATH_COST_BITS]),
      .first_predecessor(west_vector[p]),
      .last_predecessor(east_vector[p]),
      .path_costs(path_costs[p]),
      .minimum(minimum[p])
    );
  end

  assign west_out = west_vector;
  assign east_out = east_vector;
  assign min_out = minimum;

  // path sums, phase 5
  logic [TILE_DISPARITIES-1:0][SUM_BITS-1:0] sums;

  always_ff @(posedge clk) begin
    if (reset) begin
      sums <= '0;
    end else begin
      for (int j = 0; j < TILE_DISPARITIES; j++) begin
        sums[j] <= SUM_BITS'(path_costs[PATH_LEFT][j]) + SUM_BITS'(path_costs[PATH_UP_LEFT][j]) + SUM_BITS'(path_costs[PATH_UP][j]) + SUM_BITS'(path_costs[PATH_UP_RIGHT][j]);
      end
    end
  end

  // local winner, phase 6
  logic [TILE_DISPARITIES-1:0] winner;
  logic [SUM_BITS-1:0] winner_sum;
  logic [INDEX_BITS-1:0] winner_index;
  logic no_winner;

  sgm_tile_lowest #(
    .COUNT(TILE_DISPARITIES),
    .WIDTH(SUM_BITS)
  ) u_winner (
    .values(sums),
    .eligible(~border_5),
    .selected(winner)
  );

  assign no_winner = border_5[0];

  always_comb begin
    winner_sum = {SUM_BITS{no_winner}};
    winner_index = '0;
    for (int j = 0; j < TILE_DISPARITIES; j++) begin
      winner_sum = winner_sum | ({SUM_BITS{winner[j]}} & sums[j]);
      winner_index = winner_index | ({INDEX_BITS{winner[j]}} & INDEX_BITS'(j));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      win_sum <= '0;
      win_index <= '0;
      win_none <= 1'b0;
    end else begin
      win_sum <= winner_sum;
      win_index <= winner_index;
      win_none <= no_winner;
    end
  end

  // register file output, phases 5 to 8
  logic rf_out_enable;
  logic rf_out_clk;

  assign rf_out_enable = reset | row_three_4;

  sgm_clock_gate u_rf_out_gate (
    .clk(clk),
    .enable(rf_out_enable),
    .test_enable(scan_en),
    .gated_clk(rf_out_clk)
  );

  always_ff @(posedge rf_out_clk) begin
    if (reset) begin
      rf_out <= '0;
    end else begin
      rf_out <= {path_costs[PATH_UP_RIGHT], path_costs[PATH_UP], path_costs[PATH_UP_LEFT]};
    end
  end

endmodule
