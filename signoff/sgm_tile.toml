include = "signoff/sgm_tile.limits.toml"
design = "designs/sgm_tile.json"

[files]
synth = "build/sgm_tile/synth/synth.v"
def = "build/sgm_tile/final/sgm_tile.def"
gds = "build/sgm_tile/final/sgm_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgm_tile.sdc"]
vars = { CORE_PERIOD_PS = "714" }

[[mode]]
name = "shift"
sdc = ["constraints/sgm_tile.sdc"]
vars = { CORE_PERIOD_PS = "714" }

# the testbench runs the whole top, whose register file uses the kit's SRAM
[[macro]]
name = "fakeram7_256x256"

[[crossing]]
scheme = "static"
from = ["tile_index"]
reason = "the top ties each tile's number to a constant, which settles before the clock starts"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# port budgets of the loop budget, as the tile's SDC sets them
[[timing.port]]
name = "right_in*"
modes = ["func"]
input_ns = [-0.06, 0.363]

[[timing.port]]
name = "west_in*"
modes = ["func"]
input_ns = [-0.06, 0.363]

[[timing.port]]
name = "east_in*"
modes = ["func"]
input_ns = [-0.06, 0.363]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.357]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.357]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0267, 0.598]
output_ns = [0.0, 0.583]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "right_in*"
modes = ["shift"]
input_ns = [-0.06, 9.649]

[[timing.port]]
name = "west_in*"
modes = ["shift"]
input_ns = [-0.06, 9.649]

[[timing.port]]
name = "east_in*"
modes = ["shift"]
input_ns = [-0.06, 9.649]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0267, 9.884]
output_ns = [0.0, 9.869]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# design review r2, p1 not carried with the pixel
[[fault]]
patch = "tests/faults/penalty_not_carried.patch"
fails = "bench:run/test=frames"

# winner ties to the higher disparity
[[fault]]
patch = "tests/faults/tie_to_higher_disparity.patch"
fails = "bench:run/test=penalties"

# border candidate not excluded
[[fault]]
patch = "tests/faults/border_candidate_kept.patch"
fails = "bench:run/test=penalties"
