module sgm_top_output
  import sgm_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      result_valid,
  input  logic                      result_frame_start,
  input  logic                      result_line_start,
  input  logic [DISPARITY_BITS-1:0] result_disparity,
  input  logic [SUM_BITS-1:0]       result_cost,
  input  logic                      result_invalid,
  input  logic                      result_zero,
  output logic                      out_valid,
  output logic                      out_frame_start,
  output logic                      out_line_start,
  output logic [DISPARITY_BITS-1:0] out_disparity,
  output logic [SUM_BITS-1:0]       out_cost,
  output logic                      out_invalid
);

  // invalid results of a frame with Z set
  logic clear;

  assign clear = result_zero & result_invalid;

  // output port registers, cycle 14
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_frame_start <= 1'b0;
      out_line_start <= 1'b0;
      out_disparity <= '0;
      out_cost <= '0;
      out_invalid <= 1'b0;
    end else begin
      out_valid <= result_valid;
      out_frame_start <= result_frame_start;
      out_line_start <= result_line_start;
      out_disparity <= clear ? '0 : result_disparity;
      out_cost <= clear ? '0 : result_cost;
      out_invalid <= result_invalid;
    end
  end

endmodule
