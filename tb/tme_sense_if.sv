interface tme_sense_if;

  import tme_pkg::*;

  logic                          clk;
  logic                          apb_clk;
  logic                          hdr_ready;
  logic                          host_ready;
  logic                          cpl_valid;
  logic [159:0]                  cpl_data;
  logic [31:0]                   apb_prdata;
  logic                          apb_pready;
  logic                          apb_pslverr;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;

endinterface
