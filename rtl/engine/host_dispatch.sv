module host_dispatch
  import tme_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        head_valid,
  input  logic [79:0]                 head_host,
  input  logic [1:0]                  head_lane,
  output logic                        host_done,

  input  logic                        header_valid,
  input  logic [1:0]                  header_lane,
  output logic                        header_issue,
  input  logic                        position_valid,
  input  logic [31:0]                 position_stamp,

  input  logic [3:0]                  spine_free,
  input  logic [3:0]                  spine_room,
  output logic [3:0]                  spine_load,
  output logic [3:0]                  spine_op_load,
  output logic [3:0]                  spine_take_header,
  output logic [LANE_OP_WIDTH-1:0]    lane_op,

  input  logic [3:0]                  credit_return_match,
  input  logic [3:0]                  credit_return_ack,

  input  logic                        claim_settled,
  input  logic                        claim_available,
  input  logic [5:0]                  claim_next,
  input  logic                        search_slot_available,
  input  logic                        cancel_busy,
  input  logic                        record_room,
  output logic                        alloc_valid,
  output logic [5:0]                  alloc_claim,
  output logic [9:0]                  alloc_index,
  output logic [31:0]                 alloc_tag,
  output logic                        cancel_valid,
  output logic [9:0]                  cancel_index,
  output logic                        cancel_position_valid,
  output logic [31:0]                 cancel_position,

  output logic                        result_valid,
  input  logic                        result_ready,
  output logic [65:0]                 result_data
);

  logic [8:0]  credit [4];
  logic        copy_allocated;
  logic [5:0]  copy_claim;
  logic [3:0]  copy_pending;

  logic [1:0]  opcode;
  logic [9:0]  index;
  logic [15:0] comm;
  logic [19:0] source;
  logic [31:0] tag;
  logic [1:0]  op_lane;
  logic [1:0]  lane_opcode;
  logic [3:0]  op_lane_onehot;
  logic [3:0]  credit_nonzero;
  logic        result_free;
  logic [3:0]  op_load;
  logic [3:0]  credit_take;
  logic        list_full;
  logic        allocate;
  logic [3:0]  header_lane_onehot;

  assign opcode = head_host[HOST_OPCODE_LSB +: 2];
  assign index = head_host[HOST_INDEX_LSB +: 10];
  assign comm = head_host[HOST_COMM_LSB +: 16];
  assign source = head_host[HOST_SOURCE_LSB +: 20];
  assign tag = head_host[HOST_TAG_LSB +: 32];
  assign op_lane = head_lane;
  assign op_lane_onehot = 4'b0001 << op_lane;
  assign header_lane_onehot = 4'b0001 << header_lane;

  for (genvar lane = 0; lane < 4; lane++) begin : g_credit_flag
    assign credit_nonzero[lane] = (credit[lane] != 9'd0);
  end

  assign result_free = !result_valid || result_ready;

  // operation decode
  always_comb begin
    host_done = 1'b0;
    op_load = 4'b0000;
    credit_take = 4'b0000;
    list_full = 1'b0;
    allocate = 1'b0;
    cancel_valid = 1'b0;
    lane_opcode = LANE_OP_POST;
    if (head_valid) begin
      case (opcode)
        OP_POST: begin
          lane_opcode = LANE_OP_POST;
          if (!credit_nonzero[op_lane]) begin
            list_full = result_free;
            host_done = result_free;
          end else if (spine_free[op_lane]) begin
            op_load = op_lane_onehot;
            credit_take = op_lane_onehot;
            host_done = 1'b1;
          end
        end
        OP_CANCEL: begin
          lane_opcode = LANE_OP_CANCEL;
          if (spine_free[op_lane]) begin
            op_load = op_lane_onehot;
            host_done = 1'b1;
          end
        end
        OP_POST_ANY: begin
          lane_opcode = LANE_OP_COPY;
          if (copy_allocated) begin
            op_load = copy_pending & spine_free;
            host_done = ((copy_pending & ~spine_free) == 4'b0000);
          end else if (!cancel_busy && claim_settled) begin
            if (!claim_available || (credit_nonzero != 4'b1111)) begin
              list_full = result_free;
              host_done = result_free;
            end else if (search_slot_available) begin
              allocate = 1'b1;
              op_load = spine_free;
              credit_take = 4'b1111;
              host_done = (spine_free == 4'b1111);
            end
          end
        end
        OP_CANCEL_ANY: begin
          lane_opcode = LANE_OP_CANCEL;
          if (!cancel_busy) begin
            cancel_valid = 1'b1;
            host_done = 1'b1;
          end
        end
      endcase
    end
  end

  // a header goes after the host operation of its own cycle, into the same lane only with room for
  // both, and only with room in the claims unit's record of its lane
  assign header_issue = header_valid && (!head_valid || host_done) && record_room && spine_free[header_lane] && (((op_load & header_lane_onehot) == 4'b0000) || spine_room[header_lane]);

  assign spine_take_header = header_issue ? header_lane_onehot : 4'b0000;
  assign spine_load = op_load | spine_take_header;
  assign spine_op_load = op_load;

  always_comb begin
    lane_op = '0;
    lane_op[LO_OPCODE_LSB +: 2] = lane_opcode;
    lane_op[LO_INDEX_LSB +: 10] = index;
    lane_op[LO_COMM_LSB +: 16] = comm;
    lane_op[LO_SOURCE_LSB +: 20] = source;
    lane_op[LO_TAG_LSB +: 32] = tag;
    lane_op[LO_CLAIM_LSB +: 6] = copy_allocated ? copy_claim : claim_next;
  end

  // claims unit requests
  assign alloc_valid = allocate;
  assign alloc_claim = claim_next;
  assign alloc_index = index;
  assign alloc_tag = tag;
  assign cancel_index = index;
  assign cancel_position_valid = position_valid;
  assign cancel_position = position_stamp;

  // copies still to deliver
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_allocated <= 1'b0;
      copy_claim <= 6'd0;
      copy_pending <= 4'b0000;
    end else if (allocate && !host_done) begin
      copy_allocated <= 1'b1;
      copy_claim <= claim_next;
      copy_pending <= ~spine_free;
    end else if (copy_allocated) begin
      copy_pending <= copy_pending & ~spine_free;
      if (host_done) begin
        copy_allocated <= 1'b0;
      end
    end
  end

  // posted-list credits
  for (genvar lane = 0; lane < 4; lane++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[lane] <= 9'(LIST_ENTRIES);
      end else begin
        credit[lane] <= credit[lane] + {8'd0, credit_return_match[lane]} + {8'd0, credit_return_ack[lane]} - {8'd0, credit_take[lane]};
      end
    end
  end

  // refused posts
  logic [9:0]  refused_index;
  logic [19:0] refused_source;
  logic [31:0] refused_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      refused_index <= 10'd0;
      refused_source <= 20'd0;
      refused_tag <= 32'd0;
    end else if (list_full) begin
      result_valid <= 1'b1;
      refused_index <= index;
      refused_source <= (opcode == OP_POST) ? source : 20'd0;
      refused_tag <= tag;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  assign result_data = {refused_tag, refused_source, refused_index, STATUS_LIST_FULL};

endmodule
