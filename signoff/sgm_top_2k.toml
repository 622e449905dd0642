# the derivative for rows of up to 2,048 pixels: the 1.4 GHz tiles of sgm_top and a
# register file of 64 SRAMs, in an outline of its own
include = ["signoff/sgm_top_2k.limits.toml", "signoff/sgm_top_2k.bumps.toml"]
design = "designs/sgm_top_2k.json"
patience = 4

# the outline goal (616.464 x 532.440 um, fixed at the derivative's RTL freeze)
# comes from the locked limits included above

[files]
synth = "build/sgm_top_2k/synth/synth.v"
def = "build/sgm_top_2k/final/sgm_top_2k.def"
gds = "build/sgm_top_2k/final/sgm_top_2k.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgm_top_2k.sdc"]
vars = { CORE_PERIOD_PS = "714" }

[[mode]]
name = "shift"
sdc = ["constraints/sgm_top_2k.sdc"]
vars = { CORE_PERIOD_PS = "714" }

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "sgm_tile"
# the 1.4 GHz tile as released, whose sign-off run the levels check reads
report = "build/signoff/sgm_tile/report.json"
lef = "build/sgm_tile/views/sgm_tile.lef"
gds = "build/sgm_tile/final/sgm_tile.gds"
lib = { slow = "build/sgm_tile/views/sgm_tile_ss.lib", typical = "build/sgm_tile/views/sgm_tile_tt.lib", fast = "build/sgm_tile/views/sgm_tile_ff.lib" }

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

# design review r1, read one column ahead
[[fault]]
patch = "tests/faults/read_one_column_ahead.patch"
fails = "bench:run/cases=cases_2k,test=workload"

# design review r1, band start not held
[[fault]]
patch = "tests/faults/band_start_not_held.patch"
fails = "bench:run/cases=cases_2k,test=idle"

# design review r7, settings sampled per slot
[[fault]]
patch = "tests/faults/settings_sampled_per_slot.patch"
fails = "bench:run/cases=cases_2k,test=race"

# normalized by another path's minimum
[[fault]]
patch = "tests/faults/minimum_of_other_path.patch"
fails = "bench:run/cases=cases_2k,test=workload"

# derivative: the tiles' column wraps at 1,024 instead of holding at 1,023
[[fault]]
patch = "tests/faults/tile_column_wraps.patch"
fails = "bench:run/cases=cases_2k,test=wide"

# derivative: banks 4 to 7 alias banks 0 to 3
[[fault]]
patch = "tests/faults/upper_banks_alias.patch"
fails = "bench:run/cases=cases_2k,test=wide"
