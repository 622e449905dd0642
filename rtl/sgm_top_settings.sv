module sgm_top_settings
  import sgm_pkg::*;
#(
  parameter int FRAME_WIDTH_BITS = WIDTH_BITS,
  parameter int MAXIMUM_WIDTH = WIDTH_RESET
)
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    request,
  input  logic [PENALTY_BITS-1:0] apb_p1,
  input  logic [PENALTY_BITS-1:0] apb_p2,
  input  logic [SUM_BITS-1:0]     apb_threshold,
  input  logic                    apb_zero,
  input  logic [FRAME_WIDTH_BITS-1:0] apb_width,
  output logic                    acknowledge,
  output logic                    ready,
  output logic [PENALTY_BITS-1:0] p1,
  output logic [PENALTY_BITS-1:0] p2,
  output logic [SUM_BITS-1:0]     threshold,
  output logic                    zero,
  output logic [FRAME_WIDTH_BITS-1:0] width
);

  // handshake
  logic request_sync;
  logic capture;

  sgm_sync u_request_sync (
    .clk  (clk),
    .rst_n(~reset),
    .d    (request),
    .q    (request_sync)
  );

  assign capture = request_sync & ~acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      ready <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      ready <= 1'b1;
    end
  end

  // pending settings
  // The APB registers are held stable while the request is high, so the
  // whole set is taken in one cycle.
  logic pending_clk;

  sgm_clock_gate u_gate (
    .clk        (clk),
    .enable     (capture | reset),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset) begin
      p1 <= PENALTY_BITS'(P1_RESET);
      p2 <= PENALTY_BITS'(P2_RESET);
      threshold <= SUM_BITS'(THRESHOLD_RESET);
      zero <= 1'b0;
      width <= FRAME_WIDTH_BITS'(MAXIMUM_WIDTH);
    end else begin
      p1 <= apb_p1;
      p2 <= apb_p2;
      threshold <= apb_threshold;
      zero <= apb_zero;
      width <= apb_width;
    end
  end

endmodule
