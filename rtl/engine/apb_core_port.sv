module apb_core_port (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                apb_clock_override,
  input  logic                apb_bist_select,
  output logic                clock_override,
  output logic                bist_mode,

  input  logic                request,
  input  logic [3:0]          request_code,
  input  logic [1:0]          request_command,
  input  logic [9:0]          apb_descriptor_index,
  input  logic [127:0]        apb_descriptor_data,
  output logic                acknowledge,
  output logic [127:0]        response,

  output logic                register_access,
  output logic                register_write,
  output logic [9:0]          register_index,
  output logic [127:0]        register_write_data,
  input  logic [3:0][127:0]   descriptor_read_data,

  output logic                bist_start,
  input  logic [4:0]          bist_done,
  input  logic [20:0]         bist_fail,

  output logic [2:0]          counter_select,
  input  logic [31:0]         counter_value
);

  localparam logic [3:0] CODE_DESCRIPTOR = 4'd0;
  localparam logic [3:0] CODE_BIST_START = 4'd1;
  localparam logic [3:0] CODE_BIST_DONE = 4'd2;
  localparam logic [3:0] CODE_BIST_FAIL = 4'd3;

  typedef enum logic [2:0] {
    IDLE,
    START,
    WRITE,
    READ,
    READ_DATA,
    ACKNOWLEDGE
  } state_t;

  state_t       state;
  logic         request_synced;
  logic [3:0]   code;
  logic [1:0]   command;
  logic         capture;
  logic         response_load;
  logic [127:0] response_next;
  logic         response_clock;

  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  sync_cell u_override_sync (
    .clk      (clk),
    .data_in  (apb_clock_override),
    .data_out (clock_override)
  );

  sync_cell u_bist_select_sync (
    .clk      (clk),
    .data_in  (apb_bist_select),
    .data_out (bist_mode)
  );

  // the apb side holds every request field until the acknowledge has dropped
  assign capture = (state == IDLE) && request_synced && !acknowledge;

  always_ff @(posedge clk) begin
    if (capture) begin
      code <= request_code;
      command <= request_command;
    end
  end

  assign register_index = apb_descriptor_index;
  assign register_write_data = apb_descriptor_data;

  assign counter_select = code[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      register_access <= 1'b0;
      register_write <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      case (state)
        IDLE: begin
          if (capture) begin
            state <= START;
          end
        end
        START: begin
          if (code == CODE_DESCRIPTOR) begin
            if (command[0]) begin
              state <= WRITE;
              register_access <= 1'b1;
              register_write <= 1'b1;
            end else begin
              state <= READ;
              register_access <= 1'b1;
              register_write <= 1'b0;
            end
          end else begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
            bist_start <= (code == CODE_BIST_START);
          end
        end
        WRITE: begin
          if (command[1]) begin
            state <= READ;
            register_access <= 1'b1;
            register_write <= 1'b0;
          end else begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
            register_access <= 1'b0;
            register_write <= 1'b0;
          end
        end
        READ: begin
          state <= READ_DATA;
          register_access <= 1'b0;
        end
        READ_DATA: begin
          state <= ACKNOWLEDGE;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request_synced) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // response, held until the next request
  always_comb begin
    response_load = 1'b0;
    response_next = 128'd0;
    if (state == READ_DATA) begin
      response_load = 1'b1;
      response_next = descriptor_read_data[register_index[9:8]];
    end else if (state == START) begin
      response_load = (code != CODE_DESCRIPTOR);
      case (code)
        CODE_BIST_DONE: response_next = {123'd0, bist_done};
        CODE_BIST_FAIL: response_next = {107'd0, bist_fail};
        CODE_BIST_START: response_next = 128'd0;
        default: response_next = {96'd0, counter_value};
      endcase
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load || !rst_n || clock_override),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (!rst_n) begin
      response <= 128'd0;
    end else if (response_load) begin
      response <= response_next;
    end
  end

endmodule
