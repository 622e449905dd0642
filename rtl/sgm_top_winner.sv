module sgm_top_winner
  import sgm_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic [TILES-1:0][SUM_BITS-1:0]    win_sum,
  input  logic [TILES-1:0][INDEX_BITS-1:0]  win_index,
  input  logic [TILES-1:0]                  win_none,
  input  logic                              valid,
  input  logic                              frame_start,
  input  logic                              line_start,
  input  logic [SUM_BITS-1:0]               threshold,
  input  logic                              zero,
  output logic                              result_valid,
  output logic                              result_frame_start,
  output logic                              result_line_start,
  output logic [DISPARITY_BITS-1:0]         result_disparity,
  output logic [SUM_BITS-1:0]               result_cost,
  output logic                              result_invalid,
  output logic                              result_zero
);

  localparam int GROUPS = TILES / 4;
  localparam int TILE_BITS = $clog2(TILES);
  localparam int FIRST_STAGE = 3;
  localparam int THRESHOLD_STAGE = 11;
  localparam int CARRIED = THRESHOLD_STAGE - FIRST_STAGE;

  // pixel pipeline, cycles 3 to 10
  logic [CARRIED-1:0] valid_line;
  logic [CARRIED-1:0] frame_start_line;
  logic [CARRIED-1:0] line_start_line;
  logic [CARRIED-1:0][SUM_BITS-1:0] threshold_line;
  logic [CARRIED-1:0] zero_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_line <= '0;
      frame_start_line <= '0;
      line_start_line <= '0;
      threshold_line <= '0;
      zero_line <= '0;
    end else begin
      valid_line <= {valid_line[CARRIED-2:0], valid};
      frame_start_line <= {frame_start_line[CARRIED-2:0], frame_start};
      line_start_line <= {line_start_line[CARRIED-2:0], line_start};
      threshold_line <= {threshold_line[CARRIED-2:0], threshold};
      zero_line <= {zero_line[CARRIED-2:0], zero};
    end
  end

  // first 4-way stage, cycle 9
  logic [GROUPS-1:0][SUM_BITS-1:0] group_sum;
  logic [GROUPS-1:0][1:0] group_tile;
  logic [GROUPS-1:0][INDEX_BITS-1:0] group_index;
  logic [GROUPS-1:0] group_none;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [3:0][SUM_BITS-1:0] sums;
    logic [3:0][INDEX_BITS-1:0] indices;
    logic [3:0] select;
    logic [SUM_BITS-1:0] chosen_sum;
    logic [1:0] chosen_tile;
    logic [INDEX_BITS-1:0] chosen_index;

    assign sums = win_sum[4*g+:4];
    assign indices = win_index[4*g+:4];

    sgm_top_choose u_choose (
      .sums  (sums),
      .none  (win_none[4*g+:4]),
      .select(select)
    );

    always_comb begin
      chosen_sum = '0;
      chosen_tile = '0;
      chosen_index = '0;
      for (int i = 0; i < 4; i++) begin
        chosen_sum = chosen_sum | (sums[i] & {SUM_BITS{select[i]}});
        chosen_tile = chosen_tile | (2'(i) & {2{select[i]}});
        chosen_index = chosen_index | (indices[i] & {INDEX_BITS{select[i]}});
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        group_sum[g] <= '0;
        group_tile[g] <= '0;
        group_index[g] <= '0;
        group_none[g] <= 1'b0;
      end else begin
        group_sum[g] <= chosen_sum;
        group_tile[g] <= chosen_tile;
        group_index[g] <= chosen_index;
        group_none[g] <= &win_none[4*g+:4];
      end
    end
  end

  // second 4-way stage, cycle 10
  logic [3:0] final_select;
  logic [SUM_BITS-1:0] chosen_sum;
  logic [TILE_BITS-1:0] chosen_tile;
  logic [INDEX_BITS-1:0] chosen_index;
  logic [SUM_BITS-1:0] best_sum;
  logic [TILE_BITS-1:0] best_tile;
  logic [INDEX_BITS-1:0] best_index;

  sgm_top_choose u_choose (
    .sums  (group_sum),
    .none  (group_none),
    .select(final_select)
  );

  always_comb begin
    chosen_sum = '0;
    chosen_tile = '0;
    chosen_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      chosen_sum = chosen_sum | (group_sum[g] & {SUM_BITS{final_select[g]}});
      chosen_tile = chosen_tile | ({2'(g), group_tile[g]} & {TILE_BITS{final_select[g]}});
      chosen_index = chosen_index | (group_index[g] & {INDEX_BITS{final_select[g]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      best_sum <= '0;
      best_tile <= '0;
      best_index <= '0;
    end else begin
      best_sum <= chosen_sum;
      best_tile <= chosen_tile;
      best_index <= chosen_index;
    end
  end

  // threshold stage, cycle 11
  // Every output but the valid and zero flags is forced to 0 for an empty
  // cycle. Z needs no gate here, because it acts only with the invalid flag.
  logic pixel_valid;
  logic [DISPARITY_BITS-1:0] disparity;

  assign pixel_valid = valid_line[CARRIED-1];
  assign disparity = DISPARITY_BITS'(best_tile) * DISPARITY_BITS'(DISPARITIES_PER_TILE) + DISPARITY_BITS'(best_index);

  logic threshold_valid;
  logic threshold_frame_start;
  logic threshold_line_start;
  logic [DISPARITY_BITS-1:0] threshold_disparity;
  logic [SUM_BITS-1:0] threshold_cost;
  logic threshold_invalid;
  logic threshold_zero;

  always_ff @(posedge clk) begin
    if (reset) begin
      threshold_valid <= 1'b0;
      threshold_frame_start <= 1'b0;
      threshold_line_start <= 1'b0;
      threshold_disparity <= '0;
      threshold_cost <= '0;
      threshold_invalid <= 1'b0;
      threshold_zero <= 1'b0;
    end else begin
      threshold_valid <= pixel_valid;
      threshold_frame_start <= pixel_valid & frame_start_line[CARRIED-1];
      threshold_line_start <= pixel_valid & line_start_line[CARRIED-1];
      threshold_disparity <= pixel_valid ? disparity : '0;
      threshold_cost <= pixel_valid ? best_sum : '0;
      threshold_invalid <= pixel_valid & (best_sum > threshold_line[CARRIED-1]);
      threshold_zero <= zero_line[CARRIED-1];
    end
  end

  // output pipeline towards the east edge, cycles 12 and 13
  // Z has a line of its own, because a wider output_line would renumber the
  // release's registers once synthesis flattens it.
  localparam int OUTPUT_STAGES = LATENCY - THRESHOLD_STAGE - 1;
  localparam int OUTPUT_BITS = 3 + DISPARITY_BITS + SUM_BITS + 1;

  logic [OUTPUT_STAGES-1:0][OUTPUT_BITS-1:0] output_line;
  logic [OUTPUT_STAGES-1:0] zero_output_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_line <= '0;
      zero_output_line <= '0;
    end else begin
      output_line <= {output_line[OUTPUT_STAGES-2:0], {threshold_valid, threshold_frame_start, threshold_line_start, threshold_disparity, threshold_cost, threshold_invalid}};
      zero_output_line <= {zero_output_line[OUTPUT_STAGES-2:0], threshold_zero};
    end
  end

  assign {result_valid, result_frame_start, result_line_start, result_disparity, result_cost, result_invalid} = output_line[OUTPUT_STAGES-1];
  assign result_zero = zero_output_line[OUTPUT_STAGES-1];

endmodule
