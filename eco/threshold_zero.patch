diff --git a/rtl/sgm_top.sv b/rtl/sgm_top.sv
--- a/rtl/sgm_top.sv
+++ b/rtl/sgm_top.sv
@@ -87,10 +87,12 @@
   logic [PENALTY_BITS-1:0] apb_p1;
   logic [PENALTY_BITS-1:0] apb_p2;
   logic [SUM_BITS-1:0] apb_threshold;
+  logic apb_zero;
   logic [WIDTH_BITS-1:0] apb_width;
   logic [PENALTY_BITS-1:0] pending_p1;
   logic [PENALTY_BITS-1:0] pending_p2;
   logic [SUM_BITS-1:0] pending_threshold;
+  logic pending_zero;
   logic [WIDTH_BITS-1:0] pending_width;
 
   sgm_top_apb u_apb (
@@ -111,6 +113,7 @@
     .p1         (apb_p1),
     .p2         (apb_p2),
     .threshold  (apb_threshold),
+    .zero       (apb_zero),
     .width      (apb_width)
   );
 
@@ -122,12 +125,14 @@
     .apb_p1       (apb_p1),
     .apb_p2       (apb_p2),
     .apb_threshold(apb_threshold),
+    .apb_zero     (apb_zero),
     .apb_width    (apb_width),
     .acknowledge  (settings_acknowledge),
     .ready        (core_ready),
     .p1           (pending_p1),
     .p2           (pending_p2),
     .threshold    (pending_threshold),
+    .zero         (pending_zero),
     .width        (pending_width)
   );
 
@@ -139,6 +144,7 @@
   logic [PENALTY_BITS-1:0] tile_p1;
   logic [PENALTY_BITS-1:0] tile_p2;
   logic [SUM_BITS-1:0] pixel_threshold;
+  logic pixel_zero;
   logic pixel_valid;
   logic pixel_frame_start;
   logic pixel_line_start;
@@ -157,6 +163,7 @@
     .pending_p1       (pending_p1),
     .pending_p2       (pending_p2),
     .pending_threshold(pending_threshold),
+    .pending_zero     (pending_zero),
     .pending_width    (pending_width),
     .column           (tile_column),
     .slot             (tile_slot),
@@ -165,6 +172,7 @@
     .p1               (tile_p1),
     .p2               (tile_p2),
     .threshold        (pixel_threshold),
+    .zero             (pixel_zero),
     .pixel_valid      (pixel_valid),
     .pixel_frame_start(pixel_frame_start),
     .pixel_line_start (pixel_line_start),
@@ -701,6 +709,7 @@
   logic [DISPARITY_BITS-1:0] result_disparity;
   logic [SUM_BITS-1:0] result_cost;
   logic result_invalid;
+  logic result_zero;
 
   sgm_top_winner u_winner (
     .clk               (clk),
@@ -712,12 +721,14 @@
     .frame_start       (pixel_frame_start),
     .line_start        (pixel_line_start),
     .threshold         (pixel_threshold),
+    .zero              (pixel_zero),
     .result_valid      (result_valid),
     .result_frame_start(result_frame_start),
     .result_line_start (result_line_start),
     .result_disparity  (result_disparity),
     .result_cost       (result_cost),
-    .result_invalid    (result_invalid)
+    .result_invalid    (result_invalid),
+    .result_zero       (result_zero)
   );
 
   // output stage
@@ -730,6 +741,7 @@
     .result_disparity  (result_disparity),
     .result_cost       (result_cost),
     .result_invalid    (result_invalid),
+    .result_zero       (result_zero),
     .out_valid         (out_valid),
     .out_frame_start   (out_frame_start),
     .out_line_start    (out_line_start),
diff --git a/rtl/sgm_top_apb.sv b/rtl/sgm_top_apb.sv
--- a/rtl/sgm_top_apb.sv
+++ b/rtl/sgm_top_apb.sv
@@ -18,6 +18,7 @@
   output logic [PENALTY_BITS-1:0] p1,
   output logic [PENALTY_BITS-1:0] p2,
   output logic [SUM_BITS-1:0]     threshold,
+  output logic                    zero,
   output logic [WIDTH_BITS-1:0]   width
 );
 
@@ -26,7 +27,7 @@
   localparam logic [11:0] ADDRESS_THRESHOLD = 12'h008;
   localparam logic [11:0] ADDRESS_WIDTH = 12'h00C;
   localparam logic [11:0] ADDRESS_STATUS = 12'h010;
-  localparam logic [31:0] IDENTIFICATION = 32'h5347_4D01;
+  localparam logic [31:0] IDENTIFICATION = 32'h5347_4D02;
   localparam int WIDTH_MINIMUM = 128;
 
   // core state
@@ -109,6 +110,7 @@
     end
     if (hit_threshold) begin
       read_value[SUM_BITS-1:0] = threshold;
+      read_value[16] = zero;
     end
     if (hit_width) begin
       read_value[WIDTH_BITS-1:0] = width;
@@ -187,8 +189,10 @@
   always_ff @(posedge threshold_clk) begin
     if (reset) begin
       threshold <= SUM_BITS'(THRESHOLD_RESET);
+      zero <= 1'b0;
     end else begin
       threshold <= apb_pwdata[SUM_BITS-1:0];
+      zero <= apb_pwdata[16];
     end
   end
 
