package lane_pkg;

  localparam int ENTRY_WIDTH = 128;
  localparam int LOCATION_WIDTH = 8;
  localparam int KEY_WIDTH = 78;

  // commit queue
  localparam int SLOTS = 8;
  localparam int SLOT_WIDTH = 3;

  // append count of a list; at most seven older commits fall between the
  // last read of a walk and its own commit
  localparam int GENERATION_WIDTH = 4;

  // entry fields shared by both lists
  localparam int E_COMM_LSB = 0;
  localparam int E_SOURCE_LSB = 16;
  localparam int E_TAG_LSB = 36;

  // posted entries
  localparam int E_INDEX_LSB = 68;
  localparam int E_ANY_BIT = 78;
  localparam int E_CLAIM_LSB = 79;
  localparam int POSTED_ENTRY_WIDTH = 85;

  // unexpected entries
  localparam int E_PAYLOAD_LSB = 68;
  localparam int E_STAMP_LSB = 92;
  localparam int UNEXPECTED_ENTRY_WIDTH = 124;

  // walk key
  localparam int K_COMM_LSB = 0;
  localparam int K_SOURCE_LSB = 16;
  localparam int K_TAG_LSB = 36;
  localparam int K_INDEX_LSB = 68;

  // compare modes
  localparam logic [1:0] MODE_MATCH = 2'd0;
  localparam logic [1:0] MODE_SEARCH = 2'd1;
  localparam logic [1:0] MODE_CANCEL = 2'd2;

  // walk end kinds
  localparam logic [1:0] END_NONE = 2'd0;
  localparam logic [1:0] END_FOUND = 2'd1;
  localparam logic [1:0] END_COPY = 2'd2;

  // operation kinds in the commit queue
  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_POST = 2'd1;
  localparam logic [1:0] KIND_COPY = 2'd2;
  localparam logic [1:0] KIND_CANCEL = 2'd3;

  // a posted copy matches any source; a search ignores the source of the
  // unexpected entry; a cancel matches the index of a specific receive
  function automatic logic entry_matches(
    input logic [ENTRY_WIDTH-1:0] entry,
    input logic [KEY_WIDTH-1:0]   key,
    input logic [1:0]             mode,
    input logic                   posted
  );
    logic same_comm;
    logic same_source;
    logic same_tag;
    logic same_index;
    logic any_source;
    logic result;
    same_comm = entry[E_COMM_LSB +: 16] == key[K_COMM_LSB +: 16];
    same_source = entry[E_SOURCE_LSB +: 20] == key[K_SOURCE_LSB +: 20];
    same_tag = entry[E_TAG_LSB +: 32] == key[K_TAG_LSB +: 32];
    same_index = entry[E_INDEX_LSB +: 10] == key[K_INDEX_LSB +: 10];
    any_source = posted && entry[E_ANY_BIT];
    if (mode == MODE_CANCEL) begin
      result = posted && same_index && !any_source;
    end else if (mode == MODE_SEARCH) begin
      result = same_comm && same_tag;
    end else begin
      result = same_comm && same_tag && (same_source || any_source);
    end
    return result;
  endfunction

endpackage
