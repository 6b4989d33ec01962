module header_dispatch
  import tme_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      head_valid,
  input  logic [107:0]              head_header,
  input  logic [1:0]                head_lane,
  input  logic                      issue,

  output logic                      header_valid,
  output logic [1:0]                header_lane,
  output logic [LANE_HDR_WIDTH-1:0] lane_header,

  output logic                      position_valid,
  output logic [31:0]               position_stamp
);

  logic [15:0] wrap_count;
  logic [15:0] wrap_count_plus;
  logic [15:0] last_sequence;

  logic [15:0] comm;
  logic [19:0] source;
  logic [31:0] tag;
  logic [15:0] sequence_number;
  logic [23:0] payload;
  logic [15:0] wrap_next;
  logic [31:0] stamp;

  assign comm = head_header[HDR_COMM_LSB +: 16];
  assign source = head_header[HDR_SOURCE_LSB +: 20];
  assign tag = head_header[HDR_TAG_LSB +: 32];
  assign sequence_number = head_header[HDR_SEQ_LSB +: 16];
  assign payload = head_header[HDR_PAYLOAD_LSB +: 24];

  // stamp extends the arrival sequence with its own wrap count
  assign wrap_next = (sequence_number < last_sequence) ? wrap_count_plus : wrap_count;
  assign stamp = {wrap_next, sequence_number};

  assign header_valid = head_valid;
  assign header_lane = head_lane;

  always_comb begin
    lane_header = '0;
    lane_header[LH_COMM_LSB +: 16] = comm;
    lane_header[LH_SOURCE_LSB +: 20] = source;
    lane_header[LH_TAG_LSB +: 32] = tag;
    lane_header[LH_PAYLOAD_LSB +: 24] = payload;
    lane_header[LH_STAMP_LSB +: 32] = stamp;
  end

  // the last stamp handed out is the position of later host operations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrap_count <= 16'd0;
      wrap_count_plus <= 16'd1;
      last_sequence <= 16'd0;
      position_valid <= 1'b0;
      position_stamp <= 32'd0;
    end else if (issue) begin
      if (sequence_number < last_sequence) begin
        wrap_count <= wrap_count_plus;
        wrap_count_plus <= wrap_count_plus + 16'd1;
      end
      last_sequence <= sequence_number;
      position_valid <= 1'b1;
      position_stamp <= stamp;
    end
  end

endmodule
