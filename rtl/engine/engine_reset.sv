module engine_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       apb_clk,
  input  logic       apb_rst_n,
  input  logic       test_mode,
  input  logic       bist_mode,
  output logic       core_reset_n,
  output logic [3:0] lane_reset_n,
  output logic       apb_reset_n,
  output logic       apb_core_running
);

  localparam int REINIT_CYCLES = 4;

  logic       core_sync_n;
  logic       bist_mode_last;
  logic [2:0] reinit_count;
  logic       reinit_start;
  logic       reinit_active;

  reset_sync u_core_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_sync_n)
  );

  reset_sync u_apb_sync (
    .clk         (apb_clk),
    .async_rst_n (apb_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_reset_n)
  );

  // the core reset as the apb side sees it, set at once and cleared two apb_clk edges after rst_n rises
  reset_sync u_status_sync (
    .clk         (apb_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_core_running)
  );

  // leaving bist mode re-initialises the core as a reset would, because the test overwrote the lists.
  // The reset starts in the cycle after bist mode falls, before dispatch can open the links.
  assign reinit_start = bist_mode_last && !bist_mode;
  assign reinit_active = (reinit_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      bist_mode_last <= 1'b0;
      reinit_count <= 3'd0;
    end else begin
      bist_mode_last <= bist_mode;
      if (reinit_start) begin
        reinit_count <= 3'(REINIT_CYCLES);
      end else if (reinit_active) begin
        reinit_count <= reinit_count - 3'd1;
      end
    end
  end

  // registered copies for the top and for each lane
  always_ff @(posedge clk) begin
    core_reset_n <= core_sync_n && !reinit_start && !reinit_active;
    for (int lane = 0; lane < 4; lane++) begin
      lane_reset_n[lane] <= core_sync_n && !reinit_start && !reinit_active;
    end
  end

endmodule