diff --git a/rtl/sgm_top_output.sv b/rtl/sgm_top_output.sv
--- a/rtl/sgm_top_output.sv
+++ b/rtl/sgm_top_output.sv
@@ -9,6 +9,7 @@
   input  logic [DISPARITY_BITS-1:0] result_disparity,
   input  logic [SUM_BITS-1:0]       result_cost,
   input  logic                      result_invalid,
+  input  logic                      result_zero,
   output logic                      out_valid,
   output logic                      out_frame_start,
   output logic                      out_line_start,
@@ -17,6 +18,11 @@
   output logic                      out_invalid
 );
 
+  // invalid results of a frame with Z set
+  logic clear;
+
+  assign clear = result_zero & result_invalid;
+
   // output port registers, cycle 14
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -30,8 +36,8 @@
       out_valid <= result_valid;
       out_frame_start <= result_frame_start;
       out_line_start <= result_line_start;
-      out_disparity <= result_disparity;
-      out_cost <= result_cost;
+      out_disparity <= clear ? '0 : result_disparity;
+      out_cost <= clear ? '0 : result_cost;
       out_invalid <= result_invalid;
     end
   end
diff --git a/rtl/sgm_top_sequencer.sv b/rtl/sgm_top_sequencer.sv
--- a/rtl/sgm_top_sequencer.sv
+++ b/rtl/sgm_top_sequencer.sv
@@ -10,6 +10,7 @@
   input  logic [PENALTY_BITS-1:0] pending_p1,
   input  logic [PENALTY_BITS-1:0] pending_p2,
   input  logic [SUM_BITS-1:0]     pending_threshold,
+  input  logic                    pending_zero,
   input  logic [WIDTH_BITS-1:0]   pending_width,
   output logic [COLUMN_BITS-1:0]  column,
   output logic [1:0]              slot,
@@ -18,6 +19,7 @@
   output logic [PENALTY_BITS-1:0] p1,
   output logic [PENALTY_BITS-1:0] p2,
   output logic [SUM_BITS-1:0]     threshold,
+  output logic                    zero,
   output logic                    pixel_valid,
   output logic                    pixel_frame_start,
   output logic                    pixel_line_start,
@@ -95,22 +97,26 @@
   logic [SLOTS-1:0][PENALTY_BITS-1:0] slot_p1;
   logic [SLOTS-1:0][PENALTY_BITS-1:0] slot_p2;
   logic [SLOTS-1:0][SUM_BITS-1:0] slot_threshold;
+  logic [SLOTS-1:0] slot_zero;
   logic [SLOTS-1:0][COLUMN_BITS-1:0] slot_last;
   logic [SLOTS-1:0][PENALTY_BITS-1:0] source_p1;
   logic [SLOTS-1:0][PENALTY_BITS-1:0] source_p2;
   logic [SLOTS-1:0][SUM_BITS-1:0] source_threshold;
+  logic [SLOTS-1:0] source_zero;
   logic [SLOTS-1:0][COLUMN_BITS-1:0] source_last;
   logic [COLUMN_BITS-1:0] penultimate;
 
   assign source_p1[0] = pending_p1;
   assign source_p2[0] = pending_p2;
   assign source_threshold[0] = pending_threshold;
+  assign source_zero[0] = pending_zero;
   assign source_last[0] = COLUMN_BITS'(pending_width - 1'b1);
 
   for (genvar s = 1; s < SLOTS; s++) begin : g_source
     assign source_p1[s] = slot_p1[0];
     assign source_p2[s] = slot_p2[0];
     assign source_threshold[s] = slot_threshold[0];
+    assign source_zero[s] = slot_zero[0];
     assign source_last[s] = slot_last[0];
   end
 
@@ -119,6 +125,7 @@
     logic [PENALTY_BITS-1:0] p1_q;
     logic [PENALTY_BITS-1:0] p2_q;
     logic [SUM_BITS-1:0] threshold_q;
