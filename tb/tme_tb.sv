module tme_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tme_pkg::*;
  import tme_bench_pkg::*;

  tme_sense_if sense ();

  logic                          rst_n;
  logic                          hdr_valid;
  logic [127:0]                  hdr_data;
  logic                          host_valid;
  logic [127:0]                  host_data;
  logic                          cpl_ready;
  logic                          apb_rst_n;
  logic                          apb_psel;
  logic                          apb_penable;
  logic                          apb_pwrite;
  logic [11:0]                   apb_paddr;
  logic [31:0]                   apb_pwdata;
  logic                          scan_en;
  logic                          test_mode;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in;

  match_engine dut (
    .clk         (sense.clk),
    .rst_n       (rst_n),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (sense.hdr_ready),
    .hdr_data    (hdr_data),
    .host_valid  (host_valid),
    .host_ready  (sense.host_ready),
    .host_data   (host_data),
    .cpl_valid   (sense.cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (sense.cpl_data),
    .apb_clk     (sense.apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (sense.apb_prdata),
    .apb_pready  (sense.apb_pready),
    .apb_pslverr (sense.apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (sense.scan_out)
  );

  real period_ns;
  int  clk_high_ps;
  int  clk_low_ps;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    sense.clk = 1'b0;
    forever begin
      #(clk_low_ps / 1000.0);
      sense.clk = 1'b1;
      #(clk_high_ps / 1000.0);
      sense.clk = 1'b0;
    end
  end

  // apb_clk starts out of phase and drifts against clk
  initial begin
    sense.apb_clk = 1'b0;
    #3.7;
    forever begin
      #5.0;
      sense.apb_clk = ~sense.apb_clk;
    end
  end

  tme_bench bench;

  // the bench's values reach the ports from here; writes through a virtual interface were seen to leave
  // combinational logic behind them stale in one simulator
  initial begin
    bench = new(sense);
    fork
      bench.main();
    join_none
    forever begin
      @(bench.drive_update);
      rst_n = bench.rst_n_value;
      hdr_valid = bench.hdr_valid_value;
      hdr_data = bench.hdr_data_value;
      host_valid = bench.host_valid_value;
      host_data = bench.host_data_value;
      cpl_ready = bench.cpl_ready_value;
      apb_rst_n = bench.apb_rst_n_value;
      apb_psel = bench.apb_psel_value;
      apb_penable = bench.apb_penable_value;
      apb_pwrite = bench.apb_pwrite_value;
      apb_paddr = bench.apb_paddr_value;
      apb_pwdata = bench.apb_pwdata_value;
      scan_en = bench.scan_en_value;
      test_mode = bench.test_mode_value;
      scan_in = bench.scan_in_value;
    end
  end

endmodule
