module lane_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  header_event,
  input  logic [3:0]  matched_event,
  input  logic [2:0]  select,
  output logic [31:0] value
);

  logic [3:0]  header_event_last;
  logic [31:0] header_counts [4];
  logic [31:0] match_counts [4];
  logic [3:0]  header_low_full;
  logic [3:0]  match_low_full;

  // header events come from the lanes' ready pins, so they are registered before the adders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_event_last <= 4'b0000;
    end else begin
      header_event_last <= header_event;
    end
  end

  // each count is two 16-bit halves. A flag registered one cycle ahead says the low half is all
  // ones, so the upper half's carry does not ripple through the lower half.
  for (genvar lane = 0; lane < 4; lane++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        header_counts[lane] <= 32'd0;
        header_low_full[lane] <= 1'b0;
        match_counts[lane] <= 32'd0;
        match_low_full[lane] <= 1'b0;
      end else begin
        if (header_event_last[lane]) begin
          header_counts[lane][15:0] <= header_counts[lane][15:0] + 16'd1;
          header_low_full[lane] <= (header_counts[lane][15:0] == 16'hFFFE);
          header_counts[lane][31:16] <= header_counts[lane][31:16] + {15'd0, header_low_full[lane]};
        end
        if (matched_event[lane]) begin
          match_counts[lane][15:0] <= match_counts[lane][15:0] + 16'd1;
          match_low_full[lane] <= (match_counts[lane][15:0] == 16'hFFFE);
          match_counts[lane][31:16] <= match_counts[lane][31:16] + {15'd0, match_low_full[lane]};
        end
      end
    end
  end

  // lane in select bits 2 and 1, matches in bit 0
  assign value = select[0] ? match_counts[select[2:1]] : header_counts[select[2:1]];

endmodule
