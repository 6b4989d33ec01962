module engine_bist (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clock_override,
  input  logic               scan_en,
  input  logic               bist_mode,
  input  logic               start,

  output logic               descriptor_enable,
  output logic               descriptor_write,
  output logic [7:0]         descriptor_address,
  output logic [127:0]       descriptor_write_data,
  input  logic [3:0][127:0]  descriptor_read_data,

  output logic               claims_enable,
  output logic               claims_write,
  output logic [5:0]         claims_address,
  output logic [63:0]        claims_write_data,
  input  logic [63:0]        claims_read_data,

  output logic [3:0]         lane_start,
  input  logic [3:0]         lane_done,
  input  logic [3:0][3:0]    lane_fail,

  output logic [4:0]         done_vector,
  output logic [20:0]        fail_vector,
  output logic               all_done,
  output logic               any_fail
);

  logic       march_clock;
  logic       descriptor_done;
  logic [3:0] descriptor_fail;
  logic       claims_done;
  logic       claims_fail;
  logic [3:0] lane_done_seen;
  logic [3:0][3:0] lane_fail_seen;

  // controllers run only in bist mode, and during reset so that their results clear
  clock_gate u_march_gate (
    .clk         (clk),
    .enable      (bist_mode || !rst_n || clock_override),
    .test_enable (scan_en),
    .gated_clk   (march_clock)
  );

  mbist_march #(
    .ADDRESS_WIDTH (8),
    .DATA_WIDTH    (128),
    .MACROS        (4)
  ) u_descriptor_march (
    .clk        (march_clock),
    .rst_n      (rst_n),
    .start      (start),
    .done       (descriptor_done),
    .fail       (descriptor_fail),
    .enable     (descriptor_enable),
    .write      (descriptor_write),
    .address    (descriptor_address),
    .write_data (descriptor_write_data),
    .read_data  (descriptor_read_data)
  );

  mbist_march #(
    .ADDRESS_WIDTH (6),
    .DATA_WIDTH    (64),
    .MACROS        (1)
  ) u_claims_march (
    .clk        (march_clock),
    .rst_n      (rst_n),
    .start      (start),
    .done       (claims_done),
    .fail       (claims_fail),
    .enable     (claims_enable),
    .write      (claims_write),
    .address    (claims_address),
    .write_data (claims_write_data),
    .read_data  (claims_read_data)
  );

  // lane controllers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_start <= 4'b0000;
      lane_done_seen <= 4'b0000;
      lane_fail_seen <= '0;
      done_vector <= 5'd0;
      fail_vector <= 21'd0;
      all_done <= 1'b0;
      any_fail <= 1'b0;
    end else begin
      lane_start <= {4{start}};
      lane_done_seen <= lane_done;
      lane_fail_seen <= lane_fail;
      done_vector <= {descriptor_done && claims_done, lane_done_seen};
      fail_vector <= {claims_fail, descriptor_fail, lane_fail_seen[3], lane_fail_seen[2], lane_fail_seen[1], lane_fail_seen[0]};
      all_done <= descriptor_done && claims_done && (lane_done_seen == 4'b1111);
      any_fail <= claims_fail || (descriptor_fail != 4'b0000) || (lane_fail_seen != '0);
    end
  end

endmodule
