module match_engine
  import tme_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          hdr_valid,
  output logic                          hdr_ready,
  input  logic [127:0]                  hdr_data,

  input  logic                          host_valid,
  output logic                          host_ready,
  input  logic [127:0]                  host_data,

  output logic                          cpl_valid,
  input  logic                          cpl_ready,
  output logic [159:0]                  cpl_data,

  input  logic                          apb_clk,
  input  logic                          apb_rst_n,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out
);

  // resets and modes
  logic                              core_reset_n;
  logic [3:0]                        lane_reset_n;
  logic                              apb_reset_n;
  logic                              apb_core_running;
  logic                              clock_override;
  logic                              bist_mode;

  // dispatch
  logic                              head_header_valid;
  logic [107:0]                      head_header;
  logic [1:0]                        head_header_lane;
  logic                              head_host_valid;
  logic [79:0]                       head_host;
  logic [1:0]                        head_host_lane;
  logic                              header_issue;
  logic                              host_done;
  logic                              header_valid;
  logic [1:0]                        header_lane;
  logic [LANE_HDR_WIDTH-1:0]         lane_header;
  logic                              position_valid;
  logic [31:0]                       position_stamp;
  logic [3:0]                        spine_free;
  logic [3:0]                        spine_load;
  logic [3:0]                        spine_room;
  logic [3:0]                        spine_op_load;
  logic [3:0]                        spine_take_header;
  logic [LANE_OP_WIDTH-1:0]          lane_op;
  logic [3:0]                        header_event;
  logic                              record_room;
  logic [3:0]                        dispatch_oldest_valid;
  logic [3:0][31:0]                  dispatch_oldest_stamp;
  logic                              dispatch_result_valid;
  logic                              dispatch_result_ready;
  logic [65:0]                       dispatch_result_data;

  // claims
  logic                              claim_settled;
  logic                              claim_available;
  logic [5:0]                        claim_next;
  logic                              search_slot_available;
  logic                              cancel_busy;
  logic                              alloc_valid;
  logic [5:0]                        alloc_claim;
  logic [9:0]                        alloc_index;
  logic [31:0]                       alloc_tag;
  logic                              cancel_valid;
  logic [9:0]                        cancel_index;
  logic                              cancel_position_valid;
  logic [31:0]                       cancel_position;
  logic [3:0]                        credit_return_ack;
  logic                              claims_result_valid;
  logic                              claims_result_ready;
  logic [65:0]                       claims_result_data;

  // completions and descriptors
  logic [3:0]                        matched_event;
  logic [3:0]                        credit_return_match;
  logic                              completion_read;
  logic [9:0]                        completion_index;
  logic [3:0][69:0]                  completion_descriptor;
  logic [3:0][127:0]                 descriptor_read_data;
  logic                              register_access;
  logic                              register_write;
  logic [9:0]                        register_index;
  logic [127:0]                      register_write_data;

  // register interface
  logic                              apb_clock_override;
  logic                              apb_bist_select;
  logic [9:0]                        apb_descriptor_index;
  logic [127:0]                      apb_descriptor_data;
  logic                              apb_request;
  logic [3:0]                        apb_request_code;
  logic [1:0]                        apb_request_command;
  logic                              core_acknowledge;
  logic [127:0]                      core_response;
  logic [2:0]                        counter_select;
  logic [31:0]                       counter_value;

  // bist
  logic                              bist_start;
  logic                              bist_descriptor_enable;
  logic                              bist_descriptor_write;
  logic [7:0]                        bist_descriptor_address;
  logic [127:0]                      bist_descriptor_write_data;
  logic                              bist_claims_enable;
  logic                              bist_claims_write;
  logic [5:0]                        bist_claims_address;
  logic [63:0]                       bist_claims_write_data;
  logic [63:0]                       bist_claims_read_data;
  logic [4:0]                        bist_done_vector;
  logic [20:0]                       bist_fail_vector;
  logic                              bist_all_done;
  logic                              bist_any_fail;

  // lanes
  logic [3:0]                        lane_hdr_valid;
  logic [3:0]                        lane_hdr_ready;
  logic [3:0][LANE_HDR_WIDTH-1:0]    lane_hdr_data;
  logic [3:0]                        lane_op_valid;
  logic [3:0]                        lane_op_ready;
  logic [3:0][LANE_OP_WIDTH-1:0]     lane_op_data;
  logic [3:0]                        lane_match_valid;
  logic [3:0]                        lane_match_ready;
  logic [3:0][LANE_MATCH_WIDTH-1:0]  lane_match_data;
  logic [3:0]                        lane_claim_up_valid;
  logic [3:0]                        lane_claim_up_ready;
  logic [3:0][CLAIM_UP_WIDTH-1:0]    lane_claim_up_data;
  logic [3:0]                        lane_claim_down_valid;
  logic [3:0]                        lane_claim_down_ready;
  logic [3:0][CLAIM_DOWN_WIDTH-1:0]  lane_claim_down_data;
  logic [3:0]                        lane_oldest_valid;
  logic [3:0][31:0]                  lane_oldest_stamp;
  logic [3:0]                        lane_bist_start;
  logic [3:0]                        lane_bist_done;
  logic [3:0][3:0]                   lane_bist_fail;

  engine_reset u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .test_mode        (test_mode),
    .bist_mode        (bist_mode),
    .core_reset_n     (core_reset_n),
    .lane_reset_n     (lane_reset_n),
    .apb_reset_n      (apb_reset_n),
    .apb_core_running (apb_core_running)
  );

  // header and host links
  dispatch_buffer u_dispatch_buffer (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .lanes_ready       (lane_hdr_ready & lane_op_ready),
    .bist_mode         (bist_mode),
    .link_reset_n      (rst_n),
    .clock_override    (clock_override),
    .scan_en           (scan_en),
    .hdr_valid         (hdr_valid),
    .hdr_ready         (hdr_ready),
    .hdr_data          (hdr_data[107:0]),
    .host_valid        (host_valid),
    .host_ready        (host_ready),
    .host_data         (host_data[79:0]),
    .head_header_valid (head_header_valid),
    .head_header       (head_header),
    .head_header_lane  (head_header_lane),
    .head_host_valid   (head_host_valid),
    .head_host         (head_host),
    .head_host_lane    (head_host_lane),
    .header_done       (header_issue),
    .host_done         (host_done)
  );

  header_dispatch u_header_dispatch (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .head_valid     (head_header_valid),
    .head_header    (head_header),
    .head_lane      (head_header_lane),
    .issue          (header_issue),
    .header_valid   (header_valid),
    .header_lane    (header_lane),
    .lane_header    (lane_header),
    .position_valid (position_valid),
    .position_stamp (position_stamp)
  );

  host_dispatch u_host_dispatch (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .head_valid            (head_host_valid),
    .head_host             (head_host),
    .head_lane             (head_host_lane),
    .host_done             (host_done),
    .header_valid          (header_valid),
    .header_lane           (header_lane),
    .header_issue          (header_issue),
    .position_valid        (position_valid),
    .position_stamp        (position_stamp),
    .spine_free            (spine_free),
    .spine_room            (spine_room),
    .spine_load            (spine_load),
    .spine_op_load         (spine_op_load),
    .spine_take_header     (spine_take_header),
    .lane_op               (lane_op),
    .credit_return_match   (credit_return_match),
    .credit_return_ack     (credit_return_ack),
    .claim_settled         (claim_settled),
    .claim_available       (claim_available),
    .claim_next            (claim_next),
    .search_slot_available (search_slot_available),
    .cancel_busy           (cancel_busy),
    .record_room           (record_room),
    .alloc_valid           (alloc_valid),
    .alloc_claim           (alloc_claim),
    .alloc_index           (alloc_index),
    .alloc_tag             (alloc_tag),
    .cancel_valid          (cancel_valid),
    .cancel_index          (cancel_index),
    .cancel_position_valid (cancel_position_valid),
    .cancel_position       (cancel_position),
    .result_valid          (dispatch_result_valid),
    .result_ready          (dispatch_result_ready),
    .result_data           (dispatch_result_data)
  );

  // spine registers towards the lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_spine
    lane_spine u_spine (
      .clk            (clk),
      .rst_n          (core_reset_n),
      .clock_override (clock_override),
      .scan_en        (scan_en),
      .op_load        (spine_op_load[lane]),
      .header_load    (spine_take_header[lane]),
      .lane_header    (lane_header),
      .lane_op        (lane_op),
      .free           (spine_free[lane]),
      .room           (spine_room[lane]),
      .lane_hdr_valid (lane_hdr_valid[lane]),
      .lane_hdr_ready (lane_hdr_ready[lane]),
      .lane_hdr_data  (lane_hdr_data[lane]),
      .lane_op_valid  (lane_op_valid[lane]),
      .lane_op_ready  (lane_op_ready[lane]),
      .lane_op_data   (lane_op_data[lane]),
      .header_sent    (header_event[lane]),
      .oldest_valid   (dispatch_oldest_valid[lane]),
      .oldest_stamp   (dispatch_oldest_stamp[lane])
    );
  end

  claims_unit u_claims_unit (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .clock_override        (clock_override),
    .scan_en               (scan_en),
    .claim_settled         (claim_settled),
    .claim_available       (claim_available),
    .claim_next            (claim_next),
    .search_slot_available (search_slot_available),
    .cancel_busy           (cancel_busy),
    .alloc_valid           (alloc_valid),
    .alloc_claim           (alloc_claim),
    .alloc_index           (alloc_index),
    .alloc_tag             (alloc_tag),
    .cancel_valid          (cancel_valid),
    .cancel_index          (cancel_index),
    .cancel_position_valid (cancel_position_valid),
    .cancel_position       (cancel_position),
    .claim_up_valid        (lane_claim_up_valid),
    .claim_up_ready        (lane_claim_up_ready),
    .claim_up_data         (lane_claim_up_data),
    .claim_down_valid      (lane_claim_down_valid),
    .claim_down_ready      (lane_claim_down_ready),
    .claim_down_data       (lane_claim_down_data),
    .claim_oldest_valid    (lane_oldest_valid),
    .claim_oldest_stamp    (lane_oldest_stamp),
    .dispatch_oldest_valid (dispatch_oldest_valid),
    .dispatch_oldest_stamp (dispatch_oldest_stamp),
    .record_next_lane      (head_header_lane),
    .record_next_locate    (head_header[HDR_SEQ_LSB +: 8]),
    .record_room           (record_room),
    .record_append         (spine_take_header),
    .record_append_locate  (lane_header[LH_STAMP_LSB +: 8]),
    .record_append_key     ({lane_header[LH_COMM_LSB +: 16], lane_header[LH_TAG_LSB +: 32]}),
    .record_taken          (header_event),
    .credit_return         (credit_return_ack),
    .result_valid          (claims_result_valid),
    .result_ready          (claims_result_ready),
    .result_data           (claims_result_data),
    .bist_mode             (bist_mode),
    .bist_enable           (bist_claims_enable),
    .bist_write            (bist_claims_write),
    .bist_address          (bist_claims_address),
    .bist_write_data       (bist_claims_write_data),
    .bist_read_data        (bist_claims_read_data)
  );

  completion_unit u_completion (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .clock_override   (clock_override),
    .scan_en          (scan_en),
    .match_valid      (lane_match_valid),
    .match_ready      (lane_match_ready),
    .match_data       (lane_match_data),
    .dispatch_valid   (dispatch_result_valid),
    .dispatch_ready   (dispatch_result_ready),
    .dispatch_data    (dispatch_result_data),
    .claims_valid     (claims_result_valid),
    .claims_ready     (claims_result_ready),
    .claims_data      (claims_result_data),
    .link_reset_n     (rst_n),
    .descriptor_busy  (register_access),
    .descriptor_read  (completion_read),
    .descriptor_index (completion_index),
    .descriptor_data  (completion_descriptor),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .matched_event    (matched_event),
    .credit_event     (credit_return_match)
  );

  descriptor_store u_descriptor_store (
    .clk                 (clk),
    .completion_read     (completion_read),
    .completion_index    (completion_index),
    .register_access     (register_access),
    .register_write      (register_write),
    .register_index      (register_index),
    .register_write_data (register_write_data),
    .completion_data     (completion_descriptor),
    .read_data           (descriptor_read_data),
    .bist_mode           (bist_mode),
    .bist_enable         (bist_descriptor_enable),
    .bist_write          (bist_descriptor_write),
    .bist_address        (bist_descriptor_address),
    .bist_write_data     (bist_descriptor_write_data)
  );

  lane_counters u_counters (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .header_event  (header_event),
    .matched_event (matched_event),
    .select        (counter_select),
    .value         (counter_value)
  );

  // register file, apb side and core side
  apb_regs u_apb_regs (
    .apb_clk          (apb_clk),
    .apb_reset_n      (apb_reset_n),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_running     (apb_core_running),
    .bist_all_done    (bist_all_done),
    .bist_any_fail    (bist_any_fail),
    .clock_override   (apb_clock_override),
    .bist_select      (apb_bist_select),
    .descriptor_index (apb_descriptor_index),
    .descriptor_data  (apb_descriptor_data),
    .request          (apb_request),
    .request_code     (apb_request_code),
    .request_command  (apb_request_command),
    .acknowledge      (core_acknowledge),
    .response         (core_response)
  );

  apb_core_port u_apb_core_port (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .apb_clock_override   (apb_clock_override),
    .apb_bist_select      (apb_bist_select),
    .clock_override       (clock_override),
    .bist_mode            (bist_mode),
    .request              (apb_request),
    .request_code         (apb_request_code),
    .request_command      (apb_request_command),
    .apb_descriptor_index (apb_descriptor_index),
    .apb_descriptor_data  (apb_descriptor_data),
    .acknowledge          (core_acknowledge),
    .response             (core_response),
    .register_access      (register_access),
    .register_write       (register_write),
    .register_index       (register_index),
    .register_write_data  (register_write_data),
    .descriptor_read_data (descriptor_read_data),
    .bist_start           (bist_start),
    .bist_done            (bist_done_vector),
    .bist_fail            (bist_fail_vector),
    .counter_select       (counter_select),
    .counter_value        (counter_value)
  );

  engine_bist u_bist (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .clock_override        (clock_override),
    .scan_en               (scan_en),
    .bist_mode             (bist_mode),
    .start                 (bist_start),
    .descriptor_enable     (bist_descriptor_enable),
    .descriptor_write      (bist_descriptor_write),
    .descriptor_address    (bist_descriptor_address),
    .descriptor_write_data (bist_descriptor_write_data),
    .descriptor_read_data  (descriptor_read_data),
    .claims_enable         (bist_claims_enable),
    .claims_write          (bist_claims_write),
    .claims_address        (bist_claims_address),
    .claims_write_data     (bist_claims_write_data),
    .claims_read_data      (bist_claims_read_data),
    .lane_start            (lane_bist_start),
    .lane_done             (lane_bist_done),
    .lane_fail             (lane_bist_fail),
    .done_vector           (bist_done_vector),
    .fail_vector           (bist_fail_vector),
    .all_done              (bist_all_done),
    .any_fail              (bist_any_fail)
  );

  // lanes
  match_lane u_lane0 (
    .clk                (clk),
    .rst_n              (lane_reset_n[0]),
    .hdr_valid          (lane_hdr_valid[0]),
    .hdr_ready          (lane_hdr_ready[0]),
    .hdr_data           (lane_hdr_data[0]),
    .op_valid           (lane_op_valid[0]),
    .op_ready           (lane_op_ready[0]),
    .op_data            (lane_op_data[0]),
    .match_valid        (lane_match_valid[0]),
    .match_ready        (lane_match_ready[0]),
    .match_data         (lane_match_data[0]),
    .claim_up_valid     (lane_claim_up_valid[0]),
    .claim_up_ready     (lane_claim_up_ready[0]),
    .claim_up_data      (lane_claim_up_data[0]),
    .claim_down_valid   (lane_claim_down_valid[0]),
    .claim_down_ready   (lane_claim_down_ready[0]),
    .claim_down_data    (lane_claim_down_data[0]),
    .claim_oldest_valid (lane_oldest_valid[0]),
    .claim_oldest_stamp (lane_oldest_stamp[0]),
    .bist_start         (lane_bist_start[0]),
    .bist_done          (lane_bist_done[0]),
    .bist_fail          (lane_bist_fail[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[LANE_SCAN_CHAINS*0 +: LANE_SCAN_CHAINS]),
    .scan_out           (scan_out[LANE_SCAN_CHAINS*0 +: LANE_SCAN_CHAINS])
  );

  match_lane u_lane1 (
    .clk                (clk),
    .rst_n              (lane_reset_n[1]),
    .hdr_valid          (lane_hdr_valid[1]),
    .hdr_ready          (lane_hdr_ready[1]),
    .hdr_data           (lane_hdr_data[1]),
    .op_valid           (lane_op_valid[1]),
    .op_ready           (lane_op_ready[1]),
    .op_data            (lane_op_data[1]),
    .match_valid        (lane_match_valid[1]),
    .match_ready        (lane_match_ready[1]),
    .match_data         (lane_match_data[1]),
    .claim_up_valid     (lane_claim_up_valid[1]),
    .claim_up_ready     (lane_claim_up_ready[1]),
    .claim_up_data      (lane_claim_up_data[1]),
    .claim_down_valid   (lane_claim_down_valid[1]),
    .claim_down_ready   (lane_claim_down_ready[1]),
    .claim_down_data    (lane_claim_down_data[1]),
    .claim_oldest_valid (lane_oldest_valid[1]),
    .claim_oldest_stamp (lane_oldest_stamp[1]),
    .bist_start         (lane_bist_start[1]),
    .bist_done          (lane_bist_done[1]),
    .bist_fail          (lane_bist_fail[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[LANE_SCAN_CHAINS*1 +: LANE_SCAN_CHAINS]),
    .scan_out           (scan_out[LANE_SCAN_CHAINS*1 +: LANE_SCAN_CHAINS])
  );

  match_lane u_lane2 (
    .clk                (clk),
    .rst_n              (lane_reset_n[2]),
    .hdr_valid          (lane_hdr_valid[2]),
    .hdr_ready          (lane_hdr_ready[2]),
    .hdr_data           (lane_hdr_data[2]),
    .op_valid           (lane_op_valid[2]),
    .op_ready           (lane_op_ready[2]),
    .op_data            (lane_op_data[2]),
    .match_valid        (lane_match_valid[2]),
    .match_ready        (lane_match_ready[2]),
    .match_data         (lane_match_data[2]),
    .claim_up_valid     (lane_claim_up_valid[2]),
    .claim_up_ready     (lane_claim_up_ready[2]),
    .claim_up_data      (lane_claim_up_data[2]),
    .claim_down_valid   (lane_claim_down_valid[2]),
    .claim_down_ready   (lane_claim_down_ready[2]),
    .claim_down_data    (lane_claim_down_data[2]),
    .claim_oldest_valid (lane_oldest_valid[2]),
    .claim_oldest_stamp (lane_oldest_stamp[2]),
    .bist_start         (lane_bist_start[2]),
    .bist_done          (lane_bist_done[2]),
    .bist_fail          (lane_bist_fail[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[LANE_SCAN_CHAINS*2 +: LANE_SCAN_CHAINS]),
    .scan_out           (scan_out[LANE_SCAN_CHAINS*2 +: LANE_SCAN_CHAINS])
  );

  match_lane u_lane3 (
    .clk                (clk),
    .rst_n              (lane_reset_n[3]),
    .hdr_valid          (lane_hdr_valid[3]),
    .hdr_ready          (lane_hdr_ready[3]),
    .hdr_data           (lane_hdr_data[3]),
    .op_valid           (lane_op_valid[3]),
    .op_ready           (lane_op_ready[3]),
    .op_data            (lane_op_data[3]),
    .match_valid        (lane_match_valid[3]),
    .match_ready        (lane_match_ready[3]),
    .match_data         (lane_match_data[3]),
    .claim_up_valid     (lane_claim_up_valid[3]),
    .claim_up_ready     (lane_claim_up_ready[3]),
    .claim_up_data      (lane_claim_up_data[3]),
    .claim_down_valid   (lane_claim_down_valid[3]),
    .claim_down_ready   (lane_claim_down_ready[3]),
    .claim_down_data    (lane_claim_down_data[3]),
    .claim_oldest_valid (lane_oldest_valid[3]),
    .claim_oldest_stamp (lane_oldest_stamp[3]),
    .bist_start         (lane_bist_start[3]),
    .bist_done          (lane_bist_done[3]),
    .bist_fail          (lane_bist_fail[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[LANE_SCAN_CHAINS*3 +: LANE_SCAN_CHAINS]),
    .scan_out           (scan_out[LANE_SCAN_CHAINS*3 +: LANE_SCAN_CHAINS])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[ENGINE_SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

endmodule
