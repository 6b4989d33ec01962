module lane_spine
  import tme_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clock_override,
  input  logic                      scan_en,

  input  logic                      load,
  input  logic                      take_header,
  input  logic [LANE_HDR_WIDTH-1:0] lane_header,
  input  logic [LANE_OP_WIDTH-1:0]  lane_op,
  output logic                      free,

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

  // a header stays visible here until the lane's own oldest-header report covers it
  localparam logic [2:0] SHADOW_CYCLES = 3'd4;

  logic                      valid;
  logic                      holds_header;
  logic [LANE_HDR_WIDTH-1:0] data;
  logic                      skid_valid;
  logic                      skid_holds_header;
  logic [LANE_HDR_WIDTH-1:0] skid_data;
  logic [LANE_HDR_WIDTH-1:0] load_data;
  logic                      sent;
  logic                      head_open;
  logic                      head_load;
  logic                      skid_load;
  logic                      data_clock;
  logic                      skid_clock;
  logic [31:0]               data_stamp;
  logic [31:0]               skid_stamp;
  logic [2:0]                shadow_count;
  logic [31:0]               shadow_stamp;
  logic                      shadow_active;

  // the skid entry behind the lane register lets free come from a flop, so the lanes' ready pins
  // never reach dispatch
  assign free = !skid_valid;

  assign sent = valid && (holds_header ? lane_hdr_ready : lane_op_ready);
  assign head_open = !valid || sent;
  assign head_load = head_open && (skid_valid || load);
  assign skid_load = load && !head_open;

  assign data_stamp = data[LH_STAMP_LSB +: 32];
  assign skid_stamp = skid_data[LH_STAMP_LSB +: 32];
  assign header_sent = sent && holds_header;
  assign load_data = take_header ? lane_header : {{(LANE_HDR_WIDTH-LANE_OP_WIDTH){1'b0}}, lane_op};

  // one register feeds both buses, and the valids say which one carries it
  assign lane_hdr_valid = valid && holds_header;
  assign lane_op_valid = valid && !holds_header;
  assign lane_hdr_data = data;
  assign lane_op_data = data[LANE_OP_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      holds_header <= 1'b0;
      skid_valid <= 1'b0;
      skid_holds_header <= 1'b0;
    end else begin
      if (head_open) begin
        valid <= skid_valid || load;
        holds_header <= skid_valid ? skid_holds_header : take_header;
        skid_valid <= 1'b0;
      end else if (load) begin
        skid_valid <= 1'b1;
        skid_holds_header <= take_header;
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
      data <= skid_valid ? skid_data : load_data;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || clock_override),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (skid_load) begin
      skid_data <= load_data;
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

  // the shadow is older than the lane register, which is older than the skid entry
  assign oldest_valid = shadow_active || (valid && holds_header) || (skid_valid && skid_holds_header);

  always_comb begin
    if (shadow_active) begin
      oldest_stamp = shadow_stamp;
    end else if (valid && holds_header) begin
      oldest_stamp = data_stamp;
    end else begin
      oldest_stamp = skid_stamp;
    end
  end

endmodule
