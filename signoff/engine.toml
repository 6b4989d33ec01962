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

# reserved bits of the two input links, which the interface says are ignored
[[allow]]
what = "unread_input"
names = ["hdr_data[108]", "hdr_data[109]", "hdr_data[110]", "hdr_data[111]", "hdr_data[112]", "hdr_data[113]", "hdr_data[114]", "hdr_data[115]", "hdr_data[116]", "hdr_data[117]", "hdr_data[118]", "hdr_data[119]", "hdr_data[120]", "hdr_data[121]", "hdr_data[122]", "hdr_data[123]", "hdr_data[124]", "hdr_data[125]", "hdr_data[126]", "hdr_data[127]"]
reason = "hdr_data bits 127:108 are reserved and ignored by the interface"

[[allow]]
what = "unread_input"
names = ["host_data[80]", "host_data[81]", "host_data[82]", "host_data[83]", "host_data[84]", "host_data[85]", "host_data[86]", "host_data[87]", "host_data[88]", "host_data[89]", "host_data[90]", "host_data[91]", "host_data[92]", "host_data[93]", "host_data[94]", "host_data[95]", "host_data[96]", "host_data[97]", "host_data[98]", "host_data[99]", "host_data[100]", "host_data[101]", "host_data[102]", "host_data[103]", "host_data[104]", "host_data[105]", "host_data[106]", "host_data[107]", "host_data[108]", "host_data[109]", "host_data[110]", "host_data[111]", "host_data[112]", "host_data[113]", "host_data[114]", "host_data[115]", "host_data[116]", "host_data[117]", "host_data[118]", "host_data[119]", "host_data[120]", "host_data[121]", "host_data[122]", "host_data[123]", "host_data[124]", "host_data[125]", "host_data[126]", "host_data[127]"]
reason = "host_data bits 127:80 are reserved and ignored by the interface"
