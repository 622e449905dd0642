# the top of the 1.5 GHz grade after the change of release 1.2, made by metal alone on the
# grade's routed base top (the RTL, model and bench as eco/ patches them)
include = ["signoff/sgm_top_1500_eco.limits.toml", "signoff/sgm_top_1500.bumps.toml"]
design = "designs/sgm_top_1500_eco.json"
patience = 4

[files]
synth = "build/grade_1500/sgm_top_eco/synth/synth.v"
def = "build/grade_1500/sgm_top_eco/final/sgm_top.def"
gds = "build/grade_1500/sgm_top_eco/final/sgm_top.gds"

# The change is made on the routed base top by metal alone: every cell of the
# base stays where it is with its size (spares, fill and taps too), the ports,
# pins, outline and clock tree stay, and only nets change.
[frozen]
start = "build/grade_1500/sgm_top/final/sgm_top.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change on the spare cells of the released base layers"
# The spare flip-flops that the change uses take the names of the registers
# that they hold, so that the equivalence proof pairs them; their cells,
# places and clock pins stay as in the base.
except = ["spare_*_flop_*", "u_apb.zero$_SDFF_PP0_", "u_settings.zero$_SDFF_PP0_", "u_sequencer.g_settings*.zero_q$_SDFF_PP0_", "u_sequencer.zero$_SDFF_PP0_", "u_winner.zero_line*", "u_winner.threshold_zero$_SDFF_PP0_", "u_winner.zero_output_line*"]

[[mode]]
name = "func"
sdc = ["constraints/sgm_top.sdc"]
vars = { CORE_PERIOD_PS = "666" }

[[mode]]
name = "shift"
sdc = ["constraints/sgm_top.sdc"]
vars = { CORE_PERIOD_PS = "666" }

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "sgm_tile"
# the grade's own tile, whose sign-off run the levels check reads
report = "build/signoff/sgm_tile_1500/report.json"
lef = "build/grade_1500/sgm_tile/views/sgm_tile.lef"
gds = "build/grade_1500/sgm_tile/final/sgm_tile.gds"
lib = { slow = "build/grade_1500/sgm_tile/views/sgm_tile_ss.lib", typical = "build/grade_1500/sgm_tile/views/sgm_tile_tt.lib", fast = "build/grade_1500/sgm_tile/views/sgm_tile_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
reason = "both resets are asynchronous at the pin and pass a two-flop synchronizer into their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_settings.acknowledge", "u_settings.ready"]
reason = "the settings handshake and the core's ready flag each pass a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.p1", "u_apb.p2", "u_apb.width", "u_apb.threshold", "u_apb.zero"]
reason = "the APB copies of the settings, Z of THRESHOLD among them, stay stable while request is high, and the core loads them only on its synchronized request"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field reaches bits 14, 15 or 17 and above (bit 16 is Z of THRESHOLD), so those write data bits are reserved and ignored"

# The stitched chains drive each tile's scan_in from a top flip-flop, where the
# RTL ties it low. The tile's own run proves that its outputs ignore scan_in
# while scan_en is low, so the pin is held low here as in the RTL.
[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement, through the top's flops and each tile's scan_in"

# shift mode keeps the functional port budgets at its 10 ns clocks
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "apb_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# a change that resizes a cell of the base is not metal-only
[[fault]]
patch = "tests/faults/eco_resized_cell.patch"
build = "make GRADE=1500 -o eco-source -o build/grade_1500/sgm_top_eco/patch/patch.txt -o build/grade_1500/sgm_top/final/final.odb eco-final"
needs = ["build/grade_1500/sgm_top/final/final.odb", "build/grade_1500/sgm_top/final/sgm_top.spef", "build/grade_1500/sgm_top/final/sgm_top.v", "build/grade_1500/sgm_top/synth/synth.v", "build/grade_1500/sgm_tile/views/sgm_tile_ss.lib", "build/grade_1500/sgm_tile/views/sgm_tile_ff.lib"]
fails = "frozen"
