module completion_unit
  import tme_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              clock_override,
  input  logic                              scan_en,

  input  logic [3:0]                        match_valid,
  output logic [3:0]                        match_ready,
  input  logic [3:0][LANE_MATCH_WIDTH-1:0]  match_data,

  input  logic                              dispatch_valid,
  output logic                              dispatch_ready,
  input  logic [65:0]                       dispatch_data,
  input  logic                              claims_valid,
  output logic                              claims_ready,
  input  logic [65:0]                       claims_data,

  input  logic                              link_reset_n,
  input  logic                              descriptor_busy,
  output logic                              descriptor_read,
  output logic [9:0]                        descriptor_index,
  input  logic [3:0][69:0]                  descriptor_data,

  output logic                              cpl_valid,
  input  logic                              cpl_ready,
  output logic [159:0]                      cpl_data,

  output logic [3:0]                        matched_event,
  output logic [3:0]                        credit_event
);

  localparam int RESULT_WIDTH = LANE_MATCH_WIDTH - 1;

  // lane results, offered ready one lane at a time into a two-entry queue
  logic [3:0]                      capture_lane;
  logic                            capture;
  logic [RESULT_WIDTH-1:0]         captured;
  logic [1:0]                      queue_count;
  logic [1:0]                      queue_count_next;
  logic [RESULT_WIDTH-1:0]         queue_head;
  logic [RESULT_WIDTH-1:0]         queue_tail;
  logic                            head_load;
  logic                            tail_load;
  logic                            head_clock;
  logic                            tail_clock;
  logic                            queue_pop;
  logic                            offered;
  logic [1:0]                      queue_count_offered;
  logic [3:0]                      lane_after;
  logic [3:0]                      offer_candidates;
  logic [3:0]                      offer_upper;
  logic [3:0]                      offer_pick;
  logic                            offer_found;

  // sources are the lane queue, refused posts and any-source cancels
  logic [2:0]                      request;
  logic [1:0]                      source_pointer;
  logic                            issue;
  logic [1:0]                      selected;
  logic [RESULT_WIDTH-1:0]         selected_result;
  logic [3:0]                      selected_status;
  logic                            selected_descriptor;

  logic                            stage_valid;
  logic                            stage_first;
  logic                            stage_descriptor;
  logic [1:0]                      stage_macro;
  logic [RESULT_WIDTH-1:0]         stage_result;
  logic [69:0]                     stage_held;
  logic                            stage_clock;
  logic                            held_clock;
  logic                            stage_advance;
  logic [69:0]                     descriptor_now;
  logic [69:0]                     buffer;
  logic [159:0]                    beat;

  logic                            output_valid;
  logic                            skid_valid;
  logic [159:0]                    skid_data;
  logic                            output_load;
  logic                            output_clock;
  logic                            skid_clock;

  function automatic logic [RESULT_WIDTH-1:0] top_result(input logic [65:0] fields);
    logic [RESULT_WIDTH-1:0] result;
    result = '0;
    result[LM_STATUS_LSB +: 4] = fields[3:0];
    result[LM_INDEX_LSB +: 10] = fields[13:4];
    result[LM_SOURCE_LSB +: 20] = fields[33:14];
    result[LM_TAG_LSB +: 32] = fields[65:34];
    return result;
  endfunction

  // lane capture
  assign capture_lane = match_valid & match_ready;
  assign capture = (capture_lane != 4'b0000);

  always_comb begin
    captured = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (match_ready[lane]) begin
        captured = match_data[lane][RESULT_WIDTH-1:0];
      end
    end
  end

  assign queue_pop = issue && (selected == 2'd0);
  assign queue_count_next = queue_count + {1'b0, capture} - {1'b0, queue_pop};

  // the offer counts the lane offered now as taken, so that it does not wait for the valid pins
  assign offered = (match_ready != 4'b0000);
  assign queue_count_offered = queue_count + {1'b0, offered} - {1'b0, queue_pop};

  // offer ready to the first valid lane at or after the pointer, passing over the lane offered now.
  // The pointer is kept as a mask of those lanes, so the offer is a short priority pick.
  always_comb begin
    offer_candidates = match_valid & ~match_ready;
    if (offer_candidates == 4'b0000) begin
      offer_candidates = match_valid;
    end
    offer_upper = offer_candidates & lane_after;
    if (offer_upper != 4'b0000) begin
      offer_pick = offer_upper & (~offer_upper + 4'd1);
    end else begin
      offer_pick = offer_candidates & (~offer_candidates + 4'd1);
    end
    offer_found = (offer_candidates != 4'b0000);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_ready <= 4'b0000;
      lane_after <= 4'b1111;
      queue_count <= 2'd0;
      matched_event <= 4'b0000;
      credit_event <= 4'b0000;
    end else begin
      queue_count <= queue_count_next;
      if (offer_found && (queue_count_offered != 2'd2)) begin
        match_ready <= offer_pick;
        lane_after <= offer_pick[3] ? 4'b1111 : {|offer_pick[2:0], |offer_pick[1:0], offer_pick[0], 1'b0};
      end else begin
        match_ready <= 4'b0000;
      end
      for (int lane = 0; lane < 4; lane++) begin
        matched_event[lane] <= capture_lane[lane] && (match_data[lane][LM_STATUS_LSB +: 4] == STATUS_MATCHED);
        credit_event[lane] <= capture_lane[lane] && match_data[lane][LM_POSTED_FREE_BIT];
      end
    end
  end

  // the head is a fixed register, so the descriptor address starts straight from flops. The
  // offered lane's result is written whether or not its valid is high, and only the count looks at
  // the valid pins, so that they reach no data enable.
  assign head_load = offered && ((queue_count == 2'd0) || ((queue_count == 2'd1) && queue_pop));
  assign tail_load = offered && (queue_count == 2'd1) && !queue_pop;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || queue_pop || clock_override),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load || clock_override),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_load) begin
      queue_head <= captured;
    end else if (queue_pop && (queue_count == 2'd2)) begin
      queue_head <= queue_tail;
    end
  end

  always_ff @(posedge tail_clock) begin
    if (tail_load) begin
      queue_tail <= captured;
    end
  end

  // round robin over the lane queue and the top's own results
  assign request = {claims_valid, dispatch_valid, (queue_count != 2'd0)};
  assign issue = (request != 3'b000) && (!stage_valid || !skid_valid) && !descriptor_busy;

  always_comb begin
    case (source_pointer)
      2'd1: selected = request[1] ? 2'd1 : (request[2] ? 2'd2 : 2'd0);
      2'd2: selected = request[2] ? 2'd2 : (request[0] ? 2'd0 : 2'd1);
      default: selected = request[0] ? 2'd0 : (request[1] ? 2'd1 : 2'd2);
    endcase
  end

  assign dispatch_ready = issue && (selected == 2'd1);
  assign claims_ready = issue && (selected == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_pointer <= 2'd0;
    end else if (issue) begin
      source_pointer <= (selected == 2'd2) ? 2'd0 : selected + 2'd1;
    end
  end

  always_comb begin
    case (selected)
      2'd0: selected_result = queue_head;
      2'd1: selected_result = top_result(dispatch_data);
      default: selected_result = top_result(claims_data);
    endcase
  end

  assign selected_status = selected_result[LM_STATUS_LSB +: 4];
  assign selected_descriptor = (selected_status == STATUS_MATCHED) || (selected_status == STATUS_CANCELLED);
  assign descriptor_read = issue && selected_descriptor;
  assign descriptor_index = selected_result[LM_INDEX_LSB +: 10];

  // descriptor stage, whose read data arrives in its first cycle and is held if the output stalls
  assign stage_advance = stage_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_descriptor <= 1'b0;
      stage_macro <= 2'd0;
    end else begin
      stage_first <= issue;
      if (issue) begin
        stage_valid <= 1'b1;
        stage_descriptor <= selected_descriptor;
        stage_macro <= descriptor_index[9:8];
      end else if (stage_advance) begin
        stage_valid <= 1'b0;
      end
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (issue || clock_override),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (issue) begin
      stage_result <= selected_result;
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (stage_first || clock_override),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (stage_first) begin
      stage_held <= descriptor_data[stage_macro];
    end
  end

  assign descriptor_now = stage_first ? descriptor_data[stage_macro] : stage_held;

  always_comb begin
    if (stage_descriptor) begin
      buffer = descriptor_now;
    end else if (stage_result[LM_STATUS_LSB +: 4] == STATUS_HEADER_REFUSED) begin
      buffer = {38'd0, stage_result[LM_EXTRA_LSB +: 32]};
    end else begin
      buffer = 70'd0;
    end
  end

  always_comb begin
    beat = '0;
    beat[CPL_STATUS_LSB +: 4] = stage_result[LM_STATUS_LSB +: 4];
    beat[CPL_INDEX_LSB +: 10] = stage_result[LM_INDEX_LSB +: 10];
    beat[CPL_SOURCE_LSB +: 20] = stage_result[LM_SOURCE_LSB +: 20];
    beat[CPL_TAG_LSB +: 32] = stage_result[LM_TAG_LSB +: 32];
    beat[CPL_PAYLOAD_LSB +: 24] = stage_result[LM_PAYLOAD_LSB +: 24];
    beat[CPL_BUFFER_LSB +: 70] = buffer;
  end

  // output register at the pins, with one skid entry behind it. The valid drives its pin straight
  // and is cleared at once by rst_n, as the link readies are.
  assign cpl_valid = output_valid;
  assign output_load = !output_valid || cpl_ready;

  always_ff @(posedge clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      output_valid <= 1'b0;
    end else if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= skid_valid || stage_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (stage_advance && !output_load) begin
      skid_valid <= 1'b1;
    end else if (output_load) begin
      skid_valid <= 1'b0;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((output_load && (skid_valid || stage_advance)) || clock_override),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (output_load && (skid_valid || stage_advance)) begin
      cpl_data <= skid_valid ? skid_data : beat;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((stage_advance && !output_load) || clock_override),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (stage_advance && !output_load) begin
      skid_data <= beat;
    end
  end

endmodule
