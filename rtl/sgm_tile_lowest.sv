module sgm_tile_lowest #(
  parameter int COUNT = 6,
  parameter int WIDTH = 7
) (
  input  logic [COUNT-1:0][WIDTH-1:0] values,
  input  logic [COUNT-1:0]            eligible,
  output logic [COUNT-1:0]            selected
);

  // pairwise order, lower index wins ties
  logic [COUNT-1:0][COUNT-1:0] lower_wins;

  always_comb begin
    lower_wins = '0;
    for (int a = 0; a < COUNT; a++) begin
      for (int b = a + 1; b < COUNT; b++) begin
        lower_wins[a][b] = eligible[a] & (~eligible[b] | (values[a] <= values[b]));
      end
    end
  end

  // one-hot select
  always_comb begin
    for (int a = 0; a < COUNT; a++) begin
      selected[a] = eligible[a];
      for (int b = 0; b < COUNT; b++) begin
        if (b > a) begin
          selected[a] = selected[a] & lower_wins[a][b];
        end else if (b < a) begin
          selected[a] = selected[a] & ~lower_wins[b][a];
        end
      end
    end
  end

endmodule