+    logic zero_q;
     logic [COLUMN_BITS-1:0] last_q;
 
     sgm_clock_gate u_gate (
@@ -133,11 +140,13 @@
         p1_q <= PENALTY_BITS'(P1_RESET);
         p2_q <= PENALTY_BITS'(P2_RESET);
         threshold_q <= SUM_BITS'(THRESHOLD_RESET);
+        zero_q <= 1'b0;
         last_q <= COLUMN_BITS'(WIDTH_RESET - 1);
       end else begin
         p1_q <= source_p1[s];
         p2_q <= source_p2[s];
         threshold_q <= source_threshold[s];
+        zero_q <= source_zero[s];
         last_q <= source_last[s];
       end
     end
@@ -145,6 +154,7 @@
     assign slot_p1[s] = p1_q;
     assign slot_p2[s] = p2_q;
     assign slot_threshold[s] = threshold_q;
+    assign slot_zero[s] = zero_q;
     assign slot_last[s] = last_q;
 
     // W - 2 of the frame, for the reads at the end of row 0
@@ -168,11 +178,13 @@
   logic [PENALTY_BITS-1:0] pixel_p1;
   logic [PENALTY_BITS-1:0] pixel_p2;
   logic [SUM_BITS-1:0] pixel_threshold;
+  logic pixel_zero;
 
   assign later_load = |load[SLOTS-1:1];
   assign pixel_p1 = frame_begin ? pending_p1 : later_load ? slot_p1[0] : slot_p1[phase];
   assign pixel_p2 = frame_begin ? pending_p2 : later_load ? slot_p2[0] : slot_p2[phase];
   assign pixel_threshold = frame_begin ? pending_threshold : later_load ? slot_threshold[0] : slot_threshold[phase];
+  assign pixel_zero = frame_begin ? pending_zero : later_load ? slot_zero[0] : slot_zero[phase];
 
   // last column of each slot, compared before the slot is selected
   logic [SLOTS-1:0] at_last_column;
@@ -250,6 +262,7 @@
       p1 <= '0;
       p2 <= '0;
       threshold <= '0;
+      zero <= 1'b0;
       pixel_valid <= 1'b0;
       pixel_frame_start <= 1'b0;
       pixel_line_start <= 1'b0;
@@ -263,6 +276,7 @@
       p1 <= pixel_p1;
       p2 <= pixel_p2;
       threshold <= pixel_threshold;
+      zero <= pixel_zero;
       pixel_valid <= accept;
       pixel_frame_start <= accept & frame_start;
       pixel_line_start <= accept & line_start;
diff --git a/rtl/sgm_top_settings.sv b/rtl/sgm_top_settings.sv
--- a/rtl/sgm_top_settings.sv
+++ b/rtl/sgm_top_settings.sv
@@ -8,12 +8,14 @@
   input  logic [PENALTY_BITS-1:0] apb_p1,
   input  logic [PENALTY_BITS-1:0] apb_p2,
   input  logic [SUM_BITS-1:0]     apb_threshold,
+  input  logic                    apb_zero,
   input  logic [WIDTH_BITS-1:0]   apb_width,
   output logic                    acknowledge,
   output logic                    ready,
   output logic [PENALTY_BITS-1:0] p1,
   output logic [PENALTY_BITS-1:0] p2,
   output logic [SUM_BITS-1:0]     threshold,
+  output logic                    zero,
   output logic [WIDTH_BITS-1:0]   width
 );
 
@@ -57,11 +59,13 @@
       p1 <= PENALTY_BITS'(P1_RESET);
       p2 <= PENALTY_BITS'(P2_RESET);
       threshold <= SUM_BITS'(THRESHOLD_RESET);
+      zero <= 1'b0;
       width <= WIDTH_BITS'(WIDTH_RESET);
     end else begin
       p1 <= apb_p1;
       p2 <= apb_p2;
       threshold <= apb_threshold;
+      zero <= apb_zero;
       width <= apb_width;
     end
   end
diff --git a/rtl/sgm_top_winner.sv b/rtl/sgm_top_winner.sv
--- a/rtl/sgm_top_winner.sv
+++ b/rtl/sgm_top_winner.sv
@@ -10,12 +10,14 @@
   input  logic                              frame_start,
   input  logic                              line_start,
   input  logic [SUM_BITS-1:0]               threshold,
+  input  logic                              zero,
   output logic                              result_valid,
   output logic                              result_frame_start,
   output logic                              result_line_start,
   output logic [DISPARITY_BITS-1:0]         result_disparity,
   output logic [SUM_BITS-1:0]               result_cost,
-  output logic                              result_invalid
+  output logic                              result_invalid,
+  output logic                              result_zero
 );
 
   localparam int GROUPS = TILES / 4;
@@ -29,6 +31,7 @@
   logic [CARRIED-1:0] frame_start_line;
   logic [CARRIED-1:0] line_start_line;
   logic [CARRIED-1:0][SUM_BITS-1:0] threshold_line;
+  logic [CARRIED-1:0] zero_line;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -36,11 +39,13 @@
       frame_start_line <= '0;
       line_start_line <= '0;
       threshold_line <= '0;
+      zero_line <= '0;
     end else begin
       valid_line <= {valid_line[CARRIED-2:0], valid};
       frame_start_line <= {frame_start_line[CARRIED-2:0], frame_start};
       line_start_line <= {line_start_line[CARRIED-2:0], line_start};
       threshold_line <= {threshold_line[CARRIED-2:0], threshold};
+      zero_line <= {zero_line[CARRIED-2:0], zero};
     end
   end
 
@@ -132,7 +137,8 @@
   end
 
   // threshold stage, cycle 11
-  // Every output but the valid flag is forced to 0 for an empty cycle.
+  // Every output but the valid and zero flags is forced to 0 for an empty
+  // cycle. Z needs no gate here, because it acts only with the invalid flag.
   logic pixel_valid;
   logic [DISPARITY_BITS-1:0] disparity;
 
@@ -145,6 +151,7 @@
   logic [DISPARITY_BITS-1:0] threshold_disparity;
   logic [SUM_BITS-1:0] threshold_cost;
   logic threshold_invalid;
+  logic threshold_zero;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -154,6 +161,7 @@
       threshold_disparity <= '0;
       threshold_cost <= '0;
       threshold_invalid <= 1'b0;
+      threshold_zero <= 1'b0;
     end else begin
       threshold_valid <= pixel_valid;
       threshold_frame_start <= pixel_valid & frame_start_line[CARRIED-1];
@@ -161,23 +169,30 @@
       threshold_disparity <= pixel_valid ? disparity : '0;
       threshold_cost <= pixel_valid ? best_sum : '0;
       threshold_invalid <= pixel_valid & (best_sum > threshold_line[CARRIED-1]);
