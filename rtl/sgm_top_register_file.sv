module sgm_top_register_file
  import sgm_pkg::*;
#(
  parameter int FRAME_COLUMN_BITS = COLUMN_BITS,
  parameter int BANKS = RF_BANKS
)
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,
  input  logic                                   read,
  input  logic [FRAME_COLUMN_BITS-1:0]           read_column,
  input  logic                                   write,
  input  logic [FRAME_COLUMN_BITS-1:0]           write_column,
  input  logic [TILES-1:0][RF_TILE_BITS-1:0]     store_costs,
  input  logic [RF_MINIMUM_BITS-1:0]             store_minimum,
  output logic [TILES-1:0][RF_TILE_BITS-1:0]     rf_in,
  output logic [PATH_COST_BITS-1:0]              stored_up_left,
  output logic [PATH_COST_BITS-1:0]              stored_up,
  output logic [PATH_COST_BITS-1:0]              stored_up_right
);

  localparam int SPARE_BITS = SRAM_BITS - 2 * RF_TILE_BITS;
  localparam int LOW_BITS = SPARE_BITS;
  localparam int HIGH_BITS = PATH_COST_BITS - SPARE_BITS;

  // minimum bits
  // Cross path r keeps its minimum's low four bits in macro column 2r and
  // its high three bits in macro column 2r + 1.
  logic [RF_MACRO_COLUMNS-1:0][SPARE_BITS-1:0] store_spare;
  // verilator lint_off UNUSEDSIGNAL
  logic [RF_MACRO_COLUMNS-1:0][SPARE_BITS-1:0] read_spare;
  // verilator lint_on UNUSEDSIGNAL
  logic [CROSS_PATHS-1:0][PATH_COST_BITS-1:0] read_minimum;

  for (genvar r = 0; r < CROSS_PATHS; r++) begin : g_minimum
    assign store_spare[2*r] = store_minimum[r*PATH_COST_BITS+:LOW_BITS];
    assign store_spare[2*r+1] = SPARE_BITS'(store_minimum[r*PATH_COST_BITS+LOW_BITS+:HIGH_BITS]);
    assign read_minimum[r] = {read_spare[2*r+1][HIGH_BITS-1:0], read_spare[2*r]};
  end

  for (genvar j = 2 * CROSS_PATHS; j < RF_MACRO_COLUMNS; j++) begin : g_spare
    assign store_spare[j] = '0;
  end

  // macro columns, two tiles each
  for (genvar j = 0; j < RF_MACRO_COLUMNS; j++) begin : g_column
    sgm_top_register_column #(
      .FRAME_COLUMN_BITS(FRAME_COLUMN_BITS),
      .BANKS            (BANKS)
    ) u_column (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .read         (read),
      .read_column  (read_column),
      .write        (write),
      .write_column (write_column),
      .store_costs  (store_costs[2*j+:2]),
      .store_minimum(store_spare[j]),
      .rf_in        (rf_in[2*j+:2]),
      .read_minimum (read_spare[j])
    );
  end

  // read timing, two cycles from the request to the data
  logic read_sent;
  logic read_arriving;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_sent <= 1'b0;
      read_arriving <= 1'b0;
    end else begin
      read_sent <= read;
      read_arriving <= read_sent;
    end
  end

  // stored minima, staged like the costs of the read stage
  logic minimum_clk;
  logic [PATH_COST_BITS-1:0] held_up;
  logic [PATH_COST_BITS-1:0] held_up_left;
  logic [PATH_COST_BITS-1:0] older_up_left;

  sgm_clock_gate u_minimum_gate (
    .clk        (clk),
    .enable     (read_arriving | reset),
    .test_enable(scan_en),
    .gated_clk  (minimum_clk)
  );

  always_ff @(posedge minimum_clk) begin
    if (reset) begin
      stored_up_right <= '0;
      held_up <= '0;
      stored_up <= '0;
      held_up_left <= '0;
      older_up_left <= '0;
      stored_up_left <= '0;
    end else begin
      stored_up_right <= read_minimum[PATH_UP_RIGHT-1];
      held_up <= read_minimum[PATH_UP-1];
      stored_up <= held_up;
      held_up_left <= read_minimum[PATH_UP_LEFT-1];
      older_up_left <= held_up_left;
      stored_up_left <= older_up_left;
    end
  end

endmodule
