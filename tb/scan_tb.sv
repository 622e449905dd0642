`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 1;
`endif

  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH = 1 << 20;
  localparam int DETAILED = 8;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift mode: scan_en high, resets inactive, functional inputs at 0
`ifdef SCAN_TOP
  sgm_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_frame_start(1'b0),
    .in_line_start(1'b0),
    .in_left(48'h0),
    .in_right(48'h0),
    .out_valid(),
    .out_frame_start(),
    .out_line_start(),
    .out_disparity(),
    .out_cost(),
    .out_invalid(),
    .apb_clk(clk),
    .apb_rst_n(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr()
  );
`else
  sgm_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0]),
    .tile_index(4'h0),
    .left(48'h0),
    .column(10'h0),
    .slot(2'h0),
    .last_column(1'b0),
    .top_edge(1'b0),
    .p1(6'h0),
    .p2(6'h0),
    .min_in(28'h0),
    .min_out(),
    .win_sum(),
    .win_index(),
    .win_none(),
    .rf_in(126'h0),
    .rf_out(),
    .right_in(48'h0),
    .right_out(),
    .west_in(28'h0),
    .west_out(),
    .east_in(28'h0),
    .east_out()
  );
`endif

  int length [CHAINS];
  int inversions [CHAINS];
  logic [63:0] noise [CHAINS];
  bit sent [CHAINS][$];
  int first_known [CHAINS];
  int matched [CHAINS];
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= DETAILED) $error("%s", message);
  endfunction

  function automatic logic [63:0] next_noise(logic [63:0] value);
    logic [63:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 7);
    result = result ^ (result << 17);
    return result;
  endfunction

  // the bit for the next rising edge of every chain
  function automatic void drive();
    for (int chain = 0; chain < CHAINS; chain++) begin
      noise[chain] = next_noise(noise[chain]);
      scan_in[chain] = noise[chain][0];
      sent[chain].push_back(noise[chain][0]);
    end
  endfunction

  // After shift edge n a chain of L flops shows the bit sent before edge
  // n - L + 1, and nothing known before edge L, since the flops start at X.
  function automatic void check(int shift);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = shift;
      if (shift < length[chain]) begin
        if (!$isunknown(scan_out[chain]))
          fail($sformatf("chain %0d: scan_out is %b after shift %0d, before its length %0d", chain,
                         scan_out[chain], shift, length[chain]));
      end else begin
        expected = sent[chain][shift - length[chain]] ^ inversions[chain][0];
        if (scan_out[chain] === expected) matched[chain]++;
        else
          fail($sformatf("chain %0d: scan_out is %b after shift %0d, expected %b", chain, scan_out[chain], shift,
                         expected));
      end
    end
  endfunction

  initial begin : shift_run
    int shifts;
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inversions%0d=%%d", chain), inversions[chain])
          || length[chain] <= 0 || length[chain] > MAX_LENGTH) begin
        fail($sformatf("chain %0d: no +length%0d or +inversions%0d, or a length out of range", chain, chain,
                       chain));
        length[chain] = 1;
      end
      if (length[chain] + PATTERN_BITS > shifts) shifts = length[chain] + PATTERN_BITS;
      noise[chain] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(chain + 1) * 64'hD1B5_4A32_D192_ED03);
      first_known[chain] = -1;
      matched[chain] = 0;
    end

    if (errors == 0) begin
      drive();
      for (int shift = 1; shift <= shifts; shift++) begin
        #(PERIOD_NS / 2) clk = 1'b1;
        #(PERIOD_NS / 2) clk = 1'b0;
        check(shift);
        drive();
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, length %0d, %0d inversions, first known after shift %0d, %0d of %0d bits out",
               chain, length[chain], inversions[chain], first_known[chain], matched[chain],
               shifts - length[chain] + 1);
      if (matched[chain] < PATTERN_BITS) fail($sformatf("chain %0d: %0d bits came out", chain, matched[chain]));
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
