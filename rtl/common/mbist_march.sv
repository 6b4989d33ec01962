module mbist_march #(
  parameter int ADDRESS_WIDTH = 6,
  parameter int DATA_WIDTH = 64,
  parameter int MACROS = 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                start,
  output logic                                done,
  output logic [MACROS-1:0]                   fail,
  output logic                                enable,
  output logic                                write,
  output logic [ADDRESS_WIDTH-1:0]            address,
  output logic [DATA_WIDTH-1:0]               write_data,
  input  logic [MACROS-1:0][DATA_WIDTH-1:0]   read_data
);

  // march elements: w0, up(r0 w1), up(r1 w0), down(r0 w1), down(r1 w0), r0
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic                     running;
  logic                     draining;
  logic                     background;
  logic [2:0]               element;
  logic                     second_op;
  logic [ADDRESS_WIDTH-1:0] step_address;

  logic                     element_down;
  logic                     element_two_ops;
  logic                     op_write;
  logic                     op_value;
  logic                     address_last;
  logic                     element_end;
  logic [DATA_WIDTH-1:0]    pattern;

  logic                     compare_valid;
  logic                     compare_background;
  logic                     compare_parity;
  logic                     compare_value;
  logic [DATA_WIDTH-1:0]    compare_expected;

  // element decode
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_two_ops = (element != 3'd0) && (element != ELEMENT_LAST);

  always_comb begin
    op_write = 1'b0;
    op_value = 1'b0;
    case (element)
      3'd0: begin
        op_write = 1'b1;
        op_value = 1'b0;
      end
      3'd1: begin
        op_write = second_op;
        op_value = second_op;
      end
      3'd2: begin
        op_write = second_op;
        op_value = !second_op;
      end
      3'd3: begin
        op_write = second_op;
        op_value = second_op;
      end
      3'd4: begin
        op_write = second_op;
        op_value = !second_op;
      end
      default: begin
        op_write = 1'b0;
        op_value = 1'b0;
      end
    endcase
  end

  assign address_last = element_down ? (step_address == '0) : (step_address == '1);
  assign element_end = address_last && (second_op || !element_two_ops);

  // solid or checkerboard background, inverted for a one
  function automatic logic [DATA_WIDTH-1:0] background_word(input logic checkerboard, input logic odd_address);
    logic [DATA_WIDTH-1:0] word;
    for (int bit_index = 0; bit_index < DATA_WIDTH; bit_index++) begin
      word[bit_index] = checkerboard && ((bit_index % 2 == 1) != odd_address);
    end
    return word;
  endfunction

  assign pattern = background_word(background, step_address[0]);

  assign enable = running;
  assign write = running && op_write;
  assign address = step_address;
  assign write_data = pattern ^ {DATA_WIDTH{op_value}};

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      done <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      step_address <= '0;
    end else if (start) begin
      running <= 1'b1;
      draining <= 1'b0;
      done <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      step_address <= '0;
    end else if (running) begin
      if (element_two_ops) begin
        second_op <= !second_op;
      end
      if (!element_two_ops || second_op) begin
        if (element_end) begin
          if (element == ELEMENT_LAST) begin
            element <= 3'd0;
            step_address <= '0;
            if (background) begin
              running <= 1'b0;
              draining <= 1'b1;
            end
            background <= !background;
          end else begin
            element <= element + 3'd1;
            if (element == 3'd2 || element == 3'd3) begin
              step_address <= '1;
            end else begin
              step_address <= '0;
            end
          end
        end else if (element_down) begin
          step_address <= step_address - 1'b1;
        end else begin
          step_address <= step_address + 1'b1;
        end
      end
    end else if (draining) begin
      draining <= 1'b0;
      done <= 1'b1;
    end
  end

  // compare one cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_background <= 1'b0;
      compare_parity <= 1'b0;
      compare_value <= 1'b0;
    end else begin
      compare_valid <= running && !op_write && !start;
      compare_background <= background;
      compare_parity <= step_address[0];
      compare_value <= op_value;
    end
  end

  assign compare_expected = background_word(compare_background, compare_parity) ^ {DATA_WIDTH{compare_value}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start) begin
      fail <= '0;
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (compare_valid && (read_data[macro] != compare_expected)) begin
          fail[macro] <= 1'b1;
        end
      end
    end
  end

endmodule
