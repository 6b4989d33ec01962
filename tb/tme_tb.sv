module tme_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tme_pkg::*;
  import tme_bench_pkg::*;

  tme_sense_if sense ();

  logic                          rst_n;
  logic                          hdr_valid;
  logic [127:0]                  hdr_data;
  logic                          host_valid;
  logic [127:0]                  host_data;
  logic                          cpl_ready;
  logic                          apb_rst_n;
  logic                          apb_psel;
  logic                          apb_penable;
  logic                          apb_pwrite;
  logic [11:0]                   apb_paddr;
  logic [31:0]                   apb_pwdata;
  logic                          scan_en;
  logic                          test_mode;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in;

  match_engine dut (
    .clk         (sense.clk),
    .rst_n       (rst_n),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (sense.hdr_ready),
    .hdr_data    (hdr_data),
    .host_valid  (host_valid),
    .host_ready  (sense.host_ready),
    .host_data   (host_data),
    .cpl_valid   (sense.cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (sense.cpl_data),
    .apb_clk     (sense.apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (sense.apb_prdata),
    .apb_pready  (sense.apb_pready),
    .apb_pslverr (sense.apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (sense.scan_out)
  );

`ifdef TME_BENCH_PROBES
  // internal strobes and stalls for the bench's statistics; sign-off builds leave them out, because
  // its bench may not reach inside the engine
`define TME_LANE_PROBE(n) \
  assign sense.lane_slots[n] = dut.u_lane``n.u_order.slot_count; \
  assign sense.lane_head_state[n] = dut.u_lane``n.u_order.head_state; \
  assign sense.lane_head_kind[n] = dut.u_lane``n.u_order.head_kind; \
  assign sense.lane_act_valid[n] = dut.u_lane``n.u_order.act_valid; \
  assign sense.lane_commit_fire[n] = dut.u_lane``n.u_order.commit_fire; \
  assign sense.lane_contexts[n] = {dut.u_lane``n.g_list[0].u_list.context_state[1] != 2'd0, \
                                   dut.u_lane``n.g_list[0].u_list.context_state[0] != 2'd0}; \
  assign sense.lane_start_wait[n] = dut.u_lane``n.start_valid[0] && !dut.u_lane``n.start_ready[0]; \
  assign sense.lane_compare[n] = dut.u_lane``n.g_list[0].u_list.compare_valid; \
  assign sense.lane_walk_end[n] = dut.u_lane``n.g_list[0].u_list.end_valid; \
  assign sense.lane_compare_context[n] = dut.u_lane``n.g_list[0].u_list.compare_context; \
  assign sense.lane_start[n] = dut.u_lane``n.start_valid[0] && dut.u_lane``n.start_ready[0]; \
  assign sense.lane_start_from_head[n] = dut.u_lane``n.start_from_head[0]; \
  assign sense.lane_move[n] = dut.u_lane``n.move_valid[0]; \
  assign sense.lane_unlink[n] = dut.u_lane``n.unlink_valid[0]; \
  assign sense.lane_held_room[n] = dut.u_lane``n.held_room; \
  assign sense.lane_start_slot[n] = dut.u_lane``n.start_slot[0]; \
  assign sense.lane_walk_slot[n] = dut.u_lane``n.g_list[0].u_list.compare_slot_number; \
  assign sense.lane_walk_kind[n] = dut.u_lane``n.u_order.slot_kind[dut.u_lane``n.g_list[0].u_list.compare_slot_number]; \
  assign sense.lane_walk_payload[n] = dut.u_lane``n.u_order.slot_extra[dut.u_lane``n.g_list[0].u_list.compare_slot_number][23:0]; \
  assign sense.lane_walk_empty[n] = dut.u_lane``n.g_list[0].u_list.compare_live == '0; \
  assign sense.lane_slot_valid[n] = dut.u_lane``n.u_order.slot_valid; \
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot_probe``n \
    assign sense.lane_slot_states[n][3*slot +: 3] = dut.u_lane``n.u_order.slot_state[slot]; \
    assign sense.lane_slot_kinds[n][2*slot +: 2] = dut.u_lane``n.u_order.slot_kind[slot]; \
    assign sense.lane_slot_stamps[n][slot] = dut.u_lane``n.u_order.slot_extra[slot][55:24]; \
  end \
  assign sense.lane_slot_settled[n] = dut.u_lane``n.u_order.settled; \
  assign sense.lane_redo[n] = dut.u_lane``n.u_order.commit_redo; \
  assign sense.lane_plan_slot[n] = dut.u_lane``n.u_order.plan_slot; \
  assign sense.lane_claim_consume[n] = dut.u_lane``n.claim_consume_valid[0]; \
  assign sense.lane_commit_header[n] = dut.u_lane``n.u_order.commit_fire && dut.u_lane``n.u_order.slot_kind[dut.u_lane``n.u_order.head_slot] == 2'd0; \
  assign sense.lane_commit_payload[n] = dut.u_lane``n.u_order.head_extra[23:0]; \
  assign sense.list_macro_enable[4*n +: 4] = {dut.u_lane``n.u_unexpected_hi.u_macro.ce_in, dut.u_lane``n.u_unexpected_lo.u_macro.ce_in, \
                                              dut.u_lane``n.u_posted_hi.u_macro.ce_in, dut.u_lane``n.u_posted_lo.u_macro.ce_in};

  assign sense.probes = 1'b1;
  assign sense.dispatch_count = dut.u_dispatch_buffer.count;
  assign sense.head_header_valid = dut.head_header_valid;
  assign sense.head_header_lane = dut.head_header_lane;
  assign sense.header_issue = dut.header_issue;
  assign sense.head_host_valid = dut.head_host_valid;
  assign sense.host_done = dut.host_done;
  assign sense.host_load = dut.spine_load & ~dut.spine_take_header;
  assign sense.spine_free = dut.spine_free;
  assign sense.spine_header = dut.lane_hdr_valid;
  assign sense.lane_ready = dut.lane_hdr_ready;
  assign sense.match_valid = dut.lane_match_valid;
  assign sense.match_ready = dut.lane_match_ready;
  assign sense.claim_up_valid = dut.lane_claim_up_valid;
  assign sense.claim_up_ready = dut.lane_claim_up_ready;
  assign sense.descriptor_enable = {dut.u_descriptor_store.u_desc3.u_macro.ce_in, dut.u_descriptor_store.u_desc2.u_macro.ce_in,
                                    dut.u_descriptor_store.u_desc1.u_macro.ce_in, dut.u_descriptor_store.u_desc0.u_macro.ce_in};
  assign sense.claims_read = dut.u_claims_unit.u_claims.u_macro.ren_in;
  assign sense.claims_write = dut.u_claims_unit.u_claims.u_macro.wen_in;
  `TME_LANE_PROBE(0)
  `TME_LANE_PROBE(1)
  `TME_LANE_PROBE(2)
  `TME_LANE_PROBE(3)
`undef TME_LANE_PROBE

  for (genvar lane = 0; lane < 4; lane++) begin : g_record_probe
    assign sense.record_count[lane] = dut.u_claims_unit.u_record.count[lane];
  end

  // decision rule of the claims protocol, from the links, the lanes' pins and commit queues, and the
  // claims unit and its header record
  tme_claim_order claim_order (
    .clk                 (sense.clk),
    .lane_reset_n        (dut.lane_reset_n),
    .hdr_valid           (hdr_valid),
    .hdr_ready           (sense.hdr_ready),
    .hdr_data            (hdr_data),
    .host_valid          (host_valid),
    .host_ready          (sense.host_ready),
    .host_data           (host_data),
    .lane_hdr_valid      (dut.lane_hdr_valid),
    .lane_hdr_ready      (dut.lane_hdr_ready),
    .lane_hdr_data       (dut.lane_hdr_data),
    .claim_up_valid      (dut.lane_claim_up_valid),
    .claim_up_ready      (dut.lane_claim_up_ready),
    .claim_up_data       (dut.lane_claim_up_data),
    .claim_down_valid    (dut.lane_claim_down_valid),
    .claim_down_ready    (dut.lane_claim_down_ready),
    .claim_down_data     (dut.lane_claim_down_data),
    .claim_oldest_valid  (dut.lane_oldest_valid),
    .claim_oldest_stamp  (dut.lane_oldest_stamp),
    .slot_valid          (sense.lane_slot_valid),
    .slot_kinds          (sense.lane_slot_kinds),
    .slot_states         (sense.lane_slot_states),
    .slot_stamps         (sense.lane_slot_stamps),
    .slot_settled        (sense.lane_slot_settled),
    .decision            (dut.u_claims_unit.decision),
    .decision_claim      (dut.u_claims_unit.decision_claim),
    .decision_has_winner (dut.u_claims_unit.decision_has_winner),
    .decision_winner     (dut.u_claims_unit.decision_winner),
    .decision_outcome    (dut.u_claims_unit.decision_outcome),
    .cancel_result_valid (dut.claims_result_valid),
    .cancel_result_ready (dut.claims_result_ready),
    .record_append       (dut.spine_take_header),
    .record_header       (dut.lane_header),
    .record_taken        (dut.header_event),
    .record_count        (sense.record_count),
    .record_valid        (dut.u_claims_unit.u_record.entry_valid),
    .candidate_insert    (dut.u_claims_unit.candidate_insert),
    .candidate_stamp     (dut.u_claims_unit.message_stamp),
    .candidate_older     (dut.u_claims_unit.record_older)
  );

  // the lanes' readies from a memory test until the lane's next reset, at the lanes' pins
  tme_lane_bist_check lane_bist_check (
    .clk             (sense.clk),
    .lane_reset_n    (dut.lane_reset_n),
    .lane_bist_start (dut.lane_bist_start),
    .lane_hdr_ready  (dut.lane_hdr_ready),
    .lane_op_ready   (dut.lane_op_ready)
  );

  // each failure of the checks counts as one of the bench's, and their totals go out before the verdict
  initial begin
    bit reported;
    reported = 1'b0;
    forever begin
      @(negedge sense.clk);
      while (claim_order.messages.size() > 0) begin
        bench.fail(claim_order.messages.pop_front());
      end
      while (lane_bist_check.messages.size() > 0) begin
        bench.fail(lane_bist_check.messages.pop_front());
      end
      if (!reported && bench.case_name == "end of run") begin
        claim_order.report();
        lane_bist_check.report();
        reported = 1'b1;
      end
    end
  end
`else
  assign sense.probes = 1'b0;

  initial begin
    $display("claim order check not built (TME_BENCH_PROBES)");
  end
`endif

  real period_ns;
  int  clk_high_ps;
  int  clk_low_ps;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    sense.clk = 1'b0;
    forever begin
      #(clk_low_ps / 1000.0);
      sense.clk = 1'b1;
      #(clk_high_ps / 1000.0);
      sense.clk = 1'b0;
    end
  end

  // apb_clk starts out of phase and drifts against clk
  initial begin
    sense.apb_clk = 1'b0;
    #3.7;
    forever begin
      #5.0;
      sense.apb_clk = ~sense.apb_clk;
    end
  end

`ifdef TME_EXTRA_CASES
  tme_extra_cases_pkg::tme_extra_cases bench;
`else
  tme_bench bench;
`endif

  // the bench's values reach the ports from here; writes through a virtual interface were seen to leave
  // combinational logic behind them stale in one simulator
  initial begin
    bench = new(sense);
    fork
`ifdef TME_EXTRA_CASES
      bench.extra_main();
`else
      bench.main();
`endif
    join_none
    forever begin
      @(bench.drive_update);
      rst_n = bench.rst_n_value;
      hdr_valid = bench.hdr_valid_value;
      hdr_data = bench.hdr_data_value;
      host_valid = bench.host_valid_value;
      host_data = bench.host_data_value;
      cpl_ready = bench.cpl_ready_value;
      apb_rst_n = bench.apb_rst_n_value;
      apb_psel = bench.apb_psel_value;
      apb_penable = bench.apb_penable_value;
      apb_pwrite = bench.apb_pwrite_value;
      apb_paddr = bench.apb_paddr_value;
      apb_pwdata = bench.apb_pwdata_value;
      scan_en = bench.scan_en_value;
      test_mode = bench.test_mode_value;
      scan_in = bench.scan_in_value;
    end
  end

endmodule