+      threshold_zero <= zero_line[CARRIED-1];
     end
   end
 
   // output pipeline towards the east edge, cycles 12 and 13
+  // Z has a line of its own, because a wider output_line would renumber the
+  // release's registers once synthesis flattens it.
   localparam int OUTPUT_STAGES = LATENCY - THRESHOLD_STAGE - 1;
   localparam int OUTPUT_BITS = 3 + DISPARITY_BITS + SUM_BITS + 1;
 
   logic [OUTPUT_STAGES-1:0][OUTPUT_BITS-1:0] output_line;
+  logic [OUTPUT_STAGES-1:0] zero_output_line;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       output_line <= '0;
+      zero_output_line <= '0;
     end else begin
       output_line <= {output_line[OUTPUT_STAGES-2:0], {threshold_valid, threshold_frame_start, threshold_line_start, threshold_disparity, threshold_cost, threshold_invalid}};
+      zero_output_line <= {zero_output_line[OUTPUT_STAGES-2:0], threshold_zero};
     end
   end
 
   assign {result_valid, result_frame_start, result_line_start, result_disparity, result_cost, result_invalid} = output_line[OUTPUT_STAGES-1];
+  assign result_zero = zero_output_line[OUTPUT_STAGES-1];
 
 endmodule
diff --git a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -7,7 +7,8 @@
 
 ``sgm_model.compute_frame(left, right, settings)`` takes two (H, W) arrays of
 48-bit descriptors and a settings dictionary (``p1``, ``p2``, ``threshold``,
-``width``) and returns the disparity, cost and invalid flag of every pixel.
+``width``, and ``zero``, which is 0 when left out) and returns the disparity,
+cost and invalid flag of every pixel.
 ``path_costs`` returns the four path costs L of a frame, and ``aggregate``
 and ``select_winner`` accept arrays of any size for hand-made cases.
 
diff --git a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -24,10 +24,11 @@
 STATUS = 0x010
 UNMAPPED = 0x014
 
-ID_VALUE = 0x5347_4D01
+ID_VALUE = 0x5347_4D02
 RESET = dict(stream.RESET_SETTINGS)
 READY = 0x2
 BUSY = 0x1
+ZERO = 1 << 16
 
 # apb.hex bits above the model's fields
 EXPECT_WAIT = 1 << 51
@@ -48,6 +49,9 @@
 # frames of the race run: idle lines between the aligning read and the frame start
 RACE_DELAYS = range(0, 44)
 
+# frames of the zero run's race, the later half of the race run's delays
+ZERO_RACE_DELAYS = range(24, 44)
+
 # core reset offsets, in core cycles after a settings write completes
 CORE_RESET_OFFSETS = (0, 1, 2, 3, 4, 5, 6, 8, 11, 14, 17, 21, 28, 35, 42, 56, 70, 98)
 
@@ -222,13 +226,13 @@
     return best
 
 
-def settings(p1, p2, threshold, width=128):
-    return {"p1": p1, "p2": p2, "threshold": threshold, "width": width}
+def settings(p1, p2, threshold, width=128, zero=0):
+    return {"p1": p1, "p2": p2, "threshold": threshold, "width": width, "zero": zero}
 
 
 def frame(values, bands=1, kind="scene", seed=1, idle=0):
     return stream.Frame(values["width"], bands, values["p1"], values["p2"], values["threshold"],
-                        kind=kind, seed=seed, idle=idle)
+                        kind=kind, seed=seed, idle=idle, zero=values.get("zero", 0))
 
 
 def threshold_at(values, fraction, kind="scene", seed=1, bands=1):
@@ -566,6 +570,135 @@
     return case
 
 
