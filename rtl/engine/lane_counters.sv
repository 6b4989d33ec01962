module lane_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  header_event,
  input  logic [3:0]  matched_event,
  input  logic [2:0]  select,
  output logic [31:0] value
);

  logic [31:0] header_counts [4];
  logic [31:0] match_counts [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        header_counts[lane] <= 32'd0;
        match_counts[lane] <= 32'd0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        header_counts[lane] <= header_counts[lane] + {31'd0, header_event[lane]};
        match_counts[lane] <= match_counts[lane] + {31'd0, matched_event[lane]};
      end
    end
  end

  // lane in select bits 2 and 1, matches in bit 0
  assign value = select[0] ? match_counts[select[2:1]] : header_counts[select[2:1]];

endmodule
