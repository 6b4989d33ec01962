include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth/match_lane.v"
def = "build/lane/final/6_final.def"
gds = "build/lane/final/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# the engine's macros, met only by the bench, which tests the lane where it stands
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lane_mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# lane port budgets, derived from the engine floorplan in the timing constraints reference
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the lane's clock gates take scan_en as their test enable and its reset comes
# synchronized from the top, so nothing inside the lane reads test_mode
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is part of the lane's test interface, and no lane logic needs it"

# each list macro is counted at the specification's 3.0 mW: its Liberty power in
# the power-virus run is 2.56 to 2.57 mW (whole run on lane-008)
[power]
macro_mw.fakeram7_64x256 = 0.44
