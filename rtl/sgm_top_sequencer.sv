module sgm_top_sequencer
  import sgm_pkg::*;
#(
  parameter int FRAME_WIDTH_BITS = WIDTH_BITS,
  parameter int FRAME_COLUMN_BITS = COLUMN_BITS,
  parameter int MAXIMUM_WIDTH = WIDTH_RESET
)
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    valid,
  input  logic                    frame_start,
  input  logic                    line_start,
  input  logic [PENALTY_BITS-1:0] pending_p1,
  input  logic [PENALTY_BITS-1:0] pending_p2,
  input  logic [SUM_BITS-1:0]     pending_threshold,
  input  logic                    pending_zero,
  input  logic [FRAME_WIDTH_BITS-1:0] pending_width,
  output logic [COLUMN_BITS-1:0]  column,
  output logic [1:0]              slot,
  output logic                    last_column,
  output logic                    top_edge,
  output logic [PENALTY_BITS-1:0] p1,
  output logic [PENALTY_BITS-1:0] p2,
  output logic [SUM_BITS-1:0]     threshold,
  output logic                    zero,
  output logic                    pixel_valid,
  output logic                    pixel_frame_start,
  output logic                    pixel_line_start,
  output logic                    read,
  output logic [FRAME_COLUMN_BITS-1:0] read_column,
  output logic                    write,
  output logic [FRAME_COLUMN_BITS-1:0] write_column
);

  localparam int SLOTS = ROWS_PER_BAND;
  localparam int LAST_SLOT = ROWS_PER_BAND - 1;

  // slot phase and frame acceptance
  logic [1:0] phase;
  logic [1:0] current_slot;
  logic started;
  logic frame_begin;
  logic accept;

  assign frame_begin = valid & frame_start;
  assign current_slot = frame_begin ? 2'd0 : phase;
  assign accept = valid & (started | frame_start);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
      started <= 1'b0;
    end else begin
      phase <= current_slot + 2'd1;
      started <= started | frame_begin;
    end
  end

  // column counters
  // A frame start always comes with a line start, so the phase register can
  // select a counter without waiting for the frame-start decode.
  logic [SLOTS-1:0][FRAME_COLUMN_BITS-1:0] next_column;
  logic [FRAME_COLUMN_BITS-1:0] current_column;

  assign current_column = line_start ? '0 : next_column[phase];

  for (genvar s = 0; s < SLOTS; s++) begin : g_column
    always_ff @(posedge clk) begin
      if (reset) begin
        next_column[s] <= '0;
      end else if (accept && current_slot == 2'(s)) begin
        next_column[s] <= line_start ? FRAME_COLUMN_BITS'(1) : next_column[s] + 1'b1;
      end
    end
  end

  // pending-frame flags
  logic [SLOTS-1:0] load;
  logic [SLOTS-1:1] waiting;

  assign load[0] = frame_begin;

  for (genvar s = 1; s < SLOTS; s++) begin : g_load
    assign load[s] = accept & line_start & (current_slot == 2'(s)) & waiting[s];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
    end else if (frame_begin) begin
      waiting <= '1;
    end else begin
      waiting <= waiting & ~load[SLOTS-1:1];
    end
  end

  // settings copies
  // Slot 0 loads at the frame start and then serves as the frame copy
  // that slots 1 to 3 take at their own first pixel of the frame.
  logic [SLOTS-1:0][PENALTY_BITS-1:0] slot_p1;
  logic [SLOTS-1:0][PENALTY_BITS-1:0] slot_p2;
  logic [SLOTS-1:0][SUM_BITS-1:0] slot_threshold;
  logic [SLOTS-1:0] slot_zero;
  logic [SLOTS-1:0][FRAME_COLUMN_BITS-1:0] slot_last;
  logic [SLOTS-1:0][PENALTY_BITS-1:0] source_p1;
  logic [SLOTS-1:0][PENALTY_BITS-1:0] source_p2;
  logic [SLOTS-1:0][SUM_BITS-1:0] source_threshold;
  logic [SLOTS-1:0] source_zero;
  logic [SLOTS-1:0][FRAME_COLUMN_BITS-1:0] source_last;
  logic [FRAME_COLUMN_BITS-1:0] penultimate;

  assign source_p1[0] = pending_p1;
  assign source_p2[0] = pending_p2;
  assign source_threshold[0] = pending_threshold;
  assign source_zero[0] = pending_zero;
  assign source_last[0] = FRAME_COLUMN_BITS'(pending_width - 1'b1);

  for (genvar s = 1; s < SLOTS; s++) begin : g_source
    assign source_p1[s] = slot_p1[0];
    assign source_p2[s] = slot_p2[0];
    assign source_threshold[s] = slot_threshold[0];
    assign source_zero[s] = slot_zero[0];
    assign source_last[s] = slot_last[0];
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_settings
    logic settings_clk;
    logic [PENALTY_BITS-1:0] p1_q;
    logic [PENALTY_BITS-1:0] p2_q;
    logic [SUM_BITS-1:0] threshold_q;
    logic zero_q;
    logic [FRAME_COLUMN_BITS-1:0] last_q;

    sgm_clock_gate u_gate (
      .clk        (clk),
      .enable     (load[s] | reset),
      .test_enable(scan_en),
      .gated_clk  (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
      if (reset) begin
        p1_q <= PENALTY_BITS'(P1_RESET);
        p2_q <= PENALTY_BITS'(P2_RESET);
        threshold_q <= SUM_BITS'(THRESHOLD_RESET);
        zero_q <= 1'b0;
        last_q <= FRAME_COLUMN_BITS'(MAXIMUM_WIDTH - 1);
      end else begin
        p1_q <= source_p1[s];
        p2_q <= source_p2[s];
        threshold_q <= source_threshold[s];
        zero_q <= source_zero[s];
        last_q <= source_last[s];
      end
    end

    assign slot_p1[s] = p1_q;
    assign slot_p2[s] = p2_q;
    assign slot_threshold[s] = threshold_q;
    assign slot_zero[s] = zero_q;
    assign slot_last[s] = last_q;

    // W - 2 of the frame, for the reads at the end of row 0
    if (s == 0) begin : g_frame
      logic [FRAME_COLUMN_BITS-1:0] penultimate_q;

      always_ff @(posedge settings_clk) begin
        if (reset) begin
          penultimate_q <= FRAME_COLUMN_BITS'(MAXIMUM_WIDTH - 2);
        end else begin
          penultimate_q <= FRAME_COLUMN_BITS'(pending_width - 2'd2);
        end
      end

      assign penultimate = penultimate_q;
    end
  end

  // settings of the pixel, new ones at its slot's first pixel of a frame
  logic later_load;
  logic [PENALTY_BITS-1:0] pixel_p1;
  logic [PENALTY_BITS-1:0] pixel_p2;
  logic [SUM_BITS-1:0] pixel_threshold;
  logic pixel_zero;

  assign later_load = |load[SLOTS-1:1];
  assign pixel_p1 = frame_begin ? pending_p1 : later_load ? slot_p1[0] : slot_p1[phase];
  assign pixel_p2 = frame_begin ? pending_p2 : later_load ? slot_p2[0] : slot_p2[phase];
  assign pixel_threshold = frame_begin ? pending_threshold : later_load ? slot_threshold[0] : slot_threshold[phase];
  assign pixel_zero = frame_begin ? pending_zero : later_load ? slot_zero[0] : slot_zero[phase];

  // last column of each slot, compared before the slot is selected
  logic [SLOTS-1:0] at_last_column;

  for (genvar s = 0; s < SLOTS; s++) begin : g_last
    assign at_last_column[s] = (next_column[s] == slot_last[s]);
  end

  // first band of a frame, row 0
  logic row_zero;
  logic row_start;
  logic first_band;
  logic band_first;

  assign row_zero = accept & (current_slot == 2'd0);
  assign row_start = row_zero & line_start;
  assign band_first = row_start ? frame_start : first_band;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_band <= 1'b0;
    end else if (row_start) begin
      first_band <= frame_start;
    end
  end

  // register-file reads, two columns ahead of row 0
  // Columns W - 2 and W - 1 read columns 0 and 1 for the next band instead
  // of W and W + 1.
  logic [FRAME_COLUMN_BITS-1:0] row_zero_column;
  logic before_last;
  logic at_last;
  logic read_next;
  logic [FRAME_COLUMN_BITS-1:0] read_column_next;

  assign row_zero_column = line_start ? '0 : next_column[0];
  assign before_last = ~line_start & (next_column[0] == penultimate);
  assign at_last = ~line_start & at_last_column[0];
  assign read_next = row_zero & (before_last | at_last | ~band_first);
  assign read_column_next = (before_last | at_last) ? FRAME_COLUMN_BITS'(at_last) : row_zero_column + FRAME_COLUMN_BITS'(2);

  // register-file writes, row 3, eight cycles after cycle 1
  logic row_three_cycle;
  logic store_valid_a;
  logic store_valid_b;
  logic [FRAME_COLUMN_BITS-1:0] store_column_a;
  logic [FRAME_COLUMN_BITS-1:0] store_column_b;

  assign row_three_cycle = (current_slot == 2'(LAST_SLOT));

  always_ff @(posedge clk) begin
    if (reset) begin
      store_valid_a <= 1'b0;
      store_valid_b <= 1'b0;
      store_column_a <= '0;
      store_column_b <= '0;
    end else if (row_three_cycle) begin
      store_valid_a <= accept;
      store_valid_b <= store_valid_a;
      store_column_a <= current_column;
      store_column_b <= store_column_a;
    end
  end

  assign write = row_three_cycle & store_valid_b;
  assign write_column = store_column_b;

  // column of the tiles
  // The tiles read their 10-bit column only for the left-border test, which
  // acts below column 96, so a wider row gives them its column held at 1023.
  localparam int TILE_LAST_COLUMN = 2 ** COLUMN_BITS - 1;

  logic [COLUMN_BITS-1:0] tile_column;

  if (FRAME_COLUMN_BITS > COLUMN_BITS) begin : g_saturate
    assign tile_column = (current_column > FRAME_COLUMN_BITS'(TILE_LAST_COLUMN))
                       ? COLUMN_BITS'(TILE_LAST_COLUMN) : current_column[COLUMN_BITS-1:0];

    // The check samples the register's input rather than the register, so
    // that it holds from a random start before the first reset as well.
    column_saturated: assert property (@(posedge clk)
      !$isunknown(current_column)
      |-> int'(tile_column) == (int'(current_column) < TILE_LAST_COLUMN ? int'(current_column) : TILE_LAST_COLUMN));

    column_held: cover property (@(posedge clk)
      reset === 1'b0 && current_column > FRAME_COLUMN_BITS'(TILE_LAST_COLUMN));
  end else begin : g_direct
    assign tile_column = current_column;
  end

  // broadcast registers, cycle 2
  always_ff @(posedge clk) begin
    if (reset) begin
      column <= '0;
      slot <= '0;
      last_column <= 1'b0;
      top_edge <= 1'b0;
      p1 <= '0;
      p2 <= '0;
      threshold <= '0;
      zero <= 1'b0;
      pixel_valid <= 1'b0;
      pixel_frame_start <= 1'b0;
      pixel_line_start <= 1'b0;
      read <= 1'b0;
      read_column <= '0;
    end else begin
      column <= tile_column;
      slot <= current_slot;
      last_column <= ~line_start & at_last_column[phase];
      top_edge <= (current_slot == 2'd0) & band_first;
      p1 <= pixel_p1;
      p2 <= pixel_p2;
      threshold <= pixel_threshold;
      zero <= pixel_zero;
      pixel_valid <= accept;
      pixel_frame_start <= accept & frame_start;
      pixel_line_start <= accept & line_start;
      read <= read_next;
      read_column <= read_column_next;
    end
  end

endmodule
