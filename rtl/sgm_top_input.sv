module sgm_top_input
  import sgm_pkg::*;
(
  input  logic                       clk,
  input  logic                       input_reset,
  input  logic                       core_reset,
  input  logic                       in_valid,
  input  logic                       in_frame_start,
  input  logic                       in_line_start,
  input  logic [DESCRIPTOR_BITS-1:0] in_left,
  input  logic [DESCRIPTOR_BITS-1:0] in_right,
  output logic                       valid,
  output logic                       frame_start,
  output logic                       line_start,
  output logic [DESCRIPTOR_BITS-1:0] left,
  output logic [DESCRIPTOR_BITS-1:0] right
);

  logic [DESCRIPTOR_BITS-1:0] left_1;
  logic [DESCRIPTOR_BITS-1:0] right_1;

  // input port registers, cycle 1
  always_ff @(posedge clk) begin
    if (input_reset) begin
      valid <= 1'b0;
      frame_start <= 1'b0;
      line_start <= 1'b0;
      left_1 <= '0;
      right_1 <= '0;
    end else begin
      valid <= in_valid;
      frame_start <= in_frame_start;
      line_start <= in_line_start;
      left_1 <= in_left;
      right_1 <= in_right;
    end
  end

  // broadcast registers, cycle 2
  always_ff @(posedge clk) begin
    if (core_reset) begin
      left <= '0;
      right <= '0;
    end else begin
      left <= left_1;
      right <= right_1;
    end
  end

endmodule
