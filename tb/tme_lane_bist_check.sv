module tme_lane_bist_check (
  input  logic       clk,
  input  logic [3:0] lane_reset_n,
  input  logic [3:0] lane_bist_start,
  input  logic [3:0] lane_hdr_ready,
  input  logic [3:0] lane_op_ready
);

  // cycles after the one with bist_start in which the readies may still be high
  localparam int FALL_CYCLES = 2;

  string  messages[$];
  bit     [3:0] testing;
  bit     [3:0] reported;
  int     since_start[4];
  longint tests_started;
  longint cycles_closed;
  longint tests_reset;

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  // from each lane's bist_start until its rst_n is low at an edge, neither ready may be high
  // once the start is more than two cycles old
  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!lane_reset_n[lane]) begin
        if (testing[lane]) begin
          tests_reset++;
        end
        testing[lane] = 1'b0;
      end else begin
        if (testing[lane]) begin
          since_start[lane]++;
          if (since_start[lane] > FALL_CYCLES) begin
            cycles_closed++;
            if ((lane_hdr_ready[lane] || lane_op_ready[lane]) && !reported[lane]) begin
              reported[lane] = 1'b1;
              messages.push_back($sformatf("lane test at %s: lane %0d shows hdr_ready %0b and op_ready %0b %0d cycles after bist_start, with no reset since",
                                           now(), lane, lane_hdr_ready[lane], lane_op_ready[lane], since_start[lane]));
            end
          end
        end
        if (lane_bist_start[lane] && !testing[lane]) begin
          testing[lane] = 1'b1;
          reported[lane] = 1'b0;
          since_start[lane] = 0;
          tests_started++;
        end
      end
    end
  end

  function void report();
    $display("lane test: %0d lane memory tests followed, %0d ended by a reset, %0d lane cycles checked closed",
             tests_started, tests_reset, cycles_closed);
  endfunction

endmodule
