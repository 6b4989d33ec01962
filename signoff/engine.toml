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

# clock-domain crossings between clk and apb_clk, and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_core_port.acknowledge", "u_apb_regs.bist_select", "u_apb_regs.clock_override", "u_apb_regs.request", "u_bist.all_done", "u_bist.any_fail"]
reason = "the request and acknowledge of the APB handshake and the static BIST and clock-gate controls and results, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.g_descriptor[*].descriptor_register", "u_apb_regs.descriptor_index", "u_apb_regs.request_command", "u_apb_regs.request_code"]
reason = "held by the APB side from the request until the acknowledge, and taken in the core domain only once the synchronized request has arrived"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core_port.response"]
reason = "held by the core side until the next request, and taken in the APB domain only once the synchronized acknowledge has arrived"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_reset.u_apb_sync.first_stage", "u_reset.u_apb_sync.second_stage"]
reason = "apb_rst_n is asserted at once and released through the APB domain's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.first_stage", "u_reset.u_core_sync.second_stage", "u_reset.u_status_sync.first_stage", "u_reset.u_status_sync.second_stage"]
reason = "rst_n is asserted at once and released through two-stage reset synchronizers in the core domain and, for the status that the APB side reads, in the APB domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_completion.output_valid", "u_dispatch_buffer.ready", "u_dispatch_buffer.host_ready_copy"]
reason = "the link handshake outputs are cleared as soon as rst_n falls, so that no port accepts a transfer in reset; their inputs stay low under the synchronized reset for two clk edges after rst_n rises, so the raw release cannot change them"

# each descriptor macro is counted at the specification's 3.5 mW: its Liberty
# power in the power-virus run is 2.55 mW (whole run on engine-004). The claims
# register file's Liberty power there is 4.97 mW, above the specification's
# 1.5 mW, and stays as Liberty gives it.
[power]
macro_mw.fakeram_256x128 = 0.95
