module header_record
  import tme_pkg::*;
#(
  parameter int DEPTH = 12,
  parameter int KEY_BITS = 12,
  parameter int LOCATE_BITS = 8,
  parameter int ORDER_BITS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [1:0]                    next_lane,
  input  logic [LOCATE_BITS-1:0]        next_locate,
  output logic                          next_room,
  input  logic [3:0]                    append,
  input  logic [LOCATE_BITS-1:0]        append_locate,
  input  logic [47:0]                   append_key,
  input  logic                          cancel_start,
  input  logic                          cancel_active,

  input  logic [3:0]                    taken,
  input  logic [3:0]                    lane_oldest_valid,
  input  logic [3:0][31:0]              lane_oldest_stamp,

  input  logic [3:0]                    capture_lane,
  input  logic [3:0][LOCATE_BITS-1:0]   capture_locate,
  output logic                          capture_found,
  output logic [ORDER_BITS-1:0]         capture_order,
  output logic [KEY_BITS-1:0]           capture_key,
  output logic                          capture_after_cancel,

  input  logic [ORDER_BITS-1:0]         lookup_order,
  input  logic [KEY_BITS-1:0]           lookup_key,
  output logic [4*DEPTH-1:0]            lookup_older,

  output logic [4*DEPTH-1:0]            leaving
);

  localparam int ENTRIES = 4 * DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [2:0] SHADOW_CYCLES = 3'd4;

  // a header stays until its lane's report has passed it; the window keeps the order counts of
  // all entries within half their range, so that age is the sign of a difference
  localparam logic [ORDER_BITS-1:0] WINDOW_LIMIT = ORDER_BITS'((1 << (ORDER_BITS - 1)) - 4);

  logic [ENTRIES-1:0]           entry_valid;
  logic [LOCATE_BITS-1:0]       entry_locate [ENTRIES];
  logic [KEY_BITS-1:0]          entry_key [ENTRIES];
  logic [ORDER_BITS-1:0]        entry_order [ENTRIES];
  logic [ENTRIES-1:0]           entry_after_cancel;
  logic [ENTRIES-1:0]           entry_write;

  logic [POINTER_BITS-1:0]      head [4];
  logic [POINTER_BITS-1:0]      tail [4];
  logic [COUNT_BITS-1:0]        count [4];
  logic [COUNT_BITS-1:0]        taken_count [4];
  logic [2:0]                   shadow [4];
  logic [3:0]                   leave;
  logic [3:0]                   report_valid;
  logic [LOCATE_BITS-1:0]       report_locate [4];
  logic [ORDER_BITS-1:0]        order_count;
  logic                         window_room;
  logic [3:0]                   head_known;
  logic [ORDER_BITS-1:0]        head_order [4];
  logic [KEY_BITS-1:0]          append_hash;
  logic                         lane_conflict;

  logic [DEPTH-1:0]             capture_match [4];

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // key hash, folded from communicator and tag
  always_comb begin
    append_hash = '0;
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      append_hash[bit_index % KEY_BITS] ^= append_key[bit_index];
    end
  end

  // room for the header at the head of dispatch: a free entry in its lane, no entry of that lane
  // with the same low stamp bits, so that a hit finds one entry, and order counts within range
  always_comb begin
    lane_conflict = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (entry_valid[next_lane * DEPTH + slot] && (entry_locate[next_lane * DEPTH + slot] == next_locate)) begin
        lane_conflict = 1'b1;
      end
    end
  end

  assign next_room = (count[next_lane] != COUNT_BITS'(DEPTH)) && !lane_conflict && window_room;

  // the head's order count is taken a cycle before the compare, so it may be a little older than
  // the head's, which only stops dispatch sooner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_known <= 4'b0000;
      window_room <= 1'b1;
    end else begin
      window_room <= 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        head_known[lane] <= (count[lane] != '0);
        if (head_known[lane] && ((order_count - head_order[lane]) >= WINDOW_LIMIT)) begin
          window_room <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      head_order[lane] <= entry_order[lane * DEPTH + int'(head[lane])];
    end
  end

  // lane reports, registered at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 4'b0000;
    end else begin
      report_valid <= lane_oldest_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      report_locate[lane] <= lane_oldest_stamp[lane][LOCATE_BITS-1:0];
    end
  end

  // leaving, decided from the registered lane reports: a valid report that is not the head is a
  // younger header, since each lane's entries have distinct low stamp bits, and an idle report
  // counts only once the lane's last header has had time to reach it
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      leave[lane] = (taken_count[lane] != '0)
                 && (report_valid[lane] ? (report_locate[lane] != entry_locate[lane * DEPTH + int'(head[lane])])
                                        : (shadow[lane] == 3'd0));
    end
  end

  // lane pointers and counts
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head[lane] <= '0;
        tail[lane] <= '0;
        count[lane] <= '0;
        taken_count[lane] <= '0;
        shadow[lane] <= 3'd0;
      end else begin
        if (leave[lane]) begin
          head[lane] <= step(head[lane]);
        end
        if (append[lane]) begin
          tail[lane] <= step(tail[lane]);
        end
        count[lane] <= count[lane] + COUNT_BITS'(append[lane]) - COUNT_BITS'(leave[lane]);
        taken_count[lane] <= taken_count[lane] + COUNT_BITS'(taken[lane]) - COUNT_BITS'(leave[lane]);
        if (taken[lane]) begin
          shadow[lane] <= SHADOW_CYCLES;
        end else if (shadow[lane] != 3'd0) begin
          shadow[lane] <= shadow[lane] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
    end else if (append != 4'b0000) begin
      order_count <= order_count + 1'b1;
    end
  end

  // entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    localparam int LANE = entry / DEPTH;
    localparam int SLOT = entry % DEPTH;

    assign entry_write[entry] = append[LANE] && (tail[LANE] == POINTER_BITS'(SLOT));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
        entry_after_cancel[entry] <= 1'b0;
        leaving[entry] <= 1'b0;
      end else begin
        leaving[entry] <= leave[LANE] && (head[LANE] == POINTER_BITS'(SLOT));
        if (entry_write[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_after_cancel[entry] <= cancel_start || cancel_active;
        end else begin
          if (leave[LANE] && (head[LANE] == POINTER_BITS'(SLOT))) begin
            entry_valid[entry] <= 1'b0;
          end
          if (!cancel_start && !cancel_active) begin
            entry_after_cancel[entry] <= 1'b0;
          end
        end
      end
    end

    // the words stay on the free clock: 48 small gated groups left the north strip's gate tree
    // 150 ps wide, which its balance could not close
    logic [LOCATE_BITS-1:0] locate_word;
    logic [KEY_BITS-1:0]    key_word;
    logic [ORDER_BITS-1:0]  order_word;

    always_ff @(posedge clk) begin
      if (entry_write[entry]) begin
        locate_word <= append_locate;
        key_word <= append_hash;
        order_word <= order_count;
      end
    end

    assign entry_locate[entry] = locate_word;
    assign entry_key[entry] = key_word;
    assign entry_order[entry] = order_word;
  end

  // a hit's own entry, found as the claims unit takes the message, by lane and low stamp bits;
  // the entry stays while its header waits on the claim, so what is read here holds until the
  // message is handled
  always_comb begin
    capture_found = 1'b0;
    capture_order = '0;
    capture_key = '0;
    capture_after_cancel = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        capture_match[lane][slot] = capture_lane[lane] && entry_valid[lane * DEPTH + slot]
                                 && (entry_locate[lane * DEPTH + slot] == capture_locate[lane]);
        if (capture_match[lane][slot]) begin
          capture_found = 1'b1;
          capture_order = capture_order | entry_order[lane * DEPTH + slot];
          capture_key = capture_key | entry_key[lane * DEPTH + slot];
          capture_after_cancel = capture_after_cancel | entry_after_cancel[lane * DEPTH + slot];
        end
      end
    end
  end

  // the older entries of its key, when the message reaches the queue head

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_older
    logic [ORDER_BITS-1:0] distance;

    assign distance = lookup_order - entry_order[entry];
    assign lookup_older[entry] = entry_valid[entry] && !distance[ORDER_BITS-1] && (distance != '0) && (entry_key[entry] == lookup_key);
  end

endmodule
