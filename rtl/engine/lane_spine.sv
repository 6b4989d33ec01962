module lane_spine
  import tme_pkg::*;
#(
  parameter int QUEUE = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clock_override,
  input  logic                      scan_en,

  input  logic                      op_load,
  input  logic                      header_load,
  input  logic [LANE_HDR_WIDTH-1:0] lane_header,
  input  logic [LANE_OP_WIDTH-1:0]  lane_op,
  output logic                      free,
  output logic                      room,

  output logic                      lane_hdr_valid,
  input  logic                      lane_hdr_ready,
  output logic [LANE_HDR_WIDTH-1:0] lane_hdr_data,
  output logic                      lane_op_valid,
  input  logic                      lane_op_ready,
  output logic [LANE_OP_WIDTH-1:0]  lane_op_data,

  output logic                      header_sent,
  output logic                      oldest_valid,
  output logic [31:0]               oldest_stamp
);

  if (QUEUE < 2) begin : g_queue_check
    $error("lane_spine needs a queue of at least two entries");
  end

  // a header stays visible here until the lane's own oldest-header report covers it
  localparam logic [2:0] SHADOW_CYCLES = 3'd4;

  logic                      valid;
  logic                      holds_header;
  logic [LANE_HDR_WIDTH-1:0] data;
  logic [QUEUE-1:0]          queue_valid;
  logic [QUEUE-1:0]          queue_holds_header;
  logic [LANE_HDR_WIDTH-1:0] queue_data [QUEUE];
  logic [LANE_HDR_WIDTH-1:0] op_data;
  logic [LANE_HDR_WIDTH-1:0] first_data;
  logic                      first_header;
  logic                      any_load;
  logic                      both_load;
  logic                      sent;
  logic                      head_open;
  logic                      head_load;
  logic                      head_from_load;
  logic                      pop;
  logic [QUEUE-1:0]          kept_valid;
  logic [QUEUE-1:0]          push_first;
  logic [QUEUE-1:0]          push_second;
  logic                      data_clock;
  logic                      queue_clock;
  logic [31:0]               data_stamp;
  logic                      queue_header_found;
  logic [31:0]               queue_stamp;
  logic [2:0]                shadow_count;
  logic [31:0]               shadow_stamp;
  logic                      shadow_active;

  // free and room come from the queue's valid flops, so the lanes' ready pins never reach dispatch.
  // Room allows a host operation and a header to load together, the operation first.
  assign free = !queue_valid[QUEUE-1];
  assign room = !queue_valid[QUEUE-2];

  assign sent = valid && (holds_header ? lane_hdr_ready : lane_op_ready);
  assign head_open = !valid || sent;
  assign any_load = op_load || header_load;
  assign both_load = op_load && header_load;
  assign head_load = head_open && (queue_valid[0] || any_load);
  assign head_from_load = head_open && !queue_valid[0] && any_load;
  assign pop = head_open && queue_valid[0];

  assign data_stamp = data[LH_STAMP_LSB +: 32];
  assign header_sent = sent && holds_header;
  assign op_data = {{(LANE_HDR_WIDTH-LANE_OP_WIDTH){1'b0}}, lane_op};
  assign first_data = op_load ? op_data : lane_header;
  assign first_header = !op_load;

  // one register feeds both buses, and the valids say which one carries it
  assign lane_hdr_valid = valid && holds_header;
  assign lane_op_valid = valid && !holds_header;
  assign lane_hdr_data = data;
  assign lane_op_data = data[LANE_OP_WIDTH-1:0];

  // queue entries shift towards entry 0, and loads go to the first entries left free; a load that
  // goes straight to the lane register leaves only the header of a pair for the queue
  assign kept_valid = pop ? (queue_valid >> 1) : queue_valid;

  always_comb begin
    for (int entry = 0; entry < QUEUE; entry++) begin
      push_first[entry] = 1'b0;
      push_second[entry] = 1'b0;
      if (!kept_valid[entry] && (entry == 0 || kept_valid[(entry + QUEUE - 1) % QUEUE])) begin
        push_first[entry] = head_from_load ? both_load : any_load;
      end
      if (!kept_valid[entry] && entry > 0 && !kept_valid[(entry + QUEUE - 1) % QUEUE]
          && (entry == 1 || kept_valid[(entry + QUEUE - 2) % QUEUE])) begin
        push_second[entry] = both_load && !head_from_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      holds_header <= 1'b0;
      queue_valid <= '0;
      queue_holds_header <= '0;
    end else begin
      if (head_open) begin
        valid <= queue_valid[0] || any_load;
        holds_header <= queue_valid[0] ? queue_holds_header[0] : first_header;
      end
      queue_valid <= kept_valid | push_first | push_second;
      for (int entry = 0; entry < QUEUE; entry++) begin
        if (push_first[entry]) begin
          queue_holds_header[entry] <= head_from_load || first_header;
        end else if (push_second[entry]) begin
          queue_holds_header[entry] <= 1'b1;
        end else if (pop) begin
          queue_holds_header[entry] <= entry < QUEUE - 1 && queue_holds_header[(entry + 1) % QUEUE];
        end
      end
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (head_load || clock_override),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (head_load) begin
      data <= queue_valid[0] ? queue_data[0] : first_data;
    end
  end

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (any_load || pop || clock_override),
    .test_enable (scan_en),
    .gated_clk   (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    for (int entry = 0; entry < QUEUE; entry++) begin
      if (push_first[entry]) begin
        queue_data[entry] <= head_from_load ? lane_header : first_data;
      end else if (push_second[entry]) begin
        queue_data[entry] <= lane_header;
      end else if (pop && entry < QUEUE - 1) begin
        queue_data[entry] <= queue_data[(entry + 1) % QUEUE];
      end
    end
  end

  // oldest header waiting in the queue
  always_comb begin
    queue_header_found = 1'b0;
    queue_stamp = queue_data[0][LH_STAMP_LSB +: 32];
    for (int entry = QUEUE - 1; entry >= 0; entry--) begin
      if (queue_valid[entry] && queue_holds_header[entry]) begin
        queue_header_found = 1'b1;
        queue_stamp = queue_data[entry][LH_STAMP_LSB +: 32];
      end
    end
  end

  // recently sent headers
  assign shadow_active = (shadow_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_count <= 3'd0;
      shadow_stamp <= 32'd0;
    end else if (header_sent) begin
      shadow_count <= SHADOW_CYCLES;
      if (!shadow_active) begin
        shadow_stamp <= data_stamp;
      end
    end else if (shadow_active) begin
      shadow_count <= shadow_count - 3'd1;
    end
  end

  // the shadow is older than the lane register, which is older than the queue
  assign oldest_valid = shadow_active || (valid && holds_header) || queue_header_found;

  always_comb begin
    if (shadow_active) begin
      oldest_stamp = shadow_stamp;
    end else if (valid && holds_header) begin
      oldest_stamp = data_stamp;
    end else begin
      oldest_stamp = queue_stamp;
    end
  end

endmodule