+def zero():
+    # whole frames with Z set, with frames at Z = 0 between them, on scenes and
+    # random descriptors, and thresholds that mark from no pixel to nearly every
+    # pixel invalid
+    sets = [settings(10, 40, 0, zero=1), settings(10, 40, 0), settings(5, 30, 0, zero=1),
+            settings(5, 30, 0, zero=1), settings(20, 60, 0, zero=1), settings(20, 60, 511, zero=1),
+            settings(7, 35, 0, 200, zero=1), settings(7, 35, 0, 200)]
+    kinds = ["scene", "scene", "random", "random", "random", "random", "scene", "scene"]
+    fractions = [0.4, 0.4, 0.3, 1.0, 0.6, None, 0.2, 0.2]
+    seeds = [141, 141, 142, 143, 144, 145, 146, 146]
+    for values, kind, fraction, seed in zip(sets, kinds, fractions, seeds):
+        if fraction is not None:
+            values["threshold"] = threshold_at(values, fraction, kind, seed=seed)
+
+    # frames back to back, so that the last band of each frame and the first
+    # band of the next are in flight together with different Z
+    switch = [settings(10, 40, 0, 128, zero=1), settings(10, 40, 0, 128), settings(3, 24, 0, 128, zero=1),
+              settings(3, 24, 0, 200), settings(30, 31, 0, 128, zero=1), settings(30, 31, 0, 128, zero=1)]
+    bands = [2, 1, 2, 1, 1, 1]
+    for index, values in enumerate(switch):
+        values["threshold"] = threshold_at(values, 0.5, "random", seed=151 + index, bands=bands[index])
+
+    # THRESHOLD writes raced against the frame start as in the race run; the
+    # three sets differ in T, and two of every three changes also change Z
+    race = [settings(10, 40, 0, zero=1), settings(10, 40, 0), settings(10, 40, 0, zero=1)]
+    for item, fraction in zip(race, (0.5, 0.6, 0.7)):
+        item["threshold"] = threshold_at(item, fraction, "random", seed=181)
+
+    case = start_case("zero", sets[0])
+    following = sets[1:] + [switch[0]]
+    for index, (values, kind, seed) in enumerate(zip(sets, kinds, seeds)):
+        if index:
+            line = case.idle(4)
+            case.barrier(line, poll)
+        start, built = case.frames([frame(values, 1, kind, seed=seed)])
+        if values["threshold"] < 511 and values["zero"] and not built.invalid.any():
+            raise ValueError(f"zero: frame {index} has no invalid pixel")
+        poll = case.settings(start + 1, values, following[index])
+
+    line = case.idle(4)
+    case.barrier(line, poll)
+    base, built = case.frames([frame(values, count, "random", seed=151 + index)
+                               for index, (values, count) in enumerate(zip(switch, bands))])
+    starts = [base + start for start in built.frame_starts]
+    for index in range(1, len(switch)):
+        poll = case.settings(starts[index - 1] + 1, switch[index - 1], switch[index])
+        case.deadline(starts[index], poll)
+    overlap_has_invalid(built)
+
+    line = case.idle(4)
+    poll = case.settings(line, switch[-1], race[0])
+    for index, delay in enumerate(ZERO_RACE_DELAYS):
+        old = race[index % 3]
+        new = race[(index + 1) % 3]
+        line = case.idle(2 + delay)
+        align = case.read(line, ID, ID_VALUE)
+        case.barrier(line, poll)
+        case.barrier(line + 1, align)
+        case.write(line + 1, THRESHOLD, stream.register_values(new)[THRESHOLD])
+        poll = case.poll(line + 1)
+        start, built = case.frames([frame(old, 1, "random", seed=181)],
+                                   alternative=[frame(new, 1, "random", seed=181)])
+        differ_in_every_row(case, built, old, new)
+    return case
+
+
+def overlap_has_invalid(built):
+    """Each frame's pixels that enter after the next frame start, and the next
+    frame's pixels that enter before the frame's last one, hold an invalid result."""
+    starts = stream.band_starts(built.frames)
+    slot = np.arange(stream.SLOTS)[:, None]
+    for index, (current, following) in enumerate(zip(built.frames, built.frames[1:])):
+        x = np.arange(current.width)[None, :]
+        last = (stream.SLOTS * (starts[index][-1] + x + 2 * slot) + slot).ravel()
+        late = last[last > built.frame_starts[index + 1]]
+        x = np.arange(following.width)[None, :]
+        first = (stream.SLOTS * (starts[index + 1][0] + x + 2 * slot) + slot).ravel()
+        early = first[first < late.max(initial=-1)]
+        if not built.invalid[late].any() or not built.invalid[early].any():
+            raise ValueError(f"zero: frames {index} and {index + 1} overlap without invalid results")
+
+
+def threshold_z():
+    # ID and a refused write to it, then Z beside T in THRESHOLD: reset value,
+    # writes with every other bit set or clear, a frame that shows the written Z
+    # in the core, and an APB reset
+    case = Case("threshold_z")
+    case.idle(2)
+    case.read(0, ID, ID_VALUE)
+    case.write(0, ID, 0x5347_4D01, pslverr=True)
+    case.read(0, ID, ID_VALUE)
+    case.read(0, THRESHOLD, 0x1FF)
+    case.write(0, WIDTH, 128, wait_busy=True)
+    case.write(0, THRESHOLD, ZERO | 100, wait_busy=True)
+    case.read(0, THRESHOLD, ZERO | 100)
+    case.write(0, THRESHOLD, 0xFFFF_FFFF, wait_busy=True)
+    case.read(0, THRESHOLD, ZERO | 0x1FF)
+    case.write(0, THRESHOLD, 0xFFFE_FFFF, wait_busy=True)
+    case.read(0, THRESHOLD, 0x1FF)
+    case.write(0, THRESHOLD, ZERO, wait_busy=True)
+    case.read(0, THRESHOLD, ZERO)
+    case.write(0, THRESHOLD, 0xFFFE_0000, wait_busy=True)
+    case.read(0, THRESHOLD, 0)
+    case.read(0, PENALTY, 0x280A)
+    case.read(0, WIDTH, 128)
+
+    values = settings(10, 40, 0, zero=1)
+    values["threshold"] = threshold_at(values, 0.4, seed=161)
+    case.write(0, THRESHOLD, 0xABCD_0000 | values["threshold"], wait_busy=True)
+    case.read(0, THRESHOLD, ZERO | values["threshold"])
+    poll = case.poll(0)
+    case.barrier(1, poll)
+    start, built = case.frames([frame(values, 1, seed=161)])
+
+    # the APB reset clears Z, and a write of T alone then reaches the core with Z = 0
+    issue = start + 30
+    write = case.write(issue, PENALTY, 40 << 8 | 10, wait_busy=True)
+    case.reset(write, APB | AFTER_ACCESS | APB_EDGES, offset=2)
+    case.reads_after_reset(issue)
+    case.read(issue, STATUS, READY, flags=IGNORE_BUSY)
+    following = dict(values, zero=0, width=1024)
+    poll = case.settings(issue, RESET, following)
+    case.read(issue, THRESHOLD, values["threshold"])
+    line = case.idle(4)
+    case.barrier(line, poll)
+    case.frames([frame(following, 1, seed=162)])
+    return case
+
+
 def cut_frame():
     # a core reset in the last band of a frame, and the next frame's start in
     # the first accepted cycle while that band still enters in slots 1 to 3
