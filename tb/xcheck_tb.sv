`timescale 1ns/1ps

module xcheck_tb;

  // clocks in ps, apb_clk asynchronous to clk
  localparam longint CLK_PERIOD = 714;
  localparam longint APB_PERIOD = 10000;
  localparam longint APB_FIRST_RISE = 2917;

  // Both resets are held for the specification's minimum, 16 clk and
  // 8 apb_clk cycles, and released together away from either clock's edges.
  localparam longint RESET_LOW = 16 * CLK_PERIOD > 8 * APB_PERIOD ? 16 * CLK_PERIOD : 8 * APB_PERIOD;

  // outputs are checked from the fifth rising edge after the reset pin falls
  localparam int SETTLED_EDGE = 5;

  localparam int WIDTH = 128;
  localparam int ROWS = 4;
  localparam int GROUPS = WIDTH + 2 * (ROWS - 1);
  localparam int STRAY_PIXELS = 6;
  localparam int DRAIN = 40;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int POLL_LIMIT = 200;
  localparam int CYCLE_LIMIT = 4000;
  localparam int DETAILED = 8;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_WIDTH = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [31:0] IDENTIFICATION = 32'h5347_4D02;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;
  logic in_valid = 1'b0;
  logic in_frame_start = 1'b0;
  logic in_line_start = 1'b0;
  logic [47:0] in_left = '0;
  logic [47:0] in_right = '0;
  wire out_valid;
  wire out_frame_start;
  wire out_line_start;
  wire [6:0] out_disparity;
  wire [8:0] out_cost;
  wire out_invalid;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  sgm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_frame_start(in_frame_start),
    .in_line_start(in_line_start),
    .in_left(in_left),
    .in_right(in_right),
    .out_valid(out_valid),
    .out_frame_start(out_frame_start),
    .out_line_start(out_line_start),
    .out_disparity(out_disparity),
    .out_cost(out_cost),
    .out_invalid(out_invalid),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  int errors = 0;
  int core_edges = 0;
  int apb_edges = 0;
  int core_checks = 0;
  int apb_checks = 0;
  int results = 0;
  int frame_starts = 0;
  int line_starts = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= DETAILED) $error("%s", message);
  endfunction

  // clocks
  initial begin : core_clock
    forever begin
      #((CLK_PERIOD - CLK_PERIOD / 2) * 1ps) clk = 1'b1;
      #((CLK_PERIOD / 2) * 1ps) clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #(APB_FIRST_RISE * 1ps) apb_clk = 1'b1;
    forever begin
      #((APB_PERIOD / 2) * 1ps) apb_clk = 1'b0;
      #((APB_PERIOD / 2) * 1ps) apb_clk = 1'b1;
    end
  end

  always @(posedge clk) core_edges++;
  always @(posedge apb_clk) apb_edges++;

  // control outputs, sampled at the falling edges
  always @(negedge clk) begin
    if (core_edges >= SETTLED_EDGE) begin
      core_checks++;
      if ($isunknown({out_valid, out_frame_start, out_line_start, out_invalid}))
        fail($sformatf("clk edge %0d: X on out_valid %b, out_frame_start %b, out_line_start %b, out_invalid %b",
                       core_edges, out_valid, out_frame_start, out_line_start, out_invalid));
      if ($isunknown({out_disparity, out_cost}))
        fail($sformatf("clk edge %0d: X on out_disparity %b or out_cost %b with out_valid %b", core_edges,
                       out_disparity, out_cost, out_valid));
      if (out_valid === 1'b1) begin
        results++;
        frame_starts += int'(out_frame_start === 1'b1);
        line_starts += int'(out_line_start === 1'b1);
      end
    end
    if (core_edges > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: %0d clk cycles", core_edges));
      finish_run();
    end
  end

  always @(negedge apb_clk) begin
    if (apb_edges >= SETTLED_EDGE) begin
      apb_checks++;
      if ($isunknown({apb_pready, apb_pslverr, apb_prdata}))
        fail($sformatf("apb_clk edge %0d: X on apb_pready %b, apb_pslverr %b or apb_prdata %h", apb_edges,
                       apb_pready, apb_pslverr, apb_prdata));
    end
  end

  // APB master, driving and sampling at the falling edge of apb_clk
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
      @(negedge apb_clk);
      waits++;
    end
    if (waits >= APB_WAIT_LIMIT) fail($sformatf("APB access to %h: no apb_pready", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // stream, driven at the falling edge of clk
  function automatic logic [47:0] descriptor();
    return {$urandom(), $urandom()};
  endfunction

  task automatic drive_stream();
    int column;
    @(negedge clk);
    // pixels before the first frame start are dropped
    repeat (STRAY_PIXELS) begin
      in_valid = 1'b1;
      in_frame_start = 1'b0;
      in_line_start = $urandom_range(0, 1);
      in_left = descriptor();
      in_right = descriptor();
      @(negedge clk);
    end

    // one band of four rows, row s trailing row s - 1 by two pixels
    for (int group = 0; group < GROUPS; group++) begin
      for (int slot = 0; slot < ROWS; slot++) begin
        column = group - 2 * slot;
        in_valid = column >= 0 && column < WIDTH;
        in_frame_start = in_valid && slot == 0 && column == 0;
        in_line_start = in_valid && column == 0;
        in_left = descriptor();
        in_right = descriptor();
        @(negedge clk);
      end
    end
    in_valid = 1'b0;
    in_frame_start = 1'b0;
    in_line_start = 1'b0;
    repeat (DRAIN) @(negedge clk);
  endtask

  function automatic void finish_run();
    if (results != WIDTH * ROWS || frame_starts != 1 || line_starts != ROWS)
      fail($sformatf("%0d results with %0d frame starts and %0d line starts, expected %0d, 1 and %0d",
                     results, frame_starts, line_starts, WIDTH * ROWS, ROWS));
    $display("xcheck: %0d clk cycles and %0d apb_clk cycles checked from edge %0d after the resets fell",
             core_checks, apb_checks, SETTLED_EDGE);
    $display("xcheck: %0d results, %0d frame start, %0d line starts, %0d errors", results, frame_starts,
             line_starts, errors);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  endfunction

  initial begin : stimulus
    logic [31:0] read_data;
    logic error;
    int polls;

    #(RESET_LOW * 1ps);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    $display("xcheck: resets released at %0.1f ns, after %0d clk and %0d apb_clk edges", $realtime, core_edges,
             apb_edges);

    apb_access(1'b0, ADDRESS_ID, 32'h0, read_data, error);
    if (read_data !== IDENTIFICATION || error !== 1'b0)
      fail($sformatf("ID read %h, apb_pslverr %b", read_data, error));
    apb_access(1'b1, ADDRESS_WIDTH, WIDTH, read_data, error);
    if (error !== 1'b0) fail("WIDTH write refused");

    // wait for the settings to reach the core
    polls = 0;
    do begin
      apb_access(1'b0, ADDRESS_STATUS, 32'h0, read_data, error);
      polls++;
    end while (read_data[1:0] !== 2'b10 && polls < POLL_LIMIT);
    if (read_data[1:0] !== 2'b10) fail($sformatf("STATUS still %h after %0d polls", read_data, polls));

    drive_stream();
    finish_run();
  end

endmodule
