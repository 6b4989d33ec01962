package tme_pkg;

  // engine header link (hdr_data)
  localparam int HDR_COMM_LSB = 0;
  localparam int HDR_SOURCE_LSB = 16;
  localparam int HDR_TAG_LSB = 36;
  localparam int HDR_SEQ_LSB = 68;
  localparam int HDR_PAYLOAD_LSB = 84;

  // engine host link (host_data)
  localparam int HOST_OPCODE_LSB = 0;
  localparam int HOST_INDEX_LSB = 2;
  localparam int HOST_COMM_LSB = 12;
  localparam int HOST_SOURCE_LSB = 28;
  localparam int HOST_TAG_LSB = 48;

  localparam logic [1:0] OP_POST = 2'd0;
  localparam logic [1:0] OP_POST_ANY = 2'd1;
  localparam logic [1:0] OP_CANCEL = 2'd2;
  localparam logic [1:0] OP_CANCEL_ANY = 2'd3;

  // completion status (cpl_data[159:156], match_data status)
  localparam logic [3:0] STATUS_MATCHED = 4'd1;
  localparam logic [3:0] STATUS_CANCELLED = 4'd2;
  localparam logic [3:0] STATUS_NOT_FOUND = 4'd3;
  localparam logic [3:0] STATUS_LIST_FULL = 4'd4;
  localparam logic [3:0] STATUS_HEADER_REFUSED = 4'd5;

  // completion link (cpl_data)
  localparam int CPL_BUFFER_LSB = 0;
  localparam int CPL_PAYLOAD_LSB = 70;
  localparam int CPL_TAG_LSB = 94;
  localparam int CPL_SOURCE_LSB = 126;
  localparam int CPL_INDEX_LSB = 146;
  localparam int CPL_STATUS_LSB = 156;

  // lane header (lane hdr_data, 124 bits)
  localparam int LANE_HDR_WIDTH = 124;
  localparam int LH_COMM_LSB = 0;
  localparam int LH_SOURCE_LSB = 16;
  localparam int LH_TAG_LSB = 36;
  localparam int LH_PAYLOAD_LSB = 68;
  localparam int LH_STAMP_LSB = 92;

  // lane operation (op_data, 86 bits)
  localparam int LANE_OP_WIDTH = 86;
  localparam int LO_OPCODE_LSB = 0;
  localparam int LO_INDEX_LSB = 2;
  localparam int LO_COMM_LSB = 12;
  localparam int LO_SOURCE_LSB = 28;
  localparam int LO_TAG_LSB = 48;
  localparam int LO_CLAIM_LSB = 80;

  // lane opcodes on op_data; a copy of an any-source post carries its claim number
  localparam logic [1:0] LANE_OP_POST = 2'd0;
  localparam logic [1:0] LANE_OP_COPY = 2'd1;
  localparam logic [1:0] LANE_OP_CANCEL = 2'd2;

  // lane match result (match_data, 123 bits)
  localparam int LANE_MATCH_WIDTH = 123;
  localparam int LM_STATUS_LSB = 0;
  localparam int LM_INDEX_LSB = 4;
  localparam int LM_SOURCE_LSB = 14;
  localparam int LM_TAG_LSB = 34;
  localparam int LM_PAYLOAD_LSB = 66;
  localparam int LM_EXTRA_LSB = 90;
  localparam int LM_POSTED_FREE_BIT = 122;

  // lane to claims unit (claim_up_data, 41 bits), one ordered channel a lane
  localparam int CLAIM_UP_WIDTH = 41;
  localparam int CU_KIND_LSB = 0;
  localparam int CU_CLAIM_LSB = 2;
  localparam int CU_HIT_BIT = 8;
  localparam int CU_STAMP_LSB = 9;

  localparam logic [1:0] CU_SEARCH_RESULT = 2'd0;
  localparam logic [1:0] CU_HEADER_HIT = 2'd1;
  localparam logic [1:0] CU_CANCEL_ACK = 2'd2;

  // claims unit to lane (claim_down_data, 8 bits)
  localparam int CLAIM_DOWN_WIDTH = 8;
  localparam int CD_CLAIM_LSB = 0;
  localparam int CD_OUTCOME_LSB = 6;

  localparam logic [1:0] CD_LOST = 2'd0;
  localparam logic [1:0] CD_WON_SEARCH = 2'd1;
  localparam logic [1:0] CD_WON_HEADER = 2'd2;

  // sizes
  localparam int LANES = 4;
  localparam int LIST_ENTRIES = 256;
  localparam int CLAIMS = 64;
  localparam int DESCRIPTORS = 1024;
  localparam int LANE_SCAN_CHAINS = 8;
  localparam int ENGINE_SCAN_CHAINS = 40;

  // source rank to lane
  function automatic logic [1:0] lane_of_source(input logic [19:0] source);
    logic [1:0] folded;
    folded = 2'b00;
    for (int pair = 0; pair < 10; pair++) begin
      folded = folded ^ source[2*pair +: 2];
    end
    return folded;
  endfunction

endpackage
