module sgm_top_choose
  import sgm_pkg::*;
(
  input  logic [3:0][SUM_BITS-1:0] sums,
  input  logic [3:0]               none,
  output logic [3:0]               select
);

  // all six comparisons, ties to the lower candidate
  logic a_b;
  logic a_c;
  logic a_d;
  logic b_c;
  logic b_d;
  logic c_d;

  assign a_b = (sums[0] <= sums[1]);
  assign a_c = (sums[0] <= sums[2]);
  assign a_d = (sums[0] <= sums[3]);
  assign b_c = (sums[1] <= sums[2]);
  assign b_d = (sums[1] <= sums[3]);
  assign c_d = (sums[2] <= sums[3]);

  // candidates without a winner drop out
  assign select[0] = ~none[0] & (none[1] | a_b) & (none[2] | a_c) & (none[3] | a_d);
  assign select[1] = ~none[1] & (none[0] | ~a_b) & (none[2] | b_c) & (none[3] | b_d);
  assign select[2] = ~none[2] & (none[0] | ~a_c) & (none[1] | ~b_c) & (none[3] | c_d);
  assign select[3] = ~none[3] & (none[0] | ~a_d) & (none[1] | ~b_d) & (none[2] | ~c_d);

endmodule
