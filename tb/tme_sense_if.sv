interface tme_sense_if;

  import tme_pkg::*;

  logic                          clk;
  logic                          apb_clk;
  logic                          hdr_ready;
  logic                          host_ready;
  logic                          cpl_valid;
  logic [159:0]                  cpl_data;
  logic [31:0]                   apb_prdata;
  logic                          apb_pready;
  logic                          apb_pslverr;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;

  // engine internals for the bench's statistics, driven only when the top is built with TME_BENCH_PROBES
  logic                          probes;
  logic [1:0]                    dispatch_count;
  logic                          head_header_valid;
  logic [1:0]                    head_header_lane;
  logic                          header_issue;
  logic                          head_host_valid;
  logic                          host_done;
  logic [3:0]                    host_load;
  logic [3:0]                    spine_free;
  logic [3:0]                    spine_header;
  logic [3:0]                    lane_ready;
  logic [3:0][3:0]               lane_slots;
  logic [3:0][2:0]               lane_head_state;
  logic [3:0][1:0]               lane_head_kind;
  logic [3:0]                    lane_act_valid;
  logic [3:0]                    lane_commit_fire;
  logic [3:0][1:0]               lane_contexts;
  logic [3:0]                    lane_start_wait;
  logic [3:0]                    lane_compare;
  logic [3:0]                    lane_walk_end;
  logic [3:0]                    lane_compare_context;
  logic [3:0]                    lane_start;
  logic [3:0]                    lane_start_from_head;
  logic [3:0]                    lane_move;
  logic [3:0]                    lane_unlink;
  logic [3:0]                    lane_held_room;
  logic [3:0][2:0]               lane_start_slot;
  logic [3:0][2:0]               lane_walk_slot;
  logic [3:0][1:0]               lane_walk_kind;
  logic [3:0][23:0]              lane_walk_payload;
  logic [3:0]                    lane_walk_empty;
  logic [3:0][7:0]               lane_slot_valid;
  logic [3:0][23:0]              lane_slot_states;
  logic [3:0][15:0]              lane_slot_kinds;
  logic [3:0][7:0][31:0]         lane_slot_stamps;
  logic [3:0][7:0]               lane_slot_settled;
  logic [3:0]                    lane_redo;
  logic [3:0][2:0]               lane_plan_slot;
  logic [3:0]                    lane_claim_consume;
  logic [3:0]                    lane_commit_header;
  logic [3:0][23:0]              lane_commit_payload;
  logic [3:0]                    match_valid;
  logic [3:0]                    match_ready;
  logic [3:0]                    claim_up_valid;
  logic [3:0]                    claim_up_ready;
  logic [15:0]                   list_macro_enable;
  logic [3:0]                    descriptor_enable;
  logic                          claims_read;
  logic                          claims_write;
  logic [3:0][3:0]               record_count;

endinterface
