module lane_list
  import lane_pkg::*;
#(
  parameter bit UNEXPECTED = 1'b0,
  parameter int ENTRIES_PER_BUCKET = 4,
  localparam int BUCKET_WIDTH = $clog2(256 / ENTRIES_PER_BUCKET)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // walk start
  input  logic                          start_valid,
  input  logic [SLOT_WIDTH-1:0]         start_slot,
  input  logic [KEY_WIDTH-1:0]          start_key,
  input  logic [1:0]                    start_mode,
  input  logic                          start_from_head,
  input  logic [BUCKET_WIDTH-1:0]       start_bucket,
  output logic                          start_ready,

  // walk end
  output logic                          end_valid,
  output logic [SLOT_WIDTH-1:0]         end_slot,
  output logic [1:0]                    end_kind,
  output logic [LOCATION_WIDTH-1:0]     end_location,
  output logic [ENTRY_WIDTH-1:0]        end_entry,
  output logic                          end_held,
  output logic [BUCKET_WIDTH-1:0]       end_bucket,
  output logic [GENERATION_WIDTH-1:0]   end_generation,
  output logic [1:0]                    end_mode,

  // candidates of the commit queue's slots, out of reach of younger walks
  input  logic [SLOTS-1:0]                      found_mark,
  input  logic [SLOTS-1:0][LOCATION_WIDTH-1:0]  found_location,
  input  logic [SLOT_WIDTH-1:0]                 queue_head,

  // appends so far, to tell whether a walk missed one
  output logic [GENERATION_WIDTH-1:0]   generation,

  // append at the tail
  input  logic                          append_valid,
  input  logic [ENTRY_WIDTH-1:0]        append_entry,
  output logic                          append_ready,
  output logic [LOCATION_WIDTH-1:0]     append_location,
  output logic                          list_full,

  // removals and held marks; the commit stage waits while clear_busy is set
  input  logic                          commit_consume_valid,
  input  logic [LOCATION_WIDTH-1:0]     commit_consume_location,
  input  logic                          claim_consume_valid,
  input  logic [LOCATION_WIDTH-1:0]     claim_consume_location,
  input  logic                          held_set_valid,
  input  logic [LOCATION_WIDTH-1:0]     held_set_location,
  input  logic                          held_clear_valid,
  input  logic [LOCATION_WIDTH-1:0]     held_clear_location,
  output logic                          clear_busy,

  // reads for claim decisions
  input  logic                          service_valid,
  input  logic [LOCATION_WIDTH-1:0]     service_location,
  output logic                          service_grant,
  output logic                          service_data_valid,
  output logic [ENTRY_WIDTH-1:0]        service_entry,

  // buckets held by the fill unit
  input  logic                          fill_hold,
  output logic                          fill_idle,
  output logic                          lock_valid,
  output logic [BUCKET_WIDTH-1:0]       lock_first,
  output logic [BUCKET_WIDTH-1:0]       lock_second,

  // entries moved and buckets returned to the pool, a cycle after the event
  output logic                          move_valid,
  output logic [LOCATION_WIDTH-1:0]     move_source,
  output logic [LOCATION_WIDTH-1:0]     move_target,
  output logic                          move_copy,
  output logic [5:0]                    move_claim,
  output logic                          unlink_valid,
  output logic [BUCKET_WIDTH-1:0]       unlink_bucket,
  output logic [BUCKET_WIDTH-1:0]       unlink_replacement,

  // macro pair (0 lo, 1 hi)
  output logic [1:0]                    macro_enable,
  output logic [1:0]                    macro_write,
  output logic [1:0][5:0]               macro_address,
  output logic [1:0][255:0]             macro_write_data,
  input  logic [1:0][255:0]             macro_read_data
);

  localparam int E = ENTRIES_PER_BUCKET;
  localparam int BUCKETS = 256 / E;
  localparam int BW = BUCKET_WIDTH;
  localparam int SLOT_BITS = $clog2(E);
  localparam int STORED_WIDTH = UNEXPECTED ? UNEXPECTED_ENTRY_WIDTH : POSTED_ENTRY_WIDTH;

  // a bucket of three entries cannot hold 256 entries in two macros
  if (E != 2 && E != 4) begin : g_unsupported_bucket_size
    entries_per_bucket_must_be_2_or_4 u_stop ();
  end

  // context states
  localparam logic [1:0] C_IDLE = 2'd0;
  localparam logic [1:0] C_REQUEST = 2'd1;
  localparam logic [1:0] C_WAIT = 2'd2;
  localparam logic [1:0] C_COMPARE = 2'd3;

  // read owners
  localparam logic [2:0] R_NONE = 3'd0;
  localparam logic [2:0] R_CONTEXT = 3'd1;
  localparam logic [2:0] R_SERVICE = 3'd2;
  localparam logic [2:0] R_FILL_SOURCE = 3'd3;
  localparam logic [2:0] R_FILL_TARGET = 3'd4;
  localparam logic [2:0] R_FILL_TAIL = 3'd5;

  // fill unit states
  localparam logic [3:0] F_SCAN = 4'd0;
  localparam logic [3:0] F_PICK = 4'd1;
  localparam logic [3:0] F_READ_SOURCE = 4'd2;
  localparam logic [3:0] F_READ_TARGET = 4'd3;
  localparam logic [3:0] F_WAIT = 4'd4;
  localparam logic [3:0] F_FINISH = 4'd5;
  localparam logic [3:0] F_APPLY = 4'd6;
  localparam logic [3:0] F_TAIL_READ = 4'd7;
  localparam logic [3:0] F_TAIL_WAIT = 4'd8;

  // scan phases
  localparam logic [1:0] S_LOOK = 2'd0;
  localparam logic [1:0] S_VIEW = 2'd1;
  localparam logic [1:0] S_ACT = 2'd2;
  localparam logic [1:0] S_DO = 2'd3;

  // scan actions
  localparam logic [2:0] DO_UNLINK_HEAD = 3'd0;
  localparam logic [2:0] DO_UNLINK_SECOND = 3'd1;
  localparam logic [2:0] DO_PAIR = 3'd2;
  localparam logic [2:0] DO_PACK = 3'd3;
  localparam logic [2:0] DO_RESET_FILL = 3'd4;

  // list structure
  logic [BUCKETS-1:0][E-1:0]   valid;
  logic [BUCKETS-1:0][E-1:0]   held;
  logic [BW-1:0]               next_bucket [BUCKETS];
  logic [BUCKETS-1:0]          next_valid;
  logic [BUCKETS-1:0]          pool;
  logic                        pool_any;
  logic                        pool_low;
  logic [BW-1:0]               free_bucket;
  logic [BW-1:0]               head;
  logic [BW-1:0]               tail;
  logic [SLOT_BITS:0]          tail_fill;
  logic [STORED_WIDTH-1:0]     tail_even;
  logic                        tail_even_ready;
  logic [8:0]                  count;

  // walk contexts
  logic [1:0]                  context_state [2];
  logic [SLOT_WIDTH-1:0]       context_slot [2];
  logic [KEY_WIDTH-1:0]        context_key [2];
  logic [1:0]                  context_mode [2];
  logic                        context_from_head [2];
  logic [BW-1:0]               context_bucket [2];
  logic [BW-1:0]               context_next [2];
  logic                        context_next_valid [2];
  logic [GENERATION_WIDTH-1:0] context_generation [2];
  logic [E-1:0]                context_hidden [2];

  // macro port
  logic                        write_pending;
  logic [LOCATION_WIDTH-1:0]   write_location;
  logic [STORED_WIDTH-1:0]     write_entry;
  logic [2:0]                  owner_first;
  logic [2:0]                  owner_second;
  logic [SLOT_BITS-1:0]        owner_slot_first;
  logic [SLOT_BITS-1:0]        owner_slot_second;
  logic                        read_select;
  logic [E-1:0][STORED_WIDTH-1:0] read_entries;
  logic                        appended_first_valid;
  logic [LOCATION_WIDTH-1:0]   appended_first;
  logic                        appended_second_valid;
  logic [LOCATION_WIDTH-1:0]   appended_second;

  // scan and fill unit; outside urgent compaction the scan covers the
  // buckets of the first sixteen entries
  localparam int REACH_WIDTH = $clog2(16 / E);

  logic [1:0]                  scan_phase;
  logic [2:0]                  scan_action;
  logic [BW-1:0]               scan_bucket;
  logic [REACH_WIDTH-1:0]      scan_reach;
  logic [BW-1:0]               scan_next;
  logic                        scan_next_valid;
  logic [BW-1:0]               saved_next;
  logic                        saved_next_valid;
  logic [3:0]                  fill_state;
  logic [BW-1:0]               fill_first;
  logic [BW-1:0]               fill_second;
  logic                        fill_second_valid;
  logic [LOCATION_WIDTH-1:0]   fill_source;
  logic [LOCATION_WIDTH-1:0]   fill_target;
  logic [STORED_WIDTH-1:0]     fill_entry;
  logic                        finish_unlink_saved;
  logic                        finish_tail_saved;
  logic [SLOT_BITS:0]          first_live_saved;
  logic                        move_done;
  logic                        finish_unlink;
  logic                        finish_tail;
  logic                        unlink_now;
  logic [BW-1:0]               unlink_now_bucket;
  logic [BW-1:0]               unlink_now_replacement;

  function automatic logic [BW-1:0] location_bucket(input logic [LOCATION_WIDTH-1:0] location);
    return location[LOCATION_WIDTH-1:SLOT_BITS];
  endfunction

  function automatic logic [SLOT_BITS-1:0] location_slot(input logic [LOCATION_WIDTH-1:0] location);
    return location[SLOT_BITS-1:0];
  endfunction

  function automatic logic [SLOT_BITS:0] population(input logic [E-1:0] bits);
    logic [SLOT_BITS:0] total;
    total = '0;
    for (int slot = 0; slot < E; slot++) begin
      total = total + (SLOT_BITS + 1)'(bits[slot]);
    end
    return total;
  endfunction

  // macro of a word: the slot pair at four a bucket, the bucket parity at two
  function automatic logic word_macro(input logic [LOCATION_WIDTH-1:0] location);
    return (E == 4) ? location[1] : location[SLOT_BITS];
  endfunction

  function automatic logic [5:0] bucket_address(input logic [BW-1:0] bucket);
    logic [BW:0] padded;
    padded = {1'b0, bucket};
    return (E == 4) ? padded[5:0] : padded[6:1];
  endfunction

  function automatic logic [ENTRY_WIDTH-1:0] widen(input logic [STORED_WIDTH-1:0] stored);
    return ENTRY_WIDTH'(stored);
  endfunction

  function automatic logic older_slot(
    input logic [SLOT_WIDTH-1:0] slot,
    input logic [SLOT_WIDTH-1:0] walker,
    input logic [SLOT_WIDTH-1:0] oldest
  );
    return SLOT_WIDTH'(slot - oldest) < SLOT_WIDTH'(walker - oldest);
  endfunction

  // entries of a bucket that operations older than the walker have found:
  // the candidates in the commit queue and the find of the last cycle, which
  // the queue does not show yet
  function automatic logic [E-1:0] found_before(
    input logic [BW-1:0]                          bucket,
    input logic [SLOT_WIDTH-1:0]                  walker,
    input logic [SLOT_WIDTH-1:0]                  oldest,
    input logic [SLOTS-1:0]                       marks,
    input logic [SLOTS-1:0][LOCATION_WIDTH-1:0]   locations,
    input logic                                   last_valid,
    input logic [SLOT_WIDTH-1:0]                  last_slot,
    input logic [LOCATION_WIDTH-1:0]              last_location
  );
    logic [E-1:0] hidden;
    hidden = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (marks[slot] && locations[slot][LOCATION_WIDTH-1:SLOT_BITS] == bucket
          && older_slot(SLOT_WIDTH'(slot), walker, oldest)) begin
        hidden[locations[slot][SLOT_BITS-1:0]] = 1'b1;
      end
    end
    if (last_valid && last_location[LOCATION_WIDTH-1:SLOT_BITS] == bucket && older_slot(last_slot, walker, oldest)) begin
      hidden[last_location[SLOT_BITS-1:0]] = 1'b1;
    end
    return hidden;
  endfunction

  // context references keep the fill unit off a bucket
  logic [1:0]    context_active;
  logic [BW-1:0] context_target [2];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      context_active[index] = context_state[index] != C_IDLE;
      if (context_state[index] == C_REQUEST && context_from_head[index]) begin
        context_target[index] = head;
      end else begin
        context_target[index] = context_bucket[index];
      end
    end
  end

  function automatic logic referenced(
    input logic [BW-1:0] bucket,
    input logic [1:0]    active,
    input logic [BW-1:0] target0,
    input logic [BW-1:0] target1,
    input logic [BW-1:0] next0,
    input logic [BW-1:0] next1,
    input logic          next_valid0,
    input logic          next_valid1
  );
    return (active[0] && (target0 == bucket || (next_valid0 && next0 == bucket)))
        || (active[1] && (target1 == bucket || (next_valid1 && next1 == bucket)));
  endfunction

  // an empty bucket leaves the list in this cycle: contexts bound for it go
  // to its successor instead
  logic skip_now;

  assign skip_now = fill_state == F_SCAN && scan_phase == S_DO && !fill_hold && scan_action == DO_UNLINK_SECOND;

  // locks
  logic fill_active;

  assign fill_active = fill_state != F_SCAN;
  assign fill_idle = !fill_active;
  assign lock_valid = fill_active;
  assign lock_first = fill_first;
  assign lock_second = fill_second_valid ? fill_second : fill_first;

  function automatic logic locked(
    input logic [BW-1:0] bucket,
    input logic          active,
    input logic [BW-1:0] first,
    input logic [BW-1:0] second
  );
    return active && (bucket == first || bucket == second);
  endfunction

  // a move is written in the cycle that the target word arrives
  assign move_done = fill_state == F_WAIT && owner_second == R_FILL_TARGET;

  // port requests
  logic [1:0]    context_request;
  logic [BW-1:0] context_request_bucket [2];
  logic          fill_request;
  logic [BW-1:0] fill_request_bucket;
  logic          urgent;
  logic          append_new_bucket;

  // a bucket other than the tail gains no entries, so when each of its live
  // entries is found by an older operation the context first in line for
  // the port reads its successor instead; a locked one may be the target of
  // a move. Found entries count only while the other context holds no older
  // walk that may want the same entries, which would read the bucket and
  // fall behind: every later commit would then send one more younger
  // operation back to walk again. Eight tag bits and the cancel mode stand
  // for the key here; a wrong guess costs a read or a walk, never a result.
  logic [BUCKETS-1:0] passable;
  logic [BW-1:0]      base_bucket [2];
  logic               skip_context;
  logic [E-1:0]       skip_hidden;
  logic [BW-1:0]      skip_base;
  logic               skip_taken;

  always_comb begin
    skip_context = context_state[0] != C_COMPARE && (context_state[1] == C_COMPARE || context_state[0] != C_REQUEST);
    skip_hidden = context_hidden[skip_context];
    if (context_state[!skip_context] != C_IDLE
        && older_slot(context_slot[!skip_context], context_slot[skip_context], queue_head)
        && (context_mode[!skip_context] == MODE_CANCEL
         || context_key[!skip_context][K_TAG_LSB +: 8] == context_key[skip_context][K_TAG_LSB +: 8])) begin
      skip_hidden = '0;
    end
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      passable[bucket] = (valid[bucket] & ~skip_hidden) == '0 && next_valid[bucket];
    end
    for (int index = 0; index < 2; index++) begin
      if (context_state[index] == C_COMPARE) begin
        base_bucket[index] = context_next[index];
      end else begin
        base_bucket[index] = context_target[index];
      end
    end
    skip_base = base_bucket[skip_context];
    skip_taken = passable[skip_base] && skip_base != tail && !locked(skip_base, fill_active, lock_first, lock_second);
  end

  // the checks of both possible buckets run beside the choice between them
  logic [BW-1:0] skip_target;
  logic          skip_target_blocked;

  always_comb begin
    skip_target = next_bucket[skip_base];
    skip_target_blocked = locked(skip_target, fill_active, lock_first, lock_second)
                       || (skip_now && skip_target == scan_next);
    for (int index = 0; index < 2; index++) begin
      if (context_state[index] == C_COMPARE) begin
        context_request[index] = context_next_valid[index];
      end else begin
        context_request[index] = context_state[index] == C_REQUEST;
      end
      if (skip_context == index[0] && skip_taken) begin
        context_request_bucket[index] = skip_target;
        if (skip_target_blocked) begin
          context_request[index] = 1'b0;
        end
      end else begin
        context_request_bucket[index] = base_bucket[index];
        if (locked(base_bucket[index], fill_active, lock_first, lock_second)
            || (skip_now && base_bucket[index] == scan_next)) begin
          context_request[index] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    fill_request = 1'b1;
    fill_request_bucket = tail;
    case (fill_state)
      F_READ_SOURCE: fill_request_bucket = location_bucket(fill_source);
      F_READ_TARGET: fill_request_bucket = location_bucket(fill_target);
      F_TAIL_READ: fill_request_bucket = tail;
      default: fill_request = 1'b0;
    endcase
  end

  // one macro operation a cycle: append write, move write, claim service,
  // urgent fill read, contexts (a speculative next read first), fill read
  logic       grant_service;
  logic       grant_fill;
  logic [1:0] grant_context;

  always_comb begin
    grant_service = 1'b0;
    grant_fill = 1'b0;
    grant_context = 2'b00;
    if (write_pending || move_done) begin
      grant_service = 1'b0;
    end else if (service_valid) begin
      grant_service = 1'b1;
    end else if (fill_request && urgent) begin
      grant_fill = 1'b1;
    end else if (context_request[0] && context_state[0] == C_COMPARE) begin
      grant_context[0] = 1'b1;
    end else if (context_request[1] && context_state[1] == C_COMPARE) begin
      grant_context[1] = 1'b1;
    end else if (context_request[0]) begin
      grant_context[0] = 1'b1;
    end else if (context_request[1]) begin
      grant_context[1] = 1'b1;
    end else if (fill_request) begin
      grant_fill = 1'b1;
    end
  end

  assign service_grant = grant_service;

  // macro drive
  logic                 port_read;
  logic [BW-1:0]        port_read_bucket;
  logic [2:0]           owner_now;
  logic [SLOT_BITS-1:0] owner_slot_now;

  always_comb begin
    port_read = 1'b0;
    port_read_bucket = context_request_bucket[grant_context[1]];
    owner_now = R_NONE;
    owner_slot_now = location_slot(service_location);
    if (grant_service) begin
      port_read = 1'b1;
      port_read_bucket = location_bucket(service_location);
      owner_now = R_SERVICE;
    end else if (grant_fill) begin
      port_read = 1'b1;
      port_read_bucket = fill_request_bucket;
      if (fill_state == F_READ_SOURCE) begin
        owner_now = R_FILL_SOURCE;
      end else if (fill_state == F_READ_TARGET) begin
        owner_now = R_FILL_TARGET;
      end else begin
        owner_now = R_FILL_TAIL;
      end
    end else if (grant_context != 2'b00) begin
      port_read = 1'b1;
      owner_now = R_CONTEXT;
    end
  end

  // the moved entry goes into the word read from the target
  logic [1:0][STORED_WIDTH-1:0] target_word;

  if (E == 4) begin : g_target_four
    always_comb begin
      target_word[0] = read_entries[{fill_target[1], 1'b0}];
      target_word[1] = read_entries[{fill_target[1], 1'b1}];
      target_word[fill_target[0]] = fill_entry;
    end
  end else begin : g_target_two
    always_comb begin
      target_word = read_entries;
      target_word[fill_target[0]] = fill_entry;
    end
  end

  always_comb begin
    logic [LOCATION_WIDTH-1:0]    location;
    logic [1:0][STORED_WIDTH-1:0] word;
    location = write_location;
    word[0] = write_location[0] ? tail_even : write_entry;
    word[1] = write_location[0] ? write_entry : '0;
    if (move_done) begin
      location = fill_target;
      word = target_word;
    end
    macro_enable = 2'b00;
    macro_write = 2'b00;
    macro_address[0] = bucket_address(port_read_bucket);
    macro_address[1] = bucket_address(port_read_bucket);
    macro_write_data[0] = {128'(word[1]), 128'(word[0])};
    macro_write_data[1] = {128'(word[1]), 128'(word[0])};
    if (write_pending || move_done) begin
      macro_enable[word_macro(location)] = 1'b1;
      macro_write[word_macro(location)] = 1'b1;
      macro_address[0] = bucket_address(location_bucket(location));
      macro_address[1] = bucket_address(location_bucket(location));
    end else if (port_read) begin
      if (E == 4) begin
        macro_enable = 2'b11;
      end else begin
        macro_enable[port_read_bucket[0]] = 1'b1;
      end
    end
  end

  // read owners and registered read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_first <= R_NONE;
      owner_second <= R_NONE;
    end else begin
      owner_first <= owner_now;
      owner_second <= owner_first;
    end
  end

  always_ff @(posedge clk) begin
    owner_slot_first <= owner_slot_now;
    owner_slot_second <= owner_slot_first;
    read_select <= port_read_bucket[0];
  end

  // read data is taken only in the cycle after a read
  logic read_clock;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (owner_first != R_NONE),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  if (E == 4) begin : g_read_four
    always_ff @(posedge read_clock) begin
      for (int slot = 0; slot < 4; slot++) begin
        read_entries[slot] <= macro_read_data[slot / 2][(slot % 2) * ENTRY_WIDTH +: STORED_WIDTH];
      end
    end
  end else begin : g_read_two
    always_ff @(posedge read_clock) begin
      for (int slot = 0; slot < 2; slot++) begin
        read_entries[slot] <= macro_read_data[read_select][slot * ENTRY_WIDTH +: STORED_WIDTH];
      end
    end
  end

  // one entry of the read data for the claims, the fill unit and the tail
  logic [SLOT_BITS-1:0]    side_slot;
  logic [STORED_WIDTH-1:0] side_entry;

  always_comb begin
    if (owner_second == R_SERVICE) begin
      side_slot = owner_slot_second;
    end else if (owner_second == R_FILL_TAIL) begin
      side_slot = tail_fill[SLOT_BITS-1:0] - 1'b1;
    end else begin
      side_slot = location_slot(fill_source);
    end
  end

  assign service_data_valid = owner_second == R_SERVICE;
  assign service_entry = widen(side_entry);

  // compare; the key is taken in the cycle that the read data arrives
  logic                        compare_valid;
  logic                        compare_context;
  logic [KEY_WIDTH-1:0]        compare_key;
  logic [1:0]                  compare_mode;
  logic [BW-1:0]               compare_bucket;
  logic [SLOT_WIDTH-1:0]       compare_slot_number;
  logic [GENERATION_WIDTH-1:0] compare_generation;
  logic [E-1:0]                compare_live;
  logic [E-1:0]                compare_hidden;
  logic                        compare_bypass;
  logic                        found_valid;
  logic [SLOT_WIDTH-1:0]       found_slot_number;
  logic [LOCATION_WIDTH-1:0]   found_at;
  logic [E-1:0]                compare_match;
  logic                        compare_found;
  logic [SLOT_BITS-1:0]        compare_slot;
  logic [ENTRY_WIDTH-1:0]      compare_entry;
  logic [SLOT_BITS-1:0]        picked_slot;
  logic                        waiting_context;
  logic                        compare_clock;

  assign waiting_context = context_state[1] == C_WAIT;

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (context_state[0] == C_WAIT || context_state[1] == C_WAIT),
    .test_enable (scan_en),
    .gated_clk   (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_context <= waiting_context;
    compare_key <= context_key[waiting_context];
    compare_mode <= context_mode[waiting_context];
    compare_bucket <= context_bucket[waiting_context];
    compare_slot_number <= context_slot[waiting_context];
    compare_generation <= context_generation[waiting_context];
    compare_hidden <= found_before(context_bucket[waiting_context], context_slot[waiting_context], queue_head,
                                   found_mark, found_location, found_valid, found_slot_number, found_at);
    // a find by the other context in this cycle reaches the compare through
    // the registered find, to keep the compare cycle short
    compare_bypass <= compare_valid && compare_mode != MODE_SEARCH && compare_bucket == context_bucket[waiting_context]
                   && older_slot(compare_slot_number, context_slot[waiting_context], queue_head);
  end

  // a search only marks its hit held, so its finds hide nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= compare_valid && compare_found && compare_mode != MODE_SEARCH;
    end
  end

  always_ff @(posedge clk) begin
    found_slot_number <= compare_slot_number;
    found_at <= {compare_bucket, compare_slot};
  end

  always_comb begin
    compare_valid = context_state[0] == C_COMPARE || context_state[1] == C_COMPARE;
    compare_live = valid[compare_bucket] & ~compare_hidden;
    if (compare_bypass && found_valid) begin
      compare_live[location_slot(found_at)] = 1'b0;
    end
    // entries appended after the read are not in the read data
    for (int slot = 0; slot < E; slot++) begin
      if (appended_first_valid && appended_first == {compare_bucket, SLOT_BITS'(slot)}) begin
        compare_live[slot] = 1'b0;
      end
      if (appended_second_valid && appended_second == {compare_bucket, SLOT_BITS'(slot)}) begin
        compare_live[slot] = 1'b0;
      end
    end
    for (int slot = 0; slot < E; slot++) begin
      compare_match[slot] = compare_live[slot] && entry_matches(widen(read_entries[slot]), compare_key, compare_mode, !UNEXPECTED);
    end
    compare_found = |compare_match;
    compare_slot = '0;
    for (int slot = E - 1; slot >= 0; slot--) begin
      if (compare_match[slot]) begin
        compare_slot = SLOT_BITS'(slot);
      end
    end
    // the read data belongs either to a context or to a side user
    picked_slot = owner_second == R_CONTEXT ? compare_slot : side_slot;
    side_entry = read_entries[picked_slot];
    compare_entry = widen(side_entry);
  end

  assign end_valid = compare_valid && (compare_found || !context_next_valid[compare_context]);
  assign end_slot = compare_slot_number;
  assign end_location = {compare_bucket, compare_slot};
  assign end_entry = compare_entry;
  assign end_held = held[compare_bucket][compare_slot];
  assign end_bucket = compare_bucket;
  assign end_generation = compare_generation;
  assign end_mode = compare_mode;

  always_comb begin
    if (!compare_found) begin
      end_kind = END_NONE;
    end else if (!UNEXPECTED && compare_mode == MODE_MATCH && compare_entry[E_ANY_BIT]) begin
      end_kind = END_COPY;
    end else begin
      end_kind = END_FOUND;
    end
  end

  // contexts
  logic          start_context;
  logic [BW-1:0] start_position;
  logic [BW-1:0] waiting_next;
  logic          waiting_next_valid;

  // no walk starts in a cycle in which the scan may unlink or lock buckets,
  // because the new context is not yet seen as a reference, nor in the cycle
  // of a move or unlink; the test leaves out the references, so it covers
  // every action that the scan can take
  logic scan_may_act;

  assign start_ready = (context_state[0] == C_IDLE || context_state[1] == C_IDLE)
                    && !(scan_phase == S_ACT && !fill_active && !fill_hold && scan_may_act)
                    && !move_done
                    && !unlink_now;
  assign start_context = context_state[0] != C_IDLE;

  // next of the bucket that a context has just read
  assign waiting_next = next_bucket[context_bucket[waiting_context]];
  assign waiting_next_valid = next_valid[context_bucket[waiting_context]];

  // a restart position follows a move or unlink reported in this cycle
  always_comb begin
    start_position = start_bucket;
    if (unlink_valid && start_bucket == unlink_bucket) begin
      start_position = unlink_replacement;
    end
    if (move_valid && start_bucket == location_bucket(move_source)) begin
      start_position = location_bucket(move_target);
    end
  end

  // found entries of the bucket that a context reads next, kept for the
  // skip; the tail gets none, because an emptied tail takes appends from
  // slot 0 again. A walk from a restart position gets none at its start,
  // which keeps the position's lookup off this path.
  logic [E-1:0]  start_hidden;
  logic [E-1:0]  next_hidden;

  always_comb begin
    start_hidden = found_before(head, start_slot, queue_head,
                                found_mark, found_location, found_valid, found_slot_number, found_at);
    if (!start_from_head || head == tail) begin
      start_hidden = '0;
    end
    next_hidden = found_before(waiting_next, context_slot[waiting_context], queue_head,
                               found_mark, found_location, found_valid, found_slot_number, found_at);
    if (waiting_next == tail) begin
      next_hidden = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_state[0] <= C_IDLE;
      context_state[1] <= C_IDLE;
    end else begin
      for (int index = 0; index < 2; index++) begin
        case (context_state[index])
          C_IDLE: begin
            if (start_valid && start_ready && start_context == index[0]) begin
              context_state[index] <= C_REQUEST;
            end
          end
          C_REQUEST: begin
            if (grant_context[index]) begin
              context_state[index] <= C_WAIT;
            end
          end
          C_WAIT: begin
            context_state[index] <= C_COMPARE;
          end
          default: begin
            if (compare_found || !context_next_valid[index]) begin
              context_state[index] <= C_IDLE;
            end else if (grant_context[index]) begin
              context_state[index] <= C_WAIT;
            end else begin
              context_state[index] <= C_REQUEST;
            end
          end
        endcase
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_context
    logic start_here;
    logic key_clock;

    assign start_here = context_state[index] == C_IDLE && start_valid && start_ready && start_context == index;

    clock_gate u_key_gate (
      .clk         (clk),
      .enable      (start_here),
      .test_enable (scan_en),
      .gated_clk   (key_clock)
    );

    logic [SLOT_WIDTH-1:0] slot_stored;
    logic [KEY_WIDTH-1:0]  key_stored;
    logic [1:0]            mode_stored;

    always_ff @(posedge key_clock) begin
      slot_stored <= start_slot;
      key_stored <= start_key;
      mode_stored <= start_mode;
    end

    assign context_slot[index] = slot_stored;
    assign context_key[index] = key_stored;
    assign context_mode[index] = mode_stored;

    // a move or an unlink may change the bucket under a kept mask
    always_ff @(posedge clk) begin
      if (!rst_n || fill_active || unlink_now) begin
        context_hidden[index] <= '0;
      end else if (start_here) begin
        context_hidden[index] <= start_hidden;
      end else if (context_state[index] == C_WAIT) begin
        context_hidden[index] <= next_hidden;
      end
    end

    always_ff @(posedge clk) begin
      if (start_here) begin
        context_from_head[index] <= start_from_head;
        context_bucket[index] <= start_position;
        context_next_valid[index] <= 1'b0;
      end else if (grant_context[index]) begin
        context_from_head[index] <= 1'b0;
        context_bucket[index] <= context_request_bucket[index];
        context_generation[index] <= generation;
      end else if (context_state[index] == C_WAIT) begin
        // taken a cycle after the read: a link made meanwhile leads only to
        // entries committed after everything that the read returns
        if (skip_now && waiting_next == scan_next) begin
          context_next[index] <= saved_next;
        end else begin
          context_next[index] <= waiting_next;
        end
        context_next_valid[index] <= waiting_next_valid;
      end else if (context_state[index] == C_COMPARE) begin
        context_bucket[index] <= context_next[index];
        if (skip_now && context_next[index] == scan_next) begin
          context_bucket[index] <= saved_next;
        end
      end else if (context_state[index] == C_REQUEST && !context_from_head[index] && skip_now
                   && context_bucket[index] == scan_next) begin
        context_bucket[index] <= saved_next;
      end else if (context_state[index] == C_REQUEST && !context_from_head[index]) begin
        // a context that waits on a locked bucket follows its entries
        if (finish_unlink && context_bucket[index] == fill_second) begin
          context_bucket[index] <= fill_first;
        end
        if (move_done && context_bucket[index] == location_bucket(fill_source)) begin
          context_bucket[index] <= location_bucket(fill_target);
        end
      end
    end
  end

  // append
  logic tail_locked;

  // the first free bucket is registered; two appends that both open a bucket
  // are at least two cycles apart, so it is never stale when used
  always_ff @(posedge clk) begin
    logic [BW-1:0] first;
    first = '0;
    for (int bucket = BUCKETS - 1; bucket >= 0; bucket--) begin
      if (pool[bucket]) begin
        first = BW'(bucket);
      end
    end
    free_bucket <= first;
    pool_any <= |pool;
    pool_low <= $countones(pool) < BUCKETS / 4;
  end

  // no append in the cycle before a move write or in the move cycle, which
  // use the port and the set decoder
  assign tail_locked = locked(tail, fill_active, lock_first, lock_second);
  assign append_new_bucket = tail_fill[SLOT_BITS];
  assign append_ready = !tail_locked && tail_even_ready && (!append_new_bucket || pool_any)
                     && owner_first != R_FILL_TARGET && owner_second != R_FILL_TARGET;
  assign append_location = append_new_bucket ? {free_bucket, {SLOT_BITS{1'b0}}} : {tail, tail_fill[SLOT_BITS-1:0]};
  assign list_full = count[8];
  assign urgent = append_new_bucket && !pool_any && !count[8];

  // bucket views, shared by the scan and the fill unit
  logic [BW-1:0]      view_first;
  logic [BW-1:0]      view_second;
  logic [E-1:0]       first_bits;
  logic [E-1:0]       second_bits;
  logic [SLOT_BITS:0] first_live;
  logic               first_held;
  logic               second_held;
  logic [BW-1:0]      view_next;
  logic               view_next_valid;

  always_comb begin
    view_first = fill_active ? fill_first : scan_bucket;
    view_second = fill_active ? fill_second : scan_next;
    first_bits = valid[view_first];
    second_bits = valid[view_second];
    first_live = population(first_bits);
    first_held = |held[view_first];
    second_held = |held[view_second];
    // successor of the scanned bucket, or of the second bucket of a pair
    if (!fill_active && scan_phase == S_LOOK) begin
      view_next = next_bucket[scan_bucket];
      view_next_valid = next_valid[scan_bucket];
    end else begin
      view_next = next_bucket[view_second];
      view_next_valid = next_valid[view_second];
    end
  end

  // the scan looks up the successor, registers the view of the pair, decides
  // and acts in four cycles; a stale view is safe, because a bucket other
  // than the tail gains no entries and keeps its successor, a pair only loses
  // entries, and a held mark set meanwhile stops the fill before its first move
  logic [SLOT_BITS:0] seen_first_live;
  logic [SLOT_BITS:0] seen_second_live;
  logic               seen_first_held;
  logic               seen_second_held;
  logic [BW-1:0]      seen_second_next;
  logic               seen_second_next_valid;
  logic [SLOT_BITS:0] seen_tail_fill;
  logic               seen_second_tail;

  always_ff @(posedge clk) begin
    if (scan_phase == S_VIEW) begin
      seen_first_live <= first_live;
      seen_second_live <= population(second_bits);
      seen_first_held <= first_held;
      seen_second_held <= second_held;
      seen_second_next <= view_next;
      seen_second_next_valid <= view_next_valid;
      seen_tail_fill <= tail_fill;
      seen_second_tail <= scan_next == tail;
    end
  end

  logic scan_first_busy;
  logic scan_second_busy;
  logic scan_second_reading;
  logic scan_is_tail;
  logic scan_unlink_head;
  logic scan_unlink_second;
  logic scan_pair;
  logic scan_pair_start;
  logic scan_pack;
  logic scan_pack_start;
  logic scan_reset_fill;
  logic scan_stay;
  logic scan_enable;
  logic scan_do;

  assign scan_do = fill_state == F_SCAN && scan_phase == S_DO && !fill_hold;

  always_comb begin
    scan_enable = scan_phase == S_ACT && !fill_active && !fill_hold;
    scan_first_busy = referenced(scan_bucket, context_active, context_target[0], context_target[1],
                                 context_next[0], context_next[1], context_next_valid[0], context_next_valid[1]);
    scan_second_reading = ((context_state[0] == C_WAIT || context_state[0] == C_COMPARE) && context_bucket[0] == scan_next)
                       || ((context_state[1] == C_WAIT || context_state[1] == C_COMPARE) && context_bucket[1] == scan_next);
    scan_second_busy = referenced(scan_next, context_active, context_target[0], context_target[1],
                                  context_next[0], context_next[1], context_next_valid[0], context_next_valid[1]);
    scan_is_tail = scan_bucket == tail;
    scan_unlink_head = scan_bucket == head && scan_next_valid && !scan_is_tail && seen_first_live == 0 && !scan_first_busy;
    // an empty bucket is unlinked under a context that is only about to read
    // it, which moves on to its successor; a bucket that was the tail when
    // viewed may have gained a successor since
    scan_unlink_second = scan_next_valid && scan_next != tail && !seen_second_tail && seen_second_live == 0
                      && !scan_second_reading;
    // merges wait until a quarter or less of the buckets are free, because a
    // merge holds walks off the front of the list, where they all pass
    scan_pair = scan_next_valid && seen_second_live != 0 && seen_first_live != (SLOT_BITS + 1)'(E)
             && !seen_first_held && !seen_second_held
             && (urgent || (pool_low && ({1'b0, seen_first_live} + {1'b0, seen_second_live}) <= (SLOT_BITS + 2)'(E)));
    scan_pair_start = scan_pair && !scan_first_busy && !scan_second_busy;
    scan_pack = scan_is_tail && urgent && seen_first_live < tail_fill && !seen_first_held;
    scan_pack_start = scan_pack && !scan_first_busy;
    scan_reset_fill = scan_is_tail && seen_first_live == 0 && seen_tail_fill != 0;
    scan_stay = urgent && ((scan_pair && !scan_pair_start) || (scan_pack && !scan_pack_start));
    scan_may_act = (scan_bucket == head && scan_next_valid && !scan_is_tail && seen_first_live == 0)
                || (scan_next_valid && scan_next != tail && !seen_second_tail && seen_second_live == 0)
                || scan_pair || scan_pack || scan_reset_fill;
  end

  // move selection
  logic                 pick_hole_found;
  logic [SLOT_BITS-1:0] pick_hole;
  logic                 pick_above_found;
  logic [SLOT_BITS-1:0] pick_above;
  logic                 pick_second_found;
  logic [SLOT_BITS-1:0] pick_second;

  always_comb begin
    pick_hole_found = 1'b0;
    pick_hole = '0;
    for (int slot = E - 1; slot >= 0; slot--) begin
      if (!first_bits[slot]) begin
        pick_hole_found = 1'b1;
        pick_hole = SLOT_BITS'(slot);
      end
    end
    pick_above_found = 1'b0;
    pick_above = '0;
    for (int slot = E - 1; slot >= 0; slot--) begin
      if (first_bits[slot] && SLOT_BITS'(slot) > pick_hole) begin
        pick_above_found = 1'b1;
        pick_above = SLOT_BITS'(slot);
      end
    end
    pick_second_found = fill_second_valid && (|second_bits);
    pick_second = '0;
    for (int slot = E - 1; slot >= 0; slot--) begin
      if (second_bits[slot]) begin
        pick_second = SLOT_BITS'(slot);
      end
    end
  end

  assign finish_unlink = fill_state == F_APPLY && finish_unlink_saved;
  assign finish_tail = fill_state == F_APPLY && finish_tail_saved;

  // scan and fill sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= F_SCAN;
      scan_phase <= S_LOOK;
      scan_action <= DO_RESET_FILL;
      scan_bucket <= '0;
      scan_reach <= '0;
      scan_next <= '0;
      scan_next_valid <= 1'b0;
      saved_next <= '0;
      saved_next_valid <= 1'b0;
      fill_first <= '0;
      fill_second <= '0;
      fill_second_valid <= 1'b0;
      fill_source <= '0;
      fill_target <= '0;
      finish_unlink_saved <= 1'b0;
      finish_tail_saved <= 1'b0;
      first_live_saved <= '0;
    end else begin
      case (fill_state)
        F_SCAN: begin
          case (scan_phase)
            S_LOOK: begin
              scan_next <= view_next;
              scan_next_valid <= view_next_valid;
              scan_phase <= S_VIEW;
            end
            S_VIEW: begin
              scan_phase <= S_ACT;
            end
            S_ACT: begin
              if (scan_enable) begin
                saved_next <= seen_second_next;
                saved_next_valid <= seen_second_next_valid;
                scan_phase <= S_DO;
                if (scan_unlink_head) begin
                  scan_action <= DO_UNLINK_HEAD;
                end else if (scan_unlink_second) begin
                  scan_action <= DO_UNLINK_SECOND;
                end else if (scan_pair_start) begin
                  scan_action <= DO_PAIR;
                end else if (scan_pack_start) begin
                  scan_action <= DO_PACK;
                end else if (scan_reset_fill) begin
                  scan_action <= DO_RESET_FILL;
                end else begin
                  scan_phase <= S_LOOK;
                  // outside urgent compaction the scan keeps to the first
                  // buckets, where matches leave empty and thin buckets
                  if (!scan_stay) begin
                    scan_bucket <= (scan_next_valid && (urgent || scan_reach != '1)) ? scan_next : head;
                    scan_reach <= (scan_next_valid && (urgent || scan_reach != '1)) ? scan_reach + 1'b1 : '0;
                  end
                end
              end
            end
            default: begin
              scan_phase <= S_LOOK;
              if (scan_do && scan_action == DO_UNLINK_HEAD) begin
                scan_bucket <= scan_next;
                scan_reach <= '0;
              end else if (scan_do && scan_action == DO_PAIR) begin
                fill_state <= F_PICK;
                fill_first <= scan_bucket;
                fill_second <= scan_next;
                fill_second_valid <= 1'b1;
              end else if (scan_do && scan_action == DO_PACK) begin
                fill_state <= F_PICK;
                fill_first <= scan_bucket;
                fill_second <= scan_bucket;
                fill_second_valid <= 1'b0;
              end
            end
          endcase
        end
        F_PICK: begin
          // a held mark set in the cycle the fill started keeps the pair in place
          if (first_held || (fill_second_valid && second_held)) begin
            fill_state <= F_SCAN;
            fill_second_valid <= 1'b0;
          end else if (pick_hole_found && pick_above_found) begin
            fill_state <= F_READ_SOURCE;
            fill_source <= {fill_first, pick_above};
            fill_target <= {fill_first, pick_hole};
          end else if (pick_hole_found && pick_second_found) begin
            fill_state <= F_READ_SOURCE;
            fill_source <= {fill_second, pick_second};
            fill_target <= {fill_first, pick_hole};
          end else begin
            fill_state <= F_FINISH;
          end
        end
        F_READ_SOURCE: begin
          if (grant_fill) begin
            fill_state <= F_READ_TARGET;
          end
        end
        F_READ_TARGET: begin
          if (grant_fill) begin
            fill_state <= F_WAIT;
          end
        end
        F_WAIT: begin
          if (move_done) begin
            fill_state <= F_PICK;
          end
        end
        F_FINISH: begin
          fill_state <= F_APPLY;
          finish_unlink_saved <= fill_second_valid && second_bits == '0;
          finish_tail_saved <= !fill_second_valid || (second_bits == '0 && fill_second == tail);
          first_live_saved <= first_live;
          saved_next <= view_next;
          saved_next_valid <= view_next_valid;
        end
        F_APPLY: begin
          if (finish_tail_saved && first_live_saved[0]) begin
            fill_state <= F_TAIL_READ;
          end else begin
            fill_state <= F_SCAN;
          end
          fill_second_valid <= 1'b0;
        end
        F_TAIL_READ: begin
          if (grant_fill) begin
            fill_state <= F_TAIL_WAIT;
          end
        end
        default: begin
          if (owner_second == R_FILL_TAIL) begin
            fill_state <= F_SCAN;
          end
        end
      endcase
    end
  end

  logic fill_entry_clock;

  clock_gate u_fill_entry_gate (
    .clk         (clk),
    .enable      (owner_second == R_FILL_SOURCE),
    .test_enable (scan_en),
    .gated_clk   (fill_entry_clock)
  );

  always_ff @(posedge fill_entry_clock) begin
    fill_entry <= side_entry;
  end

  // move and unlink reports
  logic [ENTRY_WIDTH-1:0] moved_entry;

  assign moved_entry = widen(fill_entry);

  always_comb begin
    unlink_now = 1'b0;
    unlink_now_bucket = scan_bucket;
    unlink_now_replacement = scan_next;
    if (scan_do && scan_action == DO_UNLINK_HEAD) begin
      unlink_now = 1'b1;
    end else if (scan_do && scan_action == DO_UNLINK_SECOND) begin
      unlink_now = 1'b1;
      unlink_now_bucket = scan_next;
      unlink_now_replacement = scan_bucket;
    end else if (finish_unlink) begin
      unlink_now = 1'b1;
      unlink_now_bucket = fill_second;
      unlink_now_replacement = fill_first;
    end
  end

  // moves and unlinks are reported a cycle later; the fill unit keeps its
  // buckets locked until the report has been applied
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_valid <= 1'b0;
      unlink_valid <= 1'b0;
    end else begin
      move_valid <= move_done;
      unlink_valid <= unlink_now;
    end
  end

  always_ff @(posedge clk) begin
    move_source <= fill_source;
    move_target <= fill_target;
    move_copy <= !UNEXPECTED && moved_entry[E_ANY_BIT];
    move_claim <= moved_entry[E_CLAIM_LSB +: 6];
    unlink_bucket <= unlink_now_bucket;
    unlink_replacement <= unlink_now_replacement;
  end

  // valid and held bits: one location is set and one cleared a cycle; a move
  // excludes appends and removals in its cycle, and the claims unit and the
  // commit stage take turns
  logic [LOCATION_WIDTH-1:0] set_location;
  logic [LOCATION_WIDTH-1:0] clear_location;
  logic [BUCKETS*E-1:0]      set_bits;
  logic [BUCKETS*E-1:0]      clear_bits;
  logic                      set_valid_bit;
  logic                      set_held_bit;
  logic                      clear_valid_bit;
  logic                      clear_held_bit;

  assign clear_busy = move_done || claim_consume_valid || held_clear_valid;

  always_comb begin
    set_location = held_set_location;
    if (move_done) begin
      set_location = fill_target;
    end else if (append_valid) begin
      set_location = append_location;
    end
    set_valid_bit = move_done || append_valid;
    set_held_bit = held_set_valid && !move_done;
    clear_location = held_clear_location;
    if (move_done) begin
      clear_location = fill_source;
    end else if (claim_consume_valid) begin
      clear_location = claim_consume_location;
    end else if (commit_consume_valid) begin
      clear_location = commit_consume_location;
    end
    clear_valid_bit = move_done || claim_consume_valid || commit_consume_valid;
    clear_held_bit = claim_consume_valid || commit_consume_valid || held_clear_valid;
    set_bits = '0;
    set_bits[set_location] = 1'b1;
    clear_bits = '0;
    clear_bits[clear_location] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~(clear_valid_bit ? clear_bits : '0)) | (set_valid_bit ? set_bits : '0);
    end
  end

  // only unexpected entries are ever held
  if (UNEXPECTED) begin : g_held
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= (held & ~(clear_held_bit ? clear_bits : '0)) | (set_held_bit ? set_bits : '0);
      end
    end
  end else begin : g_no_held
    assign held = '0;
  end

  // list structure
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= '0;
      pool <= {{(BUCKETS - 1){1'b1}}, 1'b0};
      head <= '0;
      tail <= '0;
      tail_fill <= '0;
      tail_even_ready <= 1'b1;
      count <= '0;
      generation <= '0;
    end else begin
      if (append_valid) begin
        generation <= generation + 1'b1;
        if (append_new_bucket) begin
          next_valid[tail] <= 1'b1;
          next_valid[free_bucket] <= 1'b0;
          pool[free_bucket] <= 1'b0;
          tail <= free_bucket;
          tail_fill <= 1;
        end else begin
          tail_fill <= tail_fill + 1'b1;
        end
      end
      count <= count + 9'(append_valid) - 9'(commit_consume_valid) - 9'(claim_consume_valid);

      if (scan_do) begin
        if (scan_action == DO_UNLINK_HEAD) begin
          head <= scan_next;
          pool[scan_bucket] <= 1'b1;
          next_valid[scan_bucket] <= 1'b0;
        end else if (scan_action == DO_UNLINK_SECOND) begin
          next_valid[scan_bucket] <= saved_next_valid;
          pool[scan_next] <= 1'b1;
          next_valid[scan_next] <= 1'b0;
        end else if (scan_action == DO_RESET_FILL && scan_bucket == tail && tail_fill == seen_tail_fill && !append_valid) begin
          tail_fill <= '0;
        end
      end

      if (finish_unlink) begin
        next_valid[fill_first] <= saved_next_valid;
        pool[fill_second] <= 1'b1;
        next_valid[fill_second] <= 1'b0;
        if (fill_second == tail) begin
          tail <= fill_first;
        end
      end
      if (finish_tail) begin
        tail_fill <= first_live_saved;
        if (first_live_saved[0]) begin
          tail_even_ready <= 1'b0;
        end
      end
      if (fill_state == F_TAIL_WAIT && owner_second == R_FILL_TAIL) begin
        tail_even_ready <= 1'b1;
      end
    end
  end

  // next pointers: one port for appends, one for relinking by the scan or fill
  always_ff @(posedge clk) begin
    if (append_valid && append_new_bucket) begin
      next_bucket[tail] <= free_bucket;
    end
    if (finish_unlink) begin
      next_bucket[fill_first] <= saved_next;
    end else if (scan_do && scan_action == DO_UNLINK_SECOND) begin
      next_bucket[scan_bucket] <= saved_next;
    end
  end

  // the even entry of the word that the next append completes
  logic tail_even_clock;
  logic tail_even_load;

  assign tail_even_load = (append_valid && !append_location[0]) || (fill_state == F_TAIL_WAIT && owner_second == R_FILL_TAIL);

  clock_gate u_tail_even_gate (
    .clk         (clk),
    .enable      (tail_even_load),
    .test_enable (scan_en),
    .gated_clk   (tail_even_clock)
  );

  always_ff @(posedge tail_even_clock) begin
    tail_even <= append_valid ? append_entry[STORED_WIDTH-1:0] : side_entry;
  end

  // append write, one cycle after the commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      appended_first_valid <= 1'b0;
      appended_second_valid <= 1'b0;
    end else begin
      write_pending <= append_valid;
      appended_first_valid <= append_valid;
      appended_second_valid <= appended_first_valid;
    end
  end

  logic append_clock;

  clock_gate u_append_gate (
    .clk         (clk),
    .enable      (append_valid),
    .test_enable (scan_en),
    .gated_clk   (append_clock)
  );

  always_ff @(posedge append_clock) begin
    write_location <= append_location;
    write_entry <= append_entry[STORED_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    appended_first <= append_location;
    appended_second <= appended_first;
  end

endmodule
