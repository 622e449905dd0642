module sgm_top_register_column
  import sgm_pkg::*;
#(
  parameter int FRAME_COLUMN_BITS = COLUMN_BITS,
  parameter int BANKS = RF_BANKS
)
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,
  input  logic                                    read,
  input  logic [FRAME_COLUMN_BITS-1:0]            read_column,
  input  logic                                    write,
  input  logic [FRAME_COLUMN_BITS-1:0]            write_column,
  input  logic [1:0][RF_TILE_BITS-1:0]            store_costs,
  input  logic [SRAM_BITS-2*RF_TILE_BITS-1:0]     store_minimum,
  output logic [1:0][RF_TILE_BITS-1:0]            rf_in,
  output logic [SRAM_BITS-2*RF_TILE_BITS-1:0]     read_minimum
);

  localparam int ADDRESS_BITS = $clog2(SRAM_WORDS);
  localparam int PART_BITS = DISPARITIES_PER_TILE * PATH_COST_BITS;
  localparam int SPARE_BITS = SRAM_BITS - 2 * RF_TILE_BITS;
  localparam int BANKS_PER_ROW = 4;

  // macro control
  // Reads and writes fall in different slots and never meet.
  logic [ADDRESS_BITS-1:0] address;
  logic [BANKS-1:0] enable;
  logic write_enable;
  logic [FRAME_COLUMN_BITS-1:0] access_column;

  assign access_column = read ? read_column : write_column;

  always_ff @(posedge clk) begin
    if (reset) begin
      address <= '0;
      enable <= '0;
      write_enable <= 1'b0;
    end else begin
      address <= access_column[ADDRESS_BITS-1:0];
      enable <= (read | write) ? (BANKS'(1) << access_column[FRAME_COLUMN_BITS-1:ADDRESS_BITS]) : '0;
      write_enable <= write;
    end
  end

  // macros
  logic [SRAM_BITS-1:0] write_data;
  logic [BANKS-1:0][SRAM_BITS-1:0] read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sgm_sram u_sram (
      .clk       (clk),
      .enable    (enable[b]),
      .write     (write_enable),
      .address   (address),
      .write_data(write_data),
      .read_data (read_data[b])
    );
  end

  // write stage
  logic write_clk;

  sgm_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write | reset),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (reset) begin
      write_data <= '0;
    end else begin
      write_data <= {store_minimum, store_costs};
    end
  end

  // bank of the read, for the cycle after it
  logic [BANKS-1:0] read_select;
  logic [SRAM_BITS-1:0] word;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= '0;
    end else begin
      read_select <= enable & {BANKS{~write_enable}};
    end
  end

  // Macros that were not read drive unknown data, so the select masks
  // every bank before the OR.
  if (BANKS <= BANKS_PER_ROW) begin : g_word
    always_comb begin
      word = '0;
      for (int b = 0; b < BANKS; b++) begin
        word = word | (read_data[b] & {SRAM_BITS{read_select[b]}});
      end
    end
  end else begin : g_word_rows
    // A deeper file stands in rows of four banks, each row in a band of its
    // own. Each row's word is kept as a net, so that its gates stay beside
    // their row and only one word a row crosses the rows between.
    localparam int ROWS = BANKS / BANKS_PER_ROW;
    (* keep *) logic [ROWS-1:0][SRAM_BITS-1:0] row_word;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      always_comb begin
        row_word[r] = '0;
        for (int b = r * BANKS_PER_ROW; b < (r + 1) * BANKS_PER_ROW; b++) begin
          row_word[r] = row_word[r] | (read_data[b] & {SRAM_BITS{read_select[b]}});
        end
      end
    end

    always_comb begin
      word = '0;
      for (int r = 0; r < ROWS; r++) begin
        word = word | row_word[r];
      end
    end
  end

  assign read_minimum = word[SRAM_BITS-1-:SPARE_BITS];

  // read stage
  // Word c arrives during the group of column c - 2 and serves three row-0
  // pixels: up-right at column c - 1, up at c and up-left at c + 1.
  logic read_clk;
  logic [1:0][PART_BITS-1:0] up_right;
  logic [1:0][PART_BITS-1:0] up;
  logic [1:0][PART_BITS-1:0] up_left;
  logic [1:0][PART_BITS-1:0] held_up;
  logic [1:0][PART_BITS-1:0] held_up_left;
  logic [1:0][PART_BITS-1:0] older_up_left;

  // read gate enable
  logic read_any;

  if (BANKS <= BANKS_PER_ROW) begin : g_read_any
    assign read_any = |read_select;
  end else begin : g_read_any_register
    // The deeper file's select nets reach gates in two bands, and the
    // repair chains their buffers. The read gate takes its enable from a
    // register of its own, which always equals the OR of the selects.
    always_ff @(posedge clk) begin
      if (reset) begin
        read_any <= 1'b0;
      end else begin
        read_any <= |(enable & {BANKS{~write_enable}});
      end
    end
  end

  sgm_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_any | reset),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      up_right <= '0;
      up <= '0;
      up_left <= '0;
      held_up <= '0;
      held_up_left <= '0;
      older_up_left <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        up_right[t] <= word[t*RF_TILE_BITS+2*PART_BITS+:PART_BITS];
        held_up[t] <= word[t*RF_TILE_BITS+PART_BITS+:PART_BITS];
        held_up_left[t] <= word[t*RF_TILE_BITS+:PART_BITS];
        up[t] <= held_up[t];
        older_up_left[t] <= held_up_left[t];
        up_left[t] <= older_up_left[t];
      end
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_tile
    assign rf_in[t] = {up_right[t], up[t], up_left[t]};
  end

endmodule
