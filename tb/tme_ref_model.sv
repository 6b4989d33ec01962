package tme_ref_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import tme_pkg::*;

  // how far below the limit a list may be when the engine refuses early
  localparam int LATE_REFUSAL_MARGIN = 8;
  localparam int BUCKET_ENTRIES = 4;

  typedef struct {
    bit          any;
    bit [15:0]   comm;
    bit [19:0]   source;
    bit [31:0]   tag;
    bit [9:0]    index;
    longint      order;
  } receive_t;

  typedef struct {
    bit [15:0]   comm;
    bit [19:0]   source;
    bit [31:0]   tag;
    bit [23:0]   payload;
    bit [15:0]   seq;
    bit [31:0]   stamp;
  } message_t;

  typedef struct {
    bit [159:0]  value;
    realtime     accepted;
    string       cause;
  } expected_t;

  // a bucket of a lane's posted list: receives by posting order, -1 for a hole
  typedef struct {
    longint      entry[BUCKET_ENTRIES];
    int          fill;
    int          live;
  } bucket_t;

  class tme_ref_model;

    receive_t    posted[LANES][$];
    receive_t    any_posted[$];
    bucket_t     buckets[LANES][$];
    message_t    unexpected[LANES][$];
    expected_t   expected[$];
    bit [159:0]  history[$];

    bit [127:0]  descriptor[DESCRIPTORS];
    bit          descriptor_known[DESCRIPTORS];

    bit [15:0]   wrap_count;
    bit [15:0]   last_seq;
    longint      post_order;

    int unsigned headers_count[LANES];
    int unsigned matches_count[LANES];
    int unsigned completions_predicted;
    int unsigned completions_retired;
    bit          allow_late_refusal;
    int unsigned late_refusals;
    string       faults[$];

    // where the last header's receive stood when the header was accepted, bucket 0 without a match
    int          match_lane;
    int          match_bucket;
    bit          match_any;
    longint      match_order;

    function new();
      foreach (descriptor_known[i]) begin
        descriptor_known[i] = 1'b0;
        descriptor[i] = '0;
      end
      completions_predicted = 0;
      completions_retired = 0;
      allow_late_refusal = 1'b0;
      late_refusals = 0;
      core_reset();
    endfunction

    // sequential state

    function void core_reset();
      for (int lane = 0; lane < LANES; lane++) begin
        posted[lane].delete();
        buckets[lane].delete();
        unexpected[lane].delete();
        headers_count[lane] = 0;
        matches_count[lane] = 0;
      end
      any_posted.delete();
      expected.delete();
      wrap_count = '0;
      last_seq = '0;
      post_order = 0;
      match_lane = 0;
      match_bucket = 0;
      match_any = 1'b0;
      match_order = -1;
    endfunction

    // buckets, by the lane's rules without merges: an append takes the tail's next slot or a new bucket
    // when the tail is full, and a bucket leaves when its last entry goes. An empty tail stays until its
    // slots are used up, as the lane keeps its tail and the tail's fill.

    function void bucket_append(int lane, longint order);
      bucket_t bucket;
      int last;
      last = buckets[lane].size() - 1;
      if (last >= 0 && buckets[lane][last].fill < BUCKET_ENTRIES) begin
        buckets[lane][last].entry[buckets[lane][last].fill] = order;
        buckets[lane][last].fill++;
        buckets[lane][last].live++;
        return;
      end
      if (last >= 0 && buckets[lane][last].live == 0) begin
        buckets[lane].delete(last);
      end
      foreach (bucket.entry[i]) begin
        bucket.entry[i] = -1;
      end
      bucket.entry[0] = order;
      bucket.fill = 1;
      bucket.live = 1;
      buckets[lane].push_back(bucket);
    endfunction

    function void bucket_remove(int lane, longint order);
      for (int b = 0; b < buckets[lane].size(); b++) begin
        for (int slot = 0; slot < BUCKET_ENTRIES; slot++) begin
          if (buckets[lane][b].entry[slot] == order) begin
            buckets[lane][b].entry[slot] = -1;
            buckets[lane][b].live--;
            if (buckets[lane][b].live == 0 && b != buckets[lane].size() - 1) begin
              buckets[lane].delete(b);
            end
            return;
          end
        end
      end
      faults.push_back($sformatf("receive %0d not in the buckets of lane %0d", order, lane));
    endfunction

    // bucket of a receive counted from 1 at the head, 0 when it is not in the list
    function int bucket_of(int lane, longint order);
      for (int b = 0; b < buckets[lane].size(); b++) begin
        for (int slot = 0; slot < BUCKET_ENTRIES; slot++) begin
          if (buckets[lane][b].entry[slot] == order) begin
            return b + 1;
          end
        end
      end
      return 0;
    endfunction

    function int bucket_count(int lane);
      return buckets[lane].size();
    endfunction

    // the buckets must hold exactly the lane's receives and the copies, in posting order
    function void check_buckets();
      longint seen[$];
      int specific;
      int any;
      for (int lane = 0; lane < LANES; lane++) begin
        seen.delete();
        foreach (buckets[lane][b]) begin
          for (int slot = 0; slot < BUCKET_ENTRIES; slot++) begin
            if (buckets[lane][b].entry[slot] >= 0) begin
              seen.push_back(buckets[lane][b].entry[slot]);
            end
          end
        end
        specific = 0;
        any = 0;
        foreach (seen[i]) begin
          if (specific < posted[lane].size() && posted[lane][specific].order == seen[i]) begin
            specific++;
          end else if (any < any_posted.size() && any_posted[any].order == seen[i]) begin
            any++;
          end else begin
            faults.push_back($sformatf("buckets of lane %0d out of step at receive %0d", lane, seen[i]));
            return;
          end
        end
        if (specific != posted[lane].size() || any != any_posted.size()) begin
          faults.push_back($sformatf("buckets of lane %0d hold %0d of %0d receives and %0d of %0d copies", lane,
                                     specific, posted[lane].size(), any, any_posted.size()));
        end
      end
    endfunction

    // the receive that a header of this key would take now, as places in posted[lane] and any_posted
    function void find_receive(int lane, bit [15:0] comm, bit [19:0] source, bit [31:0] tag,
                               output int specific_at, output int any_at);
      specific_at = -1;
      for (int i = 0; i < posted[lane].size(); i++) begin
        if (posted[lane][i].comm == comm && posted[lane][i].source == source && posted[lane][i].tag == tag) begin
          specific_at = i;
          break;
        end
      end
      any_at = -1;
      foreach (any_posted[i]) begin
        if (any_posted[i].comm == comm && any_posted[i].tag == tag) begin
          any_at = i;
          break;
        end
      end
      if (specific_at >= 0 && any_at >= 0) begin
        if (any_posted[any_at].order < posted[lane][specific_at].order) begin
          specific_at = -1;
        end else begin
          any_at = -1;
        end
      end
    endfunction

    // posting order of that receive, -1 for none
    function longint receive_for(bit [15:0] comm, bit [19:0] source, bit [31:0] tag);
      int lane;
      int specific_at;
      int any_at;
      lane = lane_of_source(source);
      find_receive(lane, comm, source, tag, specific_at, any_at);
      if (specific_at >= 0) begin
        return posted[lane][specific_at].order;
      end
      if (any_at >= 0) begin
        return any_posted[any_at].order;
      end
      return -1;
    endfunction

    // a live receive of a lane's list by posting order
    function bit receive_at(int lane, longint order, output receive_t entry);
      foreach (posted[lane][i]) begin
        if (posted[lane][i].order == order) begin
          entry = posted[lane][i];
          return 1'b1;
        end
      end
      foreach (any_posted[i]) begin
        if (any_posted[i].order == order) begin
          entry = any_posted[i];
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void write_descriptor(int index, bit [127:0] value);
      descriptor[index] = value;
      descriptor_known[index] = 1'b1;
    endfunction

    function void forget_descriptor(int index);
      descriptor_known[index] = 1'b0;
    endfunction

    // bist leaves test patterns in the descriptor macros
    function void forget_descriptors();
      foreach (descriptor_known[i]) begin
        descriptor_known[i] = 1'b0;
      end
    endfunction

    function bit [69:0] buffer_of(bit [9:0] index);
      if (!descriptor_known[index]) begin
        faults.push_back($sformatf("descriptor %0d used before it was written", index));
      end
      return descriptor[index][69:0];
    endfunction

    static function bit older(bit [31:0] a, bit [31:0] b);
      return $signed(a - b) < 0;
    endfunction

    static function bit [159:0] completion(bit [3:0] status, bit [9:0] index, bit [19:0] source,
                                           bit [31:0] tag, bit [23:0] payload, bit [69:0] buffer);
      bit [159:0] value;
      value = '0;
      value[CPL_STATUS_LSB +: 4] = status;
      value[CPL_INDEX_LSB +: 10] = index;
      value[CPL_SOURCE_LSB +: 20] = source;
      value[CPL_TAG_LSB +: 32] = tag;
      value[CPL_PAYLOAD_LSB +: 24] = payload;
      value[CPL_BUFFER_LSB +: 70] = buffer;
      return value;
    endfunction

    static function string describe(bit [159:0] value);
      return $sformatf("status %0d index %0d source 0x%05h tag 0x%08h payload 0x%06h buffer 0x%018h",
                       value[CPL_STATUS_LSB +: 4], value[CPL_INDEX_LSB +: 10], value[CPL_SOURCE_LSB +: 20],
                       value[CPL_TAG_LSB +: 32], value[CPL_PAYLOAD_LSB +: 24], value[CPL_BUFFER_LSB +: 70]);
    endfunction

    function void predict(bit [159:0] value, string cause);
      expected_t item;
      item.value = value;
      item.accepted = $realtime;
      item.cause = cause;
      expected.push_back(item);
      history.push_back(value);
      completions_predicted++;
      if (value[CPL_STATUS_LSB +: 4] == STATUS_MATCHED) begin
        matches_count[lane_of_source(value[CPL_SOURCE_LSB +: 20])]++;
      end
    endfunction

    // header link

    function void header(bit [127:0] data);
      message_t message;
      int lane;
      int specific_at;
      int any_at;
      bit [159:0] value;

      message.comm = data[HDR_COMM_LSB +: 16];
      message.source = data[HDR_SOURCE_LSB +: 20];
      message.tag = data[HDR_TAG_LSB +: 32];
      message.seq = data[HDR_SEQ_LSB +: 16];
      message.payload = data[HDR_PAYLOAD_LSB +: 24];
      if (message.seq < last_seq) begin
        wrap_count++;
      end
      last_seq = message.seq;
      message.stamp = {wrap_count, message.seq};
      lane = lane_of_source(message.source);
      headers_count[lane]++;

      find_receive(lane, message.comm, message.source, message.tag, specific_at, any_at);
      match_lane = lane;
      match_bucket = 0;
      match_any = any_at >= 0;
      match_order = -1;
      if (specific_at >= 0) begin
        match_order = posted[lane][specific_at].order;
      end else if (any_at >= 0) begin
        match_order = any_posted[any_at].order;
      end
      if (match_order >= 0) begin
        match_bucket = bucket_of(lane, match_order);
      end

      if (specific_at >= 0) begin
        value = completion(STATUS_MATCHED, posted[lane][specific_at].index, message.source, message.tag,
                           message.payload, buffer_of(posted[lane][specific_at].index));
        bucket_remove(lane, posted[lane][specific_at].order);
        posted[lane].delete(specific_at);
        predict(value, $sformatf("header seq 0x%04h stamp 0x%08h matched a receive in lane %0d",
                                 message.seq, message.stamp, lane));
      end else if (any_at >= 0) begin
        value = completion(STATUS_MATCHED, any_posted[any_at].index, message.source, message.tag,
                           message.payload, buffer_of(any_posted[any_at].index));
        for (int other = 0; other < LANES; other++) begin
          bucket_remove(other, any_posted[any_at].order);
        end
        any_posted.delete(any_at);
        predict(value, $sformatf("header seq 0x%04h stamp 0x%08h matched an any-source receive from lane %0d",
                                 message.seq, message.stamp, lane));
      end else if (unexpected[lane].size() >= LIST_ENTRIES) begin
        value = completion(STATUS_HEADER_REFUSED, '0, message.source, message.tag, message.payload,
                           {38'd0, message.comm, message.seq});
        predict(value, $sformatf("header seq 0x%04h refused by lane %0d", message.seq, lane));
      end else begin
        unexpected[lane].push_back(message);
      end
    endfunction

    // host link

    function void host(bit [127:0] data);
      bit [1:0] opcode;
      bit [9:0] index;
      bit [15:0] comm;
      bit [19:0] source;
      bit [31:0] tag;

      opcode = data[HOST_OPCODE_LSB +: 2];
      index = data[HOST_INDEX_LSB +: 10];
      comm = data[HOST_COMM_LSB +: 16];
      source = data[HOST_SOURCE_LSB +: 20];
      tag = data[HOST_TAG_LSB +: 32];
      case (opcode)
        OP_POST: post(comm, source, tag, index);
        OP_POST_ANY: post_any(comm, tag, index);
        OP_CANCEL: cancel(source, index);
        default: cancel_any(index);
      endcase
    endfunction

    function void post(bit [15:0] comm, bit [19:0] source, bit [31:0] tag, bit [9:0] index);
      int lane;
      receive_t entry;
      lane = lane_of_source(source);
      if (posted_count(lane) >= LIST_ENTRIES) begin
        predict(completion(STATUS_LIST_FULL, index, source, tag, '0, '0),
                $sformatf("post of index %0d refused, lane %0d full", index, lane));
        return;
      end
      for (int i = 0; i < unexpected[lane].size(); i++) begin
        if (unexpected[lane][i].comm == comm && unexpected[lane][i].source == source &&
            unexpected[lane][i].tag == tag) begin
          predict(completion(STATUS_MATCHED, index, source, tag, unexpected[lane][i].payload, buffer_of(index)),
                  $sformatf("post of index %0d matched message seq 0x%04h in lane %0d",
                            index, unexpected[lane][i].seq, lane));
          unexpected[lane].delete(i);
          return;
        end
      end
      entry.any = 1'b0;
      entry.comm = comm;
      entry.source = source;
      entry.tag = tag;
      entry.index = index;
      entry.order = post_order++;
      posted[lane].push_back(entry);
      bucket_append(lane, entry.order);
    endfunction

    function void post_any(bit [15:0] comm, bit [31:0] tag, bit [9:0] index);
      int best_lane;
      int best_at;
      receive_t entry;
      bit full;

      full = any_posted.size() >= CLAIMS;
      for (int lane = 0; lane < LANES; lane++) begin
        if (posted_count(lane) >= LIST_ENTRIES) begin
          full = 1'b1;
        end
      end
      if (full) begin
        predict(completion(STATUS_LIST_FULL, index, '0, tag, '0, '0),
                $sformatf("any-source post of index %0d refused", index));
        return;
      end

      best_lane = -1;
      best_at = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < unexpected[lane].size(); i++) begin
          if (unexpected[lane][i].comm == comm && unexpected[lane][i].tag == tag) begin
            if (best_lane < 0 || older(unexpected[lane][i].stamp, unexpected[best_lane][best_at].stamp)) begin
              best_lane = lane;
              best_at = i;
            end
            break;
          end
        end
      end
      if (best_lane >= 0) begin
        predict(completion(STATUS_MATCHED, index, unexpected[best_lane][best_at].source, tag,
                           unexpected[best_lane][best_at].payload, buffer_of(index)),
                $sformatf("any-source post of index %0d matched message seq 0x%04h in lane %0d",
                          index, unexpected[best_lane][best_at].seq, best_lane));
        unexpected[best_lane].delete(best_at);
        return;
      end

      entry.any = 1'b1;
      entry.comm = comm;
      entry.source = '0;
      entry.tag = tag;
      entry.index = index;
      entry.order = post_order++;
      any_posted.push_back(entry);
      for (int other = 0; other < LANES; other++) begin
        bucket_append(other, entry.order);
      end
    endfunction

    function void cancel(bit [19:0] source, bit [9:0] index);
      int lane;
      lane = lane_of_source(source);
      for (int i = 0; i < posted[lane].size(); i++) begin
        if (posted[lane][i].index == index) begin
          predict(completion(STATUS_CANCELLED, index, posted[lane][i].source, posted[lane][i].tag, '0, buffer_of(index)),
                  $sformatf("cancel of index %0d in lane %0d", index, lane));
          bucket_remove(lane, posted[lane][i].order);
          posted[lane].delete(i);
          return;
        end
      end
      predict(completion(STATUS_NOT_FOUND, index, source, '0, '0, '0),
              $sformatf("cancel of index %0d found nothing in lane %0d", index, lane));
    endfunction

    function void cancel_any(bit [9:0] index);
      foreach (any_posted[i]) begin
        if (any_posted[i].index == index) begin
          predict(completion(STATUS_CANCELLED, index, '0, any_posted[i].tag, '0, buffer_of(index)),
                  $sformatf("any-source cancel of index %0d", index));
          for (int other = 0; other < LANES; other++) begin
            bucket_remove(other, any_posted[i].order);
          end
          any_posted.delete(i);
          return;
        end
      end
      predict(completion(STATUS_NOT_FOUND, index, '0, '0, '0, '0),
              $sformatf("any-source cancel of index %0d found nothing", index));
    endfunction

    // list queries for the stimulus

    function int posted_count(int lane);
      return posted[lane].size() + any_posted.size();
    endfunction

    function int unexpected_count(int lane);
      return unexpected[lane].size();
    endfunction

    function int any_count();
      return any_posted.size();
    endfunction

    function bit index_posted(bit [9:0] index);
      foreach (any_posted[i]) begin
        if (any_posted[i].index == index) begin
          return 1'b1;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < posted[lane].size(); i++) begin
          if (posted[lane][i].index == index) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    function bit index_busy(bit [9:0] index);
      if (index_posted(index)) begin
        return 1'b1;
      end
      foreach (expected[i]) begin
        if (expected[i].value[CPL_STATUS_LSB +: 4] != STATUS_HEADER_REFUSED &&
            expected[i].value[CPL_INDEX_LSB +: 10] == index) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // scoreboard

    function bit was_predicted(bit [3:0] status, bit [9:0] index, bit [19:0] source);
      foreach (history[i]) begin
        if (history[i][CPL_STATUS_LSB +: 4] == status && history[i][CPL_INDEX_LSB +: 10] == index &&
            history[i][CPL_SOURCE_LSB +: 20] == source) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int outstanding();
      return expected.size();
    endfunction

    function bit same_key(bit [159:0] a, bit [159:0] b);
      bit a_refused;
      bit b_refused;
      a_refused = a[CPL_STATUS_LSB +: 4] == STATUS_HEADER_REFUSED;
      b_refused = b[CPL_STATUS_LSB +: 4] == STATUS_HEADER_REFUSED;
      if (a_refused || b_refused) begin
        return a[CPL_BUFFER_LSB +: 32] == b[CPL_BUFFER_LSB +: 32] ||
               (a_refused == b_refused && a[CPL_SOURCE_LSB +: 20] == b[CPL_SOURCE_LSB +: 20] &&
                a[CPL_TAG_LSB +: 32] == b[CPL_TAG_LSB +: 32]);
      end
      return a[CPL_INDEX_LSB +: 10] == b[CPL_INDEX_LSB +: 10];
    endfunction

    function bit near_full_any();
      if (any_posted.size() >= CLAIMS - LATE_REFUSAL_MARGIN) begin
        return 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (posted_count(lane) >= LIST_ENTRIES - LATE_REFUSAL_MARGIN) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // credit and claim-number returns lag, so away from idle the engine may refuse an operation that the
    // model took; the refused receive or message is then withdrawn from the model, if it is still there
    function bit late_refusal(bit [159:0] value);
      bit [3:0] status;
      bit [9:0] index;
      bit [19:0] source;
      bit [31:0] tag;
      int lane;
      status = value[CPL_STATUS_LSB +: 4];
      index = value[CPL_INDEX_LSB +: 10];
      source = value[CPL_SOURCE_LSB +: 20];
      tag = value[CPL_TAG_LSB +: 32];
      lane = lane_of_source(source);
      if (status == STATUS_LIST_FULL && value[CPL_PAYLOAD_LSB +: 24] == '0 && value[CPL_BUFFER_LSB +: 70] == '0) begin
        for (int i = 0; i < posted[lane].size(); i++) begin
          if (posted[lane][i].index == index && posted[lane][i].source == source && posted[lane][i].tag == tag &&
              posted_count(lane) >= LIST_ENTRIES - LATE_REFUSAL_MARGIN) begin
            bucket_remove(lane, posted[lane][i].order);
            posted[lane].delete(i);
            late_refusals++;
            return 1'b1;
          end
        end
        if (source == '0 && near_full_any()) begin
          for (int i = 0; i < any_posted.size(); i++) begin
            if (any_posted[i].index == index && any_posted[i].tag == tag) begin
              for (int other = 0; other < LANES; other++) begin
                bucket_remove(other, any_posted[i].order);
              end
              any_posted.delete(i);
              late_refusals++;
              return 1'b1;
            end
          end
        end
      end
      if (status == STATUS_HEADER_REFUSED && index == '0 && value[CPL_BUFFER_LSB + 32 +: 38] == '0) begin
        for (int i = 0; i < unexpected[lane].size(); i++) begin
          if (unexpected[lane][i].source == source && unexpected[lane][i].tag == tag &&
              unexpected[lane][i].payload == value[CPL_PAYLOAD_LSB +: 24] &&
              {unexpected[lane][i].comm, unexpected[lane][i].seq} == value[CPL_BUFFER_LSB +: 32] &&
              unexpected[lane].size() >= LIST_ENTRIES - LATE_REFUSAL_MARGIN) begin
            unexpected[lane].delete(i);
            late_refusals++;
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // removes a seen completion from the expected multiset; on a miss, report lists the expected
    // completions with the same key (descriptor index, or communicator and sequence when refused)
    function bit retire(bit [159:0] value, output string report);
      report = "";
      foreach (expected[i]) begin
        if (expected[i].value == value) begin
          expected.delete(i);
          completions_retired++;
          return 1'b1;
        end
      end
      if (allow_late_refusal && late_refusal(value)) begin
        report = $sformatf("late refusal accepted: %s", describe(value));
        return 1'b1;
      end
      report = $sformatf("unexpected completion: %s", describe(value));
      if (value[CPL_STATUS_LSB +: 4] == STATUS_LIST_FULL) begin
        report = {report, $sformatf("\n    posted lists hold %0d %0d %0d %0d entries, %0d any-source receives",
                                    posted_count(0), posted_count(1), posted_count(2), posted_count(3), any_posted.size())};
      end
      foreach (expected[i]) begin
        if (same_key(expected[i].value, value)) begin
          report = {report, $sformatf("\n    expected with the same key: %s (%s, accepted at %0.3f ns)",
                                      describe(expected[i].value), expected[i].cause, expected[i].accepted)};
        end
      end
      if (expected.size() == 0) begin
        report = {report, "\n    no completion was expected"};
      end
      return 1'b0;
    endfunction

    function string missing_report();
      string report;
      report = "";
      foreach (expected[i]) begin
        report = {report, $sformatf("\n    missing: %s (%s, accepted at %0.3f ns)",
                                    describe(expected[i].value), expected[i].cause, expected[i].accepted)};
      end
      return report;
    endfunction

  endclass

endpackage
