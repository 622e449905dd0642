module sgm_top_reset
  import sgm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             apb_clk,
  input  logic             apb_rst_n,
  output logic             input_reset,
  output logic             core_reset,
  output logic [TILES-1:0] tile_rst_n,
  output logic             apb_reset
);

  logic core_rst_n_sync;
  logic apb_rst_n_sync;

  sgm_sync u_core_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (core_rst_n_sync)
  );

  sgm_sync u_apb_sync (
    .clk  (apb_clk),
    .rst_n(1'b1),
    .d    (apb_rst_n),
    .q    (apb_rst_n_sync)
  );

  // The input port registers take the synchronizer output without the
  // pipeline register, so that the third edge after rst_n rises samples a
  // pixel. The logic behind them leaves reset one cycle later, in time for it.
  assign input_reset = ~core_rst_n_sync;
  assign apb_reset = ~apb_rst_n_sync;

  // pipeline registers
  always_ff @(posedge clk) begin
    core_reset <= ~core_rst_n_sync;
    tile_rst_n <= {TILES{core_rst_n_sync}};
  end

endmodule
