include = ["signoff/engine.limits.toml", "signoff/engine_bumps.toml"]
design = "designs/engine.json"

[files]
synth = "build/engine_flow/synth/match_engine.v"
def = "build/engine_flow/final/6_final.def"
gds = "build/engine_flow/final/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "match_lane"
lef = "build/lane/views/match_lane.lef"
gds = "build/lane/final/6_final.gds"
lib = { slow = "build/lane/views/match_lane_slow.lib", typical = "build/lane/views/match_lane_typical.lib", fast = "build/lane/views/match_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/engine_mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# scan ports carry no function outside shift; they keep the shift mode's share of the period
[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
