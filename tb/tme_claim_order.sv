module tme_claim_order
  import tme_pkg::*;
(
  input  logic                             clk,
  input  logic [3:0]                       lane_reset_n,

  input  logic                             hdr_valid,
  input  logic                             hdr_ready,
  input  logic [127:0]                     hdr_data,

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

  input  logic                             decision,
  input  logic [5:0]                       decision_claim,
  input  logic                             decision_has_winner,
  input  logic [1:0]                       decision_winner,
  input  logic [1:0]                       decision_outcome,
  input  logic [31:0]                      decision_stamp
);

  localparam int HISTORY = 8;

  typedef struct {
    bit [31:0] stamp;
    longint    sent;
  } held_t;

  typedef struct {
    bit [1:0]  lane;
    bit [31:0] stamp;
    longint    taken;
  } hit_t;

  // failures for the bench, which reports each one as its own
  string     messages[$];

  longint    edge_count;
  bit [15:0] wrap_count;
  bit [15:0] last_sequence;
  held_t     held[LANES][$];
  hit_t      hits[CLAIMS][$];
  bit        decided[CLAIMS];
  int        acks[CLAIMS];
  bit [7:0]  expected_down[LANES][$];
  bit        history_valid[HISTORY];
  bit [31:0] history_stamp[HISTORY];

  longint    headers_followed;
  longint    hits_seen;
  longint    header_decisions;
  longint    other_decisions;
  longint    slack_count[HISTORY];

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

  function void clear();
    wrap_count = '0;
    last_sequence = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      held[lane].delete();
      expected_down[lane].delete();
    end
    for (int number = 0; number < CLAIMS; number++) begin
      hits[number].delete();
      decided[number] = 1'b0;
      acks[number] = 0;
    end
    for (int age = 0; age < HISTORY; age++) begin
      history_valid[age] = 1'b0;
    end
  endfunction

  initial begin
    edge_count = 0;
    headers_followed = 0;
    hits_seen = 0;
    header_decisions = 0;
    other_decisions = 0;
    for (int age = 0; age < HISTORY; age++) begin
      slack_count[age] = 0;
    end
    clear();
  end

  // A header is unfinished from its acceptance on the header link until its lane settles it. The
  // bench's record covers it until one edge after the lane takes it on hdr_, and from then on the
  // lane's claim_oldest_stamp must include it, as must the report of a lane whose header waits on
  // an undecided claim. Each source is read in the cycle of the decision, so the check allows no
  // slack. The lane's report trails its settled marks by one register and may keep a header a
  // cycle longer, which the claims unit, two registers on, can never see sooner.
  always @(posedge clk) begin
    bit        view_valid;
    bit [31:0] view_stamp;
    string     view_source;
    bit [1:0]  kind;
    bit [5:0]  claim;
    bit [31:0] stamp;
    bit [7:0]  word;
    bit [15:0] sequence_number;
    bit [1:0]  lane_of_header;
    bit        found;
    int        slot;
    int        slack;

    if (lane_reset_n != 4'b1111) begin
      clear();
    end else begin
      edge_count++;

      // the lane's report takes over one edge after the transfer
      for (int lane = 0; lane < LANES; lane++) begin
        while (held[lane].size() > 0 && held[lane][0].sent >= 0 && held[lane][0].sent <= edge_count - 2) begin
          if (!claim_oldest_valid[lane] || older(held[lane][0].stamp, claim_oldest_stamp[lane])) begin
            fail($sformatf("lane %0d does not report header %08h one edge after taking it (claim_oldest %b %08h)",
                           lane, held[lane][0].stamp, claim_oldest_valid[lane], claim_oldest_stamp[lane]));
          end
          void'(held[lane].pop_front());
        end
      end

      // a header waiting on an undecided claim is not settled
      for (int number = 0; number < CLAIMS; number++) begin
        for (int k = 0; k < hits[number].size(); k++) begin
          if (!claim_oldest_valid[hits[number][k].lane] || older(hits[number][k].stamp, claim_oldest_stamp[hits[number][k].lane])) begin
            fail($sformatf("lane %0d does not report header %08h, which waits on claim %0d",
                           hits[number][k].lane, hits[number][k].stamp, number));
          end
        end
      end

      // oldest unfinished header of this cycle
      view_valid = 1'b0;
      view_stamp = '0;
      view_source = "";
      for (int lane = 0; lane < LANES; lane++) begin
        if (held[lane].size() > 0 && (!view_valid || older(held[lane][0].stamp, view_stamp))) begin
          view_valid = 1'b1;
          view_stamp = held[lane][0].stamp;
          view_source = $sformatf("accepted for lane %0d and not yet in its report", lane);
        end
        if (claim_oldest_valid[lane] && (!view_valid || older(claim_oldest_stamp[lane], view_stamp))) begin
          view_valid = 1'b1;
          view_stamp = claim_oldest_stamp[lane];
          view_source = $sformatf("reported by lane %0d", lane);
        end
        if (claim_up_valid[lane] && claim_up_data[lane][CU_KIND_LSB +: 2] == CU_HEADER_HIT) begin
          claim = claim_up_data[lane][CU_CLAIM_LSB +: 6];
          stamp = claim_up_data[lane][CU_STAMP_LSB +: 32];
          if (!decided[claim] && (!view_valid || older(stamp, view_stamp))) begin
            view_valid = 1'b1;
            view_stamp = stamp;
            view_source = $sformatf("offering a hit on claim %0d in lane %0d", claim, lane);
          end
        end
      end
      for (int number = 0; number < CLAIMS; number++) begin
        for (int k = 0; k < hits[number].size(); k++) begin
          if (!view_valid || older(hits[number][k].stamp, view_stamp)) begin
            view_valid = 1'b1;
            view_stamp = hits[number][k].stamp;
            view_source = $sformatf("waiting on claim %0d in lane %0d", number, hits[number][k].lane);
          end
        end
      end
      slot = int'(edge_count % longint'(HISTORY));
      history_valid[slot] = view_valid;
      history_stamp[slot] = view_stamp;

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
        if (decision_has_winner && decision_outcome == CD_WON_HEADER) begin
          header_decisions++;
          found = 1'b0;
          for (int k = 0; k < hits[claim].size(); k++) begin
            if (hits[claim][k].lane == decision_winner && hits[claim][k].stamp == decision_stamp && hits[claim][k].taken < edge_count) begin
              found = 1'b1;
            end
          end
          if (!found) begin
            fail($sformatf("claim %0d decided for header %08h of lane %0d, which sent no hit for it", claim, decision_stamp, decision_winner));
          end
          if (view_valid && older(view_stamp, decision_stamp)) begin
            fail($sformatf("claim %0d decided for header %08h of lane %0d while header %08h is unfinished (%s)",
                           claim, decision_stamp, decision_winner, view_stamp, view_source));
          end
          slack = HISTORY - 1;
          for (int age = HISTORY - 2; age >= 0; age--) begin
            slot = (int'(edge_count % longint'(HISTORY)) + HISTORY - age) % HISTORY;
            if (history_valid[slot] && older(history_stamp[slot], decision_stamp)) begin
              slack = age;
            end
          end
          slack_count[slack]++;
        end else begin
          other_decisions++;
        end
        decided[claim] = 1'b1;
        acks[claim] = 0;
        hits[claim].delete();
      end

      // transfers of this edge
      if (hdr_valid && hdr_ready) begin
        sequence_number = hdr_data[HDR_SEQ_LSB +: 16];
        if (sequence_number < last_sequence) begin
          wrap_count++;
        end
        last_sequence = sequence_number;
        lane_of_header = lane_of_source(hdr_data[HDR_SOURCE_LSB +: 20]);
        held[lane_of_header].push_back('{stamp: {wrap_count, sequence_number}, sent: -1});
        headers_followed++;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_hdr_valid[lane] && lane_hdr_ready[lane]) begin
          stamp = lane_hdr_data[lane][LH_STAMP_LSB +: 32];
          found = 1'b0;
          for (int k = 0; k < held[lane].size(); k++) begin
            if (!found && held[lane][k].sent < 0) begin
              found = 1'b1;
              if (held[lane][k].stamp != stamp) begin
                fail($sformatf("lane %0d took header %08h where the link order gives %08h", lane, stamp, held[lane][k].stamp));
              end
              held[lane][k].sent = edge_count;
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
            if (!decided[claim]) begin
              hits[claim].push_back('{lane: 2'(lane), stamp: claim_up_data[lane][CU_STAMP_LSB +: 32], taken: edge_count});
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
    end
  end

  function void report();
    string closest;
    closest = "";
    for (int age = 0; age < HISTORY; age++) begin
      closest = {closest, $sformatf(" %0d", slack_count[age])};
    end
    $display("claim order: %0d headers followed, %0d hits, %0d header decisions checked, %0d other decisions",
             headers_followed, hits_seen, header_decisions, other_decisions);
    $display("claim order: header decisions by cycles since an older header was last unfinished (0 to %0d, %0d or more):%s",
             HISTORY - 2, HISTORY - 1, closest);
  endfunction

endmodule
