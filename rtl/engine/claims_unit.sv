module claims_unit
  import tme_pkg::*;
#(
  parameter int SEARCH_SLOTS = 8,
  parameter int RECORD_DEPTH = 12,
  parameter int LOCATE_BITS = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 clock_override,
  input  logic                                 scan_en,

  output logic                                 claim_settled,
  output logic                                 claim_available,
  output logic [5:0]                           claim_next,
  output logic                                 search_slot_available,
  output logic                                 cancel_busy,
  input  logic                                 alloc_valid,
  input  logic [5:0]                           alloc_claim,
  input  logic [9:0]                           alloc_index,
  input  logic [31:0]                          alloc_tag,

  input  logic                                 cancel_valid,
  input  logic [9:0]                           cancel_index,
  input  logic                                 cancel_position_valid,
  input  logic [31:0]                          cancel_position,

  input  logic [3:0]                           claim_up_valid,
  output logic [3:0]                           claim_up_ready,
  input  logic [3:0][CLAIM_UP_WIDTH-1:0]       claim_up_data,
  output logic [3:0]                           claim_down_valid,
  input  logic [3:0]                           claim_down_ready,
  output logic [3:0][CLAIM_DOWN_WIDTH-1:0]     claim_down_data,
  input  logic [3:0]                           claim_oldest_valid,
  input  logic [3:0][31:0]                     claim_oldest_stamp,
  input  logic [3:0]                           dispatch_oldest_valid,
  input  logic [3:0][31:0]                     dispatch_oldest_stamp,

  input  logic [1:0]                           record_next_lane,
  input  logic [LOCATE_BITS-1:0]               record_next_locate,
  output logic                                 record_room,
  input  logic [3:0]                           record_append,
  input  logic [LOCATE_BITS-1:0]               record_append_locate,
  input  logic [47:0]                          record_append_key,
  input  logic [3:0]                           record_taken,

  output logic [3:0]                           credit_return,

  output logic                                 result_valid,
  input  logic                                 result_ready,
  output logic [65:0]                          result_data,

  input  logic                                 bist_mode,
  input  logic                                 bist_enable,
  input  logic                                 bist_write,
  input  logic [5:0]                           bist_address,
  input  logic [63:0]                          bist_write_data,
  output logic [63:0]                          bist_read_data
);

  localparam int SLOT_BITS = $clog2(SEARCH_SLOTS);
  localparam int RECORD_ENTRIES = 4 * RECORD_DEPTH;
  localparam int RECORD_ORDER_BITS = 8;
  localparam int RECORD_KEY_BITS = 12;
  localparam int QUEUE_WIDTH = CLAIM_UP_WIDTH + 4 + RECORD_ORDER_BITS + RECORD_KEY_BITS;

  // lane messages, offered ready one lane at a time into a two-entry queue
  logic [3:0]                     up_capture_lane;
  logic                           up_capture;
  logic [QUEUE_WIDTH-1:0]         up_captured;
  logic [1:0]                     queue_count;
  logic [1:0]                     queue_count_next;
  logic [QUEUE_WIDTH-1:0]         queue_head;
  logic [QUEUE_WIDTH-1:0]         queue_tail;
  logic [3:0]                     up_after;
  logic [3:0]                     offer_candidates;
  logic [3:0]                     offer_upper;
  logic [3:0]                     offer_pick;
  logic                           offer_found;
  logic                           up_offered;
  logic [1:0]                     queue_count_offered;
  logic                           message_present;
  logic                           message_valid;
  logic [1:0]                     message_lane;
  logic [1:0]                     message_kind;
  logic [5:0]                     message_claim;
  logic                           message_hit;
  logic [31:0]                    message_stamp;
  logic                           message_search;
  logic                           message_header;
  logic                           message_ack;
  logic                           message_live;
  logic [RECORD_ORDER_BITS-1:0]   message_order;
  logic [RECORD_KEY_BITS-1:0]     message_key;
  logic                           message_after_cancel;
  logic                           message_found;

  // claim state
  logic [CLAIMS-1:0]              claim_busy;
  logic [CLAIMS-1:0]              claim_decided;
  logic [1:0]                     ack_count [CLAIMS];
  logic [21:0]                    age_count;

  // search slots
  logic [SEARCH_SLOTS-1:0]        slot_valid;
  logic [5:0]                     slot_claim [SEARCH_SLOTS];
  logic [3:0]                     slot_mask [SEARCH_SLOTS];
  logic [SEARCH_SLOTS-1:0]        slot_hit;
  logic [1:0]                     slot_lane [SEARCH_SLOTS];
  logic [31:0]                    slot_stamp [SEARCH_SLOTS];
  logic [SEARCH_SLOTS-1:0]        slot_done;
  logic [SEARCH_SLOTS-1:0]        slot_update;
  logic [SEARCH_SLOTS-1:0]        slot_take_best;
  logic [SEARCH_SLOTS-1:0]        slot_clock;
  logic                           free_slot_found;
  logic [SLOT_BITS-1:0]           free_slot;
  logic                           done_slot_found;
  logic [SLOT_BITS-1:0]           done_slot;

  // header candidates, four a lane
  logic [3:0][3:0]                candidate_valid;
  logic [5:0]                     candidate_claim [4][4];
  logic [3:0][3:0]                candidate_searching;
  logic [3:0][3:0]                candidate_insert;
  logic [3:0][3:0]                candidate_clock;
  logic [3:0]                     candidate_free_found;
  logic [1:0]                     candidate_free [4];
  logic [RECORD_ENTRIES-1:0]      candidate_mask [4][4];
  logic [3:0][3:0]                candidate_after_cancel;
  logic [3:0][3:0]                candidate_eligible;
  logic                           header_insert;
  logic                           insert_searching;
  logic                           insert_eligible;
  logic [1:0]                     pick_start;
  logic [3:0]                     lane_eligible;
  logic [1:0]                     lane_first [4];
  logic [5:0]                     lane_claim [4];
  logic                           pick_valid;
  logic [5:0]                     pick_claim;
  logic [1:0]                     pick_lane;

  // oldest unfinished header, for the cancel
  logic                           oldest_valid;
  logic [31:0]                    oldest_stamp;

  // header record
  logic                           capture_found;
  logic [RECORD_ORDER_BITS-1:0]   capture_order;
  logic [RECORD_KEY_BITS-1:0]     capture_key;
  logic                           capture_after_cancel;
  logic [3:0][LOCATE_BITS-1:0]    capture_locate;
  logic [RECORD_ENTRIES-1:0]      record_older;
  logic [RECORD_ENTRIES-1:0]      record_leaving;

  // decisions
  logic                           down_free;
  logic [3:0]                     down_skid_valid;
  logic [3:0][CLAIM_DOWN_WIDTH-1:0] down_skid_data;
  logic                           decide_search;
  logic                           resolve_posted;
  logic                           decide_cancel;
  logic                           decide_header;
  logic                           decision;
  logic [5:0]                     decision_claim;
  logic                           decision_has_winner;
  logic [1:0]                     decision_winner;
  logic [1:0]                     decision_outcome;
  logic [5:0]                     resolve_claim;
  logic                           last_decision;
  logic [5:0]                     last_decision_claim;

  logic                           rf_read_enable;
  logic [5:0]                     rf_read_address;
  logic [63:0]                    rf_read_data;
  logic                           rf_write_enable;
  logic [5:0]                     rf_write_address;
  logic [63:0]                    rf_write_data;

  logic                           cancel_request;
  logic [5:0]                     cancel_claim;
  logic                           cancel_target_searching;
  logic                           message_searching;
  logic                           cancel_active;

  // stamps wrap, so age is the sign of the difference
  function automatic logic older(input logic [31:0] first, input logic [31:0] second);
    return (first - second) > 32'h7FFF_FFFF;
  endfunction

  // lane message intake
  assign up_capture_lane = claim_up_valid & claim_up_ready;
  assign up_capture = (up_capture_lane != 4'b0000);

  always_comb begin
    up_captured = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (claim_up_ready[lane]) begin
        up_captured = {capture_found, capture_after_cancel, capture_key, capture_order, 2'(lane), claim_up_data[lane]};
      end
    end
  end

  // offer ready to the first lane with a message at or after the pointer, passing over the lane
  // offered now. The queue counts the lane offered now as taken, so the offer waits for no valid
  // pin.
  always_comb begin
    offer_candidates = claim_up_valid & ~claim_up_ready;
    if (offer_candidates == 4'b0000) begin
      offer_candidates = claim_up_valid;
    end
    offer_upper = offer_candidates & up_after;
    if (offer_upper != 4'b0000) begin
      offer_pick = offer_upper & (~offer_upper + 4'd1);
    end else begin
      offer_pick = offer_candidates & (~offer_candidates + 4'd1);
    end
    offer_found = (offer_candidates != 4'b0000);
  end

  assign queue_count_next = queue_count + {1'b0, up_capture} - {1'b0, message_valid};
  assign up_offered = (claim_up_ready != 4'b0000);
  assign queue_count_offered = queue_count + {1'b0, up_offered} - {1'b0, message_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_up_ready <= 4'b0000;
      up_after <= 4'b1111;
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
      if (offer_found && (queue_count_offered != 2'd2)) begin
        claim_up_ready <= offer_pick;
        up_after <= offer_pick[3] ? 4'b1111 : {|offer_pick[2:0], |offer_pick[1:0], offer_pick[0], 1'b0};
      end else begin
        claim_up_ready <= 4'b0000;
      end
    end
  end

  // the head is a fixed register, so message decode starts straight from flops
  always_ff @(posedge clk) begin
    if ((queue_count == 2'd0) || ((queue_count == 2'd1) && message_valid)) begin
      queue_head <= up_captured;
    end else if ((queue_count == 2'd2) && message_valid) begin
      queue_head <= queue_tail;
    end
    if ((queue_count == 2'd1) && !message_valid) begin
      queue_tail <= up_captured;
    end

    // a waiting message's after-cancel mark must not outlive its cancel, or a later cancel would
    // block a candidate older than its position while waiting for that candidate to finish
    if (!cancel_valid && !cancel_active) begin
      queue_head[QUEUE_WIDTH - 2] <= 1'b0;
      queue_tail[QUEUE_WIDTH - 2] <= 1'b0;
    end
  end

  // the queue head is handled unless it is a live header hit whose lane has no free candidate entry
  assign message_present = (queue_count != 2'd0);
  assign message_lane = queue_head[CLAIM_UP_WIDTH +: 2];
  assign message_kind = queue_head[CU_KIND_LSB +: 2];
  assign message_claim = queue_head[CU_CLAIM_LSB +: 6];
  assign message_hit = queue_head[CU_HIT_BIT];
  assign message_stamp = queue_head[CU_STAMP_LSB +: 32];
  assign message_order = queue_head[CLAIM_UP_WIDTH + 2 +: RECORD_ORDER_BITS];
  assign message_key = queue_head[CLAIM_UP_WIDTH + 2 + RECORD_ORDER_BITS +: RECORD_KEY_BITS];
  assign message_after_cancel = queue_head[QUEUE_WIDTH - 2];
  assign message_found = queue_head[QUEUE_WIDTH - 1];
  assign message_live = claim_busy[message_claim] && !claim_decided[message_claim];
  assign message_valid = message_present && !((message_kind == CU_HEADER_HIT) && message_live && !candidate_free_found[message_lane]);
  assign message_search = message_valid && (message_kind == CU_SEARCH_RESULT);
  assign message_header = message_valid && (message_kind == CU_HEADER_HIT);
  assign message_ack = message_valid && (message_kind == CU_CANCEL_ACK);

  assign credit_return = message_ack ? (4'b0001 << message_lane) : 4'b0000;

  // oldest header anywhere
  oldest_header u_oldest (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .lane_oldest_valid     (claim_oldest_valid),
    .lane_oldest_stamp     (claim_oldest_stamp),
    .dispatch_oldest_valid (dispatch_oldest_valid),
    .dispatch_oldest_stamp (dispatch_oldest_stamp),
    .oldest_valid          (oldest_valid),
    .oldest_stamp          (oldest_stamp)
  );

  // every header from dispatch until its lane's report has passed it; a hit's own entry is found
  // as the message is taken, a cycle before it is handled
  for (genvar lane = 0; lane < 4; lane++) begin : g_capture
    assign capture_locate[lane] = claim_up_data[lane][CU_STAMP_LSB +: LOCATE_BITS];
  end

  header_record #(
    .DEPTH       (RECORD_DEPTH),
    .KEY_BITS    (RECORD_KEY_BITS),
    .LOCATE_BITS (LOCATE_BITS),
    .ORDER_BITS  (RECORD_ORDER_BITS)
  ) u_record (
    .clk                  (clk),
    .rst_n                (rst_n),
    .next_lane            (record_next_lane),
    .next_locate          (record_next_locate),
    .next_room            (record_room),
    .append               (record_append),
    .append_locate        (record_append_locate),
    .append_key           (record_append_key),
    .cancel_start         (cancel_valid),
    .cancel_active        (cancel_active),
    .taken                (record_taken),
    .lane_oldest_valid    (claim_oldest_valid),
    .lane_oldest_stamp    (claim_oldest_stamp),
    .capture_lane         (claim_up_ready),
    .capture_locate       (capture_locate),
    .capture_found        (capture_found),
    .capture_order        (capture_order),
    .capture_key          (capture_key),
    .capture_after_cancel (capture_after_cancel),
    .lookup_order         (message_order),
    .lookup_key           (message_key),
    .lookup_older         (record_older),
    .leaving              (record_leaving)
  );

  // search slots
  always_comb begin
    free_slot_found = 1'b0;
    free_slot = '0;
    done_slot_found = 1'b0;
    done_slot = '0;
    for (int slot = SEARCH_SLOTS - 1; slot >= 0; slot--) begin
      slot_done[slot] = slot_valid[slot] && (slot_mask[slot] == 4'b1111);
      if (!slot_valid[slot]) begin
        free_slot_found = 1'b1;
        free_slot = SLOT_BITS'(slot);
      end
      if (slot_done[slot]) begin
        done_slot_found = 1'b1;
        done_slot = SLOT_BITS'(slot);
      end
    end
  end

  assign search_slot_available = free_slot_found;

  for (genvar slot = 0; slot < SEARCH_SLOTS; slot++) begin : g_slot
    assign slot_update[slot] = message_search && slot_valid[slot] && (slot_claim[slot] == message_claim);
    assign slot_take_best[slot] = slot_update[slot] && message_hit && (!slot_hit[slot] || older(message_stamp, slot_stamp[slot]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
        slot_mask[slot] <= 4'b0000;
        slot_hit[slot] <= 1'b0;
      end else if (alloc_valid && (free_slot == SLOT_BITS'(slot))) begin
        slot_valid[slot] <= 1'b1;
        slot_mask[slot] <= 4'b0000;
        slot_hit[slot] <= 1'b0;
      end else begin
        if ((decide_search || resolve_posted) && (done_slot == SLOT_BITS'(slot))) begin
          slot_valid[slot] <= 1'b0;
        end
        if (slot_update[slot]) begin
          slot_mask[slot] <= slot_mask[slot] | (4'b0001 << message_lane);
        end
        if (slot_take_best[slot]) begin
          slot_hit[slot] <= 1'b1;
        end
      end
    end

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((alloc_valid && (free_slot == SLOT_BITS'(slot))) || slot_take_best[slot] || clock_override),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[slot])
    );

    logic [5:0]  claim_word;
    logic [1:0]  lane_word;
    logic [31:0] stamp_word;

    always_ff @(posedge slot_clock[slot]) begin
      if (alloc_valid && (free_slot == SLOT_BITS'(slot))) begin
        claim_word <= alloc_claim;
      end else if (slot_take_best[slot]) begin
        lane_word <= message_lane;
        stamp_word <= message_stamp;
      end
    end

    assign slot_claim[slot] = claim_word;
    assign slot_lane[slot] = lane_word;
    assign slot_stamp[slot] = stamp_word;
  end

  // a claim is searching while a slot holds it
  always_comb begin
    cancel_target_searching = 1'b0;
    message_searching = 1'b0;
    for (int slot = 0; slot < SEARCH_SLOTS; slot++) begin
      if (slot_valid[slot] && (slot_claim[slot] == cancel_claim)) begin
        cancel_target_searching = 1'b1;
      end
      if (slot_valid[slot] && (slot_claim[slot] == message_claim)) begin
        message_searching = 1'b1;
      end
    end
  end

  // header candidates
  // a hit that arrives with its claim's decision is dropped one cycle later by the registered decision
  assign header_insert = message_header && message_live;
  assign insert_searching = message_searching && !(resolve_posted && (resolve_claim == message_claim));

  // a new candidate is eligible at once when no older header of its key is recorded
  assign insert_eligible = message_found && (record_older == '0) && !insert_searching
                        && !(message_after_cancel && cancel_active) && !(decision && (decision_claim == message_claim));

  for (genvar lane = 0; lane < 4; lane++) begin : g_candidate_lane
    always_comb begin
      candidate_free_found[lane] = 1'b0;
      candidate_free[lane] = 2'd0;
      for (int entry = 3; entry >= 0; entry--) begin
        if (!candidate_valid[lane][entry]) begin
          candidate_free_found[lane] = 1'b1;
          candidate_free[lane] = 2'(entry);
        end
      end
    end

    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      assign candidate_insert[lane][entry] = header_insert && (message_lane == 2'(lane)) && (candidate_free[lane] == 2'(entry));

      logic decided_now;
      logic [RECORD_ENTRIES-1:0] mask_now;

      assign decided_now = (decision && (candidate_claim[lane][entry] == decision_claim)) || (last_decision && (candidate_claim[lane][entry] == last_decision_claim));
      assign mask_now = candidate_mask[lane][entry] & ~record_leaving;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          candidate_valid[lane][entry] <= 1'b0;
          candidate_searching[lane][entry] <= 1'b0;
          candidate_mask[lane][entry] <= '0;
          candidate_after_cancel[lane][entry] <= 1'b0;
          candidate_eligible[lane][entry] <= 1'b0;
        end else if (candidate_insert[lane][entry]) begin
          candidate_valid[lane][entry] <= 1'b1;
          candidate_searching[lane][entry] <= insert_searching;
          candidate_mask[lane][entry] <= record_older;
          candidate_after_cancel[lane][entry] <= message_after_cancel;
          candidate_eligible[lane][entry] <= insert_eligible;
        end else begin
          if (decided_now) begin
            candidate_valid[lane][entry] <= 1'b0;
          end
          if (resolve_posted && (candidate_claim[lane][entry] == resolve_claim)) begin
            candidate_searching[lane][entry] <= 1'b0;
          end
          candidate_mask[lane][entry] <= mask_now;
          if (!cancel_valid && !cancel_active) begin
            candidate_after_cancel[lane][entry] <= 1'b0;
          end
          candidate_eligible[lane][entry] <= candidate_valid[lane][entry] && !candidate_searching[lane][entry] && (mask_now == '0)
                                          && !(candidate_after_cancel[lane][entry] && cancel_active) && !decided_now;
        end
      end

      clock_gate u_candidate_gate (
        .clk         (clk),
        .enable      (candidate_insert[lane][entry] || clock_override),
        .test_enable (scan_en),
        .gated_clk   (candidate_clock[lane][entry])
      );

      logic [5:0] claim_word;

      always_ff @(posedge candidate_clock[lane][entry]) begin
        if (candidate_insert[lane][entry]) begin
          claim_word <= message_claim;
        end
      end

      assign candidate_claim[lane][entry] = claim_word;
    end
  end

  // pick among eligible candidates, the lanes taken in turn so that none waits on another's
  // stream of eligible headers; each lane's first candidate and its claim are found side by side
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_eligible[lane] = (candidate_eligible[lane] != 4'b0000);
      lane_first[lane] = 2'd0;
      for (int entry = 3; entry >= 0; entry--) begin
        if (candidate_eligible[lane][entry]) begin
          lane_first[lane] = 2'(entry);
        end
      end
      lane_claim[lane] = candidate_claim[lane][lane_first[lane]];
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_lane = 2'd0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (lane_eligible[2'(pick_start + 2'(offset))]) begin
        pick_valid = 1'b1;
        pick_lane = 2'(pick_start + 2'(offset));
      end
    end
  end

  assign pick_claim = lane_claim[pick_lane];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_start <= 2'd0;
    end else if (decide_header) begin
      pick_start <= pick_lane + 2'd1;
    end
  end

  // decision, one a cycle, while no lane's skid entry is full. The skid entries let this test come
  // from flops, so the lanes' claim_down_ready pins reach only their own registers.
  assign down_free = (down_skid_valid == 4'b0000);

  assign resolve_claim = slot_claim[done_slot];
  assign decide_search = done_slot_found && slot_hit[done_slot] && down_free;
  assign resolve_posted = done_slot_found && !slot_hit[done_slot];
  assign decide_cancel = !decide_search && cancel_request && down_free;
  assign decide_header = !decide_search && !decide_cancel && down_free && pick_valid;
  assign decision = decide_search || decide_cancel || decide_header;

  always_comb begin
    if (decide_search) begin
      decision_claim = slot_claim[done_slot];
      decision_has_winner = 1'b1;
      decision_winner = slot_lane[done_slot];
      decision_outcome = CD_WON_SEARCH;
    end else if (decide_cancel) begin
      decision_claim = cancel_claim;
      decision_has_winner = 1'b0;
      decision_winner = 2'd0;
      decision_outcome = CD_LOST;
    end else begin
      decision_claim = pick_claim;
      decision_has_winner = 1'b1;
      decision_winner = pick_lane;
      decision_outcome = CD_WON_HEADER;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_decision <= 1'b0;
      last_decision_claim <= 6'd0;
    end else begin
      last_decision <= decision;
      last_decision_claim <= decision_claim;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_down
    logic                        head_open;
    logic [CLAIM_DOWN_WIDTH-1:0] decision_word;

    assign head_open = !claim_down_valid[lane] || claim_down_ready[lane];

    always_comb begin
      decision_word = '0;
      decision_word[CD_CLAIM_LSB +: 6] = decision_claim;
      decision_word[CD_OUTCOME_LSB +: 2] = (decision_has_winner && (decision_winner == 2'(lane))) ? decision_outcome : CD_LOST;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        claim_down_valid[lane] <= 1'b0;
        claim_down_data[lane] <= '0;
        down_skid_valid[lane] <= 1'b0;
        down_skid_data[lane] <= '0;
      end else if (head_open) begin
        claim_down_valid[lane] <= down_skid_valid[lane] || decision;
        if (down_skid_valid[lane]) begin
          claim_down_data[lane] <= down_skid_data[lane];
        end else if (decision) begin
          claim_down_data[lane] <= decision_word;
        end
        down_skid_valid[lane] <= 1'b0;
      end else if (decision) begin
        down_skid_valid[lane] <= 1'b1;
        down_skid_data[lane] <= decision_word;
      end
    end
  end

  // per-claim state
  for (genvar claim = 0; claim < CLAIMS; claim++) begin : g_claim
    logic allocate_this;
    logic decide_this;
    logic ack_this;
    logic release_this;

    assign allocate_this = alloc_valid && (alloc_claim == 6'(claim));
    assign decide_this = decision && (decision_claim == 6'(claim));
    assign ack_this = message_ack && (message_claim == 6'(claim));
    assign release_this = ack_this && (ack_count[claim] == 2'd3);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        claim_busy[claim] <= 1'b0;
        claim_decided[claim] <= 1'b0;
        ack_count[claim] <= 2'd0;
      end else begin
        claim_busy[claim] <= allocate_this || (claim_busy[claim] && !release_this);
        if (allocate_this) begin
          claim_decided[claim] <= 1'b0;
          ack_count[claim] <= 2'd0;
        end else begin
          if (decide_this) begin
            claim_decided[claim] <= 1'b1;
          end else if (release_this) begin
            claim_decided[claim] <= 1'b0;
          end
          if (ack_this) begin
            ack_count[claim] <= ack_count[claim] + 2'd1;
          end
        end
      end
    end
  end

  // claim number pool, left unsettled for one cycle after an allocation while the busy bits catch up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_settled <= 1'b0;
      claim_available <= 1'b0;
      claim_next <= 6'd0;
    end else begin
      claim_settled <= !alloc_valid;
      claim_available <= 1'b0;
      claim_next <= 6'd0;
      for (int claim = CLAIMS - 1; claim >= 0; claim--) begin
        if (!claim_busy[claim]) begin
          claim_available <= 1'b1;
          claim_next <= 6'(claim);
        end
      end
    end
  end

  // claim entries hold index, tag and allocation count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_count <= 22'd0;
    end else if (alloc_valid) begin
      age_count <= age_count + 22'd1;
    end
  end

  assign rf_write_enable = alloc_valid;
  assign rf_write_address = alloc_claim;
  assign rf_write_data = {age_count, alloc_tag, alloc_index};

  // the march test takes both ports in bist mode
  regfile_64x64 u_claims (
    .clk           (clk),
    .read_enable   (bist_mode ? (bist_enable && !bist_write) : rf_read_enable),
    .read_address  (bist_mode ? bist_address : rf_read_address),
    .read_data     (rf_read_data),
    .write_enable  (bist_mode ? (bist_enable && bist_write) : rf_write_enable),
    .write_address (bist_mode ? bist_address : rf_write_address),
    .write_data    (bist_mode ? bist_write_data : rf_write_data)
  );

  assign bist_read_data = rf_read_data;

  // any-source cancels
  claim_cancel u_cancel (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .request_valid          (cancel_valid),
    .request_index          (cancel_index),
    .request_position_valid (cancel_position_valid),
    .request_position       (cancel_position),
    .busy                   (cancel_busy),
    .claim_busy             (claim_busy),
    .target_searching       (cancel_target_searching),
    .claim_decided          (claim_decided),
    .age_now                (age_count),
    .oldest_valid           (oldest_valid),
    .oldest_stamp           (oldest_stamp),
    .read_enable            (rf_read_enable),
    .read_address           (rf_read_address),
    .read_data              (rf_read_data),
    .active                 (cancel_active),
    .decide_request         (cancel_request),
    .decide_claim           (cancel_claim),
    .decide_grant           (decide_cancel),
    .result_valid           (result_valid),
    .result_ready           (result_ready),
    .result_data            (result_data)
  );

endmodule
