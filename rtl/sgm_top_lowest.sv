module sgm_top_lowest
  import sgm_pkg::*;
(
  input  logic [3:0][PATH_COST_BITS-1:0] values,
  output logic [PATH_COST_BITS-1:0]      lowest
);

  // all six comparisons, ties to the lower operand
  logic a_b;
  logic a_c;
  logic a_d;
  logic b_c;
  logic b_d;
  logic c_d;
  logic [3:0] select;

  assign a_b = (values[0] <= values[1]);
  assign a_c = (values[0] <= values[2]);
  assign a_d = (values[0] <= values[3]);
  assign b_c = (values[1] <= values[2]);
  assign b_d = (values[1] <= values[3]);
  assign c_d = (values[2] <= values[3]);

  assign select[0] = a_b & a_c & a_d;
  assign select[1] = ~a_b & b_c & b_d;
  assign select[2] = ~a_c & ~b_c & c_d;
  assign select[3] = ~a_d & ~b_d & ~c_d;

  always_comb begin
    lowest = '0;
    for (int i = 0; i < 4; i++) begin
      lowest = lowest | (values[i] & {PATH_COST_BITS{select[i]}});
    end
  end

endmodule