@@ -579,7 +712,8 @@
     return case
 
 
-SCENARIOS = [workload, penalties, wide, idle, frames, apb, race, reset_core, reset_apb, reset_both]
+SCENARIOS = [workload, penalties, wide, idle, frames, apb, race, reset_core, reset_apb, reset_both,
+             zero, threshold_z]
 
 # streams that the specification does not allow, each of which the bench must refuse
 ILLEGAL_SCENARIOS = [cut_frame]
diff --git a/model/sgm_model.py b/model/sgm_model.py
--- a/model/sgm_model.py
+++ b/model/sgm_model.py
@@ -12,6 +12,7 @@
 P1_RESET = 10
 P2_RESET = 40
 THRESHOLD_RESET = 511
+ZERO_RESET = 0
 WIDTH_RESET = 1024
 
 # path name and predecessor column offset, all cross-row paths look one row up
@@ -81,14 +82,20 @@
     return paths
 
 
-def select_winner(sums, threshold):
+def select_winner(sums, threshold, zero=ZERO_RESET):
+    """Winner, its sum and the invalid flag. With zero set, an invalid pixel
+    reports disparity 0 and cost 0."""
     sums = np.asarray(sums)
     width, disparities = sums.shape[-2:]
     border = np.arange(disparities)[None, :] > np.arange(width)[:, None]
     candidates = np.where(border, np.iinfo(np.int32).max, sums.astype(np.int32))
     disparity = candidates.argmin(axis=-1)
     cost = np.take_along_axis(candidates, disparity[..., None], axis=-1)[..., 0]
-    return FrameResult(disparity, cost, cost > threshold)
+    invalid = cost > threshold
+    if zero:
+        disparity = np.where(invalid, 0, disparity)
+        cost = np.where(invalid, 0, cost)
+    return FrameResult(disparity, cost, invalid)
 
 
 def check_frame(left, right, settings):
@@ -105,6 +112,8 @@
         raise ValueError(f"penalties P1 {settings['p1']} P2 {settings['p2']}")
     if not 0 <= settings["threshold"] <= 511:
         raise ValueError(f"threshold {settings['threshold']}")
+    if settings.get("zero", ZERO_RESET) not in (0, 1):
+        raise ValueError(f"zero {settings['zero']}")
     for name, image in (("left", left), ("right", right)):
         if image.min() < 0 or int(image.max()) >> DESCRIPTOR_BITS:
             raise ValueError(f"{name} descriptor wider than 48 bits")
@@ -127,5 +136,5 @@
                           settings["p1"], settings["p2"], above)
         above = {name: paths[name][-1] for name in CROSS_PATHS}
         sums = sum(paths[name] for name in PATHS)
-        results.append(select_winner(sums, settings["threshold"]))
+        results.append(select_winner(sums, settings["threshold"], settings.get("zero", ZERO_RESET)))
     return FrameResult(*(np.concatenate(part) for part in zip(*results)))
diff --git a/model/stream.py b/model/stream.py
--- a/model/stream.py
+++ b/model/stream.py
@@ -5,11 +5,12 @@
 import numpy as np
 
 from .sgm_model import (DESCRIPTOR_BITS, DISPARITIES, DISPARITIES_PER_TILE, P1_RESET, P2_RESET,
-                        ROWS_PER_BAND, THRESHOLD_RESET, TILES, WIDTH_RESET, compute_frame)
+                        ROWS_PER_BAND, THRESHOLD_RESET, TILES, WIDTH_RESET, ZERO_RESET, compute_frame)
 
 SLOTS = ROWS_PER_BAND
 SETTINGS_MARGIN_CYCLES = 400
-RESET_SETTINGS = {"p1": P1_RESET, "p2": P2_RESET, "threshold": THRESHOLD_RESET, "width": WIDTH_RESET}
+RESET_SETTINGS = {"p1": P1_RESET, "p2": P2_RESET, "threshold": THRESHOLD_RESET, "width": WIDTH_RESET,
+                  "zero": ZERO_RESET}
 
 PENALTY = 0x004
 THRESHOLD = 0x008
@@ -72,6 +73,7 @@
     right: np.ndarray | None = None
     idle: int | list[int] = 0
     truth: np.ndarray | None = field(default=None, repr=False)
+    zero: int = RESET_SETTINGS["zero"]
 
     def __post_init__(self):
         height = self.bands * ROWS_PER_BAND
@@ -97,7 +99,8 @@
 
     @property
     def settings(self):
-        return {"p1": self.p1, "p2": self.p2, "threshold": self.threshold, "width": self.width}
+        return {"p1": self.p1, "p2": self.p2, "threshold": self.threshold, "width": self.width,
+                "zero": self.zero}
 
     @property
     def idle_groups(self):
