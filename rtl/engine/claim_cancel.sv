module claim_cancel
  import tme_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        request_valid,
  input  logic [9:0]                  request_index,
  input  logic                        request_position_valid,
  input  logic [31:0]                 request_position,
  output logic                        busy,

  input  logic [CLAIMS-1:0]           claim_busy,
  input  logic                        target_searching,
  input  logic [CLAIMS-1:0]           claim_decided,
  input  logic [21:0]                 age_now,
  input  logic                        oldest_valid,
  input  logic [31:0]                 oldest_stamp,

  output logic                        read_enable,
  output logic [5:0]                  read_address,
  input  logic [63:0]                 read_data,

  output logic                        active,
  output logic                        decide_request,
  output logic [5:0]                  decide_claim,
  input  logic                        decide_grant,

  output logic                        result_valid,
  input  logic                        result_ready,
  output logic [65:0]                 result_data
);

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    WAIT,
    REFUSE
  } state_t;

  state_t      state;
  logic [9:0]  index;
  logic        position_valid;
  logic [31:0] position;
  logic [6:0]  scan_address;
  logic        read_valid;
  logic [5:0]  read_last_address;
  logic        compare_valid;
  logic [5:0]  compare_address;
  logic        found;
  logic [5:0]  target;
  logic [31:0] target_tag;
  logic [21:0] target_distance;

  logic [9:0]  entry_index;
  logic [31:0] entry_tag;
  logic [21:0] entry_age;
  logic [21:0] entry_distance;
  logic        entry_match;
  logic        scan_last;
  logic [31:0] oldest_minus_position;
  logic        past_position;
  logic        result_free;
  logic        target_taken;

  // claims register file word, registered before the compare
  logic [63:0] entry;

  always_ff @(posedge clk) begin
    entry <= read_data;
  end

  assign entry_index = entry[9:0];
  assign entry_tag = entry[41:10];
  assign entry_age = entry[63:42];

  // older receives have the larger distance from the allocation count
  assign entry_distance = age_now - entry_age;
  assign entry_match = compare_valid && claim_busy[compare_address] && !claim_decided[compare_address] && (entry_index == index);
  assign scan_last = compare_valid && (compare_address == 6'd63);

  assign read_enable = (state == SCAN) && !scan_address[6];
  assign read_address = scan_address[5:0];

  // every header at or before the cancel's position has finished its walk
  assign oldest_minus_position = oldest_stamp - position;
  assign past_position = !oldest_valid || !position_valid || (!oldest_minus_position[31] && (oldest_minus_position != 32'd0));

  // the index register also serves the waiting result, so a new cancel waits for it to leave
  assign busy = (state != IDLE) || result_valid;
  assign active = (state != IDLE);
  assign result_free = !result_valid || result_ready;

  assign target_taken = !claim_busy[target] || claim_decided[target];
  assign decide_request = (state == WAIT) && found && !target_taken && !target_searching && past_position && result_free;
  assign decide_claim = target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      index <= 10'd0;
      position_valid <= 1'b0;
      position <= 32'd0;
      scan_address <= 7'd0;
      read_valid <= 1'b0;
      read_last_address <= 6'd0;
      compare_valid <= 1'b0;
      compare_address <= 6'd0;
      found <= 1'b0;
      target <= 6'd0;
      target_tag <= 32'd0;
      target_distance <= 22'd0;
    end else begin
      read_valid <= read_enable;
      read_last_address <= read_address;
      compare_valid <= read_valid;
      compare_address <= read_last_address;
      if (read_enable) begin
        scan_address <= scan_address + 7'd1;
      end
      if (entry_match && (!found || (entry_distance > target_distance))) begin
        found <= 1'b1;
        target <= compare_address;
        target_tag <= entry_tag;
        target_distance <= entry_distance;
      end
      case (state)
        IDLE: begin
          if (request_valid && !result_valid) begin
            state <= SCAN;
            index <= request_index;
            position_valid <= request_position_valid;
            position <= request_position;
            scan_address <= 7'd0;
            found <= 1'b0;
          end
        end
        SCAN: begin
          if (scan_last) begin
            state <= (found || entry_match) ? WAIT : REFUSE;
          end
        end
        WAIT: begin
          // the target was taken by an older header or its own search, so look again
          if (target_taken) begin
            state <= SCAN;
            scan_address <= 7'd0;
            found <= 1'b0;
          end else if (decide_grant) begin
            state <= IDLE;
          end
        end
        default: begin
          if (result_free) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // cancel results, whose index is still the one in the cancel's register
  logic        result_cancelled;
  logic [31:0] result_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_cancelled <= 1'b0;
      result_tag <= 32'd0;
    end else if (decide_grant || ((state == REFUSE) && result_free)) begin
      result_valid <= 1'b1;
      result_cancelled <= decide_grant;
      result_tag <= decide_grant ? target_tag : 32'd0;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  assign result_data = {result_tag, 20'd0, index, result_cancelled ? STATUS_CANCELLED : STATUS_NOT_FOUND};

endmodule
