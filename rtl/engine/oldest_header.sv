module oldest_header (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       lane_oldest_valid,
  input  logic [3:0][31:0] lane_oldest_stamp,
  input  logic [3:0]       dispatch_oldest_valid,
  input  logic [3:0][31:0] dispatch_oldest_stamp,

  output logic             oldest_valid,
  output logic [31:0]      oldest_stamp
);

  logic [3:0]       report_valid;
  logic [3:0][31:0] report_stamp;
  logic [3:0]       per_lane_valid;
  logic [3:0][31:0] per_lane_stamp;

  logic [3:0][3:0]  beats;
  logic [3:0]       winner;

  // stamps wrap, so age is the sign of the difference
  function automatic logic older(input logic [31:0] first, input logic [31:0] second);
    return (first - second) > 32'h7FFF_FFFF;
  endfunction

  // lane reports, registered at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 4'b0000;
      report_stamp <= '0;
    end else begin
      report_valid <= lane_oldest_valid;
      report_stamp <= lane_oldest_stamp;
    end
  end

  // a lane's own headers are older than any that dispatch still holds for it
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      per_lane_valid[lane] = report_valid[lane] || dispatch_oldest_valid[lane];
      per_lane_stamp[lane] = report_valid[lane] ? report_stamp[lane] : dispatch_oldest_stamp[lane];
    end
  end

  // oldest of four, with all pairs compared at once and a tie going to the lower lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        if (other == lane) begin
          beats[lane][other] = 1'b1;
        end else if (other > lane) begin
          beats[lane][other] = !per_lane_valid[other] || !older(per_lane_stamp[other], per_lane_stamp[lane]);
        end else begin
          beats[lane][other] = !per_lane_valid[other] || older(per_lane_stamp[lane], per_lane_stamp[other]);
        end
      end
      winner[lane] = per_lane_valid[lane] && (beats[lane] == 4'b1111);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_valid <= 1'b0;
      oldest_stamp <= 32'd0;
    end else begin
      oldest_valid <= (per_lane_valid != 4'b0000);
      oldest_stamp <= 32'd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (winner[lane]) begin
          oldest_stamp <= per_lane_stamp[lane];
        end
      end
    end
  end

endmodule
