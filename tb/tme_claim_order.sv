module tme_claim_order
  import tme_pkg::*;
(
  input  logic                             clk,
  input  logic [3:0]                       lane_reset_n,

  input  logic                             hdr_valid,
  input  logic                             hdr_ready,
  input  logic [127:0]                     hdr_data,
  input  logic                             host_valid,
  input  logic                             host_ready,
  input  logic [127:0]                     host_data,

  input  logic [3:0]                       lane_hdr_valid,
  input  logic [3:0]                       lane_hdr_ready,
  input  logic [3:0][LANE_HDR_WIDTH-1:0]   lane_hdr_data,
  input  logic [3:0]                       claim_up_valid,
  input  logic [3:0]                       claim_up_ready,
  input  logic [3:0][CLAIM_UP_WIDTH-1:0]   claim_up_data,
  input  logic [3:0]                       claim_down_valid,
  input  logic [3:0]                       claim_down_ready,
  input  logic [3:0][CLAIM_DOWN_WIDTH-1:0] claim_down_data,
  input  logic [3:0]                       claim_oldest_valid,
  input  logic [3:0][31:0]                 claim_oldest_stamp,

  input  logic [3:0][7:0]                  slot_valid,
  input  logic [3:0][15:0]                 slot_kinds,
  input  logic [3:0][23:0]                 slot_states,
  input  logic [3:0][7:0][31:0]            slot_stamps,
  input  logic [3:0][7:0]                  slot_settled,

  input  logic                             decision,
  input  logic [5:0]                       decision_claim,
  input  logic                             decision_has_winner,
  input  logic [1:0]                       decision_winner,
  input  logic [1:0]                       decision_outcome,
  input  logic                             cancel_result_valid,
  input  logic                             cancel_result_ready,

  input  logic [3:0]                       record_append,
  input  logic [LANE_HDR_WIDTH-1:0]        record_header,
  input  logic [3:0]                       record_taken,
  input  logic [3:0][3:0]                  record_count,
  input  logic [47:0]                      record_valid,
  input  logic [3:0][3:0]                  candidate_insert,
  input  logic [31:0]                      candidate_stamp,
  input  logic [47:0]                      candidate_older
);

  localparam int HISTORY = 8;
  localparam int SLOTS = 8;
  localparam bit [1:0] KIND_HEADER = 2'd0;
  localparam bit [2:0] STATE_QUEUED = 3'd0;
  localparam bit [2:0] STATE_WALK = 3'd1;
  localparam int RECORD_DEPTH = 12;
  localparam int KEY_BITS = 12;
  localparam int SHADOW_CYCLES = 4;

  typedef struct {
    bit [31:0] stamp;
    bit [47:0] key;
    longint    sent;
    bit        queued;
    int        slot;
    bit        settled;
    longint    last_unfinished;
  } header_t;

  typedef struct {
    bit [31:0] stamp;
    bit [47:0] key;
    longint    last_unfinished;
  } finished_t;

  typedef struct {
    bit        position_valid;
    bit [31:0] position;
    bit [9:0]  index;
  } cancel_t;

  typedef struct {
    bit [1:0]  lane;
    bit [31:0] stamp;
    longint    taken;
    bit        same_key;
    bit        other_key;
  } hit_t;

  typedef struct {
    bit [31:0] stamp;
    bit [47:0] key;
    bit        taken;
    int        slot;
    longint    order;
  } record_entry_t;

  // failures for the bench, which reports each one as its own
  string     messages[$];

  longint    edge_count;
  bit [15:0] wrap_count;
  bit [15:0] last_sequence;
  header_t   headers[LANES][$];
  finished_t recent[$];
  hit_t      hits[CLAIMS][$];
  bit        decided[CLAIMS];
  int        acks[CLAIMS];
  bit [7:0]  expected_down[LANES][$];
  cancel_t   cancels[$];
  bit        last_header_valid;
  bit [31:0] last_header_stamp;
  bit        result_known;
  bit        result_was_valid;
  bit        result_was_ready;
  bit        report_known;
  bit        report_valid[LANES];
  bit [31:0] report_stamp[LANES];

  // the header record as the claims protocol gives it
  record_entry_t record[LANES][$];
  int            record_tail[LANES];
  int            record_shadow[LANES];
  bit            record_report_valid[LANES];
  bit [7:0]      record_report_locate[LANES];
  longint        record_order;
  bit            record_lost;

  longint    headers_followed;
  longint    hits_seen;
  longint    header_decisions;
  longint    other_decisions;
  longint    waited_same_key;
  longint    waited_other_key;
  longint    decided_ahead;
  longint    cancels_followed;
  longint    cancel_decisions;
  longint    header_decisions_in_cancel;
  longint    key_slack_count[HISTORY];
  longint    any_slack_count[HISTORY];
  longint    record_cycles;
  longint    record_appended;
  longint    record_left;
  longint    masks_compared;
  longint    masks_not_empty;

  // stamps wrap, so age is the sign of the difference
  function automatic bit older(bit [31:0] first, bit [31:0] second);
    return (first - second) > 32'h7FFF_FFFF;
  endfunction

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function void fail(string message);
    messages.push_back($sformatf("claim order at %s: %s", now(), message));
  endfunction

  function automatic bit unfinished(header_t header);
    return !(header.queued && header.settled);
  endfunction

  function automatic string place(int lane, header_t header);
    if (header.sent < 0) begin
      return $sformatf("accepted for lane %0d and not yet taken", lane);
    end else if (!header.queued) begin
      return $sformatf("in the input register of lane %0d", lane);
    end
    return $sformatf("not settled in slot %0d of lane %0d", header.slot, lane);
  endfunction

  function automatic string key_text(bit [47:0] key);
    return $sformatf("communicator %04h tag %08h", key[47:32], key[31:0]);
  endfunction

  function automatic bit [KEY_BITS-1:0] key_hash(bit [47:0] key);
    bit [KEY_BITS-1:0] hash;
    hash = '0;
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      hash[bit_index % KEY_BITS] ^= key[bit_index];
    end
    return hash;
  endfunction

  function automatic bit [RECORD_DEPTH-1:0] record_slots(int lane);
    bit [RECORD_DEPTH-1:0] slots;
    slots = '0;
    foreach (record[lane][k]) begin
      slots[record[lane][k].slot] = 1'b1;
    end
    return slots;
  endfunction

  function automatic int find_header(int lane, bit [31:0] stamp);
    for (int k = 0; k < headers[lane].size(); k++) begin
      if (headers[lane][k].stamp == stamp) begin
        return k;
      end
    end
    return -1;
  endfunction

  function void clear_record();
    record_order = 0;
    record_lost = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      record[lane].delete();
      record_tail[lane] = 0;
      record_shadow[lane] = 0;
      record_report_valid[lane] = 1'b0;
      record_report_locate[lane] = '0;
    end
  endfunction

  function void clear();
    wrap_count = '0;
    last_sequence = '0;
    report_known = 1'b0;
    last_header_valid = 1'b0;
    result_known = 1'b0;
    cancels.delete();
    recent.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      headers[lane].delete();
      expected_down[lane].delete();
    end
    for (int number = 0; number < CLAIMS; number++) begin
      hits[number].delete();
      decided[number] = 1'b0;
      acks[number] = 0;
    end
    clear_record();
  endfunction

  initial begin
    edge_count = 0;
    headers_followed = 0;
    hits_seen = 0;
    header_decisions = 0;
    other_decisions = 0;
    waited_same_key = 0;
    waited_other_key = 0;
    decided_ahead = 0;
    cancels_followed = 0;
    cancel_decisions = 0;
    header_decisions_in_cancel = 0;
    record_cycles = 0;
    record_appended = 0;
    record_left = 0;
    masks_compared = 0;
    masks_not_empty = 0;
    for (int age = 0; age < HISTORY; age++) begin
      key_slack_count[age] = 0;
      any_slack_count[age] = 0;
    end
    clear();
  end

  // A header is unfinished from its acceptance on the header link until its lane settles it. The
  // check follows each header through dispatch and the lane's input register into its commit queue
  // slot and reads the lane's settled mark there, all in the cycle of the decision, so it allows no
  // slack.
  always @(posedge clk) begin
    bit [1:0]  kind;
    bit [5:0]  claim;
    bit [31:0] stamp;
    bit [47:0] key;
    bit [7:0]  word;
    bit [15:0] sequence_number;
    bit [1:0]  lane_of_header;
    bit        found;
    bit [31:0] decision_stamp;
    bit        next_valid;
    bit [31:0] next_stamp;
    bit        same_key;
    bit        other_key;
    int        slot;
    int        entry;
    int        key_slack;
    int        any_slack;
    longint    since;

    if (lane_reset_n != 4'b1111) begin
      clear();
    end else begin
      edge_count++;

      // state of each header in this cycle
      for (int lane = 0; lane < LANES; lane++) begin
        for (int k = headers[lane].size() - 1; k >= 0; k--) begin
          if (headers[lane][k].sent < 0) begin
            headers[lane][k].last_unfinished = edge_count;
            continue;
          end
          found = 1'b0;
          for (int s = 0; s < SLOTS; s++) begin
            if (slot_valid[lane][s] && slot_kinds[lane][2*s +: 2] == KIND_HEADER && slot_stamps[lane][s] == headers[lane][k].stamp) begin
              found = 1'b1;
              slot = s;
            end
          end
          if (found) begin
            if (headers[lane][k].queued && headers[lane][k].settled && !slot_settled[lane][slot]) begin
              fail($sformatf("lane %0d takes back the settled mark of header %08h", lane, headers[lane][k].stamp));
            end
            if (slot_settled[lane][slot] && slot_states[lane][3*slot +: 3] inside {STATE_QUEUED, STATE_WALK}) begin
              fail($sformatf("lane %0d marks header %08h settled while it is %s", lane, headers[lane][k].stamp,
                             slot_states[lane][3*slot +: 3] == STATE_QUEUED ? "queued" : "walking"));
            end
            headers[lane][k].queued = 1'b1;
            headers[lane][k].slot = slot;
            headers[lane][k].settled = slot_settled[lane][slot];
          end else if (headers[lane][k].queued) begin
            recent.push_back('{stamp: headers[lane][k].stamp, key: headers[lane][k].key,
                               last_unfinished: headers[lane][k].last_unfinished});
            headers[lane].delete(k);
            continue;
          end else if (headers[lane][k].sent <= edge_count - 2) begin
            fail($sformatf("lane %0d took header %08h and it is not in its commit queue two edges later", lane, headers[lane][k].stamp));
            headers[lane].delete(k);
            continue;
          end
          if (unfinished(headers[lane][k])) begin
            headers[lane][k].last_unfinished = edge_count;
          end
        end

        // every header in the queue is one that the check follows
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_valid[lane][s] && slot_kinds[lane][2*s +: 2] == KIND_HEADER && find_header(lane, slot_stamps[lane][s]) < 0) begin
            fail($sformatf("lane %0d holds header %08h in slot %0d, which the link did not deliver", lane, slot_stamps[lane][s], s));
          end
        end
      end
      while (recent.size() > 0 && recent[0].last_unfinished < edge_count - HISTORY) begin
        void'(recent.pop_front());
      end

      // the lane's report is the oldest unsettled header of the cycle before
      for (int lane = 0; lane < LANES; lane++) begin
        if (report_known && (claim_oldest_valid[lane] != report_valid[lane]
                             || (report_valid[lane] && claim_oldest_stamp[lane] != report_stamp[lane]))) begin
          fail($sformatf("lane %0d reports header %s where its commit queue gives %s", lane,
                         claim_oldest_valid[lane] ? $sformatf("%08h", claim_oldest_stamp[lane]) : "none",
                         report_valid[lane] ? $sformatf("%08h", report_stamp[lane]) : "none"));
        end
        next_valid = 1'b0;
        next_stamp = '0;
        for (int k = 0; k < headers[lane].size(); k++) begin
          if (!next_valid && headers[lane][k].sent >= 0
              && ((headers[lane][k].queued && !headers[lane][k].settled) || (!headers[lane][k].queued && headers[lane][k].sent == edge_count - 1))) begin
            next_valid = 1'b1;
            next_stamp = headers[lane][k].stamp;
          end
        end
        report_valid[lane] = next_valid;
        report_stamp[lane] = next_stamp;

        // the lane reports a header one edge after taking it
        for (int k = 0; k < headers[lane].size(); k++) begin
          if (headers[lane][k].sent == edge_count - 2
              && (!claim_oldest_valid[lane] || older(headers[lane][k].stamp, claim_oldest_stamp[lane]))) begin
            fail($sformatf("lane %0d does not report header %08h one edge after taking it (claim_oldest %b %08h)",
                           lane, headers[lane][k].stamp, claim_oldest_valid[lane], claim_oldest_stamp[lane]));
          end
        end
      end
      report_known = 1'b1;

      // a header waiting on an undecided claim is not settled
      for (int number = 0; number < CLAIMS; number++) begin
        for (int k = 0; k < hits[number].size(); k++) begin
          if (!claim_oldest_valid[hits[number][k].lane] || older(hits[number][k].stamp, claim_oldest_stamp[hits[number][k].lane])) begin
            fail($sformatf("lane %0d does not report header %08h, which waits on claim %0d",
                           hits[number][k].lane, hits[number][k].stamp, number));
          end
        end
      end

      // a cancel is in progress until the claims unit writes its result
      if (result_known && cancel_result_valid && (!result_was_valid || result_was_ready)) begin
        if (cancels.size() == 0) begin
          fail("the claims unit gives a cancel result with no any-source cancel accepted");
        end else begin
          void'(cancels.pop_front());
        end
      end

      // decision rule
      if (decision) begin
        claim = decision_claim;
        for (int lane = 0; lane < LANES; lane++) begin
          word = '0;
          word[CD_CLAIM_LSB +: 6] = claim;
          word[CD_OUTCOME_LSB +: 2] = (decision_has_winner && decision_winner == 2'(lane)) ? decision_outcome : CD_LOST;
          expected_down[lane].push_back(word);
        end
        if (decided[claim]) begin
          fail($sformatf("claim %0d decided again before its acknowledgements", claim));
        end
        if (!decision_has_winner) begin
          cancel_decisions++;
          if (cancels.size() == 0) begin
            fail($sformatf("claim %0d decided lost in every lane with no any-source cancel in progress", claim));
          end else if (cancels[0].position_valid) begin
            for (int lane = 0; lane < LANES; lane++) begin
              for (int k = 0; k < headers[lane].size(); k++) begin
                if (!older(cancels[0].position, headers[lane][k].stamp) && unfinished(headers[lane][k])) begin
                  fail($sformatf("claim %0d cancelled for index %0d while header %08h, at or before the cancel's position %08h, is %s",
                                 claim, cancels[0].index, headers[lane][k].stamp, cancels[0].position, place(lane, headers[lane][k])));
                end
              end
            end
          end
        end
        if (decision_has_winner && decision_outcome == CD_WON_HEADER) begin
          header_decisions++;

          // the claims unit keeps no stamps, and the winning lane applies the decision to its oldest
          // header waiting on the claim, so that header is the one decided
          found = 1'b0;
          decision_stamp = '0;
          for (int k = 0; k < hits[claim].size(); k++) begin
            if (hits[claim][k].lane == decision_winner && hits[claim][k].taken < edge_count
                && (!found || older(hits[claim][k].stamp, decision_stamp))) begin
              found = 1'b1;
              decision_stamp = hits[claim][k].stamp;
            end
          end
          if (cancels.size() > 0) begin
            if (!cancels[0].position_valid || older(cancels[0].position, decision_stamp)) begin
              fail($sformatf("claim %0d decided for header %08h of lane %0d, which is after the position %s of the any-source cancel of index %0d in progress",
                             claim, decision_stamp, decision_winner,
                             cancels[0].position_valid ? $sformatf("%08h", cancels[0].position) : "none", cancels[0].index));
            end
            header_decisions_in_cancel++;
          end
          found = 1'b0;
          for (int k = 0; k < hits[claim].size(); k++) begin
            if (!found && hits[claim][k].lane == decision_winner && hits[claim][k].stamp == decision_stamp && hits[claim][k].taken < edge_count) begin
              found = 1'b1;
              waited_same_key += longint'(hits[claim][k].same_key);
              waited_other_key += longint'(!hits[claim][k].same_key && hits[claim][k].other_key);
            end
          end
          if (!found) begin
            fail($sformatf("claim %0d decided for header %08h of lane %0d, which sent no hit for it", claim, decision_stamp, decision_winner));
          end
          entry = find_header(decision_winner, decision_stamp);
          if (entry < 0) begin
            fail($sformatf("claim %0d decided for header %08h of lane %0d, which is not in that lane", claim, decision_stamp, decision_winner));
          end else begin
            key = headers[decision_winner][entry].key;
            key_slack = HISTORY - 1;
            any_slack = HISTORY - 1;
            other_key = 1'b0;
            for (int lane = 0; lane < LANES; lane++) begin
              for (int k = 0; k < headers[lane].size(); k++) begin
                if (older(headers[lane][k].stamp, decision_stamp)) begin
                  since = edge_count - headers[lane][k].last_unfinished;
                  if (headers[lane][k].key == key) begin
                    if (unfinished(headers[lane][k])) begin
                      fail($sformatf("claim %0d decided for header %08h of lane %0d while header %08h of the same key (%s) is %s",
                                     claim, decision_stamp, decision_winner, headers[lane][k].stamp, key_text(key),
                                     place(lane, headers[lane][k])));
                    end
                    key_slack = since < longint'(key_slack) ? int'(since) : key_slack;
                  end else if (unfinished(headers[lane][k])) begin
                    other_key = 1'b1;
                  end
                  any_slack = since < longint'(any_slack) ? int'(since) : any_slack;
                end
              end
            end
            foreach (recent[k]) begin
              if (older(recent[k].stamp, decision_stamp)) begin
                since = edge_count - recent[k].last_unfinished;
                if (recent[k].key == key) begin
                  key_slack = since < longint'(key_slack) ? int'(since) : key_slack;
                end
                any_slack = since < longint'(any_slack) ? int'(since) : any_slack;
              end
            end
            key_slack_count[key_slack]++;
            any_slack_count[any_slack]++;
            decided_ahead += longint'(other_key);
          end
        end else begin
          other_decisions++;
        end
        decided[claim] = 1'b1;
        acks[claim] = 0;
        hits[claim].delete();
      end

      // transfers of this edge, the host operation ahead of the header
      if (host_valid && host_ready && host_data[HOST_OPCODE_LSB +: 2] == OP_CANCEL_ANY) begin
        cancels.push_back('{position_valid: last_header_valid, position: last_header_stamp,
                            index: host_data[HOST_INDEX_LSB +: 10]});
        cancels_followed++;
      end

      if (hdr_valid && hdr_ready) begin
        sequence_number = hdr_data[HDR_SEQ_LSB +: 16];
        if (sequence_number < last_sequence) begin
          wrap_count++;
        end
        last_sequence = sequence_number;
        lane_of_header = lane_of_source(hdr_data[HDR_SOURCE_LSB +: 20]);
        headers[lane_of_header].push_back('{stamp: {wrap_count, sequence_number},
                                            key: {hdr_data[HDR_COMM_LSB +: 16], hdr_data[HDR_TAG_LSB +: 32]},
                                            sent: -1, queued: 1'b0, slot: 0, settled: 1'b0, last_unfinished: edge_count});
        headers_followed++;
        last_header_valid = 1'b1;
        last_header_stamp = {wrap_count, sequence_number};
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_hdr_valid[lane] && lane_hdr_ready[lane]) begin
          stamp = lane_hdr_data[lane][LH_STAMP_LSB +: 32];
          found = 1'b0;
          for (int k = 0; k < headers[lane].size(); k++) begin
            if (!found && headers[lane][k].sent < 0) begin
              found = 1'b1;
              if (headers[lane][k].stamp != stamp) begin
                fail($sformatf("lane %0d took header %08h where the link order gives %08h", lane, stamp, headers[lane][k].stamp));
              end
              if (headers[lane][k].key != {lane_hdr_data[lane][LH_COMM_LSB +: 16], lane_hdr_data[lane][LH_TAG_LSB +: 32]}) begin
                fail($sformatf("lane %0d took header %08h with %s where the link gave %s", lane, stamp,
                               key_text({lane_hdr_data[lane][LH_COMM_LSB +: 16], lane_hdr_data[lane][LH_TAG_LSB +: 32]}),
                               key_text(headers[lane][k].key)));
              end
              headers[lane][k].sent = edge_count;
            end
          end
          if (!found) begin
            fail($sformatf("lane %0d took header %08h, which the link did not deliver", lane, stamp));
          end
        end

        if (claim_up_valid[lane] && claim_up_ready[lane]) begin
          kind = claim_up_data[lane][CU_KIND_LSB +: 2];
          claim = claim_up_data[lane][CU_CLAIM_LSB +: 6];
          if (kind == CU_HEADER_HIT) begin
            hits_seen++;
            stamp = claim_up_data[lane][CU_STAMP_LSB +: 32];
            entry = find_header(lane, stamp);
            same_key = 1'b0;
            other_key = 1'b0;
            if (entry < 0) begin
              fail($sformatf("lane %0d sent a hit on claim %0d for header %08h, which is not in that lane", lane, claim, stamp));
            end else begin
              key = headers[lane][entry].key;
              for (int other = 0; other < LANES; other++) begin
                for (int k = 0; k < headers[other].size(); k++) begin
                  if (older(headers[other][k].stamp, stamp) && unfinished(headers[other][k])) begin
                    same_key |= headers[other][k].key == key;
                    other_key |= headers[other][k].key != key;
                  end
                end
              end
            end
            if (!decided[claim]) begin
              hits[claim].push_back('{lane: 2'(lane), stamp: stamp, taken: edge_count, same_key: same_key, other_key: other_key});
            end
          end else if (kind == CU_CANCEL_ACK) begin
            if (!decided[claim]) begin
              fail($sformatf("lane %0d acknowledged claim %0d before its decision", lane, claim));
            end else begin
              acks[claim]++;
              if (acks[claim] == LANES) begin
                decided[claim] = 1'b0;
              end
            end
          end
        end

        if (claim_down_valid[lane] && claim_down_ready[lane]) begin
          if (expected_down[lane].size() == 0) begin
            fail($sformatf("lane %0d took decision %02h, which the claims unit did not make", lane, claim_down_data[lane]));
          end else begin
            word = expected_down[lane].pop_front();
            if (word != claim_down_data[lane]) begin
              fail($sformatf("lane %0d took decision %02h where %02h was made", lane, claim_down_data[lane], word));
            end
          end
        end
      end

      result_was_valid = cancel_result_valid;
      result_was_ready = cancel_result_ready;
      result_known = 1'b1;
    end
  end

  // The mirror holds the record of the cycle that the edge ends, so the RTL's registers are compared
  // with it before it takes the edge's changes. After a difference it no longer follows the RTL,
  // and it waits for the next reset of the lanes.
  always @(posedge clk) begin
    bit [RECORD_DEPTH-1:0] slots;
    bit [4*RECORD_DEPTH-1:0] mask;
    bit [KEY_BITS-1:0] hash;
    bit [31:0] stamp;
    bit        leave;
    bit        found;
    int        hit_lane;
    int        own;
    int        same_locate;

    if (lane_reset_n != 4'b1111) begin
      clear_record();
    end else begin
      // entries held
      record_cycles += longint'(!record_lost);
      for (int lane = 0; lane < LANES; lane++) begin
        slots = record_slots(lane);
        if (!record_lost && (int'(record_count[lane]) != record[lane].size() || record_valid[lane*RECORD_DEPTH +: RECORD_DEPTH] != slots)) begin
          fail($sformatf("lane %0d header record holds %0d entries in slots %012b where the protocol gives %0d in slots %012b",
                         lane, record_count[lane], record_valid[lane*RECORD_DEPTH +: RECORD_DEPTH], record[lane].size(), slots));
          record_lost = 1'b1;
        end
      end

      // a new candidate's mask, the older entries of its hash in every lane
      if (candidate_insert != '0 && !record_lost) begin
        hit_lane = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (candidate_insert[lane] != 4'b0000) begin
            hit_lane = lane;
          end
        end
        own = -1;
        same_locate = 0;
        foreach (record[hit_lane][k]) begin
          if (record[hit_lane][k].stamp[7:0] == candidate_stamp[7:0]) begin
            own = k;
            same_locate++;
          end
        end
        if (same_locate != 1 || record[hit_lane][own].stamp != candidate_stamp) begin
          fail($sformatf("lane %0d candidate for header %08h finds %0d entries of its lane with stamp bits %02h in the protocol's record%s",
                         hit_lane, candidate_stamp, same_locate, candidate_stamp[7:0],
                         same_locate == 1 ? $sformatf(", holding header %08h", record[hit_lane][own].stamp) : ""));
        end else begin
          hash = key_hash(record[hit_lane][own].key);
          mask = '0;
          for (int lane = 0; lane < LANES; lane++) begin
            foreach (record[lane][k]) begin
              if (record[lane][k].order < record[hit_lane][own].order && key_hash(record[lane][k].key) == hash) begin
                mask[lane*RECORD_DEPTH + record[lane][k].slot] = 1'b1;
              end
            end
          end
          if (candidate_older != mask) begin
            fail($sformatf("lane %0d candidate for header %08h (%s, hash %03h) waits on record entries %012h where the protocol gives %012h",
                           hit_lane, candidate_stamp, key_text(record[hit_lane][own].key), hash, candidate_older, mask));
          end
          masks_compared++;
          masks_not_empty += longint'(mask != '0);
        end
      end

      // changes of the edge, the leaving head first
      for (int lane = 0; lane < LANES; lane++) begin
        leave = record[lane].size() > 0 && record[lane][0].taken
             && (record_report_valid[lane] ? (record_report_locate[lane] != record[lane][0].stamp[7:0]) : (record_shadow[lane] == 0));
        if (leave) begin
          void'(record[lane].pop_front());
          record_left++;
        end

        if (record_append[lane]) begin
          stamp = record_header[LH_STAMP_LSB +: 32];
          if (record[lane].size() == RECORD_DEPTH) begin
            fail($sformatf("lane %0d appends header %08h to a full header record", lane, stamp));
            record_lost = 1'b1;
          end
          foreach (record[lane][k]) begin
            if (record[lane][k].stamp[7:0] == stamp[7:0]) begin
              fail($sformatf("lane %0d appends header %08h while its record holds header %08h with the same stamp bits 7:0",
                             lane, stamp, record[lane][k].stamp));
            end
          end
          record[lane].push_back('{stamp: stamp, key: {record_header[LH_COMM_LSB +: 16], record_header[LH_TAG_LSB +: 32]},
                                taken: 1'b0, slot: record_tail[lane], order: record_order});
          record_tail[lane] = (record_tail[lane] + 1) % RECORD_DEPTH;
          record_appended++;
        end

        if (record_taken[lane]) begin
          found = 1'b0;
          foreach (record[lane][k]) begin
            if (!found && !record[lane][k].taken) begin
              found = 1'b1;
              record[lane][k].taken = 1'b1;
            end
          end
          if (!found) begin
            fail($sformatf("lane %0d takes a header that its header record does not hold untaken", lane));
            record_lost = 1'b1;
          end
        end

        if (record_taken[lane]) begin
          record_shadow[lane] = SHADOW_CYCLES;
        end else if (record_shadow[lane] != 0) begin
          record_shadow[lane]--;
        end
        record_report_valid[lane] = claim_oldest_valid[lane];
        record_report_locate[lane] = claim_oldest_stamp[lane][7:0];
      end
      if (record_append != 4'b0000) begin
        record_order++;
      end
    end
  end

  function void report();
    string same_key;
    string any_key;
    same_key = "";
    any_key = "";
    for (int age = 0; age < HISTORY; age++) begin
      same_key = {same_key, $sformatf(" %0d", key_slack_count[age])};
      any_key = {any_key, $sformatf(" %0d", any_slack_count[age])};
    end
    $display("claim order: %0d headers followed, %0d hits, %0d header decisions checked, %0d other decisions, %0d candidate masks compared, %0d not empty",
             headers_followed, hits_seen, header_decisions, other_decisions, masks_compared, masks_not_empty);
    $display("claim order: header record compared in %0d cycles, %0d entries appended, %0d left", record_cycles, record_appended, record_left);
    $display("claim order: header decisions whose hit arrived behind an older unfinished header of their key: %0d, of other keys only: %0d",
             waited_same_key, waited_other_key);
    $display("claim order: header decisions made ahead of an older unfinished header of another key: %0d", decided_ahead);
    $display("claim order: header decisions by cycles since an older header of their key was last unfinished (0 to %0d, %0d or more or none):%s",
             HISTORY - 2, HISTORY - 1, same_key);
    $display("claim order: header decisions by cycles since an older header of any key was last unfinished (0 to %0d, %0d or more or none):%s",
             HISTORY - 2, HISTORY - 1, any_key);
    $display("claim order: %0d any-source cancels followed, %0d decided, and %0d header decisions made while one was in progress",
             cancels_followed, cancel_decisions, header_decisions_in_cancel);
  endfunction

endmodule
