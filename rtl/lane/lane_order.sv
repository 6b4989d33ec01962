module lane_order
  import tme_pkg::*;
  import lane_pkg::*;
#(
  parameter int ENTRIES_PER_BUCKET = 4,
  localparam int BUCKET_WIDTH = $clog2(256 / ENTRIES_PER_BUCKET)
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   enable,

  // arrivals from the input registers
  input  logic                                   header_valid,
  input  logic [LANE_HDR_WIDTH-1:0]              header_data,
  input  logic                                   operation_valid,
  input  logic [LANE_OP_WIDTH-1:0]               operation_data,
  output logic                                   arrival_ready,

  // walks, index 0 posted and 1 unexpected
  output logic [1:0]                             start_valid,
  output logic [1:0][SLOT_WIDTH-1:0]             start_slot,
  output logic [1:0][KEY_WIDTH-1:0]              start_key,
  output logic [1:0][1:0]                        start_mode,
  output logic [1:0]                             start_from_head,
  output logic [1:0][BUCKET_WIDTH-1:0]           start_bucket,
  input  logic [1:0]                             start_ready,
  input  logic [1:0]                             end_valid,
  input  logic [1:0][SLOT_WIDTH-1:0]             end_slot,
  input  logic [1:0][1:0]                        end_kind,
  input  logic [1:0][LOCATION_WIDTH-1:0]         end_location,
  input  logic [1:0][ENTRY_WIDTH-1:0]            end_entry,
  input  logic [1:0][BUCKET_WIDTH-1:0]           end_bucket,
  input  logic [1:0][GENERATION_WIDTH-1:0]       end_generation,
  input  logic [1:0][1:0]                        end_mode,
  input  logic [1:0]                             end_held,

  // candidates of the slots, which the walks of younger slots pass over
  output logic [1:0][SLOTS-1:0]                  found_mark,
  output logic [SLOTS-1:0][LOCATION_WIDTH-1:0]   found_location,
  output logic [SLOT_WIDTH-1:0]                  queue_head,

  // appends made to each list so far
  input  logic [1:0][GENERATION_WIDTH-1:0]       list_generation,

  // commit actions on the lists
  output logic [1:0]                             append_valid,
  output logic [1:0][ENTRY_WIDTH-1:0]            append_entry,
  input  logic [1:0]                             append_ready,
  input  logic [1:0][LOCATION_WIDTH-1:0]         append_location,
  input  logic [1:0]                             list_full,
  output logic [1:0]                             consume_valid,
  output logic [1:0][LOCATION_WIDTH-1:0]         consume_location,
  output logic                                   held_set_valid,
  output logic [LOCATION_WIDTH-1:0]              held_set_location,

  // list events
  input  logic [1:0]                             claim_consume_valid,
  input  logic [1:0][LOCATION_WIDTH-1:0]         claim_consume_location,
  input  logic [1:0]                             clear_busy,
  input  logic [1:0]                             lock_valid,
  input  logic [1:0][BUCKET_WIDTH-1:0]           lock_first,
  input  logic [1:0][BUCKET_WIDTH-1:0]           lock_second,
  input  logic [1:0]                             move_valid,
  input  logic [1:0][LOCATION_WIDTH-1:0]         move_source,
  input  logic [1:0][LOCATION_WIDTH-1:0]         move_target,
  input  logic [1:0]                             unlink_valid,
  input  logic [1:0][BUCKET_WIDTH-1:0]           unlink_bucket,
  input  logic [1:0][BUCKET_WIDTH-1:0]           unlink_replacement,
  input  logic                                   held_clear_valid,
  input  logic [LOCATION_WIDTH-1:0]              held_clear_location,

  // results
  output logic                                   result_valid,
  output logic [LANE_MATCH_WIDTH-1:0]            result_data,
  input  logic                                   result_grant,

  // messages to the claims unit
  output logic                                   search_valid,
  output logic [CLAIM_UP_WIDTH-1:0]              search_data,
  input  logic                                   search_grant,
  output logic                                   hit_valid,
  output logic [CLAIM_UP_WIDTH-1:0]              hit_data,
  input  logic                                   hit_grant,

  // claim bookkeeping
  output logic                                   copy_commit_valid,
  output logic [5:0]                             copy_commit_claim,
  output logic [LOCATION_WIDTH-1:0]              copy_commit_location,
  output logic                                   copy_commit_held,
  output logic [LOCATION_WIDTH-1:0]              copy_commit_held_location,
  input  logic                                   resolve_valid,
  input  logic [5:0]                             resolve_claim,
  input  logic [1:0]                             resolve_outcome,
  input  logic                                   win_next_valid,
  input  logic [5:0]                             win_next_claim,
  input  logic                                   held_any,
  input  logic                                   held_room,

  // oldest header still in the lane
  output logic                                   oldest_valid,
  output logic [31:0]                            oldest_stamp
);

  localparam int BW = BUCKET_WIDTH;
  localparam int SLOT_BITS = $clog2(ENTRIES_PER_BUCKET);
  localparam int CANDIDATE_WIDTH = 76;

  // slot states
  localparam logic [2:0] S_QUEUED = 3'd0;
  localparam logic [2:0] S_WALK = 3'd1;
  localparam logic [2:0] S_DONE = 3'd2;
  localparam logic [2:0] S_CLAIM = 3'd3;
  localparam logic [2:0] S_WON = 3'd4;

  // candidate fields: receive index and copy claim for headers, entry source,
  // payload and stamp for posts and copies, receive source and tag for cancels
  localparam int C_INDEX_LSB = 0;
  localparam int C_CLAIM_LSB = 10;
  localparam int C_SOURCE_LSB = 0;
  localparam int C_PAYLOAD_LSB = 20;
  localparam int C_STAMP_LSB = 44;
  localparam int C_TAG_LSB = 20;

  // extra fields: payload and stamp of a header, claim of a copy
  localparam int X_PAYLOAD_LSB = 0;
  localparam int X_STAMP_LSB = 24;
  localparam int X_CLAIM_LSB = 0;

  logic [SLOTS-1:0]           slot_valid;
  logic [1:0]                 slot_kind [SLOTS];
  logic [KEY_WIDTH-1:0]       slot_key [SLOTS];
  logic [55:0]                slot_extra [SLOTS];
  logic [2:0]                 slot_state [SLOTS];
  logic [SLOTS-1:0]           slot_found;
  logic [SLOTS-1:0]           slot_held;
  logic [LOCATION_WIDTH-1:0]  slot_location [SLOTS];
  logic [CANDIDATE_WIDTH-1:0] slot_candidate [SLOTS];
  logic [GENERATION_WIDTH-1:0] slot_generation [SLOTS];
  logic [SLOTS-1:0]           slot_from_head;
  logic [BW-1:0]              slot_position [SLOTS];
  logic [SLOTS-1:0]           slot_hit_pending;
  logic [SLOT_WIDTH-1:0]      head_slot;
  logic [SLOT_WIDTH-1:0]      tail_slot;
  logic [SLOT_WIDTH:0]        slot_count;

  function automatic logic kind_list(input logic [1:0] kind);
    return kind == KIND_POST || kind == KIND_COPY;
  endfunction

  function automatic logic [BW-1:0] location_bucket(input logic [LOCATION_WIDTH-1:0] location);
    return location[LOCATION_WIDTH-1:SLOT_BITS];
  endfunction

  // the walk's list and mode tell the kind of operation
  function automatic logic [CANDIDATE_WIDTH-1:0] candidate_of(input logic list, input logic [1:0] mode,
                                                             input logic [ENTRY_WIDTH-1:0] entry);
    logic [CANDIDATE_WIDTH-1:0] candidate;
    candidate = '0;
    if (!list && mode != MODE_CANCEL) begin
      candidate[C_INDEX_LSB +: 10] = entry[E_INDEX_LSB +: 10];
      candidate[C_CLAIM_LSB +: 6] = entry[E_CLAIM_LSB +: 6];
    end else if (!list) begin
      candidate[C_SOURCE_LSB +: 20] = entry[E_SOURCE_LSB +: 20];
      candidate[C_TAG_LSB +: 32] = entry[E_TAG_LSB +: 32];
    end else begin
      candidate[C_SOURCE_LSB +: 20] = entry[E_SOURCE_LSB +: 20];
      candidate[C_PAYLOAD_LSB +: 24] = entry[E_PAYLOAD_LSB +: 24];
      candidate[C_STAMP_LSB +: 32] = entry[E_STAMP_LSB +: 32];
    end
    return candidate;
  endfunction

  function automatic logic [LANE_MATCH_WIDTH-1:0] result_word(
    input logic [3:0]  status,
    input logic [9:0]  index,
    input logic [19:0] source,
    input logic [31:0] tag,
    input logic [23:0] payload,
    input logic [31:0] extra,
    input logic        posted_free
  );
    logic [LANE_MATCH_WIDTH-1:0] word;
    word = '0;
    word[LM_STATUS_LSB +: 4] = status;
    word[LM_INDEX_LSB +: 10] = index;
    word[LM_SOURCE_LSB +: 20] = source;
    word[LM_TAG_LSB +: 32] = tag;
    word[LM_PAYLOAD_LSB +: 24] = payload;
    word[LM_EXTRA_LSB +: 32] = extra;
    word[LM_POSTED_FREE_BIT] = posted_free;
    return word;
  endfunction

  function automatic logic [CLAIM_UP_WIDTH-1:0] claim_word(
    input logic [1:0]  kind,
    input logic [5:0]  claim,
    input logic        hit,
    input logic [31:0] stamp
  );
    logic [CLAIM_UP_WIDTH-1:0] word;
    word = '0;
    word[CU_KIND_LSB +: 2] = kind;
    word[CU_CLAIM_LSB +: 6] = claim;
    word[CU_HIT_BIT] = hit;
    word[CU_STAMP_LSB +: 32] = stamp;
    return word;
  endfunction

  // arrivals; dispatch sends the lane at most one transfer a cycle
  logic [1:0]             arrival_kind;
  logic [KEY_WIDTH-1:0]   operation_key;
  logic [KEY_WIDTH-1:0]   header_key;
  logic [55:0]            operation_extra;
  logic [55:0]            header_extra;
  logic                   arrival_valid;
  logic [1:0]             arrival_slot_kind;
  logic [KEY_WIDTH-1:0]   arrival_key;
  logic [55:0]            arrival_extra;

  always_comb begin
    case (operation_data[LO_OPCODE_LSB +: 2])
      LANE_OP_POST: arrival_kind = KIND_POST;
      LANE_OP_COPY: arrival_kind = KIND_COPY;
      default: arrival_kind = KIND_CANCEL;
    endcase
    operation_key = '0;
    operation_key[K_COMM_LSB +: 16] = operation_data[LO_COMM_LSB +: 16];
    operation_key[K_SOURCE_LSB +: 20] = operation_data[LO_SOURCE_LSB +: 20];
    operation_key[K_TAG_LSB +: 32] = operation_data[LO_TAG_LSB +: 32];
    operation_key[K_INDEX_LSB +: 10] = operation_data[LO_INDEX_LSB +: 10];
    operation_extra = '0;
    operation_extra[X_CLAIM_LSB +: 6] = operation_data[LO_CLAIM_LSB +: 6];
    header_key = '0;
    header_key[K_COMM_LSB +: 16] = header_data[LH_COMM_LSB +: 16];
    header_key[K_SOURCE_LSB +: 20] = header_data[LH_SOURCE_LSB +: 20];
    header_key[K_TAG_LSB +: 32] = header_data[LH_TAG_LSB +: 32];
    header_extra = '0;
    header_extra[X_PAYLOAD_LSB +: 24] = header_data[LH_PAYLOAD_LSB +: 24];
    header_extra[X_STAMP_LSB +: 32] = header_data[LH_STAMP_LSB +: 32];
    arrival_valid = operation_valid || header_valid;
    arrival_slot_kind = operation_valid ? arrival_kind : KIND_HEADER;
    arrival_key = operation_valid ? operation_key : header_key;
    arrival_extra = operation_valid ? operation_extra : header_extra;
  end

  // walk starts, one a list each cycle: the oldest queued operation of the
  // list, registered and checked again when it is used, or else an arrival
  // of that list straight from the input register
  logic [1:0][SLOT_WIDTH-1:0] pick_slot;
  logic [1:0]                 pick_found;
  logic [1:0][SLOT_WIDTH-1:0] chosen_slot;
  logic [1:0]                 chosen_valid;
  logic [1:0]                 chosen_usable;
  logic [1:0]                 chosen_start;
  logic [1:0]                 arrival_start;

  always_comb begin
    logic [SLOT_WIDTH-1:0] position;
    logic                  eligible;
    for (int list = 0; list < 2; list++) begin
      pick_found[list] = 1'b0;
      pick_slot[list] = '0;
      for (int step = SLOTS - 1; step >= 0; step--) begin
        position = head_slot + step[SLOT_WIDTH-1:0];
        eligible = slot_valid[position]
                && slot_state[position] == S_QUEUED
                && kind_list(slot_kind[position]) == list[0]
                && (slot_kind[position] != KIND_CANCEL || step == 0)
                && !(chosen_start[list] && chosen_slot[list] == position);
        if (eligible) begin
          pick_found[list] = 1'b1;
          pick_slot[list] = position;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 2'b00;
    end else begin
      chosen_valid <= pick_found;
    end
  end

  always_ff @(posedge clk) begin
    chosen_slot <= pick_slot;
  end

  // an arrival starts only where nothing of its list is queued or chosen, so
  // starts stay oldest first; a cancel waits to be the oldest slot. The test
  // for queued slots needs no order, which keeps it off the pick's path.
  logic [1:0] list_queued;

  always_comb begin
    logic direct;
    for (int list = 0; list < 2; list++) begin
      list_queued[list] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_valid[slot] && slot_state[slot] == S_QUEUED && kind_list(slot_kind[slot]) == list[0]) begin
          list_queued[list] = 1'b1;
        end
      end
      chosen_usable[list] = chosen_valid[list] && enable && slot_valid[chosen_slot[list]]
                         && slot_state[chosen_slot[list]] == S_QUEUED;
      direct = !chosen_usable[list] && !list_queued[list] && enable && arrival_valid
            && arrival_slot_kind != KIND_CANCEL && kind_list(arrival_slot_kind) == list[0];
      start_valid[list] = chosen_usable[list] || direct;
      chosen_start[list] = chosen_usable[list] && start_ready[list];
      arrival_start[list] = direct && start_ready[list];
      start_slot[list] = direct ? tail_slot : chosen_slot[list];
      start_key[list] = direct ? arrival_key : slot_key[chosen_slot[list]];
      start_from_head[list] = direct || slot_from_head[chosen_slot[list]];
      start_bucket[list] = slot_position[chosen_slot[list]];
      case (direct ? arrival_slot_kind : slot_kind[chosen_slot[list]])
        KIND_CANCEL: start_mode[list] = MODE_CANCEL;
        KIND_COPY: start_mode[list] = MODE_SEARCH;
        default: start_mode[list] = MODE_MATCH;
      endcase
    end
  end

  // a candidate that its finder removes at commit, or a claim copy that
  // leaves with the decision, is out of reach of every younger operation; a
  // search only marks its hit held, so its candidate stays in sight
  always_comb begin
    for (int list = 0; list < 2; list++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        found_mark[list][slot] = slot_valid[slot] && kind_list(slot_kind[slot]) == list[0]
                              && ((slot_state[slot] == S_DONE && slot_found[slot] && slot_kind[slot] != KIND_COPY)
                               || slot_state[slot] == S_CLAIM);
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      found_location[slot] = slot_location[slot];
    end
  end

  assign queue_head = head_slot;

  // commit of the oldest operation
  logic [SLOT_WIDTH-1:0]      head;
  logic [1:0]                 head_kind;
  logic [2:0]                 head_state;
  logic                       head_found;
  logic [CANDIDATE_WIDTH-1:0] head_candidate;
  logic [KEY_WIDTH-1:0]       head_key;
  logic [55:0]                head_extra;
  logic [ENTRY_WIDTH-1:0]     header_entry;
  logic [ENTRY_WIDTH-1:0]     post_entry;
  logic                       commit_fire;
  logic                       commit_redo;

  assign head = head_slot;
  assign head_kind = slot_kind[head];
  assign head_state = slot_state[head];
  assign head_found = slot_found[head];
  assign head_candidate = slot_candidate[head];
  assign head_key = slot_key[head];
  assign head_extra = slot_extra[head];

  function automatic logic bucket_locked(
    input logic                      active,
    input logic [BW-1:0]             first,
    input logic [BW-1:0]             second,
    input logic [LOCATION_WIDTH-1:0] location
  );
    return active && (location_bucket(location) == first || location_bucket(location) == second);
  endfunction

  always_comb begin
    header_entry = '0;
    header_entry[E_COMM_LSB +: 16] = head_key[K_COMM_LSB +: 16];
    header_entry[E_SOURCE_LSB +: 20] = head_key[K_SOURCE_LSB +: 20];
    header_entry[E_TAG_LSB +: 32] = head_key[K_TAG_LSB +: 32];
    header_entry[E_PAYLOAD_LSB +: 24] = head_extra[X_PAYLOAD_LSB +: 24];
    header_entry[E_STAMP_LSB +: 32] = head_extra[X_STAMP_LSB +: 32];
    post_entry = '0;
    post_entry[E_COMM_LSB +: 16] = head_key[K_COMM_LSB +: 16];
    post_entry[E_SOURCE_LSB +: 20] = head_key[K_SOURCE_LSB +: 20];
    post_entry[E_TAG_LSB +: 32] = head_key[K_TAG_LSB +: 32];
    post_entry[E_INDEX_LSB +: 10] = head_key[K_INDEX_LSB +: 10];
    post_entry[E_ANY_BIT] = head_kind == KIND_COPY;
    post_entry[E_CLAIM_LSB +: 6] = head_kind == KIND_COPY ? head_extra[X_CLAIM_LSB +: 6] : 6'd0;
  end

  // the commit is a plan and an act; the next slot is planned while the
  // oldest acts, unless the act can change what that plan depends on
  localparam logic [1:0] A_RESULT = 2'd0;
  localparam logic [1:0] A_CONSUME = 2'd1;
  localparam logic [1:0] A_APPEND = 2'd2;
  localparam logic [1:0] A_COPY = 2'd3;

  logic                      act_valid;
  logic [1:0]                act_action;
  logic                      act_list;
  logic [LOCATION_WIDTH-1:0] act_location;
  logic [5:0]                act_claim;

  logic [SLOT_WIDTH-1:0]     plan_slot;
  logic [1:0]                plan_kind;
  logic [2:0]                plan_state;
  logic                      plan_found;
  logic                      plan_held;
  logic [1:0]                plan_stale;
  logic [LOCATION_WIDTH-1:0] plan_location;
  logic                      plan_valid;
  logic [1:0]                plan_action;
  logic                      plan_list;
  logic                      plan_walk_list;
  logic                      plan_blocked;
  logic [SLOTS-1:0]          waiting_on;
  logic [SLOTS-1:0]          winner;

  assign plan_slot = head_slot + SLOT_WIDTH'(act_valid);
  assign plan_kind = slot_kind[plan_slot];
  assign plan_state = slot_state[plan_slot];
  assign plan_found = slot_found[plan_slot];
  assign plan_held = slot_held[plan_slot];
  assign plan_location = slot_location[plan_slot];
  assign plan_walk_list = kind_list(plan_kind);

  // an append after the last read of a walk that found nothing sends the
  // operation back to the bucket that it read last
  assign plan_stale[0] = list_generation[0] != slot_generation[plan_slot];
  assign plan_stale[1] = list_generation[1] != slot_generation[plan_slot];

  // what the next plan depends on: its candidate, the generation of its list
  // when it found nothing, the fill of the unexpected list for a header that
  // may be refused, and the free bucket that an append of the same list uses
  logic plan_done;
  logic plan_appends;
  logic plan_append_list;

  always_comb begin
    plan_done = plan_state == S_DONE;
    plan_appends = plan_done && plan_kind != KIND_CANCEL && (!plan_found || plan_kind == KIND_COPY);
    plan_append_list = plan_kind == KIND_HEADER;
    plan_blocked = 1'b0;
    if (act_valid) begin
      case (act_action)
        A_CONSUME: begin
          plan_blocked = (plan_done && plan_found && plan_walk_list == act_list && plan_location == act_location)
                      || (plan_done && !plan_found && plan_kind == KIND_HEADER && act_list);
        end
        A_APPEND: begin
          plan_blocked = (plan_done && !plan_found && plan_walk_list == act_list)
                      || (plan_appends && plan_append_list == act_list);
        end
        A_COPY: begin
          plan_blocked = (plan_done && !plan_found && !plan_walk_list)
                      || (plan_appends && !plan_append_list)
                      || (plan_done && plan_found && plan_walk_list && plan_location == act_location);
        end
        default: begin
          plan_blocked = 1'b0;
        end
      endcase
    end
  end

  always_comb begin
    plan_valid = 1'b0;
    plan_action = A_RESULT;
    plan_list = plan_walk_list;
    commit_redo = 1'b0;
    if (slot_valid[plan_slot] && !plan_blocked) begin
      case (plan_kind)
        KIND_HEADER: begin
          if (plan_state == S_WON) begin
            plan_valid = 1'b1;
          end else if (winner[plan_slot] && resolve_outcome == CD_WON_HEADER) begin
            // won in this cycle
            plan_valid = 1'b1;
          end else if (plan_state == S_DONE && plan_found) begin
            plan_valid = 1'b1;
            plan_action = A_CONSUME;
          end else if (plan_state == S_DONE) begin
            if (plan_stale[0]) begin
              commit_redo = 1'b1;
            end else if (!list_full[1]) begin
              plan_valid = 1'b1;
              plan_action = A_APPEND;
              plan_list = 1'b1;
            end else if (!held_any) begin
              // a held entry may still go to an any-source receive
              plan_valid = 1'b1;
            end
          end
        end
        KIND_POST: begin
          if (plan_state == S_DONE && plan_found) begin
            plan_valid = !plan_held;
            plan_action = A_CONSUME;
          end else if (plan_state == S_DONE) begin
            if (plan_stale[1]) begin
              commit_redo = 1'b1;
            end else begin
              plan_valid = 1'b1;
              plan_action = A_APPEND;
              plan_list = 1'b0;
            end
          end
        end
        KIND_COPY: begin
          if (plan_state == S_DONE && !plan_found && plan_stale[1]) begin
            commit_redo = 1'b1;
          end else if (plan_state == S_DONE) begin
            plan_valid = !(plan_found && plan_held);
            plan_action = A_COPY;
          end
        end
        default: begin
          if (plan_state == S_DONE && plan_found) begin
            plan_valid = 1'b1;
            plan_action = A_CONSUME;
          end else if (plan_state == S_DONE) begin
            if (plan_stale[0]) begin
              commit_redo = 1'b1;
            end else begin
              plan_valid = 1'b1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid <= 1'b0;
    end else if (act_valid && !commit_fire) begin
      act_valid <= 1'b1;
    end else begin
      act_valid <= plan_valid;
    end
  end

  // a planned removal follows its entry if the fill unit moves it meanwhile
  always_ff @(posedge clk) begin
    if (!act_valid || commit_fire) begin
      act_action <= plan_action;
      act_list <= plan_list;
      act_claim <= slot_extra[plan_slot][X_CLAIM_LSB +: 6];
      if (move_valid[plan_list] && plan_location == move_source[plan_list]) begin
        act_location <= move_target[plan_list];
      end else begin
        act_location <= plan_location;
      end
    end else if (move_valid[act_list] && act_location == move_source[act_list]) begin
      act_location <= move_target[act_list];
    end
  end

  // result of the oldest slot
  always_comb begin
    case (head_kind)
      KIND_HEADER: begin
        if (head_state == S_DONE && !head_found) begin
          result_data = result_word(STATUS_HEADER_REFUSED, 10'd0,
                                    head_key[K_SOURCE_LSB +: 20], head_key[K_TAG_LSB +: 32],
                                    head_extra[X_PAYLOAD_LSB +: 24],
                                    {head_key[K_COMM_LSB +: 16], head_extra[X_STAMP_LSB +: 16]}, 1'b0);
        end else begin
          result_data = result_word(STATUS_MATCHED, head_candidate[C_INDEX_LSB +: 10],
                                    head_key[K_SOURCE_LSB +: 20], head_key[K_TAG_LSB +: 32],
                                    head_extra[X_PAYLOAD_LSB +: 24], 32'd0, head_state != S_WON);
        end
      end
      KIND_CANCEL: begin
        if (head_found) begin
          result_data = result_word(STATUS_CANCELLED, head_key[K_INDEX_LSB +: 10],
                                    head_candidate[C_SOURCE_LSB +: 20], head_candidate[C_TAG_LSB +: 32],
                                    24'd0, 32'd0, 1'b1);
        end else begin
          result_data = result_word(STATUS_NOT_FOUND, head_key[K_INDEX_LSB +: 10],
                                    head_key[K_SOURCE_LSB +: 20], 32'd0, 24'd0, 32'd0, 1'b0);
        end
      end
      default: begin
        result_data = result_word(STATUS_MATCHED, head_key[K_INDEX_LSB +: 10],
                                  head_candidate[C_SOURCE_LSB +: 20], head_key[K_TAG_LSB +: 32],
                                  head_candidate[C_PAYLOAD_LSB +: 24], 32'd0, head_kind == KIND_POST);
      end
    endcase
  end

  // the planned action
  always_comb begin
    logic locked_now;
    locked_now = act_list ? bucket_locked(lock_valid[1], lock_first[1], lock_second[1], act_location)
                          : bucket_locked(lock_valid[0], lock_first[0], lock_second[0], act_location);
    commit_fire = 1'b0;
    result_valid = 1'b0;
    append_valid = 2'b00;
    append_entry[0] = post_entry;
    append_entry[1] = header_entry;
    consume_valid = 2'b00;
    consume_location[0] = act_location;
    consume_location[1] = act_location;
    held_set_valid = 1'b0;
    held_set_location = act_location;
    search_valid = 1'b0;
    search_data = claim_word(CU_SEARCH_RESULT, head_extra[X_CLAIM_LSB +: 6], head_found,
                             head_found ? head_candidate[C_STAMP_LSB +: 32] : 32'd0);
    copy_commit_valid = 1'b0;
    copy_commit_claim = act_claim;
    copy_commit_location = append_location[0];
    copy_commit_held = head_found;
    copy_commit_held_location = act_location;
    if (act_valid) begin
      case (act_action)
        A_RESULT: begin
          result_valid = 1'b1;
          commit_fire = result_grant;
        end
        A_CONSUME: begin
          result_valid = !locked_now && !clear_busy[act_list];
          consume_valid[act_list] = result_grant && !locked_now && !clear_busy[act_list];
          commit_fire = result_grant && !locked_now && !clear_busy[act_list];
        end
        A_APPEND: begin
          append_valid[act_list] = append_ready[act_list];
          commit_fire = append_ready[act_list];
        end
        default: begin
          // the search result leaves with the append of the copy
          if (append_ready[0] && !(head_found && (locked_now || clear_busy[1] || !held_room))) begin
            search_valid = 1'b1;
            append_valid[0] = search_grant;
            held_set_valid = search_grant && head_found;
            copy_commit_valid = search_grant;
            commit_fire = search_grant;
          end
        end
      endcase
    end
  end

  // settled headers, which no older commit can send to a claim copy; the
  // terms are formed for all pairs of slots at once to keep the path short
  logic [SLOTS-1:0] settled;
  logic [SLOTS-1:0] own_ready;
  logic [SLOTS-1:0] pairs_ready;
  logic [SLOTS-1:0] older_ready;
  logic [SLOTS-1:0] header_ready;
  logic [SLOTS-1:0] winning;
  logic [SLOTS-1:0] won_now;

  logic [SLOTS-1:0] same_location [SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      same_location[slot][slot] = 1'b1;
      for (int other = 0; other < slot; other++) begin
        same_location[slot][other] = slot_location[other] == slot_location[slot];
        same_location[other][slot] = same_location[slot][other];
      end
    end
  end

  always_comb begin
    logic [SLOT_WIDTH-1:0] age [SLOTS];
    logic                  older;
    for (int slot = 0; slot < SLOTS; slot++) begin
      age[slot] = SLOT_WIDTH'(slot) - head_slot;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      won_now[slot] = slot_state[slot] == S_WON || (winning[slot] && waiting_on[slot]);
      own_ready[slot] = won_now[slot]
                     || (slot_state[slot] == S_DONE && slot_found[slot])
                     || (slot_state[slot] == S_DONE && list_generation[0] == slot_generation[slot]);
      pairs_ready[slot] = 1'b1;
      older_ready[slot] = 1'b1;
      for (int other = 0; other < SLOTS; other++) begin
        older = slot_valid[other] && age[other] < age[slot];
        if (older && slot_state[slot] == S_DONE && slot_found[slot]) begin
          if (slot_kind[other] == KIND_CANCEL) begin
            pairs_ready[slot] = 1'b0;
          end
          if (slot_kind[other] == KIND_HEADER && slot_state[other] == S_DONE && slot_found[other]
              && same_location[slot][other]) begin
            pairs_ready[slot] = 1'b0;
          end
        end
        if (older && slot_state[slot] == S_DONE && !slot_found[slot] && kind_list(slot_kind[other])) begin
          pairs_ready[slot] = 1'b0;
        end
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      header_ready[slot] = slot_kind[slot] != KIND_HEADER || (own_ready[slot] && pairs_ready[slot]);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int other = 0; other < SLOTS; other++) begin
        older = slot_valid[other] && age[other] < age[slot];
        if (older && !header_ready[other]) begin
          older_ready[slot] = 1'b0;
        end
      end
      settled[slot] = slot_valid[slot] && slot_kind[slot] == KIND_HEADER
                   && (won_now[slot]
                    || (own_ready[slot] && pairs_ready[slot] && (!slot_found[slot] || older_ready[slot])));
    end
  end

  // a younger slot whose candidate an older one also holds walks again at
  // once rather than at the older commit; the older walk passed the younger
  // one, and each later commit would otherwise send one more younger slot
  // back to the entry behind
  logic [SLOTS-1:0] overtaken;

  always_comb begin
    logic [SLOT_WIDTH-1:0] age [SLOTS];
    logic                  taking [SLOTS];
    for (int slot = 0; slot < SLOTS; slot++) begin
      age[slot] = SLOT_WIDTH'(slot) - head_slot;
      taking[slot] = slot_valid[slot] && slot_state[slot] == S_DONE && slot_found[slot] && slot_kind[slot] != KIND_COPY;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      overtaken[slot] = 1'b0;
      for (int other = 0; other < SLOTS; other++) begin
        if (taking[slot] && taking[other] && age[other] < age[slot]
            && kind_list(slot_kind[other]) == kind_list(slot_kind[slot]) && same_location[slot][other]) begin
          overtaken[slot] = 1'b1;
        end
      end
    end
  end

  // registered for timing: a mark stays until the commit, so a mark a cycle
  // old is safe, and an arrival starts unsettled
  logic [SLOTS-1:0] settled_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled_seen <= '0;
    end else begin
      settled_seen <= settled & ~(SLOTS'(arrival_valid) << tail_slot);
    end
  end

  // oldest unsettled header, for the claims unit
  logic [SLOT_WIDTH-1:0] oldest_slot;
  logic                  oldest_found;

  always_comb begin
    logic [SLOT_WIDTH-1:0] position;
    oldest_found = 1'b0;
    oldest_slot = '0;
    for (int step = SLOTS - 1; step >= 0; step--) begin
      position = head_slot + step[SLOT_WIDTH-1:0];
      if (slot_valid[position] && slot_kind[position] == KIND_HEADER && !settled_seen[position]) begin
        oldest_found = 1'b1;
        oldest_slot = position;
      end
    end
  end

  // the report to the claims unit uses the marks of this cycle
  logic [SLOT_WIDTH-1:0] report_slot;
  logic                  report_found;

  always_comb begin
    logic [SLOT_WIDTH-1:0] position;
    report_found = 1'b0;
    report_slot = '0;
    for (int step = SLOTS - 1; step >= 0; step--) begin
      position = head_slot + step[SLOT_WIDTH-1:0];
      if (slot_valid[position] && slot_kind[position] == KIND_HEADER && !settled[position]) begin
        report_found = 1'b1;
        report_slot = position;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_valid <= 1'b0;
      oldest_stamp <= '0;
    end else begin
      oldest_valid <= report_found || header_valid;
      oldest_stamp <= report_found ? slot_extra[report_slot][X_STAMP_LSB +: 32] : header_data[LH_STAMP_LSB +: 32];
    end
  end

  // header hits on claim copies, oldest first
  logic [SLOT_WIDTH-1:0] hit_slot;
  logic                  hit_found_any;

  // the claims unit keeps four undecided hits of a lane; the fourth place is
  // kept for the oldest unsettled header, whose hit the next decision may
  // wait for
  logic [2:0] hits_out;

  always_comb begin
    logic [SLOT_WIDTH-1:0] position;
    hits_out = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      hits_out = hits_out + 3'(slot_valid[slot] && slot_state[slot] == S_CLAIM && !slot_hit_pending[slot]);
    end
    hit_found_any = 1'b0;
    hit_slot = '0;
    for (int step = SLOTS - 1; step >= 0; step--) begin
      position = head_slot + step[SLOT_WIDTH-1:0];
      if (slot_valid[position] && slot_hit_pending[position]
          && (hits_out < 3'd3 || (oldest_found && position == oldest_slot))) begin
        hit_found_any = 1'b1;
        hit_slot = position;
      end
    end
  end

  // walk ends are applied one cycle after the compare; removals and held
  // marks of both cycles are checked against the candidate
  logic [1:0]                         ended_valid;
  logic [1:0][SLOT_WIDTH-1:0]         ended_slot;
  logic [1:0][1:0]                    ended_kind;
  logic [1:0][LOCATION_WIDTH-1:0]     ended_location;
  logic [1:0][CANDIDATE_WIDTH-1:0]    ended_candidate;
  logic [1:0][BW-1:0]                 ended_bucket;
  logic [1:0][GENERATION_WIDTH-1:0]   ended_generation;
  logic [1:0]                         ended_gone_before;
  logic [1:0]                         ended_held_before;
  logic [1:0]                         ended_gone;
  logic [1:0]                         ended_now_held;
  logic [1:0][BW-1:0]                 ended_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_valid <= '0;
    end else begin
      ended_valid <= end_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int list = 0; list < 2; list++) begin
      logic held_now;
      ended_slot[list] <= end_slot[list];
      ended_kind[list] <= end_kind[list];
      ended_location[list] <= end_location[list];
      ended_candidate[list] <= candidate_of(list[0], end_mode[list], end_entry[list]);
      ended_bucket[list] <= end_bucket[list];
      ended_generation[list] <= end_generation[list];
      ended_gone_before[list] <= (consume_valid[list] && consume_location[list] == end_location[list])
                              || (claim_consume_valid[list] && claim_consume_location[list] == end_location[list]);
      held_now = end_held[list];
      if (held_clear_valid && held_clear_location == end_location[list]) begin
        held_now = 1'b0;
      end
      if (held_set_valid && held_set_location == end_location[list]) begin
        held_now = 1'b1;
      end
      ended_held_before[list] <= list == 1 && held_now;
    end
  end

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      ended_gone[list] = ended_gone_before[list]
                      || (consume_valid[list] && consume_location[list] == ended_location[list])
                      || (claim_consume_valid[list] && claim_consume_location[list] == ended_location[list]);
      ended_now_held[list] = ended_held_before[list];
      if (held_clear_valid && held_clear_location == ended_location[list]) begin
        ended_now_held[list] = 1'b0;
      end
      if (held_set_valid && held_set_location == ended_location[list] && list == 1) begin
        ended_now_held[list] = 1'b1;
      end
      ended_position[list] = ended_bucket[list];
      if (unlink_valid[list] && ended_bucket[list] == unlink_bucket[list]) begin
        ended_position[list] = unlink_replacement[list];
      end
    end
  end

  // fields written once a walk: kind, key and extra on arrival, the
  // candidate at the end of each walk
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic arrive_here;
    logic end_here_posted;
    logic end_here_unexpected;
    logic arrival_clock;
    logic candidate_clock;

    assign arrive_here = arrival_valid && tail_slot == SLOT_WIDTH'(slot);
    assign end_here_posted = ended_valid[0] && ended_slot[0] == SLOT_WIDTH'(slot);
    assign end_here_unexpected = ended_valid[1] && ended_slot[1] == SLOT_WIDTH'(slot);

    clock_gate u_arrival_gate (
      .clk         (clk),
      .enable      (arrive_here),
      .test_enable (scan_en),
      .gated_clk   (arrival_clock)
    );

    logic [1:0]                 kind_stored;
    logic [KEY_WIDTH-1:0]       key_stored;
    logic [55:0]                extra_stored;
    logic [CANDIDATE_WIDTH-1:0] candidate_stored;

    always_ff @(posedge arrival_clock) begin
      kind_stored <= arrival_slot_kind;
      key_stored <= arrival_key;
      extra_stored <= arrival_extra;
    end

    assign slot_kind[slot] = kind_stored;
    assign slot_key[slot] = key_stored;
    assign slot_extra[slot] = extra_stored;
    assign slot_candidate[slot] = candidate_stored;

    clock_gate u_candidate_gate (
      .clk         (clk),
      .enable      (end_here_posted || end_here_unexpected),
      .test_enable (scan_en),
      .gated_clk   (candidate_clock)
    );

    always_ff @(posedge candidate_clock) begin
      candidate_stored <= end_here_unexpected ? ended_candidate[1] : ended_candidate[0];
    end
  end

  // the winner of a claim in this lane is its oldest waiter there, because
  // the claims unit decides only when no older header is left in any lane;
  // a header whose walk found the copy as the decision removed it walks on
  logic             resolved_valid;
  logic [5:0]       resolved_claim;
  logic [1:0]       ended_late;

  always_comb begin
    logic [2*SLOTS-1:0]    doubled;
    logic [SLOTS-1:0]      by_age;
    logic [SLOT_WIDTH-1:0] first;
    logic                  any;
    for (int slot = 0; slot < SLOTS; slot++) begin
      waiting_on[slot] = resolve_valid && slot_valid[slot] && slot_state[slot] == S_CLAIM
                      && slot_candidate[slot][C_CLAIM_LSB +: 6] == resolve_claim;
    end
    doubled = {waiting_on, waiting_on} >> head_slot;
    by_age = doubled[SLOTS-1:0];
    first = '0;
    any = 1'b0;
    for (int step = SLOTS - 1; step >= 0; step--) begin
      if (by_age[step]) begin
        first = SLOT_WIDTH'(step);
        any = 1'b1;
      end
    end
    winner = '0;
    winner[head_slot + first] = any;
    for (int list = 0; list < 2; list++) begin
      ended_late[list] = (resolve_valid && ended_candidate[list][C_CLAIM_LSB +: 6] == resolve_claim)
                      || (resolved_valid && ended_candidate[list][C_CLAIM_LSB +: 6] == resolved_claim);
    end
  end

  // the winner of a header decision is found as the decision is taken, so
  // that it counts as settled in the cycle in which the decision is applied
  always_ff @(posedge clk) begin
    logic [SLOTS-1:0]      waiting;
    logic [2*SLOTS-1:0]    doubled;
    logic [SLOTS-1:0]      by_age;
    logic [SLOT_WIDTH-1:0] first;
    logic                  any;
    for (int slot = 0; slot < SLOTS; slot++) begin
      waiting[slot] = win_next_valid && slot_valid[slot] && slot_state[slot] == S_CLAIM
                   && slot_candidate[slot][C_CLAIM_LSB +: 6] == win_next_claim;
    end
    doubled = {waiting, waiting} >> head_slot;
    by_age = doubled[SLOTS-1:0];
    first = '0;
    any = 1'b0;
    for (int step = SLOTS - 1; step >= 0; step--) begin
      if (by_age[step]) begin
        first = SLOT_WIDTH'(step);
        any = 1'b1;
      end
    end
    winning <= '0;
    if (rst_n && any) begin
      winning[head_slot + first] <= 1'b1;
    end
  end

  // a hit found by a walk goes out from the walk end when nothing waits
  logic direct_hit;

  assign direct_hit = ended_valid[0] && ended_kind[0] == END_COPY && !ended_late[0] && !hit_found_any
                   && (hits_out < 3'd3 || (oldest_found && ended_slot[0] == oldest_slot));
  assign hit_valid = hit_found_any || direct_hit;
  logic [SLOT_WIDTH-1:0] hit_source;

  assign hit_source = hit_found_any ? hit_slot : ended_slot[0];
  assign hit_data = claim_word(CU_HEADER_HIT,
                               hit_found_any ? slot_candidate[hit_slot][C_CLAIM_LSB +: 6] : ended_candidate[0][C_CLAIM_LSB +: 6],
                               1'b1, slot_extra[hit_source][X_STAMP_LSB +: 32]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolved_valid <= 1'b0;
    end else begin
      resolved_valid <= resolve_valid;
    end
  end

  always_ff @(posedge clk) begin
    resolved_claim <= resolve_claim;
  end

  // slot updates; the queue pointers and the valid and hit bits are reset,
  // the other fields are written before they are used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_hit_pending <= '0;
      head_slot <= '0;
      tail_slot <= '0;
      slot_count <= '0;
      arrival_ready <= 1'b0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (waiting_on[slot]) begin
          slot_hit_pending[slot] <= 1'b0;
        end
      end
      for (int list = 0; list < 2; list++) begin
        if (ended_valid[list] && ended_kind[list] == END_COPY && !ended_late[list]
            && !(list == 0 && direct_hit && hit_grant)) begin
          slot_hit_pending[ended_slot[list]] <= 1'b1;
        end
      end
      if (hit_found_any && hit_grant) begin
        slot_hit_pending[hit_slot] <= 1'b0;
      end
      if (commit_fire) begin
        slot_valid[head] <= 1'b0;
        head_slot <= head_slot + 1'b1;
      end
      if (arrival_valid) begin
        slot_valid[tail_slot] <= 1'b1;
        slot_hit_pending[tail_slot] <= 1'b0;
      end
      tail_slot <= tail_slot + SLOT_WIDTH'(arrival_valid);
      slot_count <= slot_count + (SLOT_WIDTH + 1)'(arrival_valid) - (SLOT_WIDTH + 1)'(commit_fire);

      // room for what is in flight, so that a registered ready loses nothing
      arrival_ready <= enable
                    && ({1'b0, slot_count} + (SLOT_WIDTH + 2)'(arrival_valid) + (SLOT_WIDTH + 2)'(arrival_ready))
                       < (SLOT_WIDTH + 2)'(SLOTS);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      // candidates removed by another operation are searched for again
      if (overtaken[slot]) begin
        slot_state[slot] <= S_QUEUED;
      end
      for (int list = 0; list < 2; list++) begin
        if (slot_state[slot] == S_DONE && slot_found[slot] && kind_list(slot_kind[slot]) == list[0]
            && ((consume_valid[list] && consume_location[list] == slot_location[slot])
             || (claim_consume_valid[list] && claim_consume_location[list] == slot_location[slot]))) begin
          slot_state[slot] <= S_QUEUED;
        end
        if (kind_list(slot_kind[slot]) == list[0]) begin
          if (move_valid[list] && slot_location[slot] == move_source[list]) begin
            slot_location[slot] <= move_target[list];
          end
          if (move_valid[list] && slot_position[slot] == location_bucket(move_source[list])) begin
            slot_position[slot] <= location_bucket(move_target[list]);
          end
          if (unlink_valid[list] && slot_position[slot] == unlink_bucket[list]) begin
            slot_position[slot] <= unlink_replacement[list];
          end
        end
      end

      // held marks on unexpected candidates
      if (kind_list(slot_kind[slot]) && slot_location[slot] == held_set_location && held_set_valid) begin
        slot_held[slot] <= 1'b1;
      end
      if (kind_list(slot_kind[slot]) && slot_location[slot] == held_clear_location && held_clear_valid) begin
        slot_held[slot] <= 1'b0;
      end

      // claim decisions
      if (waiting_on[slot]) begin
        if (resolve_outcome == CD_WON_HEADER && winner[slot]) begin
          slot_state[slot] <= S_WON;
        end else begin
          slot_state[slot] <= S_QUEUED;
        end
      end

      // walk starts
      for (int list = 0; list < 2; list++) begin
        if (chosen_start[list] && chosen_slot[list] == slot[SLOT_WIDTH-1:0]) begin
          slot_state[slot] <= S_WALK;
        end
      end
    end

    // walk ends of the previous cycle, after the updates above so that a new
    // location wins
    for (int list = 0; list < 2; list++) begin
      if (ended_valid[list]) begin
        slot_generation[ended_slot[list]] <= ended_generation[list];
        slot_position[ended_slot[list]] <= ended_position[list];
        slot_from_head[ended_slot[list]] <= 1'b0;
        slot_location[ended_slot[list]] <= ended_location[list];
        if (ended_kind[list] == END_COPY && ended_late[list]) begin
          // the copy went in this or the last cycle
          slot_state[ended_slot[list]] <= S_QUEUED;
        end else if (ended_kind[list] == END_COPY) begin
          slot_state[ended_slot[list]] <= S_CLAIM;
        end else if (ended_kind[list] == END_FOUND && ended_gone[list]) begin
          slot_state[ended_slot[list]] <= S_QUEUED;
        end else begin
          slot_state[ended_slot[list]] <= S_DONE;
          slot_found[ended_slot[list]] <= ended_kind[list] == END_FOUND;
          slot_held[ended_slot[list]] <= ended_now_held[list];
        end
      end
    end

    // commit and arrivals
    if (commit_redo) begin
      slot_state[plan_slot] <= S_QUEUED;
    end
    if (arrival_valid) begin
      slot_state[tail_slot] <= arrival_start != 2'b00 ? S_WALK : S_QUEUED;
      slot_from_head[tail_slot] <= 1'b1;
    end
  end

endmodule
