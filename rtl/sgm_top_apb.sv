module sgm_top_apb
  import sgm_pkg::*;
#(
  parameter int FRAME_WIDTH_BITS = WIDTH_BITS,
  parameter int MAXIMUM_WIDTH = WIDTH_RESET,
  parameter logic [31:0] IDENTIFICATION = 32'h5347_4D02
)
(
  input  logic                    apb_clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  input  logic                    acknowledge,
  input  logic                    core_ready,
  output logic                    request,
  output logic [PENALTY_BITS-1:0] p1,
  output logic [PENALTY_BITS-1:0] p2,
  output logic [SUM_BITS-1:0]     threshold,
  output logic                    zero,
  output logic [FRAME_WIDTH_BITS-1:0] width
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_PENALTY = 12'h004;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDRESS_WIDTH = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam int WIDTH_MINIMUM = 128;

  // core state
  logic acknowledge_sync;
  logic ready_sync;

  sgm_sync u_acknowledge_sync (
    .clk  (apb_clk),
    .rst_n(~reset),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  sgm_sync u_ready_sync (
    .clk  (apb_clk),
    .rst_n(~reset),
    .d    (core_ready),
    .q    (ready_sync)
  );

  // address decode
  logic hit_id;
  logic hit_penalty;
  logic hit_threshold;
  logic hit_width;
  logic hit_status;
  logic [PENALTY_BITS-1:0] write_p1;
  logic [PENALTY_BITS-1:0] write_p2;
  logic [FRAME_WIDTH_BITS-1:0] write_width;
  logic legal;
  logic settings_write;

  assign hit_id = (apb_paddr == ADDRESS_ID);
  assign hit_penalty = (apb_paddr == ADDRESS_PENALTY);
  assign hit_threshold = (apb_paddr == ADDRESS_THRESHOLD);
  assign hit_width = (apb_paddr == ADDRESS_WIDTH);
  assign hit_status = (apb_paddr == ADDRESS_STATUS);

  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] write_data;
  assign write_data = apb_pwdata;
  // verilator lint_on UNUSEDSIGNAL

  assign write_p1 = apb_pwdata[PENALTY_BITS-1:0];
  assign write_p2 = apb_pwdata[8+:PENALTY_BITS];
  assign write_width = apb_pwdata[FRAME_WIDTH_BITS-1:0];

  assign legal = (hit_penalty & (write_p1 < write_p2))
               | hit_threshold
               | (hit_width & (write_width >= FRAME_WIDTH_BITS'(WIDTH_MINIMUM)) & (write_width <= FRAME_WIDTH_BITS'(MAXIMUM_WIDTH)));
  assign settings_write = apb_pwrite & legal;

  // response
  // A legal settings write waits while a transfer is under way, because the
  // registers must hold still until the core has taken them.
  logic transfer;
  logic waiting;
  logic respond;
  logic update;
  logic error;
  logic busy;
  logic pending;
  logic [31:0] read_value;

  assign transfer = request | acknowledge_sync;
  assign busy = pending | transfer;
  assign waiting = apb_psel & ~(apb_penable & apb_pready);
  assign respond = waiting & ~(settings_write & transfer);
  assign update = respond & settings_write;
  assign error = apb_pwrite ? ~settings_write : ~(hit_id | hit_penalty | hit_threshold | hit_width | hit_status);

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = IDENTIFICATION;
    end
    if (hit_penalty) begin
      read_value[PENALTY_BITS-1:0] = p1;
      read_value[8+:PENALTY_BITS] = p2;
    end
    if (hit_threshold) begin
      read_value[SUM_BITS-1:0] = threshold;
      read_value[16] = zero;
    end
    if (hit_width) begin
      read_value[FRAME_WIDTH_BITS-1:0] = width;
    end
    if (hit_status) begin
      read_value[1:0] = {ready_sync, busy};
    end
  end

  always_ff @(posedge apb_clk) begin
    if (reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond & error;
      apb_prdata <= (respond & ~apb_pwrite) ? read_value : '0;
    end
  end

  // transfer to the core
  // A core reset abandons the transfer and leaves one pending for the
  // moment the core is ready again. A write in the same cycle delays the
  // start by one cycle, so the registers settle before the request.
  logic start;

  assign start = pending & ~transfer & ready_sync & ~update;

  always_ff @(posedge apb_clk) begin
    if (reset) begin
      request <= 1'b0;
      pending <= 1'b1;
    end else begin
      request <= ready_sync & (start | (request & ~acknowledge_sync));
      pending <= ~ready_sync | update | (pending & ~start);
    end
  end

  // registers
  logic penalty_clk;
  logic threshold_clk;
  logic width_clk;

  sgm_clock_gate u_penalty_gate (
    .clk        (apb_clk),
    .enable     ((update & hit_penalty) | reset),
    .test_enable(scan_en),
    .gated_clk  (penalty_clk)
  );

  sgm_clock_gate u_threshold_gate (
    .clk        (apb_clk),
    .enable     ((update & hit_threshold) | reset),
    .test_enable(scan_en),
    .gated_clk  (threshold_clk)
  );

  sgm_clock_gate u_width_gate (
    .clk        (apb_clk),
    .enable     ((update & hit_width) | reset),
    .test_enable(scan_en),
    .gated_clk  (width_clk)
  );

  always_ff @(posedge penalty_clk) begin
    if (reset) begin
      p1 <= PENALTY_BITS'(P1_RESET);
      p2 <= PENALTY_BITS'(P2_RESET);
    end else begin
      p1 <= write_p1;
      p2 <= write_p2;
    end
  end

  always_ff @(posedge threshold_clk) begin
    if (reset) begin
      threshold <= SUM_BITS'(THRESHOLD_RESET);
      zero <= 1'b0;
    end else begin
      threshold <= apb_pwdata[SUM_BITS-1:0];
      zero <= apb_pwdata[16];
    end
  end

  always_ff @(posedge width_clk) begin
    if (reset) begin
      width <= FRAME_WIDTH_BITS'(MAXIMUM_WIDTH);
    end else begin
      width <= write_width;
    end
  end

endmodule