@@ -223,7 +226,7 @@
 def register_values(settings):
     return {
         PENALTY: settings["p1"] | settings["p2"] << 8,
-        THRESHOLD: settings["threshold"],
+        THRESHOLD: settings["threshold"] | settings.get("zero", ZERO_RESET) << 16,
         WIDTH: settings["width"],
     }
 
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -142,6 +142,22 @@
     assert compute_frame(left, right, dict(SETTINGS, threshold=cost - 1)).invalid[2, 100]
 
 
+def test_zero_clears_invalid_results():
+    sums = np.array([[[30, 40], [50, 20]]])
+    result = select_winner(sums, 25, zero=1)
+    assert result.invalid.tolist() == [[True, False]]
+    assert result.disparity.tolist() == [[0, 1]] and result.cost.tolist() == [[0, 20]]
+
+    left, right = random_frame(8, 128, seed=6)
+    plain = compute_frame(left, right, dict(SETTINGS, threshold=100))
+    zeroed = compute_frame(left, right, dict(SETTINGS, threshold=100, zero=1))
+    assert plain.invalid.any() and not plain.invalid.all()
+    assert np.array_equal(zeroed.invalid, plain.invalid)
+    for name in ("disparity", "cost"):
+        assert np.array_equal(getattr(zeroed, name), np.where(plain.invalid, 0, getattr(plain, name)))
+    assert stream.register_values(dict(SETTINGS, threshold=100, zero=1))[stream.THRESHOLD] == 0x1_0064
+
+
 @pytest.mark.parametrize("p1, p2", [(62, 63), (0, 1), (10, 40)])
 def test_normalization_bounds(p1, p2):
     left, right = random_frame(8, 256, seed=p1)
@@ -157,7 +173,7 @@
 
 def test_settings_out_of_range_are_rejected():
     left, right = random_frame(4, 128, seed=1)
-    for bad in ({"p1": 40, "p2": 40}, {"threshold": 512}, {"width": 256}):
+    for bad in ({"p1": 40, "p2": 40}, {"threshold": 512}, {"width": 256}, {"zero": 2}):
         with pytest.raises(ValueError):
             compute_frame(left, right, dict(SETTINGS, **bad))
     with pytest.raises(ValueError):
diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -169,6 +169,19 @@
                         the last
 reset_both      5,858   both resets at once in mid-frame, then a frame and an APB read
                         in the first accepted cycles, and a frame at new settings
+zero            22,045  eight frames at W = 128 and 200, six with Z = 1 and two with Z = 0
+                        that repeat two of them, on scenes and random descriptors, with T
+                        marking none, 18% to 59%, or all pixels but one invalid; then six
+                        frames back to back with Z changed at every frame but the last,
+                        each written during the frame before, where every overlap of two
+                        frames holds invalid pixels of both; last, 20 copies of one frame
+                        raced by a THRESHOLD write as in the race run (delays 24 to 43),
+                        where the three sets differ in T and two of every three changes
+                        also change Z
+threshold_z     6,037   reads of ``ID`` around a refused write to it, the reset value of
+                        Z, THRESHOLD writes with the other bits set and clear, a frame
+                        with Z written beside other bits, an APB reset that clears Z, and
+                        a frame at Z = 0 after it
 ==============  ======  ==================================================================
 
 Illegal streams
@@ -282,7 +295,7 @@
 ``apb_pready``, ``apb_pslverr``, ``apb_prdata``     no X or Z bit at every falling edge of
                                                     ``apb_clk`` from the fifth rising edge
 traffic                                             512 results, one frame start, four line
-                                                    starts; ``ID`` reads 0x5347_4D01
+                                                    starts; ``ID`` reads 0x5347_4D02
 watchdog                                            the run ends within 4,000 ``clk`` cycles
 ==================================================  ==========================================
 
diff --git a/tb/xcheck_tb.sv b/tb/xcheck_tb.sv
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -27,7 +27,7 @@
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_WIDTH = 12'h00C;
   localparam logic [11:0] ADDRESS_STATUS = 12'h010;
-  localparam logic [31:0] IDENTIFICATION = 32'h5347_4D01;
+  localparam logic [31:0] IDENTIFICATION = 32'h5347_4D02;
 
   logic clk = 1'b0;
   logic rst_n = 1'b0;
diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -24,8 +24,10 @@
 ``out_valid``            out    1      east      result present in this cycle
 ``out_frame_start``      out    1      east      ``in_frame_start`` of the pixel
 ``out_line_start``       out    1      east      ``in_line_start`` of the pixel
-``out_disparity``        out    7      east      winning disparity, 0 to 95
-``out_cost``             out    9      east      path sum of the winner, 0 to 444
+``out_disparity``        out    7      east      winning disparity, 0 to 95 (0 for an invalid
+                                                 pixel with Z = 1)
+``out_cost``             out    9      east      path sum of the winner, 0 to 444 (0 for an
+                                                 invalid pixel with Z = 1)
 ``out_invalid``          out    1      east      winning sum above the threshold
 ``apb_clk``              in     1      north     APB clock, asynchronous to ``clk``
 ``apb_rst_n``            in     1      north     APB reset, active low, asynchronous at the pin
@@ -64,9 +66,10 @@
 =======  =============  ======  ===============  ====================================================
 offset   name           access  reset            fields
 =======  =============  ======  ===============  ====================================================
