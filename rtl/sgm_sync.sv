module sgm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_1;
  logic [WIDTH-1:0] stage_2;

  // a reset synchronizer ties rst_n high, so its own flops have no reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_1 <= '0;
      stage_2 <= '0;
    end else begin
      stage_1 <= d;
      stage_2 <= stage_1;
    end
  end

  assign q = stage_2;

endmodule
