--timescale 1ns/1ps
rtl/common/tme_pkg.sv
rtl/common/clock_gate.sv
rtl/common/mbist_march.sv
rtl/common/regfile_64x64.sv
rtl/common/reset_sync.sv
rtl/common/sram_256x128.sv
rtl/common/sram_64x256.sv
rtl/common/sync_cell.sv
rtl/models/fakeram7_64x256.sv
rtl/models/fakeram_256x128.sv
rtl/models/fakeregfile_64x64.sv
rtl/lane/lane_pkg.sv
rtl/lane/lane_claims.sv
rtl/lane/lane_fifo.sv
rtl/lane/lane_list.sv
rtl/lane/lane_order.sv
rtl/lane/match_lane.sv
rtl/engine/apb_core_port.sv
rtl/engine/apb_regs.sv
rtl/engine/claim_cancel.sv
rtl/engine/claims_unit.sv
rtl/engine/completion_unit.sv
rtl/engine/descriptor_store.sv
rtl/engine/dispatch_buffer.sv
rtl/engine/engine_bist.sv
rtl/engine/engine_reset.sv
rtl/engine/header_dispatch.sv
rtl/engine/host_dispatch.sv
rtl/engine/lane_counters.sv
rtl/engine/lane_spine.sv
rtl/engine/match_engine.sv
rtl/engine/oldest_header.sv
rtl/engine/header_record.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/tme_ref_model.sv
tb/tme_sense_if.sv
tb/tme_claim_order.sv
tb/tme_lane_bist_check.sv
tb/tme_bench.sv
tb/tme_extra_cases.sv
tb/tme_tb.sv
