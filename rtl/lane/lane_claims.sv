module lane_claims
  import tme_pkg::*;
  import lane_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // decisions from the input register
  input  logic                              decision_valid,
  input  logic [CLAIM_DOWN_WIDTH-1:0]       decision_data,
  output logic                              decision_ready,

  // copies committed and copies moved in the posted list
  input  logic                              copy_commit_valid,
  input  logic [5:0]                        copy_commit_claim,
  input  logic [LOCATION_WIDTH-1:0]         copy_commit_location,
  input  logic                              copy_commit_held,
  input  logic [LOCATION_WIDTH-1:0]         copy_commit_held_location,
  input  logic                              move_valid,
  input  logic                              move_copy,
  input  logic [5:0]                        move_claim,
  input  logic [LOCATION_WIDTH-1:0]         move_target,

  // fill units stay away from the claim's entries
  input  logic [1:0]                        fill_idle,
  output logic                              fill_hold,

  // waiting headers; a header's win is told a cycle before it is applied
  output logic                              resolve_valid,
  output logic [5:0]                        resolve_claim,
  output logic [1:0]                        resolve_outcome,
  output logic                              win_next_valid,
  output logic [5:0]                        win_next_claim,
  output logic                              held_any,
  output logic                              held_room,

  // list commands, index 0 posted and 1 unexpected
  output logic [1:0]                        consume_valid,
  output logic [1:0][LOCATION_WIDTH-1:0]    consume_location,
  output logic                              held_clear_valid,
  output logic [LOCATION_WIDTH-1:0]         held_clear_location,
  output logic [1:0]                        service_valid,
  output logic [1:0][LOCATION_WIDTH-1:0]    service_location,
  input  logic [1:0]                        service_grant,
  input  logic [1:0]                        service_data_valid,
  input  logic [1:0][ENTRY_WIDTH-1:0]       service_entry,

  // result of a won search and the cancel acknowledgement
  output logic                              result_valid,
  output logic [LANE_MATCH_WIDTH-1:0]       result_data,
  input  logic                              result_grant,
  output logic                              ack_valid,
  output logic [CLAIM_UP_WIDTH-1:0]         ack_data,
  input  logic                              ack_grant
);

  localparam int QUEUE_DEPTH = 2;

  // held unexpected entries wait only for their decision, so a few places
  // suffice; a copy whose search hits waits at commit while they are full
  localparam int HELD_PLACES = 8;

  localparam logic [2:0] D_IDLE = 3'd0;
  localparam logic [2:0] D_RESOLVE = 3'd1;
  localparam logic [2:0] D_READ_POSTED = 3'd2;
  localparam logic [2:0] D_READ_UNEXPECTED = 3'd3;
  localparam logic [2:0] D_WAIT = 3'd4;
  localparam logic [2:0] D_RESULT = 3'd5;
  localparam logic [2:0] D_ACK = 3'd6;

  // copy of each claim in the posted list
  logic [CLAIMS-1:0]         copy_present;
  logic [LOCATION_WIDTH-1:0] copy_location [CLAIMS];
  logic [HELD_PLACES-1:0]    held_valid;
  logic [5:0]                held_claim [HELD_PLACES];
  logic [LOCATION_WIDTH-1:0] held_location [HELD_PLACES];

  // decision queue
  logic                        queue_valid;
  logic [CLAIM_DOWN_WIDTH-1:0] queue_data;
  logic                        queue_pop;
  logic [1:0]                  queue_count;
  logic                        queue_push;
  logic                        direct;
  logic                        take;
  logic [CLAIM_DOWN_WIDTH-1:0] take_data;

  lane_fifo #(
    .WIDTH (CLAIM_DOWN_WIDTH),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (queue_push),
    .push_data (decision_data),
    .pop       (queue_pop),
    .space     (),
    .out_valid (queue_valid),
    .out_data  (queue_data),
    .count     (queue_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_ready <= 1'b0;
    end else begin
      decision_ready <= ({1'b0, queue_count} + 3'(decision_valid) + 3'(decision_ready)) < 3'(QUEUE_DEPTH);
    end
  end

  // sequencer
  logic [LOCATION_WIDTH-1:0] copy_at;
  logic [LOCATION_WIDTH-1:0] held_at;
  logic                      copy_there;
  logic                      held_there;
  logic [2:0]  state;
  logic [5:0]  claim;
  logic [1:0]  outcome;
  logic [9:0]  copy_index;
  logic        copy_index_ready;
  logic [ENTRY_WIDTH-1:0] won_entry;

  // a decision that finds the queue empty and the sequencer idle is taken
  // straight from the input register
  assign direct = state == D_IDLE && fill_idle == 2'b11 && !queue_valid && decision_valid;
  assign queue_push = decision_valid && !direct;
  assign take = (queue_pop && queue_valid) || direct;
  assign take_data = queue_valid ? queue_data : decision_data;

  assign fill_hold = decision_valid || queue_valid || state != D_IDLE;
  assign held_any = |held_valid;
  assign held_room = !(&held_valid);

  // place of a new held entry and of the claim being decided
  logic [$clog2(HELD_PLACES)-1:0] held_free;
  logic [$clog2(HELD_PLACES)-1:0] held_found;
  logic                           held_match;
  logic [$clog2(HELD_PLACES)-1:0] held_place;

  always_comb begin
    held_free = '0;
    for (int place = HELD_PLACES - 1; place >= 0; place--) begin
      if (!held_valid[place]) begin
        held_free = place[$clog2(HELD_PLACES)-1:0];
      end
    end
    held_match = 1'b0;
    held_found = '0;
    for (int place = 0; place < HELD_PLACES; place++) begin
      if (held_valid[place] && held_claim[place] == take_data[CD_CLAIM_LSB +: 6]) begin
        held_match = 1'b1;
        held_found = place[$clog2(HELD_PLACES)-1:0];
      end
    end
  end
  assign queue_pop = state == D_IDLE && fill_idle == 2'b11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= D_IDLE;
      copy_index_ready <= 1'b0;
    end else begin
      case (state)
        D_IDLE: begin
          if (take) begin
            state <= D_RESOLVE;
          end
        end
        D_RESOLVE: begin
          if (held_there && outcome == CD_WON_SEARCH) begin
            state <= D_READ_POSTED;
          end else begin
            state <= D_ACK;
          end
        end
        D_READ_POSTED: begin
          copy_index_ready <= 1'b0;
          if (service_grant[0]) begin
            state <= D_READ_UNEXPECTED;
          end
        end
        D_READ_UNEXPECTED: begin
          if (service_grant[1]) begin
            state <= D_WAIT;
          end
        end
        D_WAIT: begin
          if (service_data_valid[1] && (copy_index_ready || service_data_valid[0])) begin
            state <= D_RESULT;
          end
        end
        D_RESULT: begin
          if (result_grant) begin
            state <= D_ACK;
          end
        end
        default: begin
          if (ack_valid && ack_grant) begin
            state <= D_IDLE;
          end
        end
      endcase
      if (service_data_valid[0]) begin
        copy_index_ready <= 1'b1;
      end
    end
  end


  always_ff @(posedge clk) begin
    if (take) begin
      copy_at <= copy_location[take_data[CD_CLAIM_LSB +: 6]];
      held_at <= held_location[held_found];
      held_place <= held_found;
      copy_there <= copy_present[take_data[CD_CLAIM_LSB +: 6]];
      held_there <= held_match;
      claim <= take_data[CD_CLAIM_LSB +: 6];
      outcome <= take_data[CD_OUTCOME_LSB +: 2];
    end
    if (service_data_valid[0]) begin
      copy_index <= service_entry[0][E_INDEX_LSB +: 10];
    end
    if (service_data_valid[1]) begin
      won_entry <= service_entry[1];
    end
  end

  // the copy goes when the decision is applied; a header that found it in
  // that cycle or the one before walks on when its walk end is applied
  assign resolve_valid = state == D_RESOLVE;
  assign win_next_valid = take && take_data[CD_OUTCOME_LSB +: 2] == CD_WON_HEADER;
  assign win_next_claim = take_data[CD_CLAIM_LSB +: 6];
  assign resolve_claim = claim;
  assign resolve_outcome = outcome;

  always_comb begin
    consume_valid = 2'b00;
    consume_location[0] = copy_at;
    consume_location[1] = held_at;
    held_clear_valid = 1'b0;
    held_clear_location = held_at;
    if (state == D_RESOLVE) begin
      consume_valid[0] = copy_there;
      held_clear_valid = held_there && outcome != CD_WON_SEARCH;
    end
    if (state == D_RESULT && result_grant) begin
      consume_valid[1] = 1'b1;
    end
  end

  assign service_valid[0] = state == D_READ_POSTED;
  assign service_valid[1] = state == D_READ_UNEXPECTED;
  assign service_location[0] = copy_at;
  assign service_location[1] = held_at;

  always_comb begin
    result_data = '0;
    result_data[LM_STATUS_LSB +: 4] = STATUS_MATCHED;
    result_data[LM_INDEX_LSB +: 10] = copy_index;
    result_data[LM_SOURCE_LSB +: 20] = won_entry[E_SOURCE_LSB +: 20];
    result_data[LM_TAG_LSB +: 32] = won_entry[E_TAG_LSB +: 32];
    result_data[LM_PAYLOAD_LSB +: 24] = won_entry[E_PAYLOAD_LSB +: 24];
  end

  assign result_valid = state == D_RESULT;

  // a hit for the claim is sent before the decision is applied or dropped,
  // so the acknowledgement follows every hit that is sent
  always_comb begin
    ack_data = '0;
    ack_data[CU_KIND_LSB +: 2] = CU_CANCEL_ACK;
    ack_data[CU_CLAIM_LSB +: 6] = claim;
  end

  assign ack_valid = state == D_ACK;

  // claim table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_present <= '0;
      held_valid <= '0;
    end else begin
      if (copy_commit_valid) begin
        copy_present[copy_commit_claim] <= 1'b1;
        if (copy_commit_held) begin
          held_valid[held_free] <= 1'b1;
        end
      end
      if (state == D_RESOLVE) begin
        copy_present[claim] <= 1'b0;
        if (held_there && outcome != CD_WON_SEARCH) begin
          held_valid[held_place] <= 1'b0;
        end
      end
      if (state == D_RESULT && result_grant) begin
        held_valid[held_place] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_commit_valid) begin
      copy_location[copy_commit_claim] <= copy_commit_location;
    end
    if (copy_commit_valid && copy_commit_held) begin
      held_claim[held_free] <= copy_commit_claim;
      held_location[held_free] <= copy_commit_held_location;
    end
    if (move_valid && move_copy) begin
      copy_location[move_claim] <= move_target;
    end
  end

endmodule