-0x000    ``ID``         RO      0x5347_4D01      identification
+0x000    ``ID``         RO      0x5347_4D02      identification
 0x004    ``PENALTY``    RW      0x0000_280A      [5:0] P1, [13:8] P2
-0x008    ``THRESHOLD``  RW      0x0000_01FF      [8:0] T
+0x008    ``THRESHOLD``  RW      0x0000_01FF      [8:0] T; [16] Z: an invalid pixel is output with
+                                                 disparity 0 and cost 0
 0x00C    ``WIDTH``      RW      0x0000_0400      [10:0] W
 0x010    ``STATUS``     RO      0x0000_0001      [0] ``busy``: a settings transfer to the core is
                                                  pending or under way; [1] ``core_ready``: the core
diff --git a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -80,6 +80,12 @@
 (``out_cost``) and ``out_invalid``, which is 1 when the sum is greater than the
 threshold T (0 to 511). The reset value T = 511 never marks a pixel invalid.
 
+When the setting Z (invalid as zero) is 1, an invalid pixel is output with
+``out_disparity`` = 0 and ``out_cost`` = 0 in place of its winner and sum.
+``out_invalid`` is still 1, so such a pixel is told apart from a valid winner
+at disparity 0 with sum 0. Valid pixels are not affected, and with Z = 0 every
+pixel is output as described above.
+
 Settings
 ~~~~~~~~
 
@@ -89,6 +95,7 @@
 P1         0 to 62, P1 < P2       10       small-change penalty
 P2         1 to 63                40       large-change penalty
 T          0 to 511               511      invalid threshold on the winning sum
+Z          0 or 1                 0        invalid pixels output as 0
 W          128 to 1,024           1,024    row width in pixels
 =========  =====================  =======  ======================================
 
@@ -99,8 +106,8 @@
 frame and keeps the previous frame's set until then, because the last band of a
 frame and the first band of the next one share the stream for up to six pixel
 groups. The set travels with every pixel to the stages that use it (P1 and P2 to
-the tiles, T to the threshold stage, W to the band sequencer), so that a change
-never alters the pipeline's timing.
+the tiles, T to the threshold stage, Z to the output port registers, W to the
+band sequencer), so that a change never alters the pipeline's timing.
 
 A settings write that reaches the core in the same clock cycle as a frame start
 is not seen by that frame. The APB side of the transfer is described under
@@ -179,7 +186,8 @@
 11     top      threshold and invalid flag
 12     top      output pipeline towards the east edge
 13     top      output pipeline towards the east edge
-14     top      output port registers
+14     top      output port registers, disparity and cost cleared for an
+                invalid pixel with Z = 1
 =====  =======  ==========================================================
 
 The tile phase of a pixel is its top cycle minus 2: the tile sees the left
@@ -423,7 +431,8 @@
 The 16 local winners are reduced in two flat 4-way stages (cycles 9 and 10) by
 the lowest sum, ties to the lower tile, with tiles that report ``win_none``
 left out. The disparity is 6k plus the tile's index. The threshold stage
-(cycle 11) compares the sum with the pixel's T.
+(cycle 11) compares the sum with the pixel's T. The pixel's Z is carried
+beside the result from the threshold stage to the output stage.
 
 Stream register file
 ~~~~~~~~~~~~~~~~~~~~
@@ -493,7 +502,10 @@
 ~~~~~~~~~~~~
 
 The threshold stage's result travels towards the east edge in two pipeline
-stages and leaves through the output port registers (cycle 14).
+stages and leaves through the output port registers (cycle 14). Where the
+pixel's Z and its invalid flag are both 1, the disparity and cost are cleared
+at the inputs of these registers, so that the zeroing adds no register stage
+and the latency stays 14 cycles.
 
 Clocks, resets, modes and scan
 ------------------------------
@@ -646,3 +658,20 @@
 um apart for each rail, which stand for the camera chip's micro-bump array over
 the block. Every SRAM is charged 3 mW, the accessed figure, which bounds the 16
 accessed and 16 idle macros of any group.
+
+Release 1.2
+-----------
+
+Release 1.2 adds the setting Z (invalid as zero) to the top, as bit 16 of the
+THRESHOLD register, and changes the ID register to 0x5347_4D02. Z is taken and
+carried like T (sections Settings and Settings transfer). The APB register, the
+core's copy, the four slot copies of the band sequencer, the broadcast register
+and every stage of the pixel pipeline from cycle 3 to cycle 13 hold one more
+bit, and the output port registers clear the disparity and cost of an invalid
+pixel when the pixel's Z is 1. The tile, the ports, the latency of 14 cycles, the other registers and the
+timing targets are those of release 1.1. With Z = 0 the engine is release
+1.1's, cycle for cycle.
+
+The change is made as an ECO on the release 1.1 database. The release's RTL,
+model, testbench and cases are kept unchanged, and the change to them is a
+patch in the eco folder that the build applies to a copy.
--- a/designs/sgm_top.json
+++ b/designs/sgm_top.json
@@ -69,7 +69,9 @@
       "+test=race",
       "+test=reset_core",
       "+test=reset_apb",
-      "+test=reset_both"
+      "+test=reset_both",
+      "+test=zero",
+      "+test=threshold_z"
     ]
   },
   "spec": "doc/specification.rst",
