module apb_regs (
  input  logic         apb_clk,
  input  logic         apb_reset_n,
  input  logic         scan_en,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         core_running,
  input  logic         bist_all_done,
  input  logic         bist_any_fail,

  output logic         clock_override,
  output logic         bist_select,
  output logic [9:0]   descriptor_index,
  output logic [127:0] descriptor_data,

  output logic         request,
  output logic [3:0]   request_code,
  output logic [1:0]   request_command,
  input  logic         acknowledge,
  input  logic [127:0] response
);

  localparam logic [31:0] ID_VALUE = 32'h544D_0001;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_DESC_INDEX = 10'h004;
  localparam logic [9:0] WORD_DESC_DATA = 10'h005;
  localparam logic [9:0] WORD_DESC_COMMAND = 10'h009;
  localparam logic [9:0] WORD_DESC_RDATA = 10'h00A;
  localparam logic [9:0] WORD_BIST_START = 10'h010;
  localparam logic [9:0] WORD_BIST_DONE = 10'h011;
  localparam logic [9:0] WORD_BIST_FAIL = 10'h012;
  localparam logic [9:0] WORD_COUNTERS = 10'h020;

  // request codes towards the core
  localparam logic [3:0] CODE_DESCRIPTOR = 4'd0;
  localparam logic [3:0] CODE_BIST_START = 4'd1;
  localparam logic [3:0] CODE_BIST_DONE = 4'd2;
  localparam logic [3:0] CODE_BIST_FAIL = 4'd3;
  localparam logic [3:0] CODE_COUNTER = 4'd8;

  typedef enum logic [1:0] {
    IDLE,
    RESPOND,
    WAIT_IDLE,
    WAIT_ACK
  } state_t;

  state_t       state;
  logic [31:0]  descriptor_word [4];
  logic [31:0]  readback_word [4];
  logic [3:0]   descriptor_clock;
  logic         readback_clock;
  logic         readback_load;

  logic         core_in_reset;
  logic         done_synced;
  logic         fail_synced;
  logic         acknowledge_synced;

  logic [9:0]   word;
  logic         aligned;
  logic         setup;
  logic         finish;
  logic         core_word;
  logic         core_crossing;
  logic [3:0]   crossing_code;
  logic [31:0]  local_read;

  sync_cell u_done_sync (
    .clk      (apb_clk),
    .data_in  (bist_all_done),
    .data_out (done_synced)
  );

  sync_cell u_fail_sync (
    .clk      (apb_clk),
    .data_in  (bist_any_fail),
    .data_out (fail_synced)
  );

  sync_cell u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  assign core_in_reset = !core_running;

  // an unaligned address matches no register
  assign word = apb_paddr[11:2];
  assign aligned = (apb_paddr[1:0] == 2'b00);
  // an access phase seen in idle is a transfer whose setup cycle fell in the reset, so it starts here too
  assign setup = apb_psel && (state == IDLE);
  assign finish = apb_psel && apb_penable && apb_pready;

  // core-side registers
  always_comb begin
    core_word = 1'b0;
    core_crossing = 1'b0;
    crossing_code = CODE_DESCRIPTOR;
    if (!aligned) begin
      core_word = 1'b0;
    end else if (word == WORD_DESC_COMMAND) begin
      core_word = 1'b1;
      core_crossing = apb_pwrite && (apb_pwdata[1:0] != 2'b00);
      crossing_code = CODE_DESCRIPTOR;
    end else if (word == WORD_BIST_START) begin
      core_word = 1'b1;
      core_crossing = apb_pwrite && apb_pwdata[0] && bist_select;
      crossing_code = CODE_BIST_START;
    end else if (word == WORD_BIST_DONE) begin
      core_word = 1'b1;
      core_crossing = !apb_pwrite;
      crossing_code = CODE_BIST_DONE;
    end else if (word == WORD_BIST_FAIL) begin
      core_word = 1'b1;
      core_crossing = !apb_pwrite;
      crossing_code = CODE_BIST_FAIL;
    end else if (word[9:3] == WORD_COUNTERS[9:3]) begin
      core_word = 1'b1;
      core_crossing = !apb_pwrite;
      crossing_code = CODE_COUNTER | {1'b0, word[2:0]};
    end
  end

  // apb-side registers
  always_comb begin
    case (aligned ? word : 10'h3FF)
      WORD_ID: local_read = ID_VALUE;
      WORD_CONTROL: local_read = {30'd0, bist_select, clock_override};
      WORD_STATUS: local_read = {29'd0, fail_synced, done_synced, core_in_reset};
      WORD_DESC_INDEX: local_read = {22'd0, descriptor_index};
      WORD_DESC_DATA: local_read = descriptor_word[0];
      WORD_DESC_DATA + 10'd1: local_read = descriptor_word[1];
      WORD_DESC_DATA + 10'd2: local_read = descriptor_word[2];
      WORD_DESC_DATA + 10'd3: local_read = descriptor_word[3];
      WORD_DESC_RDATA: local_read = readback_word[0];
      WORD_DESC_RDATA + 10'd1: local_read = readback_word[1];
      WORD_DESC_RDATA + 10'd2: local_read = readback_word[2];
      WORD_DESC_RDATA + 10'd3: local_read = readback_word[3];
      default: local_read = 32'd0;
    endcase
  end

  // transfer control
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      state <= IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      request <= 1'b0;
      request_code <= CODE_DESCRIPTOR;
      request_command <= 2'b00;
    end else begin
      case (state)
        IDLE: begin
          if (setup) begin
            if (core_word && core_in_reset) begin
              state <= RESPOND;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata <= 32'd0;
            end else if (core_crossing) begin
              state <= WAIT_IDLE;
              request_code <= crossing_code;
              request_command <= apb_pwdata[1:0];
            end else begin
              state <= RESPOND;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b0;
              apb_prdata <= (core_word || apb_pwrite) ? 32'd0 : local_read;
            end
          end
        end
        RESPOND: begin
          if (finish) begin
            state <= IDLE;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
          end
        end
        WAIT_IDLE: begin
          // an abandoned transfer may still hold the acknowledge, so start only once it has dropped
          if (core_in_reset) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= 32'd0;
          end else if (!acknowledge_synced) begin
            state <= WAIT_ACK;
            request <= 1'b1;
          end
        end
        default: begin
          if (core_in_reset) begin
            state <= RESPOND;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= 32'd0;
          end else if (acknowledge_synced) begin
            state <= RESPOND;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata <= (request_code == CODE_DESCRIPTOR || request_code == CODE_BIST_START) ? 32'd0 : response[31:0];
          end
        end
      endcase
    end
  end

  // control, descriptor index
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      clock_override <= 1'b0;
      bist_select <= 1'b0;
      descriptor_index <= 10'd0;
    end else if (finish && apb_pwrite && aligned && (state == RESPOND) && !apb_pslverr) begin
      if (word == WORD_CONTROL) begin
        clock_override <= apb_pwdata[0];
        bist_select <= apb_pwdata[1];
      end
      if (word == WORD_DESC_INDEX) begin
        descriptor_index <= apb_pwdata[9:0];
      end
    end
  end

  // descriptor write window and read-back, on gated clocks
  for (genvar part = 0; part < 4; part++) begin : g_descriptor
    logic        descriptor_load;
    logic [31:0] descriptor_register;
    logic [31:0] readback_register;

    assign descriptor_load = finish && apb_pwrite && aligned && (state == RESPOND) && (word == WORD_DESC_DATA + 10'(part));

    clock_gate u_descriptor_gate (
      .clk         (apb_clk),
      .enable      (descriptor_load || !apb_reset_n || clock_override),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clock[part])
    );

    always_ff @(posedge descriptor_clock[part]) begin
      if (!apb_reset_n) begin
        descriptor_register <= 32'd0;
      end else if (descriptor_load) begin
        descriptor_register <= apb_pwdata;
      end
    end

    always_ff @(posedge readback_clock) begin
      if (!apb_reset_n) begin
        readback_register <= 32'd0;
      end else if (readback_load) begin
        readback_register <= response[32*part +: 32];
      end
    end

    assign descriptor_word[part] = descriptor_register;
    assign readback_word[part] = readback_register;

    assign descriptor_data[32*part +: 32] = descriptor_word[part];
  end

  assign readback_load = (state == WAIT_ACK) && acknowledge_synced && !core_in_reset && (request_code == CODE_DESCRIPTOR) && request_command[1];

  clock_gate u_readback_gate (
    .clk         (apb_clk),
    .enable      (readback_load || !apb_reset_n || clock_override),
    .test_enable (scan_en),
    .gated_clk   (readback_clock)
  );

endmodule
