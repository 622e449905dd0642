`timescale 1ns/1ps

module sgm_tb;

  localparam int LATENCY = 14;
  localparam int MAX_LINES = 65536;
  localparam int MAX_PIXELS = 65536;
  localparam int MAX_ACCESSES = 1024;
  localparam int MAX_RESETS = 64;
  localparam int MAX_SYNCS = 512;
  localparam int MAX_FRAMES = 512;
  localparam int DETAILED = 8;
  localparam int ERROR_LIMIT = 40;
  localparam int GRACE = 4;
  localparam int DRAIN = 40;
  localparam int WAIT_LIMIT = 2000;
  localparam int POLL_LIMIT = 2000;

  // apb_clk and the placement of reset edges, in ps
  localparam longint APB_PERIOD = 10000;
  localparam longint APB_FIRST_RISE = 2917;
  localparam longint GUARD = 40;
  localparam longint SHIFT = 50;

  localparam logic [11:0] STATUS = 12'h010;

  // apb.hex fields
  localparam int WRITE = 48;
  localparam int PSLVERR = 49;
  localparam int WAIT_BUSY = 50;
  localparam int EXPECT_WAIT = 51;
  localparam int IGNORE_BUSY = 52;
  localparam int IGNORE_READY = 53;
  localparam int MAY_ABORT = 54;
  localparam int HELD = 55;
  localparam int AFTER_RESET = 56;

  // reset.hex flags
  localparam int RESET_CORE = 0;
  localparam int RESET_APB = 1;
  localparam int AT_LINE = 0;
  localparam int AFTER_ACCESS = 1;
  localparam int AFTER_SETUP = 2;
  localparam int APB_EDGES = 8;

  typedef enum int {BUS_IDLE, BUS_SETUP, BUS_ACCESS} bus_state_t;

  typedef struct {
    int edge_number;
    int index;
    int line;
    bit may_drop;
  } pending_t;

  // ports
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

  // case files, each word with a flag bit above it that only an unread line keeps
  logic [99:0] stim [MAX_LINES];
  logic [20:0] expected [MAX_PIXELS];
  logic [20:0] alternative [MAX_PIXELS];
  logic [96:0] access [MAX_ACCESSES];
  logic [128:0] reset_entry [MAX_RESETS];
  logic [96:0] sync_entry [MAX_SYNCS];
  logic [32:0] counts [3];
  logic [32:0] control [6];

  int valid_before [MAX_LINES + 1];
  int frame_of [MAX_PIXELS];
  bit frame_differs [MAX_FRAMES];
  int frame_total = 0;

  string test = "";
  string cases = "tests/cases";
  string folder = "";
  real period_ns = 0.714;
  longint period_ps = 714;
  longint clk_first_rise = 357;
  int line_count = 0;
  int access_count = 0;
  int pixel_count = 0;
  int reset_count = 0;
  int sync_count = 0;
  int budget = 0;
  int window_start = 0;
  int window_end = 0;
  bit has_alternative = 1'b0;
  bit loaded = 1'b0;

  int errors = 0;
  bit finished = 1'b0;

  // reset events: entry 0 is the reset at time 0
  int event_total = 0;
  int event_anchor [MAX_RESETS + 1];
  int event_offset [MAX_RESETS + 1];
  int event_resume [MAX_RESETS + 1];
  int event_flags [MAX_RESETS + 1];
  bit resets_done = 1'b0;

  int core_edge = 0;
  int apb_edge = 0;
  int core_fall_sequence = 0;
  int core_rise_sequence = 0;
  int core_fall_edge = 0;
  int core_rise_edge = 0;
  int apb_fall_sequence = 0;
  int apb_rise_sequence = 0;
  int apb_fall_edge = 0;
  int apb_rise_edge = 0;

  // core side
  int line_pointer = 0;
  int next_sync = 0;
  int next_core_event = 0;
  int core_falls_seen = 0;
  int core_rises_seen = 0;
  bit core_in_reset = 1'b0;
  int core_accept_edge = 0;
  bit awaiting_frame = 1'b1;
  bit outputs_checked = 1'b0;
  pending_t pending [$];
  int matched = 0;
  int dropped = 0;
  int skipped = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int window_first_edge = -1;
  int window_last_edge = -1;
  int window_outputs = 0;
  int drain = 0;
  int last_edge = 0;
  logic [63:0] core_noise = 64'h9E37_79B9_7F4A_7C15;
  int mismatch_old [MAX_FRAMES];
  int mismatch_new [MAX_FRAMES];
  int first_old [MAX_FRAMES];
  int first_new [MAX_FRAMES];
  logic [20:0] first_old_got [MAX_FRAMES];
  logic [20:0] first_new_got [MAX_FRAMES];

  // APB side
  bus_state_t bus_state = BUS_IDLE;
  int next_access = 0;
  bit polling = 1'b0;
  bit polled = 1'b0;
  int polls = 0;
  int waits = 0;
  int apb_falls_seen = 0;
  int apb_rises_seen = 0;
  bit apb_in_reset = 1'b0;
  int apb_accept_edge = 0;
  int apb_resets_ended = 0;
  int resets_ended_when_current = 0;
  int abandoned_edge = -100;
  int apb_completed = 0;
  bit access_done [MAX_ACCESSES];
  bit access_setup [MAX_ACCESSES];
  logic [63:0] apb_noise = 64'hD1B5_4A32_D192_ED03;

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= DETAILED)
      $error("%s: %s", test, message);
    else
      $error("%s: mismatch %0d", test, errors);
    if (errors >= ERROR_LIMIT && !finished) begin
      finished = 1'b1;
      $display("%s: stopped after %0d errors", test, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string describe(logic [20:0] word);
    return $sformatf("disparity %0d cost %0d invalid %0d frame_start %0d line_start %0d",
                     word[6:0], word[16:8], word[17], word[19], word[18]);
  endfunction

  function automatic logic [63:0] next_noise(logic [63:0] value);
    logic [63:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 7);
    result = result ^ (result << 17);
    return result;
  endfunction

  // case files
  initial begin : load
    if (!$value$plusargs("test=%s", test)) begin
      $error("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0) begin
      $error("+period_ns must be positive");
      $display("BENCH FAIL");
      $finish;
    end
    period_ps = longint'(period_ns * 1000.0);
    clk_first_rise = period_ps - period_ps / 2;
    void'($value$plusargs("cases=%s", cases));
    folder = {cases, "/", test};

    for (int n = 0; n < 3; n++) counts[n] = {1'b1, 32'h0};
    for (int n = 0; n < 6; n++) control[n] = {1'b1, 32'h0};
    $readmemh({folder, "/count.hex"}, counts);
    $readmemh({folder, "/control.hex"}, control);
    for (int n = 0; n < 3; n++)
      if (counts[n][32] !== 1'b0) fail($sformatf("%s/count.hex is missing or short", folder));
    for (int n = 0; n < 6; n++)
      if (control[n][32] !== 1'b0) fail($sformatf("%s/control.hex is missing or short", folder));
    line_count = int'(counts[0][31:0]);
    access_count = int'(counts[1][31:0]);
    pixel_count = int'(counts[2][31:0]);
    reset_count = int'(control[0][31:0]);
    sync_count = int'(control[1][31:0]);
    has_alternative = control[2][0];
    budget = int'(control[3][31:0]);
    window_start = int'(control[4][31:0]);
    window_end = int'(control[5][31:0]);
    if (line_count <= 0 || line_count >= MAX_LINES || pixel_count >= MAX_PIXELS
        || access_count >= MAX_ACCESSES || reset_count >= MAX_RESETS || sync_count >= MAX_SYNCS)
      fail($sformatf("%s: counts out of range (%0d lines, %0d pixels, %0d accesses, %0d resets, %0d syncs)",
                     folder, line_count, pixel_count, access_count, reset_count, sync_count));

    if (errors == 0) begin
      for (int n = 0; n < MAX_LINES; n++) stim[n] = {1'b1, 99'h0};
      for (int n = 0; n < MAX_PIXELS; n++) begin
        expected[n] = {1'b1, 20'h0};
        alternative[n] = {1'b1, 20'h0};
      end
      for (int n = 0; n < MAX_ACCESSES; n++) access[n] = {1'b1, 96'h0};
      for (int n = 0; n < MAX_RESETS; n++) reset_entry[n] = {1'b1, 128'h0};
      for (int n = 0; n < MAX_SYNCS; n++) sync_entry[n] = {1'b1, 96'h0};

      $readmemh({folder, "/stim.hex"}, stim);
      if (pixel_count > 0) $readmemh({folder, "/expect.hex"}, expected);
      if (has_alternative) $readmemh({folder, "/expect_alt.hex"}, alternative);
      if (access_count > 0) $readmemh({folder, "/apb.hex"}, access);
      if (reset_count > 0) $readmemh({folder, "/reset.hex"}, reset_entry);
      if (sync_count > 0) $readmemh({folder, "/sync.hex"}, sync_entry);

      if (stim[line_count - 1][99] !== 1'b0 || stim[line_count][99] !== 1'b1)
        fail($sformatf("%s/stim.hex does not hold %0d lines", folder, line_count));
      if (pixel_count > 0 && (expected[pixel_count - 1][20] !== 1'b0 || expected[pixel_count][20] !== 1'b1))
        fail($sformatf("%s/expect.hex does not hold %0d lines", folder, pixel_count));
      if (has_alternative && (alternative[pixel_count - 1][20] !== 1'b0 || alternative[pixel_count][20] !== 1'b1))
        fail($sformatf("%s/expect_alt.hex does not hold %0d lines", folder, pixel_count));
      if (access_count > 0 && (access[access_count - 1][96] !== 1'b0 || access[access_count][96] !== 1'b1))
        fail($sformatf("%s/apb.hex does not hold %0d lines", folder, access_count));
      if (reset_count > 0 && (reset_entry[reset_count - 1][128] !== 1'b0 || reset_entry[reset_count][128] !== 1'b1))
        fail($sformatf("%s/reset.hex does not hold %0d lines", folder, reset_count));
      if (sync_count > 0 && (sync_entry[sync_count - 1][96] !== 1'b0 || sync_entry[sync_count][96] !== 1'b1))
        fail($sformatf("%s/sync.hex does not hold %0d lines", folder, sync_count));
      if (!has_alternative)
        for (int n = 0; n < pixel_count; n++) alternative[n] = expected[n];

      // expected result index of every line
      valid_before[0] = 0;
      for (int n = 0; n < line_count; n++) begin
        if ($isunknown(stim[n])) fail($sformatf("stim.hex line %0d is not hexadecimal", n));
        valid_before[n + 1] = valid_before[n] + int'(stim[n][98]);
      end
      if (valid_before[line_count] != pixel_count)
        fail($sformatf("stim.hex has %0d valid lines and expect.hex %0d results",
                       valid_before[line_count], pixel_count));

      // frames of the expected stream, and whether their alternatives differ
      for (int n = 0; n < MAX_FRAMES; n++) frame_differs[n] = 1'b0;
      for (int n = 0; n < pixel_count; n++) begin
        if (expected[n][19] === 1'b1 && frame_total < MAX_FRAMES) frame_total++;
        frame_of[n] = frame_total > 0 ? frame_total - 1 : 0;
        if (expected[n] !== alternative[n]) frame_differs[frame_of[n]] = 1'b1;
      end
      for (int n = 0; n < MAX_FRAMES; n++) begin
        mismatch_old[n] = 0;
        mismatch_new[n] = 0;
        first_old[n] = -1;
        first_new[n] = -1;
      end

      // reset events, after the one at time 0
      event_anchor[0] = 0;
      event_offset[0] = 0;
      event_resume[0] = 0;
      event_flags[0] = (1 << RESET_CORE) | (1 << RESET_APB);
      for (int n = 0; n < reset_count; n++) begin
        event_anchor[n + 1] = int'(reset_entry[n][127:96]);
        event_offset[n + 1] = int'(reset_entry[n][95:64]);
        event_resume[n + 1] = int'(reset_entry[n][63:32]);
        event_flags[n + 1] = int'(reset_entry[n][31:0]);
      end
      event_total = reset_count + 1;
      for (int n = 0; n < MAX_ACCESSES; n++) begin
        access_done[n] = 1'b0;
        access_setup[n] = 1'b0;
      end
    end

    if (errors > 0) begin
      finished = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end
    $display("%s: %0d lines, %0d results, %0d APB accesses, %0d resets, %0d syncs, clk %0d ps",
             test, line_count, pixel_count, access_count, reset_count, sync_count, period_ps);
    loaded = 1'b1;
  end

  // clocks
  initial begin : core_clock
    wait (loaded);
    forever begin
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
      #((period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #(APB_FIRST_RISE * 1ps) apb_clk = 1'b1;
    forever begin
      #((APB_PERIOD / 2) * 1ps) apb_clk = 1'b0;
      #((APB_PERIOD / 2) * 1ps) apb_clk = 1'b1;
    end
  end

  always @(posedge clk) core_edge++;
  always @(posedge apb_clk) apb_edge++;

  // resets
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic bit near_grid(longint at, longint first, longint period);
    longint distance;
    distance = (at - first) % period;
    if (distance < 0) distance += period;
    return distance < GUARD || period - distance < GUARD;
  endfunction

  function automatic bit near_edge(longint at);
    return near_grid(at, clk_first_rise, period_ps) || near_grid(at, period_ps, period_ps)
        || near_grid(at, APB_FIRST_RISE, APB_PERIOD) || near_grid(at, APB_FIRST_RISE + APB_PERIOD / 2, APB_PERIOD);
  endfunction

  initial begin : reset_sequencer
    longint low_time;
    longint fall_at;
    int anchor;
    int offset;
    int flags;
    int kind;
    wait (loaded);
    low_time = 16 * period_ps > 8 * APB_PERIOD ? 16 * period_ps : 8 * APB_PERIOD;

    for (int index = 0; index < event_total; index++) begin
      anchor = event_anchor[index];
      offset = event_offset[index];
      flags = event_flags[index];
      kind = (flags >> 4) & 3;

      if (index == 0) begin
        fall_at = 0;
      end else begin
        case (kind)
          AT_LINE: begin
            wait (line_pointer > anchor);
            @(posedge clk);
          end
          AFTER_ACCESS: begin
            wait (access_done[anchor]);
            @(posedge apb_clk);
          end
          AFTER_SETUP: begin
            wait (access_setup[anchor]);
            @(posedge apb_clk);
          end
          default: fail($sformatf("reset.hex entry %0d has an unknown anchor", index - 1));
        endcase
        if (flags[APB_EDGES]) begin
          repeat (offset) @(posedge apb_clk);
          fall_at = now_ps() + APB_PERIOD * 6 / 10;
        end else begin
          if (kind != AT_LINE) @(posedge clk);
          repeat (offset) @(posedge clk);
          fall_at = now_ps() + period_ps * 6 / 10;
        end
        for (int tries = 0; tries < 8 && (near_edge(fall_at) || near_edge(fall_at + low_time)); tries++)
          fall_at += SHIFT;
        #((fall_at - now_ps()) * 1ps);
      end

      if (flags[RESET_CORE]) begin
        rst_n = 1'b0;
        core_fall_edge = core_edge;
        core_fall_sequence++;
      end
      if (flags[RESET_APB]) begin
        apb_rst_n = 1'b0;
        apb_fall_edge = apb_edge;
        apb_fall_sequence++;
      end

      #(low_time * 1ps);
      for (int tries = 0; tries < 8 && near_edge(now_ps()); tries++) #(SHIFT * 1ps);

      if (flags[RESET_CORE]) begin
        rst_n = 1'b1;
        core_rise_edge = core_edge;
        core_rise_sequence++;
      end
      if (flags[RESET_APB]) begin
        apb_rst_n = 1'b1;
        apb_rise_edge = apb_edge;
        apb_rise_sequence++;
      end
      if (flags[RESET_CORE])
        $display("%s: reset %0d: rst_n low after clk edge %0d, high after edge %0d", test, index,
                 core_fall_edge, core_rise_edge);
      if (flags[RESET_APB])
        $display("%s: reset %0d: apb_rst_n low after apb_clk edge %0d, high after edge %0d", test, index,
                 apb_fall_edge, apb_rise_edge);
      if (flags[RESET_CORE]) wait (core_edge >= core_rise_edge + 4);
      if (flags[RESET_APB]) wait (apb_edge >= apb_rise_edge + 4);
    end
    resets_done = 1'b1;
  end

  // core side: inputs are driven and outputs sampled at the falling edge of clk
  function automatic void check_pixel(pending_t item, int edge_number, logic [20:0] got);
    int frame;
    frame = frame_of[item.index];
    if (!frame_differs[frame]) begin
      if (got !== expected[item.index])
        fail($sformatf("pixel %0d (line %0d, frame %0d, edge %0d): got %s, expected %s",
                       item.index, item.line, frame, edge_number, describe(got),
                       describe(expected[item.index])));
    end else begin
      if (got !== expected[item.index]) begin
        if (mismatch_old[frame] == 0) begin
          first_old[frame] = item.index;
          first_old_got[frame] = got;
        end
        mismatch_old[frame]++;
      end
      if (got !== alternative[item.index]) begin
        if (mismatch_new[frame] == 0) begin
          first_new[frame] = item.index;
          first_new_got[frame] = got;
        end
        mismatch_new[frame]++;
      end
    end
  endfunction

  function automatic void check_outputs(int edge_number);
    pending_t item;
    logic [20:0] got;
    int latency;
    got = {1'b0, out_frame_start, out_line_start, out_invalid, out_cost, 1'b0, out_disparity};

    if (out_valid === 1'b1) begin
      while (pending.size() > 0 && pending[0].may_drop && pending[0].edge_number + LATENCY < edge_number) begin
        void'(pending.pop_front());
        dropped++;
      end
      // a result that belongs to the next pixel, due now, means the overdue one was lost
      if (pending.size() > 1 && pending[0].edge_number + LATENCY < edge_number
          && pending[1].edge_number + LATENCY == edge_number
          && got === expected[pending[1].index] && got !== expected[pending[0].index]) begin
        item = pending.pop_front();
        fail($sformatf("pixel %0d (line %0d) sampled at edge %0d: no result", item.index, item.line,
                       item.edge_number));
      end
      if (pending.size() == 0) begin
        fail($sformatf("edge %0d: a result with no pixel due (%s)", edge_number, describe(got)));
      end else begin
        item = pending.pop_front();
        latency = edge_number - item.edge_number;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency != LATENCY)
          fail($sformatf("pixel %0d (line %0d) sampled at edge %0d left at edge %0d, latency %0d",
                         item.index, item.line, item.edge_number, edge_number, latency));
        check_pixel(item, edge_number, got);
        matched++;
        if (item.line >= window_start && item.line < window_end) window_outputs++;
      end
    end else if (out_valid === 1'b0) begin
      if (got !== '0)
        fail($sformatf("edge %0d: outputs not zero while out_valid is low (%s)", edge_number, describe(got)));
      while (pending.size() > 0 && pending[0].may_drop && pending[0].edge_number + LATENCY <= edge_number) begin
        void'(pending.pop_front());
        dropped++;
      end
      if (pending.size() > 0 && pending[0].edge_number + LATENCY + GRACE < edge_number) begin
        item = pending.pop_front();
        fail($sformatf("pixel %0d (line %0d) sampled at edge %0d: no result by edge %0d",
                       item.index, item.line, item.edge_number, edge_number));
      end
    end else begin
      fail($sformatf("edge %0d: out_valid is %b", edge_number, out_valid));
    end
  endfunction

  // the core reset acts from the fifth edge after rst_n falls; results due before it may leave
  function automatic void core_reset_fell();
    pending_t kept [$];
    foreach (pending[n]) begin
      if (pending[n].edge_number + LATENCY <= core_fall_edge + 4) begin
        kept.push_back(pending[n]);
        kept[kept.size() - 1].may_drop = 1'b1;
      end else begin
        dropped++;
      end
    end
    pending = kept;
    core_in_reset = 1'b1;
    core_accept_edge = 0;
    awaiting_frame = 1'b1;
  endfunction

  function automatic void drive_line(int edge_number);
    logic [99:0] word;
    bit held;
    pending_t item;

    // the first accepted edge after a core reset takes the event's resume line
    if (core_in_reset && core_accept_edge != 0 && edge_number >= core_accept_edge) begin
      core_in_reset = 1'b0;
      if (next_core_event < event_total) begin
        if (line_pointer > event_resume[next_core_event])
          fail($sformatf("the stream passed resume line %0d before the core reset ended",
                         event_resume[next_core_event]));
        else
          skipped += valid_before[event_resume[next_core_event]] - valid_before[line_pointer];
        line_pointer = event_resume[next_core_event];
        $display("%s: line %0d enters at clk edge %0d, %0d after rst_n rose", test, line_pointer, edge_number,
                 edge_number - core_rise_edge);
        next_core_event++;
        while (next_core_event < event_total && !event_flags[next_core_event][RESET_CORE]) next_core_event++;
      end
    end

    held = next_core_event < event_total && line_pointer == event_resume[next_core_event];
    while (!held && next_sync < sync_count && int'(sync_entry[next_sync][95:64]) <= line_pointer) begin
      if (int'(sync_entry[next_sync][95:64]) < line_pointer) begin
        fail($sformatf("the stream passed sync line %0d", int'(sync_entry[next_sync][95:64])));
        next_sync++;
      end else if (access_done[int'(sync_entry[next_sync][63:32])]) begin
        next_sync++;
      end else if (sync_entry[next_sync][0]) begin
        fail($sformatf("APB access %0d not complete by line %0d", int'(sync_entry[next_sync][63:32]),
                       line_pointer));
        next_sync++;
      end else begin
        held = 1'b1;
      end
    end

    if (!held && line_pointer < line_count) begin
      word = stim[line_pointer];
      in_valid = word[98];
      in_frame_start = word[97];
      in_line_start = word[96];
      in_left = word[95:48];
      in_right = word[47:0];
      if (line_pointer == window_start) window_first_edge = edge_number;
      if (line_pointer == window_end - 1) window_last_edge = edge_number;
      if (word[98]) begin
        if (!core_in_reset && (!awaiting_frame || word[97])) begin
          awaiting_frame = 1'b0;
          item.edge_number = edge_number;
          item.index = valid_before[line_pointer];
          item.line = line_pointer;
          item.may_drop = 1'b0;
          pending.push_back(item);
        end else begin
          dropped++;
        end
      end
      line_pointer++;
    end else begin
      // markers and descriptors of an idle cycle are never read
      core_noise = next_noise(core_noise);
      in_valid = 1'b0;
      in_frame_start = core_noise[5];
      in_line_start = core_noise[11];
      in_left = core_noise[63:16];
      in_right = core_noise[47:0] ^ core_noise[63:16];
    end
  endfunction

  function automatic void report();
    string pattern;
    int window_cycles;
    real window_from;
    real window_to;
    pattern = "";
    for (int frame = 0; frame < frame_total; frame++) begin
      if (!frame_differs[frame]) continue;
      if (mismatch_old[frame] == 0 && mismatch_new[frame] != 0) begin
        pattern = {pattern, "o"};
      end else if (mismatch_new[frame] == 0 && mismatch_old[frame] != 0) begin
        pattern = {pattern, "n"};
      end else begin
        pattern = {pattern, "x"};
        if (mismatch_old[frame] == 0)
          fail($sformatf("frame %0d matches both settings", frame));
        else
          fail({$sformatf("frame %0d matches neither settings: %0d results differ from the old, first pixel %0d got %s, expected %s; ",
                          frame, mismatch_old[frame], first_old[frame], describe(first_old_got[frame]),
                          describe(expected[first_old[frame]])),
                $sformatf("%0d differ from the new, first pixel %0d got %s, expected %s",
                          mismatch_new[frame], first_new[frame], describe(first_new_got[frame]),
                          describe(alternative[first_new[frame]]))});
      end
    end
    if (pattern.len() > 0) $display("%s: frames with two settings, o old, n new: %s", test, pattern);

    if (matched + dropped + skipped != pixel_count)
      fail($sformatf("%0d results checked, %0d dropped and %0d skipped, of %0d", matched, dropped, skipped,
                     pixel_count));
    if (matched == 0) fail("no result was checked");
    if (latency_min != latency_max) fail($sformatf("latency from %0d to %0d cycles", latency_min, latency_max));

    $display("%s: %0d results checked, %0d dropped by resets, %0d skipped, %0d APB accesses, %0d resets, %0d cycles",
             test, matched, dropped, skipped, apb_completed, reset_count, last_edge);
    $display("FIGURE cycles %0d", last_edge);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (window_end > window_start) begin
      if (window_first_edge < 0 || window_last_edge < window_first_edge) begin
        fail("the throughput window was not driven");
      end else begin
        window_cycles = window_last_edge - window_first_edge + 1;
        window_from = (real'(clk_first_rise) + real'(window_first_edge - 1) * real'(period_ps)) / 1000.0;
        window_to = (real'(clk_first_rise) + real'(window_last_edge - 1) * real'(period_ps)) / 1000.0;
        $display("FIGURE pixels_per_cycle %0.4f", real'(window_outputs) / real'(window_cycles));
        $display("FIGURE window_start_ns %0.3f", window_from);
        $display("FIGURE window_end_ns %0.3f", window_to);
      end
    end
  endfunction

  always @(negedge clk) begin : core_side
    int edge_number;
    if (loaded && !finished) begin
      edge_number = core_edge + 1;
      last_edge = edge_number;

      if (core_fall_sequence != core_falls_seen) begin
        core_falls_seen = core_fall_sequence;
        core_reset_fell();
      end
      if (core_rise_sequence != core_rises_seen) begin
        core_rises_seen = core_rise_sequence;
        core_accept_edge = core_rise_edge + 3;
      end

      if (edge_number >= 5) begin
        outputs_checked = 1'b1;
        check_outputs(edge_number);
      end
      drive_line(edge_number);

      if (edge_number > budget) begin
        fail($sformatf("watchdog: %0d cycles, more than the case's %0d", edge_number, budget));
        finished = 1'b1;
        $display("BENCH FAIL");
        $finish;
      end

      if (line_pointer >= line_count && next_sync >= sync_count && next_access >= access_count
          && resets_done && pending.size() == 0 && bus_state == BUS_IDLE && !core_in_reset)
        drain++;
      else
        drain = 0;
      if (drain >= DRAIN) begin
        report();
        finished = 1'b1;
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // APB side: the master drives and samples at the falling edge of apb_clk
  function automatic bit access_due(int index, int edge_number);
    logic [96:0] word;
    word = access[index];
    if (line_pointer <= int'(word[95:64])) return 1'b0;
    if (word[AFTER_RESET] && apb_resets_ended <= resets_ended_when_current) return 1'b0;
    if (word[HELD]) return apb_in_reset && edge_number >= apb_fall_edge + 5;
    return !apb_in_reset;
  endfunction

  function automatic void present(logic write, logic [11:0] address, logic [31:0] data);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
  endfunction

  function automatic void release_bus();
    apb_noise = next_noise(apb_noise);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = apb_noise[0];
    apb_paddr = {apb_noise[13:4], 2'b00};
    apb_pwdata = apb_noise[63:32];
  endfunction

  function automatic void access_complete(int edge_number);
    logic [96:0] word;
    logic [31:0] mask;
    word = access[next_access];

    if (polling) begin
      polls++;
      if (apb_pslverr !== 1'b0 || waits != 0 || $isunknown(apb_prdata) || apb_prdata[31:2] !== '0)
        fail($sformatf("edge %0d: STATUS poll gave %h, pslverr %b after %0d wait states", edge_number,
                       apb_prdata, apb_pslverr, waits));
      if (apb_prdata[1:0] === 2'b10) polled = 1'b1;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("APB access %0d: STATUS still busy after %0d polls", next_access, polls));
        polled = 1'b1;
      end
      polling = 1'b0;
      bus_state = BUS_IDLE;
      return;
    end

    if (apb_pslverr !== word[PSLVERR])
      fail($sformatf("APB access %0d (%s %h): pslverr %b, expected %b", next_access,
                     word[WRITE] ? "write" : "read", word[43:32], apb_pslverr, word[PSLVERR]));
    if (!word[WRITE]) begin
      mask = 32'hFFFF_FFFF;
      if (word[IGNORE_BUSY]) mask[0] = 1'b0;
      if (word[IGNORE_READY]) mask[1] = 1'b0;
      if ((apb_prdata & mask) !== (word[31:0] & mask))
        fail($sformatf("APB access %0d (read %h): data %h, expected %h", next_access, word[43:32],
                       apb_prdata, word[31:0]));
    end
    if ((!word[WRITE] || word[PSLVERR]) && waits != 0 && !word[HELD])
      fail($sformatf("APB access %0d (%s %h): %0d wait states, expected none", next_access,
                     word[WRITE] ? "write" : "read", word[43:32], waits));
    if (word[EXPECT_WAIT] && waits == 0)
      fail($sformatf("APB access %0d (write %h) completed without waiting for the transfer", next_access,
                     word[43:32]));
    if (word[HELD] && apb_in_reset)
      fail($sformatf("APB access %0d completed at edge %0d, during the APB reset", next_access, edge_number));

    access_done[next_access] = 1'b1;
    apb_completed++;
    next_access++;
    resets_ended_when_current = apb_resets_ended;
    polled = 1'b0;
    polls = 0;
    bus_state = BUS_IDLE;
  endfunction

  always @(negedge apb_clk) begin : apb_side
    int edge_number;
    logic [96:0] word;
    if (loaded && !finished) begin
      edge_number = apb_edge + 1;

      if (apb_fall_sequence != apb_falls_seen) begin
        apb_falls_seen = apb_fall_sequence;
        apb_in_reset = 1'b1;
        apb_accept_edge = 0;
        if (bus_state != BUS_IDLE && !polling && next_access < access_count
            && !access[next_access][HELD]) begin
          if (!access[next_access][MAY_ABORT])
            fail($sformatf("APB access %0d was cut by an APB reset", next_access));
          access_done[next_access] = 1'b1;
          next_access++;
          resets_ended_when_current = apb_resets_ended;
          polled = 1'b0;
          polls = 0;
          abandoned_edge = edge_number;
          bus_state = BUS_IDLE;
        end else if (bus_state != BUS_IDLE && polling) begin
          polling = 1'b0;
          abandoned_edge = edge_number;
          bus_state = BUS_IDLE;
        end
      end
      if (apb_rise_sequence != apb_rises_seen) begin
        apb_rises_seen = apb_rise_sequence;
        apb_accept_edge = apb_rise_edge + 3;
      end
      if (apb_in_reset && apb_accept_edge != 0 && edge_number >= apb_accept_edge) begin
        apb_in_reset = 1'b0;
        apb_resets_ended++;
      end

      // no transfer completes while the APB logic is in reset
      if (apb_in_reset && edge_number >= apb_fall_edge + 5 && apb_pready !== 1'b0)
        fail($sformatf("APB edge %0d: apb_pready is %b during the APB reset", edge_number, apb_pready));

      case (bus_state)
        BUS_IDLE: begin
          if (next_access < access_count && access_due(next_access, edge_number)) begin
            word = access[next_access];
            if (word[WAIT_BUSY] && !polled) begin
              polling = 1'b1;
              present(1'b0, STATUS, 32'h0);
            end else begin
              polling = 1'b0;
              present(word[WRITE], word[43:32], word[31:0]);
              access_setup[next_access] = 1'b1;
              if (word[AFTER_RESET])
                $display("%s: APB access %0d starts at apb_clk edge %0d, %0d after apb_rst_n rose", test,
                         next_access, edge_number, edge_number - apb_rise_edge);
            end
            waits = 0;
            bus_state = BUS_SETUP;
          end else begin
            release_bus();
          end
        end
        BUS_SETUP: begin
          apb_penable = 1'b1;
          if (apb_pready === 1'b1) access_complete(edge_number);
          else bus_state = BUS_ACCESS;
          if (bus_state == BUS_ACCESS) waits = 1;
        end
        BUS_ACCESS: begin
          if (apb_pready === 1'b1) begin
            access_complete(edge_number);
          end else begin
            waits++;
            if (waits > WAIT_LIMIT) begin
              fail($sformatf("APB access %0d: no apb_pready after %0d cycles", next_access, waits));
              waits = 0;
            end
          end
        end
        default: bus_state = BUS_IDLE;
      endcase

      // read data only in the access phase of a read
      if (edge_number >= 5 && !apb_in_reset && edge_number > abandoned_edge + 2
          && !(apb_psel && apb_penable && !apb_pwrite) && apb_prdata !== 32'h0)
        fail($sformatf("APB edge %0d: apb_prdata is %h outside a read", edge_number, apb_prdata));
    end
  end

  // stream rule after a core reset
  // Slots 1 to 3 are open from the first frame start that the core accepts
  // after a core reset until each carries its first valid pixel, which must
  // hold in_line_start. The rule is followed from the DUT's own inputs.
  int rule_edges_high = 0;
  bit rule_waiting = 1'b1;
  logic [3:0] rule_open = '0;
  logic [1:0] rule_slot = '0;
  logic rule_frame_start;
  logic cut_frame_pixel;

  assign rule_frame_start = rst_n && rule_edges_high >= 2 && rule_waiting && in_valid && in_frame_start;
  assign cut_frame_pixel = !rule_frame_start && in_valid && !in_frame_start && rule_open[rule_slot] && !in_line_start;

  always @(posedge clk) begin
    if (!rst_n) begin
      rule_edges_high <= 0;
      rule_waiting <= 1'b1;
      rule_open <= '0;
    end else begin
      if (rule_edges_high < 2) rule_edges_high <= rule_edges_high + 1;
      if (rule_frame_start) begin
        rule_waiting <= 1'b0;
        rule_open <= 4'b1110;
        rule_slot <= 2'd1;
      end else begin
        rule_slot <= rule_slot + 2'd1;
        if (in_valid && in_frame_start) rule_open <= '0;
        else if (in_valid) rule_open[rule_slot] <= 1'b0;
      end
    end
  end

  // the run stops here, since results after an illegal stream mean nothing
  property first_frame_after_core_reset;
    @(posedge clk) !cut_frame_pixel;
  endproperty
  assert property (first_frame_after_core_reset) else if (!finished) begin
    fail($sformatf("illegal stream: line %0d is a pixel in slot %0d without in_line_start before that slot's first line start after the frame start that follows a core reset (Oise-SGM specification, Stream order)",
                   line_pointer - 1, $sampled(rule_slot)));
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end
  end

  // results stay in range
  property disparity_in_range;
    @(posedge clk) disable iff (!outputs_checked) out_valid |-> out_disparity < 7'd96 && out_cost <= 9'd444;
  endproperty
  assert property (disparity_in_range) else fail("a result out of range");

  property frame_start_is_line_start;
    @(posedge clk) disable iff (!outputs_checked) out_valid && out_frame_start |-> out_line_start;
  endproperty
  assert property (frame_start_is_line_start) else fail("out_frame_start without out_line_start");

endmodule
