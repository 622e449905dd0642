(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [TILES:0]             scan_in,
  output logic [TILES:0]             scan_out,
  input  logic                       in_valid,
  input  logic                       in_frame_start,
  input  logic                       in_line_start,
  input  logic [DESCRIPTOR_BITS-1:0] in_left,
  input  logic [DESCRIPTOR_BITS-1:0] in_right,
  output logic                       out_valid,
  output logic                       out_frame_start,
  output logic                       out_line_start,
  output logic [DISPARITY_BITS-1:0]  out_disparity,
  output logic [SUM_BITS-1:0]        out_cost,
  output logic                       out_invalid,
  input  logic                       apb_clk,
  input  logic                       apb_rst_n,
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr
);

  // row sizes
  localparam int FRAME_WIDTH_BITS = $clog2(MAXIMUM_WIDTH + 1);
  localparam int FRAME_COLUMN_BITS = $clog2(MAXIMUM_WIDTH);

  // The bank is the column above the word address, so the banks must hold
  // exactly one row. The tiles' 10-bit column needs a row of 1024 or more.
  if (BANKS * SRAM_WORDS != MAXIMUM_WIDTH || MAXIMUM_WIDTH < 2 ** COLUMN_BITS) begin : g_size_check
    $error("a row of %0d columns does not fill %0d banks of %0d words", MAXIMUM_WIDTH, BANKS, SRAM_WORDS);
  end

  // scan chains are stitched in the layout
  logic [TILES-1:0] tile_scan_out;
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [TILES:0] scan_in_unused;
  logic [TILES-1:0] tile_scan_unused;
  assign scan_in_unused = scan_in;
  assign tile_scan_unused = tile_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // resets
  logic input_reset;
  logic core_reset;
  logic apb_reset;
  logic [TILES-1:0] tile_rst_n;

  sgm_top_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .input_reset(input_reset),
    .core_reset (core_reset),
    .tile_rst_n (tile_rst_n),
    .apb_reset  (apb_reset)
  );

  // input stage
  logic input_valid;
  logic input_frame_start;
  logic input_line_start;
  logic [DESCRIPTOR_BITS-1:0] broadcast_left;
  logic [DESCRIPTOR_BITS-1:0] broadcast_right;

  sgm_top_input u_input (
    .clk           (clk),
    .input_reset   (input_reset),
    .core_reset    (core_reset),
    .in_valid      (in_valid),
    .in_frame_start(in_frame_start),
    .in_line_start (in_line_start),
    .in_left       (in_left),
    .in_right      (in_right),
    .valid         (input_valid),
    .frame_start   (input_frame_start),
    .line_start    (input_line_start),
    .left          (broadcast_left),
    .right         (broadcast_right)
  );

  // settings, APB side and core side
  logic settings_request;
  logic settings_acknowledge;
  logic core_ready;
  logic [PENALTY_BITS-1:0] apb_p1;
  logic [PENALTY_BITS-1:0] apb_p2;
  logic [SUM_BITS-1:0] apb_threshold;
  logic apb_zero;
  logic [FRAME_WIDTH_BITS-1:0] apb_width;
  logic [PENALTY_BITS-1:0] pending_p1;
  logic [PENALTY_BITS-1:0] pending_p2;
  logic [SUM_BITS-1:0] pending_threshold;
  logic pending_zero;
  logic [FRAME_WIDTH_BITS-1:0] pending_width;

  sgm_top_apb #(
    .FRAME_WIDTH_BITS(FRAME_WIDTH_BITS),
    .MAXIMUM_WIDTH   (MAXIMUM_WIDTH),
    .IDENTIFICATION  (IDENTIFICATION)
  ) u_apb (
    .apb_clk    (apb_clk),
    .reset      (apb_reset),
    .scan_en    (scan_en),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .acknowledge(settings_acknowledge),
    .core_ready (core_ready),
    .request    (settings_request),
    .p1         (apb_p1),
    .p2         (apb_p2),
    .threshold  (apb_threshold),
    .zero       (apb_zero),
    .width      (apb_width)
  );

  sgm_top_settings #(
    .FRAME_WIDTH_BITS(FRAME_WIDTH_BITS),
    .MAXIMUM_WIDTH   (MAXIMUM_WIDTH)
  ) u_settings (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .request      (settings_request),
    .apb_p1       (apb_p1),
    .apb_p2       (apb_p2),
    .apb_threshold(apb_threshold),
    .apb_zero     (apb_zero),
    .apb_width    (apb_width),
    .acknowledge  (settings_acknowledge),
    .ready        (core_ready),
    .p1           (pending_p1),
    .p2           (pending_p2),
    .threshold    (pending_threshold),
    .zero         (pending_zero),
    .width        (pending_width)
  );

  // band sequencer
  logic [COLUMN_BITS-1:0] tile_column;
  logic [1:0] tile_slot;
  logic tile_last_column;
  logic tile_top_edge;
  logic [PENALTY_BITS-1:0] tile_p1;
  logic [PENALTY_BITS-1:0] tile_p2;
  logic [SUM_BITS-1:0] pixel_threshold;
  logic pixel_zero;
  logic pixel_valid;
  logic pixel_frame_start;
  logic pixel_line_start;
  logic rf_read;
  logic [FRAME_COLUMN_BITS-1:0] rf_read_column;
  logic rf_write;
  logic [FRAME_COLUMN_BITS-1:0] rf_write_column;

  sgm_top_sequencer #(
    .FRAME_WIDTH_BITS (FRAME_WIDTH_BITS),
    .FRAME_COLUMN_BITS(FRAME_COLUMN_BITS),
    .MAXIMUM_WIDTH    (MAXIMUM_WIDTH)
  ) u_sequencer (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .valid            (input_valid),
    .frame_start      (input_frame_start),
    .line_start       (input_line_start),
    .pending_p1       (pending_p1),
    .pending_p2       (pending_p2),
    .pending_threshold(pending_threshold),
    .pending_zero     (pending_zero),
    .pending_width    (pending_width),
    .column           (tile_column),
    .slot             (tile_slot),
    .last_column      (tile_last_column),
    .top_edge         (tile_top_edge),
    .p1               (tile_p1),
    .p2               (tile_p2),
    .threshold        (pixel_threshold),
    .zero             (pixel_zero),
    .pixel_valid      (pixel_valid),
    .pixel_frame_start(pixel_frame_start),
    .pixel_line_start (pixel_line_start),
    .read             (rf_read),
    .read_column      (rf_read_column),
    .write            (rf_write),
    .write_column     (rf_write_column)
  );

  // tile array
  logic [PATH_VECTOR_BITS-1:0] tile_min_in;
  logic [TILES-1:0][PATH_VECTOR_BITS-1:0] tile_min_out;
  logic [TILES-1:0][SUM_BITS-1:0] tile_win_sum;
  logic [TILES-1:0][INDEX_BITS-1:0] tile_win_index;
  logic [TILES-1:0] tile_win_none;
  logic [TILES-1:0][RF_TILE_BITS-1:0] tile_rf_in;
  logic [TILES-1:0][RF_TILE_BITS-1:0] tile_rf_out;
  logic [TILES-1:0][DESCRIPTOR_BITS-1:0] tile_right_out;
  logic [TILES-1:0][PATH_VECTOR_BITS-1:0] tile_west_out;
  logic [TILES-1:0][PATH_VECTOR_BITS-1:0] tile_east_out;

  // The chain and the neighbour links follow the serpentine from tile 0 to
  // tile 15. The ends see all ones, which drop out of M3.
  sgm_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (1'b0),
    .scan_out   (tile_scan_out[0]),
    .tile_index (4'd0),
    .left       (broadcast_left),
    .column     (tile_column),
    .slot       (tile_slot),
    .last_column(tile_last_column),
    .top_edge   (tile_top_edge),
    .p1         (tile_p1),
    .p2         (tile_p2),
    .min_in     (tile_min_in),
    .min_out    (tile_min_out[0]),
    .win_sum    (tile_win_sum[0]),
    .win_index  (tile_win_index[0]),
    .win_none   (tile_win_none[0]),
    .rf_in      (tile_rf_in[0]),
    .rf_out     (tile_rf_out[0]),
    .right_in   (broadcast_right),
    .right_out  (tile_right_out[0]),
    .west_in    ({PATH_VECTOR_BITS{1'b1}}),
    .west_out   (tile_west_out[0]),
    .east_in    (tile_west_out[1]),
    .east_out   (tile_east_out[0])
  );

  sgm_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (1'b0),
    .scan_out   (tile_scan_out[1]),
    .tile_index (4'd1),
    .left       (broadcast_left),
    .column     (tile_column),
    .slot       (tile_slot),
    .last_column(tile_last_column),
    .top_edge   (tile_top_edge),
    .p1         (tile_p1),
    .p2         (tile_p2),
    .min_in     (tile_min_in),
    .min_out    (tile_min_out[1]),
    .win_sum    (tile_win_sum[1]),
    .win_index  (tile_win_index[1]),
    .win_none   (tile_win_none[1]),
    .rf_in      (tile_rf_in[1]),
    .rf_out     (tile_rf_out[1]),
    .right_in   (tile_right_out[0]),
    .right_out  (tile_right_out[1]),
    .west_in    (tile_east_out[0]),
    .west_out   (tile_west_out[1]),
    .east_in    (tile_west_out[2]),
    .east_out   (tile_east_out[1])
  );

  sgm_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (1'b0),
    .scan_out   (tile_scan_out[2]),
    .tile_index (4'd2),
    .left       (broadcast_left),
    .column     (tile_column),
    .slot       (tile_slot),
    .last_column(tile_last_column),
    .top_edge   (tile_top_edge),
    .p1         (tile_p1),
    .p2         (tile_p2),
    .min_in     (tile_min_in),
    .min_out    (tile_min_out[2]),
    .win_sum    (tile_win_sum[2]),
    .win_index  (tile_win_index[2]),
    .win_none   (tile_win_none[2]),
    .rf_in      (tile_rf_in[2]),
    .rf_out     (tile_rf_out[2]),
    .right_in   (tile_right_out[1]),
    .right_out  (tile_right_out[2]),
    .west_in    (tile_east_out[1]),
    .west_out   (tile_west_out[2]),
    .east_in    (tile_west_out[3]),
    .east_out   (tile_east_out[2])
  );

  sgm_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (1'b0),
    .scan_out   (tile_scan_out[3]),
    .tile_index (4'd3),
    .left       (broadcast_left),
    .column     (tile_column),
    .slot       (tile_slot),
    .last_column(tile_last_column),
    .top_edge   (tile_top_edge),
    .p1         (tile_p1),
    .p2         (tile_p2),
    .min_in     (tile_min_in),
    .min_out    (tile_min_out[3]),
    .win_sum    (tile_win_sum[3]),
    .win_index  (tile_win_index[3]),
    .win_none   (tile_win_none[3]),
    .rf_in      (tile_rf_in[3]),
    .rf_out     (tile_rf_out[3]),
    .right_in   (tile_right_out[2]),
    .right_out  (tile_right_out[3]),
    .west_in    (tile_east_out[2]),
    .west_out   (tile_west_out[3]),
    .east_in    (tile_west_out[4]),
    .east_out   (tile_east_out[3])
  );

  sgm_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (tile_rst_n[4]),
    .scan_en    (scan_en),
    .scan_in    (1'b0),
    .scan_out   (tile_scan_out[4]),
    .tile_index (4'd4),
    .left       (broadcast_left),
    .column     (tile_column),
    .slot       (tile_slot),
    .last_column(tile_last_column),
    .top_edge   (tile_top_edge),
    .p1         (tile_p1),
    .p2         (tile_p2),
    .min_in     (tile_min_in),
    .min_out    (tile_min_out[4]),
    .win_sum    (tile_win_sum[4]),
    .win_index  (tile_win_index[4]),
    .win_none   (tile_win_none[4]),
    .rf_in      (tile_rf_in[4]),
    .rf_out     (tile_rf_out[4]),
    .right_in   (tile_right_out[3]),
    .right_out  (tile_right_out[4]),
    .west_in    (tile_east_out[3]),
    .west_out   (tile_west_out[4]),
    .east_in    (tile_west_out[5]),
    .east_out   (tile_east_out[4])
  );

  sgm_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (tile_rst_n[5]),
    .scan_en    (scan_en),
    .scan_in    (1'b0),
    .scan_out   (tile_scan_out[5]),
    .tile_index (4'd5),
    .left       (broadcast_left),
    .column     (tile_column),
    .slot       (tile_slot),
    .last_column(tile_last_column),
    .top_edge   (tile_top_edge),
    .p1         (tile_p1),
    .p2         (tile_p2),
    .min_in     (tile_min_in),
    .min_out    (tile_min_out[5]),
    .win_sum    (tile_win_sum[5]),
    .win_index  (tile_win_index[5]),
    .win_none   (tile_win_none[5]),
    .rf_in      (tile_rf_in[5]),
    .rf_out     (tile_rf_out[5]),
    .right_in   (tile_right_out[4]),
    .right_out  (tile_right_out[5]),
    .west_in    (tile_east_out[4]),
    .west_out   (tile_west_out[5]),
    .east_in    (tile_west_out[6]),
    .east_out   (tile_east_out[5])
  );

  sgm_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (tile_rst_n[6]),
    .scan_en    (scan_en),
    .scan_in    (1'b0),
    .scan_out   (tile_scan_out[6]),
    .tile_index (4'd6),
    .left       (broadcast_left),
    .column     (tile_column),
    .slot       (tile_slot),
    .last_column(tile_last_column),
    .top_edge   (tile_top_edge),
    .p1         (tile_p1),
    .p2         (tile_p2),
    .min_in     (tile_min_in),
    .min_out    (tile_min_out[6]),
    .win_sum    (tile_win_sum[6]),
    .win_index  (tile_win_index[6]),
    .win_none   (tile_win_none[6]),
    .rf_in      (tile_rf_in[6]),
    .rf_out     (tile_rf_out[6]),
    .right_in   (tile_right_out[5]),
    .right_out  (tile_right_out[6]),
    .west_in    (tile_east_out[5]),
    .west_out   (tile_west_out[6]),
    .east_in    (tile_west_out[7]),
    .east_out   (tile_east_out[6])
  );

  sgm_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (tile_rst_n[7]),
    .scan_en    (scan_en),
    .scan_in    (1'b0),
    .scan_out   (tile_scan_out[7]),
    .tile_index (4'd7),
    .left       (broadcast_left),
    .column     (tile_column),
    .slot       (tile_slot),
    .last_column(tile_last_column),
    .top_edge   (tile_top_edge),
    .p1         (tile_p1),
    .p2         (tile_p2),
    .min_in     (tile_min_in),
    .min_out    (tile_min_out[7]),
    .win_sum    (tile_win_sum[7]),
    .win_index  (tile_win_index[7]),
    .win_none   (tile_win_none[7]),
    .rf_in      (tile_rf_in[7]),
    .rf_out     (tile_rf_out[7]),
    .right_in   (tile_right_out[6]),
    .right_out  (tile_right_out[7]),
    .west_in    (tile_east_out[6]),
    .west_out   (tile_west_out[7]),
    .east_in    (tile_west_out[8]),
    .east_out   (tile_east_out[7])
  );

  sgm_tile u_tile_8 (
    .clk        (clk),
    .rst_n      (tile_rst_n[8]),
    .scan_en    (scan_en),
    .scan_in    (1'b0),
    .scan_out   (tile_scan_out[8]),
    .tile_index (4'd8),
    .left       (broadcast_left),
    .column     (tile_column),
    .slot       (tile_slot),
    .last_column(tile_last_column),
    .top_edge   (tile_top_edge),
    .p1         (tile_p1),
    .p2         (tile_p2),
    .min_in     (tile_min_in),
    .min_out    (tile_min_out[8]),
    .win_sum    (tile_win_sum[8]),
    .win_index  (tile_win_index[8]),
    .win_none   (tile_win_none[8]),
    .rf_in      (tile_rf_in[8]),
    .rf_out     (tile_rf_out[8]),
    .right_in   (tile_right_out[7]),
    .right_out  (tile_right_out[8]),
    .west_in    (tile_east_out[7]),
    .west_out   (tile_west_out[8]),
    .east_in    (tile_west_out[9]),
    .east_out   (tile_east_out[8])
  );

  sgm_tile u_tile_9 (
    .clk        (clk),
    .rst_n      (tile_rst_n[9]),
    .scan_en    (scan_en),
    .scan_in    (1'b0),
    .scan_out   (tile_scan_out[9]),
    .tile_index (4'd9),
    .left       (broadcast_left),
    .column     (tile_column),
    .slot       (tile_slot),
    .last_column(tile_last_column),
    .top_edge   (tile_top_edge),
    .p1         (tile_p1),
    .p2         (tile_p2),
    .min_in     (tile_min_in),
    .min_out    (tile_min_out[9]),
    .win_sum    (tile_win_sum[9]),
    .win_index  (tile_win_index[9]),
    .win_none   (tile_win_none[9]),
    .rf_in      (tile_rf_in[9]),
    .rf_out     (tile_rf_out[9]),
    .right_in   (tile_right_out[8]),
    .right_out  (tile_right_out[9]),
    .west_in    (tile_east_out[8]),
    .west_out   (tile_west_out[9]),
    .east_in    (tile_west_out[10]),
    .east_out   (tile_east_out[9])
  );

  sgm_tile u_tile_10 (
    .clk        (clk),
    .rst_n      (tile_rst_n[10]),
    .scan_en    (scan_en),
    .scan_in    (1'b0),
    .scan_out   (tile_scan_out[10]),
    .tile_index (4'd10),
    .left       (broadcast_left),
    .column     (tile_column),
    .slot       (tile_slot),
    .last_column(tile_last_column),
    .top_edge   (tile_top_edge),
    .p1         (tile_p1),
    .p2         (tile_p2),
    .min_in     (tile_min_in),
    .min_out    (tile_min_out[10]),
    .win_sum    (tile_win_sum[10]),
    .win_index  (tile_win_index[10]),
    .win_none   (tile_win_none[10]),
    .rf_in      (tile_rf_in[10]),
    .rf_out     (tile_rf_out[10]),
    .right_in   (tile_right_out[9]),
    .right_out  (tile_right_out[10]),
    .west_in    (tile_east_out[9]),
    .west_out   (tile_west_out[10]),
    .east_in    (tile_west_out[11]),
    .east_out   (tile_east_out[10])
  );

  sgm_tile u_tile_11 (
    .clk        (clk),
    .rst_n      (tile_rst_n[11]),
    .scan_en    (scan_en),
    .scan_in    (1'b0),
    .scan_out   (tile_scan_out[11]),
    .tile_index (4'd11),
    .left       (broadcast_left),
    .column     (tile_column),
    .slot       (tile_slot),
    .last_column(tile_last_column),
    .top_edge   (tile_top_edge),
    .p1         (tile_p1),
    .p2         (tile_p2),
    .min_in     (tile_min_in),
    .min_out    (tile_min_out[11]),
    .win_sum    (tile_win_sum[11]),
    .win_index  (tile_win_index[11]),
    .win_none   (tile_win_none[11]),
    .rf_in      (tile_rf_in[11]),
    .rf_out     (tile_rf_out[11]),
    .right_in   (tile_right_out[10]),
    .right_out  (tile_right_out[11]),
    .west_in    (tile_east_out[10]),
    .west_out   (tile_west_out[11]),
    .east_in    (tile_west_out[12]),
    .east_out   (tile_east_out[11])
  );

  sgm_tile u_tile_12 (
    .clk        (clk),
    .rst_n      (tile_rst_n[12]),
    .scan_en    (scan_en),
    .scan_in    (1'b0),
    .scan_out   (tile_scan_out[12]),
    .tile_index (4'd12),
    .left       (broadcast_left),
    .column     (tile_column),
    .slot       (tile_slot),
    .last_column(tile_last_column),
    .top_edge   (tile_top_edge),
    .p1         (tile_p1),
    .p2         (tile_p2),
    .min_in     (tile_min_in),
    .min_out    (tile_min_out[12]),
    .win_sum    (tile_win_sum[12]),
    .win_index  (tile_win_index[12]),
    .win_none   (tile_win_none[12]),
    .rf_in      (tile_rf_in[12]),
    .rf_out     (tile_rf_out[12]),
    .right_in   (tile_right_out[11]),
    .right_out  (tile_right_out[12]),
    .west_in    (tile_east_out[11]),
    .west_out   (tile_west_out[12]),
    .east_in    (tile_west_out[13]),
    .east_out   (tile_east_out[12])
  );

  sgm_tile u_tile_13 (
    .clk        (clk),
    .rst_n      (tile_rst_n[13]),
    .scan_en    (scan_en),
    .scan_in    (1'b0),
    .scan_out   (tile_scan_out[13]),
    .tile_index (4'd13),
    .left       (broadcast_left),
    .column     (tile_column),
    .slot       (tile_slot),
    .last_column(tile_last_column),
    .top_edge   (tile_top_edge),
    .p1         (tile_p1),
    .p2         (tile_p2),
    .min_in     (tile_min_in),
    .min_out    (tile_min_out[13]),
    .win_sum    (tile_win_sum[13]),
    .win_index  (tile_win_index[13]),
    .win_none   (tile_win_none[13]),
    .rf_in      (tile_rf_in[13]),
    .rf_out     (tile_rf_out[13]),
    .right_in   (tile_right_out[12]),
    .right_out  (tile_right_out[13]),
    .west_in    (tile_east_out[12]),
    .west_out   (tile_west_out[13]),
    .east_in    (tile_west_out[14]),
    .east_out   (tile_east_out[13])
  );

  sgm_tile u_tile_14 (
    .clk        (clk),
    .rst_n      (tile_rst_n[14]),
    .scan_en    (scan_en),
    .scan_in    (1'b0),
    .scan_out   (tile_scan_out[14]),
    .tile_index (4'd14),
    .left       (broadcast_left),
    .column     (tile_column),
    .slot       (tile_slot),
    .last_column(tile_last_column),
    .top_edge   (tile_top_edge),
    .p1         (tile_p1),
    .p2         (tile_p2),
    .min_in     (tile_min_in),
    .min_out    (tile_min_out[14]),
    .win_sum    (tile_win_sum[14]),
    .win_index  (tile_win_index[14]),
    .win_none   (tile_win_none[14]),
    .rf_in      (tile_rf_in[14]),
    .rf_out     (tile_rf_out[14]),
    .right_in   (tile_right_out[13]),
    .right_out  (tile_right_out[14]),
    .west_in    (tile_east_out[13]),
    .west_out   (tile_west_out[14]),
    .east_in    (tile_west_out[15]),
    .east_out   (tile_east_out[14])
  );

  sgm_tile u_tile_15 (
    .clk        (clk),
    .rst_n      (tile_rst_n[15]),
    .scan_en    (scan_en),
    .scan_in    (1'b0),
    .scan_out   (tile_scan_out[15]),
    .tile_index (4'd15),
    .left       (broadcast_left),
    .column     (tile_column),
    .slot       (tile_slot),
    .last_column(tile_last_column),
    .top_edge   (tile_top_edge),
    .p1         (tile_p1),
    .p2         (tile_p2),
    .min_in     (tile_min_in),
    .min_out    (tile_min_out[15]),
    .win_sum    (tile_win_sum[15]),
    .win_index  (tile_win_index[15]),
    .win_none   (tile_win_none[15]),
    .rf_in      (tile_rf_in[15]),
    .rf_out     (tile_rf_out[15]),
    .right_in   (tile_right_out[14]),
    .right_out  (tile_right_out[15]),
    .west_in    (tile_east_out[14]),
    .west_out   (tile_west_out[15]),
    .east_in    ({PATH_VECTOR_BITS{1'b1}}),
    .east_out   (tile_east_out[15])
  );

  // verilator lint_off UNUSEDSIGNAL
  logic [DESCRIPTOR_BITS-1:0] chain_end_unused;
  logic [2*PATH_VECTOR_BITS-1:0] link_end_unused;
  assign chain_end_unused = tile_right_out[TILES-1];
  assign link_end_unused = {tile_west_out[0], tile_east_out[TILES-1]};
  // verilator lint_on UNUSEDSIGNAL

  // reduction and broadcast network
  logic [PATH_COST_BITS-1:0] stored_up_left;
  logic [PATH_COST_BITS-1:0] stored_up;
  logic [PATH_COST_BITS-1:0] stored_up_right;
  logic [RF_MINIMUM_BITS-1:0] row_minimum;

  sgm_top_minimum u_minimum (
    .clk            (clk),
    .reset          (core_reset),
    .min_out        (tile_min_out),
    .slot           (tile_slot),
    .stored_up_left (stored_up_left),
    .stored_up      (stored_up),
    .stored_up_right(stored_up_right),
    .min_in         (tile_min_in),
    .row_minimum    (row_minimum)
  );

  // stream register file
  sgm_top_register_file #(
    .FRAME_COLUMN_BITS(FRAME_COLUMN_BITS),
    .BANKS            (BANKS)
  ) u_register_file (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .read           (rf_read),
    .read_column    (rf_read_column),
    .write          (rf_write),
    .write_column   (rf_write_column),
    .store_costs    (tile_rf_out),
    .store_minimum  (row_minimum),
    .rf_in          (tile_rf_in),
    .stored_up_left (stored_up_left),
    .stored_up      (stored_up),
    .stored_up_right(stored_up_right)
  );

  // winner tree and threshold
  logic result_valid;
  logic result_frame_start;
  logic result_line_start;
  logic [DISPARITY_BITS-1:0] result_disparity;
  logic [SUM_BITS-1:0] result_cost;
  logic result_invalid;
  logic result_zero;

  sgm_top_winner u_winner (
    .clk               (clk),
    .reset             (core_reset),
    .win_sum           (tile_win_sum),
    .win_index         (tile_win_index),
    .win_none          (tile_win_none),
    .valid             (pixel_valid),
    .frame_start       (pixel_frame_start),
    .line_start        (pixel_line_start),
    .threshold         (pixel_threshold),
    .zero              (pixel_zero),
    .result_valid      (result_valid),
    .result_frame_start(result_frame_start),
    .result_line_start (result_line_start),
    .result_disparity  (result_disparity),
    .result_cost       (result_cost),
    .result_invalid    (result_invalid),
    .result_zero       (result_zero)
  );

  // output stage
  sgm_top_output u_output (
    .clk               (clk),
    .reset             (core_reset),
    .result_valid      (result_valid),
    .result_frame_start(result_frame_start),
    .result_line_start (result_line_start),
    .result_disparity  (result_disparity),
    .result_cost       (result_cost),
    .result_invalid    (result_invalid),
    .result_zero       (result_zero),
    .out_valid         (out_valid),
    .out_frame_start   (out_frame_start),
    .out_line_start    (out_line_start),
    .out_disparity     (out_disparity),
    .out_cost          (out_cost),
    .out_invalid       (out_invalid)
  );
