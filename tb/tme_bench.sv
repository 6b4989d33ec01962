package tme_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import tme_pkg::*;
  import tme_ref_model_pkg::*;

  localparam real DRIVE_DELAY_NS = 0.1;

  localparam int STREAM_CASES = 0;
  localparam int STREAM_LINKS = 1;
  localparam int STREAM_BACKGROUND = 2;
  localparam int STREAM_BURSTS = 3;
  localparam int STALL_CYCLES = 20000;
  // lists initialised within 500 cycles of rst_n rising, plus the two-stage synchroniser
  localparam int INIT_CYCLES = 503;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_DESC_INDEX = 12'h010;
  localparam bit [11:0] REG_DESC_DATA = 12'h014;
  localparam bit [11:0] REG_DESC_COMMAND = 12'h024;
  localparam bit [11:0] REG_DESC_RDATA = 12'h028;
  localparam bit [11:0] REG_BIST_START = 12'h040;
  localparam bit [11:0] REG_BIST_DONE = 12'h044;
  localparam bit [11:0] REG_BIST_FAIL = 12'h048;
  localparam bit [11:0] REG_HEADERS = 12'h080;
  localparam bit [11:0] REG_MATCHES = 12'h084;
  localparam bit [31:0] ENGINE_ID = 32'h544D_0001;
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_THROUGHPUT = 2;
  localparam int TRAFFIC_VIRUS = 3;
  localparam int RANDOM_LIST_SOFT_LIMIT = 48;
  localparam int WORKLOAD_MIX = 0;
  localparam int WORKLOAD_BUCKET3 = 1;
  localparam int WORKLOAD_SAME_KEY = 2;
  localparam int WORKLOAD_OCCUPANCY = 3;
  localparam int WORKLOAD_TWELVE = 4;
  localparam int WORKLOAD_SAME_TAG_ANY = 5;
  localparam int WORKLOAD_UNEXPECTED = 6;
  localparam int THROUGHPUT_BUCKETS = 3;
  localparam int THROUGHPUT_DEPTHS = 10;
  localparam int THROUGHPUT_ANY_LIMIT = 60;
  localparam int THROUGHPUT_ANY_AHEAD = 2;
  localparam int REPEAT_TAKEN = 0;
  localparam int REPEAT_APPENDED = 1;
  localparam int REPEAT_CLAIM = 2;
  localparam int REPEAT_ENDED_LATE = 3;
  localparam int REPEAT_COPY_GONE = 4;
  localparam int REPEAT_UNKNOWN = 5;
  localparam int REPEAT_CAUSES = 6;
  localparam int THROUGHPUT_LANE_LEAD = 6;
  localparam int THROUGHPUT_RUNS_IN_FLIGHT = 4;
  localparam int THROUGHPUT_TAG_CHOICES = 4;
  localparam int THROUGHPUT_MESSAGES = 32;
  localparam int TWELVE_FRONT = 12;
  localparam real THROUGHPUT_SHARE_TOLERANCE = 0.03;
  localparam bit [15:0] THROUGHPUT_COMM = 16'h7A11;
  localparam bit [15:0] THROUGHPUT_PINNED_COMM = 16'h7A33;
  localparam bit [15:0] THROUGHPUT_UNEXPECTED_COMM = 16'h7A22;
  localparam bit [31:0] THROUGHPUT_TAGS = 32'h1000_0000;
  localparam bit [31:0] THROUGHPUT_UNIQUE_TAGS = 32'h2000_0000;
  localparam bit [31:0] THROUGHPUT_TRIPLE_TAGS = 32'h4000_0000;
  localparam bit [15:0] VIRUS_FILL_UNEXPECTED = 16'h0F0F;
  localparam bit [15:0] VIRUS_FILL_POSTED = 16'hF0F0;
  localparam bit [15:0] VIRUS_RUN = 16'h5AA5;
  localparam bit [15:0] VIRUS_ANY = 16'hA55A;
  localparam int VIRUS_POSTED_FILL = 244;
  localparam int VIRUS_WINDOW_CYCLES = 4000;
  localparam int CASE_POOL = 64;
  // below the stall limit, so that the ordering cases still report what the engine gave
  localparam int ORDER_IDLE_LIMIT = 8000;
  // seven cycles in the lane for a walk of one bucket from its input register, seven in the top
  localparam int ISOLATED_LATENCY_CYCLES = 14;

  class tme_bench;

    virtual tme_sense_if sense;

    // engine inputs; the top module copies them to the ports on every drive_update
    event                          drive_update;
    logic                          rst_n_value;
    logic                          hdr_valid_value;
    logic [127:0]                  hdr_data_value;
    logic                          host_valid_value;
    logic [127:0]                  host_data_value;
    logic                          cpl_ready_value;
    logic                          apb_rst_n_value;
    logic                          apb_psel_value;
    logic                          apb_penable_value;
    logic                          apb_pwrite_value;
    logic [11:0]                   apb_paddr_value;
    logic [31:0]                   apb_pwdata_value;
    logic                          scan_en_value;
    logic                          test_mode_value;
    logic [ENGINE_SCAN_CHAINS-1:0] scan_in_value;

    // every variable gets its value here, because gate-level runs may start the bench's own state at random
    function new(virtual tme_sense_if sense);
      this.sense = sense;
      model = new();
      rst_n_value = 1'b0;
      hdr_valid_value = 1'b0;
      hdr_data_value = '0;
      host_valid_value = 1'b0;
      host_data_value = '0;
      cpl_ready_value = 1'b0;
      apb_rst_n_value = 1'b0;
      apb_psel_value = 1'b0;
      apb_penable_value = 1'b0;
      apb_pwrite_value = 1'b0;
      apb_paddr_value = '0;
      apb_pwdata_value = '0;
      scan_en_value = 1'b0;
      test_mode_value = 1'b0;
      scan_in_value = '0;
      foreach (random_state[k]) begin
        random_state[k] = 32'h1;
      end
      stream = STREAM_CASES;
      errors = 0;
      cycle = 0;
      hdr_fire_cycle = -1;
      host_fire_cycle = -2;
      headers_accepted = 0;
      host_accepted = 0;
      completions_seen = 0;
      measuring = 1'b0;
      first_header_cycle = -1;
      last_completion_cycle = 0;
      checks_armed = 1'b0;
      reset_settled = 1'b0;
      engine_closed = 1'b0;
      cpl_was_waiting = 1'b0;
      cpl_waiting_data = '0;
      last_progress_cycle = 0;
      trace = 1'b0;
      keep_completions = 1'b0;
      foreach (status_seen[i]) begin
        status_seen[i] = 0;
      end
      hdr_idle_percent = 0;
      host_idle_percent = 0;
      cpl_stall_percent = 0;
      cpl_hold_low = 1'b0;
      junk_when_idle = 1'b0;
      traffic = TRAFFIC_NONE;
      apb_busy = 1'b0;
      background_on = 1'b0;
      random_budget = 0;
      random_focus = 0;
      random_soft_limit = RANDOM_LIST_SOFT_LIMIT;
      random_posted_cap = 150;
      descriptor_generation = '0;
      descriptor_busy = 1'b0;
      foreach (index_locked[i]) begin
        index_locked[i] = 1'b0;
      end
      for (int word = 0; word < 4; word++) begin
        data_shadow[word] = '0;
        data_shadow_valid[word] = 1'b1;
      end
      next_seq = '0;
      payload_counter = '0;
      throughput_clear();
      throughput_any_posts = 0;
      probe_on = 1'b0;
      probe_clear();
      virus_header_count = 0;
      virus_host_count = 0;
      virus_post_count = 0;
      foreach (virus_lane_parity[i]) begin
        virus_lane_parity[i] = 0;
      end
    endfunction
    tme_ref_model model;

    string  test_name;
    string  case_name;
    int     errors;
    real    period_ns;
    longint watchdog_ns;

    // stimulus randomness, the same in every simulator; each process draws from its own stream, selected
    // around draws that do not block, because simulators order the processes of one time step differently
    bit [31:0] random_state[4];
    int        stream;

    function bit [31:0] random32();
      random_state[stream] ^= random_state[stream] << 13;
      random_state[stream] ^= random_state[stream] >> 17;
      random_state[stream] ^= random_state[stream] << 5;
      return random_state[stream];
    endfunction

    function bit [127:0] random128();
      bit [127:0] value;
      for (int word = 0; word < 4; word++) begin
        value[32*word +: 32] = random32();
      end
      return value;
    endfunction

    function int random_below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(random32() % limit);
    endfunction

    function bit chance(int percent);
      int draw;
      draw = random_below(100);
      return draw < percent;
    endfunction

    // one draw a statement: simulators were seen to disagree on draws inside index and argument expressions
    function int random_pool_index();
      int slot;
      slot = random_below(pool.size());
      return pool[slot];
    endfunction

    function string now();
      return $sformatf("%0.3f ns", $realtime);
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR at %s in %s: %s", now(), case_name, message);
      if (errors >= 40) begin
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void note(string message);
      $display("%s [%s] %s", now(), case_name, message);
    endfunction

    function void start_case(string name);
      case_name = name;
      model.history.delete();
      note("start");
    endfunction

    // bench mistakes show up here rather than as engine failures
    function void expect_model(bit condition, string what);
      if (!condition) begin
        fail($sformatf("case setup: %s", what));
      end
    endfunction

    function void check_model_faults();
      while (model.faults.size() > 0) begin
        fail($sformatf("reference model: %s", model.faults.pop_front()));
      end
    endfunction

    // keys

    function bit [19:0] source_in_lane(int lane, int k);
      bit [19:0] base;
      base = 20'((k * 32'h0009_E3B5 + 32'h0000_1357) << 2);
      return base | 20'(lane_of_source(base) ^ 2'(lane));
    endfunction

    bit [15:0] next_seq;
    bit [23:0] payload_counter;

    function bit [23:0] next_payload();
      payload_counter++;
      return payload_counter ^ 24'h5A_0000;
    endfunction

    function bit [127:0] header_word_with(bit [15:0] comm, bit [19:0] source, bit [31:0] tag, bit [23:0] payload);
      bit [127:0] word;
      word = '0;
      word[HDR_COMM_LSB +: 16] = comm;
      word[HDR_SOURCE_LSB +: 20] = source;
      word[HDR_TAG_LSB +: 32] = tag;
      word[HDR_SEQ_LSB +: 16] = next_seq;
      word[HDR_PAYLOAD_LSB +: 24] = payload;
      next_seq++;
      return word;
    endfunction

    function bit [127:0] header_word(bit [15:0] comm, bit [19:0] source, bit [31:0] tag);
      return header_word_with(comm, source, tag, next_payload());
    endfunction

    function bit [127:0] host_word(bit [1:0] opcode, int index, bit [15:0] comm, bit [19:0] source,
                                             bit [31:0] tag);
      bit [127:0] word;
      word = '0;
      word[HOST_OPCODE_LSB +: 2] = opcode;
      word[HOST_INDEX_LSB +: 10] = 10'(index);
      word[HOST_COMM_LSB +: 16] = comm;
      word[HOST_SOURCE_LSB +: 20] = source;
      word[HOST_TAG_LSB +: 32] = tag;
      return word;
    endfunction

    function bit [127:0] post_word(bit [15:0] comm, bit [19:0] source, bit [31:0] tag, int index);
      return host_word(OP_POST, index, comm, source, tag);
    endfunction

    // fields that the operation ignores carry junk
    function bit [127:0] post_any_word(bit [15:0] comm, bit [31:0] tag, int index);
      return host_word(OP_POST_ANY, index, comm, 20'(random32()), tag);
    endfunction

    function bit [127:0] cancel_word(bit [19:0] source, int index);
      bit [15:0] comm;
      bit [31:0] tag;
      comm = 16'(random32());
      tag = random32();
      return host_word(OP_CANCEL, index, comm, source, tag);
    endfunction

    function bit [127:0] cancel_any_word(int index);
      bit [15:0] comm;
      bit [19:0] source;
      bit [31:0] tag;
      comm = 16'(random32());
      source = 20'(random32());
      tag = random32();
      return host_word(OP_CANCEL_ANY, index, comm, source, tag);
    endfunction

    // links

    bit [127:0] hdr_queue[$];
    bit [127:0] host_queue[$];
    int         hdr_idle_percent;
    int         host_idle_percent;
    int         cpl_stall_percent;
    bit         cpl_hold_low;
    bit         junk_when_idle;
    int         traffic;
    longint     cycle;
    longint     hdr_fire_cycle;
    longint     host_fire_cycle;
    longint     headers_accepted;
    longint     host_accepted;
    longint     completions_seen;
    bit         measuring;
    longint     first_header_cycle;
    longint     last_completion_cycle;
    bit         checks_armed;
    bit         reset_settled;
    bit         engine_closed;
    bit         cpl_was_waiting;
    longint     last_progress_cycle;
    bit         trace;
    int         status_seen[16];
    bit [159:0] cpl_waiting_data;
    bit         keep_completions;
    bit [159:0] completions_log[$];

    function bit take_header(output bit [127:0] word);
      if (hdr_queue.size() > 0) begin
        word = hdr_queue.pop_front();
        return 1'b1;
      end
      case (traffic)
        TRAFFIC_RANDOM: return random_header(word);
        TRAFFIC_THROUGHPUT: return throughput_header(word);
        TRAFFIC_VIRUS: return virus_header(word);
        default: return 1'b0;
      endcase
    endfunction

    function bit take_host(output bit [127:0] word);
      if (host_queue.size() > 0) begin
        word = host_queue.pop_front();
        return 1'b1;
      end
      case (traffic)
        TRAFFIC_RANDOM: return random_host(word);
        TRAFFIC_THROUGHPUT: return throughput_host(word);
        TRAFFIC_VIRUS: return virus_host(word);
        default: return 1'b0;
      endcase
    endfunction

    // acceptance monitor and drivers; the host operation of a cycle goes to the model before its header
    task link_step();
      bit idle;
      bit offered;
      bit host_fire;
      bit hdr_fire;
      bit cpl_fire;
      bit [127:0] word;
      string report;

      cycle++;
      host_fire = host_valid_value && sense.host_ready === 1'b1;
      hdr_fire = hdr_valid_value && sense.hdr_ready === 1'b1;
      cpl_fire = sense.cpl_valid === 1'b1 && cpl_ready_value;

      if (checks_armed) begin
        if ($isunknown({sense.hdr_ready, sense.host_ready, sense.cpl_valid})) begin
          fail($sformatf("control output unknown: hdr_ready %b host_ready %b cpl_valid %b", sense.hdr_ready, sense.host_ready, sense.cpl_valid));
        end
        if (sense.cpl_valid === 1'b1 && $isunknown(sense.cpl_data)) begin
          fail("cpl_data unknown while cpl_valid is high");
        end
      end
      if (engine_closed && (sense.hdr_ready === 1'b1 || sense.host_ready === 1'b1)) begin
        fail($sformatf("link ready under BIST select: hdr_ready %b host_ready %b", sense.hdr_ready, sense.host_ready));
      end
      if (rst_n_value !== 1'b1 && reset_settled && (sense.hdr_ready === 1'b1 || sense.host_ready === 1'b1 || sense.cpl_valid === 1'b1)) begin
        fail($sformatf("link active during core reset: hdr_ready %b host_ready %b cpl_valid %b", sense.hdr_ready, sense.host_ready, sense.cpl_valid));
      end
      if (cpl_was_waiting && rst_n_value === 1'b1 && (sense.cpl_valid !== 1'b1 || sense.cpl_data !== cpl_waiting_data)) begin
        fail("completion withdrawn or changed before cpl_ready");
      end
      cpl_was_waiting = sense.cpl_valid === 1'b1 && !cpl_ready_value && rst_n_value === 1'b1;
      cpl_waiting_data = sense.cpl_data;

      if (rst_n_value === 1'b1) begin
        if (host_fire) begin
          if (trace) begin
            $display("%s host  op %0d index %0d comm 0x%04h source 0x%05h tag 0x%08h", now(), host_data_value[HOST_OPCODE_LSB +: 2],
                     host_data_value[HOST_INDEX_LSB +: 10], host_data_value[HOST_COMM_LSB +: 16],
                     host_data_value[HOST_SOURCE_LSB +: 20], host_data_value[HOST_TAG_LSB +: 32]);
          end
          model.host(host_data_value);
          if (throughput_view != null) begin
            throughput_view.host(host_data_value);
          end
          last_progress_cycle = cycle;
          host_accepted++;
          host_fire_cycle = cycle;
        end
        if (hdr_fire) begin
          if (trace) begin
            $display("%s header comm 0x%04h source 0x%05h tag 0x%08h seq 0x%04h payload 0x%06h lane %0d", now(),
                     hdr_data_value[HDR_COMM_LSB +: 16], hdr_data_value[HDR_SOURCE_LSB +: 20], hdr_data_value[HDR_TAG_LSB +: 32],
                     hdr_data_value[HDR_SEQ_LSB +: 16], hdr_data_value[HDR_PAYLOAD_LSB +: 24],
                     lane_of_source(hdr_data_value[HDR_SOURCE_LSB +: 20]));
          end
          model.header(hdr_data_value);
          last_progress_cycle = cycle;
          headers_accepted++;
          hdr_fire_cycle = cycle;
          if (throughput_view != null && measuring) begin
            throughput_waiting[hdr_data_value[HDR_PAYLOAD_LSB +: 24]] = hdr_data_value;
          end else if (throughput_view != null) begin
            throughput_view.header(hdr_data_value);
          end
          if (measuring) begin
            throughput_accepted();
          end
          if (measuring && first_header_cycle < 0) begin
            first_header_cycle = cycle;
          end
        end
        if (cpl_fire) begin
          completions_seen++;
          last_progress_cycle = cycle;
          if (trace) begin
            $display("%s completion %s", now(), tme_ref_model::describe(sense.cpl_data));
          end
          status_seen[sense.cpl_data[CPL_STATUS_LSB +: 4]]++;
          if (keep_completions) begin
            completions_log.push_back(sense.cpl_data);
          end
          last_completion_cycle = cycle;
          if (measuring && sense.cpl_data[CPL_STATUS_LSB +: 4] == STATUS_MATCHED) begin
            throughput_completed_at.push_back(cycle);
          end
          if (!model.retire(sense.cpl_data, report)) begin
            fail(report);
          end
        end
        check_model_faults();
      end

      // inputs change away from the clock edge, so that no simulator can order them against the engine's flops
      #(DRIVE_DELAY_NS);
      stream = STREAM_LINKS;
      if (host_fire || !host_valid_value) begin
        idle = chance(host_idle_percent);
        offered = 1'b0;
        if (!idle) begin
          offered = take_host(word);
        end
        if (offered) begin
          host_valid_value = 1'b1;
          host_data_value = word;
          -> drive_update;
        end else begin
          host_valid_value = 1'b0;
          -> drive_update;
          if (junk_when_idle) begin
            host_data_value = random128();
            -> drive_update;
          end
        end
      end
      if (hdr_fire || !hdr_valid_value) begin
        idle = chance(hdr_idle_percent);
        offered = 1'b0;
        if (!idle) begin
          offered = take_header(word);
        end
        if (offered) begin
          hdr_valid_value = 1'b1;
          hdr_data_value = word;
          -> drive_update;
        end else begin
          hdr_valid_value = 1'b0;
          -> drive_update;
          if (junk_when_idle) begin
            hdr_data_value = random128();
            -> drive_update;
          end
        end
      end
      idle = chance(cpl_stall_percent);
      cpl_ready_value = !cpl_hold_low && !idle;
      stream = STREAM_CASES;
      -> drive_update;
    endtask

    // a hang ends the run early: nothing has moved for STALL_CYCLES while work is waiting
    task stall_watch();
      forever begin
        wait_cycles(1000);
        if ((hdr_valid_value || host_valid_value || model.outstanding() != 0) && rst_n_value === 1'b1 &&
            !engine_closed && cycle - last_progress_cycle > STALL_CYCLES) begin
          fail($sformatf("no transfer and no completion for %0d cycles: hdr_valid %b hdr_ready %b host_valid %b host_ready %b cpl_valid %b, %0d completions outstanding:%s",
                         cycle - last_progress_cycle, hdr_valid_value, sense.hdr_ready, host_valid_value, sense.host_ready,
                         sense.cpl_valid, model.outstanding(), model.missing_report()));
          $display("BENCH FAIL");
          $finish;
        end
      end
    endtask

    task run_links();
      forever begin
        @(posedge sense.clk);
        link_step();
      end
    endtask

    task wait_cycles(int count);
      repeat (count) @(posedge sense.clk);
    endtask

    task flush_links(int limit = 30000);
      int waited;
      waited = 0;
      while (hdr_queue.size() != 0 || host_queue.size() != 0 || hdr_valid_value || host_valid_value) begin
        @(posedge sense.clk);
        waited++;
        if (waited == limit) begin
          fail($sformatf("links stuck for %0d cycles: hdr_ready %b host_ready %b, %0d headers and %0d host operations waiting",
                         limit, sense.hdr_ready, sense.host_ready, hdr_queue.size() + hdr_valid_value, host_queue.size() + host_valid_value));
          hdr_queue.delete();
          host_queue.delete();
          break;
        end
      end
    endtask

    // idle: links drained, every predicted completion seen, and nothing more for 64 cycles
    task wait_idle(int limit = 30000);
      int quiet;
      int waited;
      flush_links(limit);
      quiet = 0;
      waited = 0;
      while (quiet < 64) begin
        @(posedge sense.clk);
        waited++;
        if (model.outstanding() == 0 && sense.cpl_valid !== 1'b1) begin
          quiet++;
        end else begin
          quiet = 0;
        end
        if (waited == limit) begin
          fail($sformatf("engine not idle after %0d cycles, %0d completions missing:%s", limit,
                         model.outstanding(), model.missing_report()));
          model.expected.delete();
          break;
        end
      end
    endtask

    task wait_ready(int limit = 4000);
      int waited;
      waited = 0;
      while (sense.hdr_ready !== 1'b1 || sense.host_ready !== 1'b1) begin
        @(posedge sense.clk);
        waited++;
        if (waited == limit) begin
          fail($sformatf("hdr_ready and host_ready not both high within %0d cycles", limit));
          break;
        end
      end
    endtask

    task send_header(bit [15:0] comm, bit [19:0] source, bit [31:0] tag);
      hdr_queue.push_back(header_word(comm, source, tag));
    endtask

    task send_host(bit [127:0] word);
      host_queue.push_back(word);
    endtask

    // apb master

    bit apb_busy;

    // now = 1 puts the setup phase in the current apb_clk cycle, for the access right after a reset
    task apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit slverr, output bit completed, input bit now = 1'b0);
      int waited;
      while (apb_busy) begin
        @(posedge sense.apb_clk);
      end
      apb_busy = 1'b1;
      rdata = '0;
      slverr = 1'b0;
      completed = 1'b0;
      if (!now) begin
        @(posedge sense.apb_clk);
        while (apb_rst_n_value !== 1'b1) begin
          @(posedge sense.apb_clk);
        end
        #(DRIVE_DELAY_NS);
      end
      apb_psel_value = 1'b1;
      apb_penable_value = 1'b0;
      apb_pwrite_value = write;
      apb_paddr_value = address;
      apb_pwdata_value = wdata;
      -> drive_update;
      @(posedge sense.apb_clk);
      #(DRIVE_DELAY_NS);
      if (apb_rst_n_value === 1'b1) begin
        apb_penable_value = 1'b1;
        -> drive_update;
        waited = 0;
        forever begin
          @(posedge sense.apb_clk);
          if (apb_rst_n_value !== 1'b1) begin
            break;
          end
          if ($isunknown(sense.apb_pready)) begin
            fail($sformatf("apb_pready unknown during access to 0x%03h", address));
          end
          if (sense.apb_pready === 1'b1) begin
            if ($isunknown(sense.apb_pslverr) || (!write && $isunknown(sense.apb_prdata))) begin
              fail($sformatf("apb_pslverr or apb_prdata unknown on access to 0x%03h", address));
            end
            rdata = sense.apb_prdata;
            slverr = sense.apb_pslverr === 1'b1;
            completed = 1'b1;
            break;
          end
          waited++;
          if (waited == 3000) begin
            fail($sformatf("APB access to 0x%03h not completed after %0d cycles", address, waited));
            break;
          end
        end
      end
      #(DRIVE_DELAY_NS);
      apb_psel_value = 1'b0;
      apb_penable_value = 1'b0;
      -> drive_update;
      apb_busy = 1'b0;
    endtask

    task apb_write(bit [11:0] address, bit [31:0] data, output bit slverr, output bit completed);
      bit [31:0] unused;
      apb_access(1'b1, address, data, unused, slverr, completed);
    endtask

    task apb_read(bit [11:0] address, output bit [31:0] data, output bit slverr, output bit completed);
      apb_access(1'b0, address, '0, data, slverr, completed);
    endtask

    task write_register(bit [11:0] address, bit [31:0] data);
      bit slverr;
      bit completed;
      apb_write(address, data, slverr, completed);
      if (!completed || slverr) begin
        fail($sformatf("write of 0x%08h to 0x%03h: completed %b pslverr %b", data, address, completed, slverr));
      end
    endtask

    task expect_register(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] data;
      bit slverr;
      bit completed;
      apb_read(address, data, slverr, completed);
      if (!completed || slverr || (data & mask) !== (expected & mask)) begin
        fail($sformatf("%s: read 0x%03h gave 0x%08h pslverr %b completed %b, expected 0x%08h under mask 0x%08h",
                       what, address, data, slverr, completed, expected, mask));
      end
    endtask

    // descriptors

    bit [31:0] data_shadow[4];
    bit        data_shadow_valid[4];
    bit [15:0] descriptor_generation;
    bit        descriptor_busy;
    bit        index_locked[DESCRIPTORS];
    int        pool[$];

    function bit [127:0] descriptor_value(int index);
      bit [127:0] value;
      value[31:0] = {6'(descriptor_generation), 10'(index), 16'(index * 16'h9E37) ^ descriptor_generation};
      value[63:32] = 32'hC3A5_0F00 ^ {descriptor_generation, 16'h0};
      value[95:64] = {descriptor_generation ^ 16'h5AA5, 16'h3C0F} ^ 32'(descriptor_generation * 7);
      value[127:96] = ~{descriptor_generation, descriptor_generation};
      return value;
    endfunction

    // the index, data and command accesses of one descriptor must not interleave with another's
    task write_descriptor(int index, bit [127:0] value);
      bit slverr;
      bit completed;
      bit ok;
      while (descriptor_busy) begin
        @(posedge sense.apb_clk);
      end
      descriptor_busy = 1'b1;
      ok = 1'b1;
      model.forget_descriptor(index);
      apb_write(REG_DESC_INDEX, 32'(index), slverr, completed);
      ok &= completed && !slverr;
      for (int word = 0; word < 4; word++) begin
        if (!data_shadow_valid[word] || data_shadow[word] != value[32*word +: 32]) begin
          apb_write(REG_DESC_DATA + 12'(4 * word), value[32*word +: 32], slverr, completed);
          ok &= completed && !slverr;
          data_shadow[word] = value[32*word +: 32];
          data_shadow_valid[word] = completed;
        end
      end
      apb_write(REG_DESC_COMMAND, 32'h1, slverr, completed);
      ok &= completed && !slverr;
      if (ok) begin
        model.write_descriptor(index, value);
      end else begin
        fail($sformatf("descriptor %0d write did not complete cleanly", index));
      end
      descriptor_busy = 1'b0;
    endtask

    task check_descriptor(int index);
      bit slverr;
      bit completed;
      while (descriptor_busy) begin
        @(posedge sense.apb_clk);
      end
      descriptor_busy = 1'b1;
      write_register(REG_DESC_INDEX, 32'(index));
      write_register(REG_DESC_COMMAND, 32'h2);
      for (int word = 0; word < 4; word++) begin
        expect_register(REG_DESC_RDATA + 12'(4 * word), model.descriptor[index][32*word +: 32], '1,
                        $sformatf("descriptor %0d word %0d read back", index, word));
      end
      descriptor_busy = 1'b0;
    endtask

    // indices spread over the four descriptor macros
    function int spread_index(int k);
      return (k % 4) * 256 + ((k / 4) * 37 + 11) % 256;
    endfunction

    task prepare_pool(int count);
      pool.delete();
      for (int k = 0; k < count; k++) begin
        write_descriptor(spread_index(k), descriptor_value(spread_index(k)));
        pool.push_back(spread_index(k));
      end
    endtask

    function bit index_pending(int index);
      if (host_valid_value && host_data_value[HOST_INDEX_LSB +: 10] == 10'(index)) begin
        return 1'b1;
      end
      foreach (host_queue[i]) begin
        if (host_queue[i][HOST_INDEX_LSB +: 10] == 10'(index)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int pick_index();
      int index;
      for (int attempt = 0; attempt < 12; attempt++) begin
        index = random_pool_index();
        if (!index_locked[index] && !model.index_busy(10'(index))) begin
          return index;
        end
      end
      for (int attempt = 0; attempt < 12; attempt++) begin
        index = random_pool_index();
        if (!index_locked[index]) begin
          return index;
        end
      end
      return pool[0];
    endfunction

    // counters and register checks

    task check_counters(bit with_matches = 1'b1);
      for (int lane = 0; lane < LANES; lane++) begin
        expect_register(REG_HEADERS + 12'(8 * lane), model.headers_count[lane], '1, $sformatf("HEADERS_%0d", lane));
        if (with_matches) begin
          expect_register(REG_MATCHES + 12'(8 * lane), model.matches_count[lane], '1, $sformatf("MATCHES_%0d", lane));
        end
      end
    endtask

    task drain_lists();
      int drain_index;
      drain_index = pool[0];
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < model.posted[lane].size(); i++) begin
          send_host(cancel_word(model.posted[lane][i].source, model.posted[lane][i].index));
        end
        for (int i = 0; i < model.unexpected[lane].size(); i++) begin
          send_host(post_word(model.unexpected[lane][i].comm, model.unexpected[lane][i].source,
                              model.unexpected[lane][i].tag, drain_index));
        end
      end
      foreach (model.any_posted[i]) begin
        send_host(cancel_any_word(model.any_posted[i].index));
      end
      wait_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        expect_model(model.posted_count(lane) == 0 && model.unexpected_count(lane) == 0,
                     $sformatf("lane %0d lists not empty after drain", lane));
      end
    endtask

    // start-up and end of run

    task start_up();
      reset_settled = 1'b0;
      rst_n_value = 1'b0;
      apb_rst_n_value = 1'b0;
      hdr_valid_value = 1'b0;
      hdr_data_value = '0;
      host_valid_value = 1'b0;
      host_data_value = '0;
      cpl_ready_value = 1'b0;
      apb_psel_value = 1'b0;
      apb_penable_value = 1'b0;
      apb_pwrite_value = 1'b0;
      apb_paddr_value = '0;
      apb_pwdata_value = '0;
      scan_en_value = 1'b0;
      test_mode_value = 1'b0;
      scan_in_value = '0;
      -> drive_update;
      first_header_cycle = -1;
      for (int word = 0; word < 4; word++) begin
        data_shadow[word] = '0;
        data_shadow_valid[word] = 1'b1;
      end
      // registers start in any state, and one without an edge on its reset takes the reset
      // only at a clock edge, so the links are judged once the first reset has had its cycles
      repeat (3) @(posedge sense.apb_clk);
      reset_settled = 1'b1;
      #0.7;
      apb_rst_n_value = 1'b1;
      -> drive_update;
      repeat (10) @(posedge sense.clk);
      #0.3;
      rst_n_value = 1'b1;
      -> drive_update;
      wait_ready(INIT_CYCLES);
      checks_armed = 1'b1;
      expect_register(REG_ID, ENGINE_ID, '1, "ID after reset");
      expect_register(REG_CONTROL, 32'h0, 32'h3, "CONTROL after reset");
      expect_register(REG_STATUS, 32'h0, 32'h7, "STATUS after reset");
    endtask

    task finish_run(bit counters = 1'b1, bit with_matches = 1'b1);
      case_name = "end of run";
      traffic = TRAFFIC_NONE;
      cpl_stall_percent = 0;
      cpl_hold_low = 1'b0;
      wait_idle();
      if (counters) begin
        check_counters(with_matches);
      end
      check_model_faults();
      $display("run %s: %0d headers, %0d host operations, %0d completions, %0d cycles", test_name,
               headers_accepted, host_accepted, completions_seen, cycle);
      $display("completions by status: matched %0d, cancelled %0d, not found %0d, list full %0d, refused %0d",
               status_seen[STATUS_MATCHED], status_seen[STATUS_CANCELLED], status_seen[STATUS_NOT_FOUND],
               status_seen[STATUS_LIST_FULL], status_seen[STATUS_HEADER_REFUSED]);
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // random traffic

    int        random_budget;
    int        random_focus;
    int        random_soft_limit;
    int        random_posted_cap;
    bit [15:0] random_comms[2] = '{16'h00A5, 16'hFF5A};
    bit [31:0] random_tags[6] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h1234_5678, 32'h8765_4321, 32'h0000_0001, 32'h8000_0000};

    function bit [15:0] random_comm();
      int k;
      k = random_below(2);
      return random_comms[k];
    endfunction

    function bit [31:0] random_tag();
      int k;
      k = random_below(6);
      return random_tags[k];
    endfunction

    function bit [19:0] random_source(int lane);
      int k;
      k = random_below(3);
      return source_in_lane(lane, k);
    endfunction

    function bit random_header(output bit [127:0] word);
      int lane;
      int pick;
      int percent;
      bit [15:0] comm;
      bit [19:0] source;
      bit [31:0] tag;
      bit targeted;

      if (random_budget <= 0) begin
        return 1'b0;
      end
      lane = random_below(LANES);
      if (random_focus > 0) begin
        if (chance(random_focus)) begin
          lane = 0;
        end
      end
      if (model.unexpected_count(lane) >= 200) begin
        return 1'b0;
      end
      targeted = 1'b0;
      percent = model.posted_count(lane) > random_soft_limit ? 90 : 45;
      if (chance(percent)) begin
        pick = random_below(model.posted_count(lane));
        if (pick < model.posted[lane].size()) begin
          comm = model.posted[lane][pick].comm;
          source = model.posted[lane][pick].source;
          tag = model.posted[lane][pick].tag;
          targeted = 1'b1;
        end else if (model.any_count() > 0) begin
          pick = pick - model.posted[lane].size();
          comm = model.any_posted[pick].comm;
          source = random_source(lane);
          tag = model.any_posted[pick].tag;
          targeted = 1'b1;
        end
      end
      if (!targeted) begin
        if (model.unexpected_count(lane) > random_soft_limit) begin
          if (chance(80)) begin
            return 1'b0;
          end
        end
        comm = random_comm();
        source = random_source(lane);
        tag = random_tag();
      end
      word = header_word(comm, source, tag);
      random_budget--;
      return 1'b1;
    endfunction

    function bit random_host(output bit [127:0] word);
      int roll;
      int lane;
      int pick;
      int percent;
      int index;
      bit hit;
      bit [15:0] comm;
      bit [19:0] source;
      bit [31:0] tag;
      bit room;

      if (random_budget <= 0) begin
        return 1'b0;
      end
      roll = random_below(100);
      lane = random_below(LANES);
      if (random_focus > 0) begin
        if (chance(random_focus)) begin
          lane = 0;
        end
      end
      room = 1'b1;
      for (int other = 0; other < LANES; other++) begin
        if (model.posted_count(other) >= random_posted_cap) begin
          room = 1'b0;
        end
      end

      if (roll < 50 && model.posted_count(lane) < random_posted_cap) begin
        percent = model.unexpected_count(lane) > random_soft_limit ? 90 : 50;
        hit = model.unexpected_count(lane) > 0;
        if (hit) begin
          hit = chance(percent);
        end
        if (hit) begin
          pick = random_below(model.unexpected_count(lane));
          comm = model.unexpected[lane][pick].comm;
          source = model.unexpected[lane][pick].source;
          tag = model.unexpected[lane][pick].tag;
        end else begin
          if (model.posted_count(lane) > random_soft_limit) begin
            if (chance(80)) begin
              return 1'b0;
            end
          end
          comm = random_comm();
          source = random_source(lane);
          tag = random_tag();
        end
        index = pick_index();
        word = post_word(comm, source, tag, index);
      end else if (roll < 64 && room && model.any_count() < 24) begin
        hit = model.unexpected_count(lane) > 0;
        if (hit) begin
          hit = chance(50);
        end
        if (hit) begin
          pick = random_below(model.unexpected_count(lane));
          comm = model.unexpected[lane][pick].comm;
          tag = model.unexpected[lane][pick].tag;
        end else begin
          comm = random_comm();
          tag = random_tag();
        end
        index = pick_index();
        word = post_any_word(comm, tag, index);
      end else if (roll < 86) begin
        for (int step = 0; step < LANES && model.posted[lane].size() == 0; step++) begin
          lane = (lane + 1) % LANES;
        end
        hit = model.posted[lane].size() > 0;
        if (hit) begin
          hit = chance(85);
        end
        if (hit) begin
          pick = random_below(model.posted[lane].size());
          word = cancel_word(model.posted[lane][pick].source, model.posted[lane][pick].index);
        end else begin
          source = random_source(lane);
          index = random_pool_index();
          word = cancel_word(source, index);
        end
      end else begin
        hit = model.any_count() > 0;
        if (hit) begin
          hit = chance(85);
        end
        if (hit) begin
          pick = random_below(model.any_count());
          index = model.any_posted[pick].index;
        end else begin
          index = random_pool_index();
        end
        word = cancel_any_word(index);
      end
      random_budget--;
      return 1'b1;
    endfunction

    bit background_on;

    // rewrites idle descriptors and reads registers while traffic runs
    task background_apb();
      int index;
      int lane;
      int pause;
      bit rewrite;
      bit [31:0] data;
      bit slverr;
      bit completed;
      while (background_on) begin
        stream = STREAM_BACKGROUND;
        rewrite = chance(70);
        index = random_pool_index();
        lane = random_below(LANES);
        pause = 1 + random_below(20);
        stream = STREAM_CASES;
        if (rewrite) begin
          if (!model.index_busy(10'(index)) && !index_pending(index)) begin
            index_locked[index] = 1'b1;
            descriptor_generation++;
            write_descriptor(index, descriptor_value(index));
            index_locked[index] = 1'b0;
          end
        end else begin
          expect_register(REG_ID, ENGINE_ID, '1, "ID during traffic");
          apb_read(REG_HEADERS + 12'(8 * lane), data, slverr, completed);
          if (!completed || slverr) begin
            fail("HEADERS read during traffic failed");
          end
        end
        repeat (pause) @(posedge sense.apb_clk);
      end
    endtask

    task completion_bursts();
      int gap;
      int stall;
      while (background_on) begin
        stream = STREAM_BURSTS;
        gap = 500 + random_below(1500);
        stall = 100 + random_below(300);
        stream = STREAM_CASES;
        wait_cycles(gap);
        if (background_on) begin
          cpl_hold_low = 1'b1;
          wait_cycles(stall);
          cpl_hold_low = 1'b0;
        end
      end
    endtask

    task run_random(int operations);
      start_case("random");
      junk_when_idle = 1'b1;
      hdr_idle_percent = 20;
      host_idle_percent = 25;
      cpl_stall_percent = 30;
      random_budget = operations;
      background_on = 1'b1;
      fork
        background_apb();
        completion_bursts();
      join_none
      traffic = TRAFFIC_RANDOM;
      while (random_budget > 0) begin
        wait_cycles(100);
        if (model.history.size() > 2000) begin
          model.history.delete();
        end
      end
      traffic = TRAFFIC_NONE;
      background_on = 1'b0;
      wait_idle();
      while (apb_busy) begin
        @(posedge sense.apb_clk);
      end
      drain_lists();
    endtask

    // lane 0 at full rate with long lists, so that walks meet unlinks, merges and tail appends
    task run_lane_hazards(int operations);
      start_case("lane 0 hazards");
      junk_when_idle = 1'b1;
      hdr_idle_percent = 0;
      host_idle_percent = 0;
      cpl_stall_percent = 3;
      random_focus = 85;
      random_soft_limit = 120;
      random_posted_cap = 180;
      random_budget = operations;
      traffic = TRAFFIC_RANDOM;
      while (random_budget > 0) begin
        wait_cycles(100);
        if (model.history.size() > 2000) begin
          model.history.delete();
        end
      end
      traffic = TRAFFIC_NONE;
      wait_idle();
      note($sformatf("lane 0 lists at the end: %0d posted, %0d unexpected", model.posted_count(0), model.unexpected_count(0)));
      drain_lists();
      random_focus = 0;
      random_soft_limit = RANDOM_LIST_SOFT_LIMIT;
      random_posted_cap = 150;
    endtask

    // engine statistics, from the internal signals that a probe build of the top drives

    bit     probe_on;
    longint probe_cycles;
    longint probe_header_offered;
    longint probe_header_stalled;
    longint probe_dispatch_full;
    longint probe_head_waiting;
    longint probe_head_spine;
    longint probe_head_host;
    longint probe_head_same_lane;
    longint probe_host_waiting;
    longint probe_lane_busy[LANES];
    longint probe_lane_not_ready[LANES];
    longint probe_lane_holds_header[LANES];
    longint probe_lane_slots[LANES];
    longint probe_lane_slots_high[LANES];
    longint probe_lane_contexts_full[LANES];
    longint probe_lane_start_wait[LANES];
    longint probe_lane_compares[LANES];
    longint probe_lane_walks[LANES];
    longint probe_lane_commits[LANES];
    longint probe_lane_starts[LANES];
    longint probe_lane_restarts[LANES];
    longint probe_lane_moves[LANES];
    longint probe_lane_unlinks[LANES];
    int     probe_walk_length[LANES][2];
    longint probe_walk_lengths[9];
    longint probe_lane_head_state[LANES][5];
    longint probe_lane_match_stall[LANES];
    longint probe_lane_claim_stall[LANES];
    longint probe_lane_held_full[LANES];
    longint probe_list_macro[16];
    longint probe_descriptor_macro[4];
    longint probe_claims_macro;
    longint probe_claims_read;
    longint probe_claims_write;

    // header walks of the throughput runs: repeated walks and walks over three buckets, by cause
    longint probe_header_walks;
    longint probe_repeats[REPEAT_CAUSES];
    longint probe_long_repeats[REPEAT_CAUSES];
    longint probe_long_uncommitted;
    longint probe_long_other;
    longint probe_long_empty;
    longint probe_long_past[5];
    bit     probe_seen;
    bit [7:0]  probe_prior_valid[LANES];
    bit [23:0] probe_prior_states[LANES];
    bit [1:0]  probe_prior_redo[LANES];
    bit [2:0]  probe_prior_plan[LANES];
    bit        probe_prior_claim_consume[LANES];
    bit        probe_first_walk[LANES][8];
    int        probe_view_bucket[LANES][2];
    int        probe_walk_empty[LANES][2];
    int        probe_last_repeat[LANES][8];

    function void probe_clear();
      probe_cycles = 0;
      probe_header_offered = 0;
      probe_header_stalled = 0;
      probe_dispatch_full = 0;
      probe_head_waiting = 0;
      probe_head_spine = 0;
      probe_head_host = 0;
      probe_head_same_lane = 0;
      probe_host_waiting = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        probe_lane_busy[lane] = 0;
        probe_lane_not_ready[lane] = 0;
        probe_lane_holds_header[lane] = 0;
        probe_lane_slots[lane] = 0;
        probe_lane_slots_high[lane] = 0;
        probe_lane_contexts_full[lane] = 0;
        probe_lane_start_wait[lane] = 0;
        probe_lane_compares[lane] = 0;
        probe_lane_walks[lane] = 0;
        probe_lane_commits[lane] = 0;
        probe_lane_starts[lane] = 0;
        probe_lane_restarts[lane] = 0;
        probe_lane_moves[lane] = 0;
        probe_lane_unlinks[lane] = 0;
        probe_walk_length[lane][0] = 0;
        probe_walk_length[lane][1] = 0;
        probe_lane_match_stall[lane] = 0;
        probe_lane_claim_stall[lane] = 0;
        probe_lane_held_full[lane] = 0;
        for (int state = 0; state < 5; state++) begin
          probe_lane_head_state[lane][state] = 0;
        end
      end
      foreach (probe_list_macro[i]) begin
        probe_list_macro[i] = 0;
      end
      foreach (probe_descriptor_macro[i]) begin
        probe_descriptor_macro[i] = 0;
      end
      foreach (probe_walk_lengths[i]) begin
        probe_walk_lengths[i] = 0;
      end
      probe_claims_macro = 0;
      probe_claims_read = 0;
      probe_claims_write = 0;
      probe_header_walks = 0;
      probe_long_uncommitted = 0;
      probe_long_other = 0;
      probe_long_empty = 0;
      probe_seen = 1'b0;
      foreach (probe_long_past[i]) begin
        probe_long_past[i] = 0;
      end
      for (int cause = 0; cause < REPEAT_CAUSES; cause++) begin
        probe_repeats[cause] = 0;
        probe_long_repeats[cause] = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < 8; slot++) begin
          probe_first_walk[lane][slot] = 1'b1;
          probe_last_repeat[lane][slot] = REPEAT_UNKNOWN;
        end
      end
    endfunction

    // sampled at the falling edge, where the state, the inputs and the strobes of one cycle have settled
    function void probe_sample();
      int lane;
      probe_cycles++;
      probe_header_offered += hdr_valid_value;
      probe_header_stalled += hdr_valid_value && sense.hdr_ready !== 1'b1;
      probe_dispatch_full += sense.dispatch_count == 2'd2;
      if (sense.head_header_valid && !sense.header_issue) begin
        lane = sense.head_header_lane;
        probe_head_waiting++;
        probe_head_spine += !sense.spine_free[lane];
        probe_head_host += sense.head_host_valid && !sense.host_done;
        probe_head_same_lane += sense.host_load[lane];
      end
      probe_host_waiting += sense.head_host_valid && !sense.host_done;
      for (lane = 0; lane < LANES; lane++) begin
        probe_lane_busy[lane] += !sense.spine_free[lane];
        probe_lane_not_ready[lane] += !sense.lane_ready[lane];
        probe_lane_holds_header[lane] += sense.spine_header[lane] && !sense.lane_ready[lane];
        probe_lane_slots[lane] += sense.lane_slots[lane];
        probe_lane_slots_high[lane] += sense.lane_slots[lane] >= 4'd6;
        probe_lane_contexts_full[lane] += sense.lane_contexts[lane] == 2'b11;
        probe_lane_start_wait[lane] += sense.lane_start_wait[lane];
        probe_lane_compares[lane] += sense.lane_compare[lane];
        probe_lane_walks[lane] += sense.lane_walk_end[lane];
        probe_lane_commits[lane] += sense.lane_commit_fire[lane];
        probe_lane_starts[lane] += sense.lane_start[lane];
        probe_lane_restarts[lane] += sense.lane_start[lane] && !sense.lane_start_from_head[lane];
        probe_lane_moves[lane] += sense.lane_move[lane];
        probe_lane_unlinks[lane] += sense.lane_unlink[lane];

        // buckets read by each posted-list walk, from its start or restart to its end
        if (sense.lane_compare[lane]) begin
          probe_walk_length[lane][sense.lane_compare_context[lane]]++;
          if (probe_walk_length[lane][sense.lane_compare_context[lane]] == 1) begin
            probe_view_bucket[lane][sense.lane_compare_context[lane]] = probe_view_bucket_now(lane);
            probe_walk_empty[lane][sense.lane_compare_context[lane]] = 0;
          end
          probe_walk_empty[lane][sense.lane_compare_context[lane]] += sense.lane_walk_empty[lane];
          if (sense.lane_walk_end[lane]) begin
            probe_walk_ended(lane, probe_walk_length[lane][sense.lane_compare_context[lane]],
                             probe_view_bucket[lane][sense.lane_compare_context[lane]],
                             probe_walk_empty[lane][sense.lane_compare_context[lane]]);
            probe_walk_lengths[probe_walk_length[lane][sense.lane_compare_context[lane]] < 8 ?
                               probe_walk_length[lane][sense.lane_compare_context[lane]] : 8]++;
            probe_walk_length[lane][sense.lane_compare_context[lane]] = 0;
          end
        end
        if (sense.lane_slots[lane] != 4'd0 && !sense.lane_commit_fire[lane] && sense.lane_head_state[lane] < 3'd5) begin
          probe_lane_head_state[lane][sense.lane_head_state[lane]]++;
        end
        probe_lane_match_stall[lane] += sense.match_valid[lane] && !sense.match_ready[lane];
        probe_lane_claim_stall[lane] += sense.claim_up_valid[lane] && !sense.claim_up_ready[lane];
        probe_lane_held_full[lane] += !sense.lane_held_room[lane];
      end
      foreach (probe_list_macro[i]) begin
        probe_list_macro[i] += sense.list_macro_enable[i] === 1'b1;
      end
      foreach (probe_descriptor_macro[i]) begin
        probe_descriptor_macro[i] += sense.descriptor_enable[i] === 1'b1;
      end
      probe_claims_macro += sense.claims_read === 1'b1 || sense.claims_write === 1'b1;
      probe_claims_read += sense.claims_read === 1'b1;
      probe_claims_write += sense.claims_write === 1'b1;
      probe_repeated();
    endfunction

    // a header slot back in the queued state is walked again; the cause is read from the previous cycle
    function void probe_repeated();
      bit [2:0] state_was;
      bit [2:0] state_now;
      int cause;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < 8; slot++) begin
          state_was = probe_prior_states[lane][3*slot +: 3];
          state_now = sense.lane_slot_states[lane][3*slot +: 3];
          if (probe_seen && probe_prior_valid[lane][slot] && sense.lane_slot_valid[lane][slot]
              && sense.lane_slot_kinds[lane][2*slot +: 2] == 2'd0 && state_now == 3'd0 && state_was != 3'd0) begin
            if (state_was == 3'd1) begin
              cause = REPEAT_ENDED_LATE;
            end else if (state_was == 3'd3) begin
              cause = REPEAT_CLAIM;
            end else if (probe_prior_redo[lane] && probe_prior_plan[lane] == slot) begin
              cause = REPEAT_APPENDED;
            end else if (probe_prior_claim_consume[lane]) begin
              cause = REPEAT_COPY_GONE;
            end else begin
              cause = REPEAT_TAKEN;
            end
            probe_repeats[cause]++;
            probe_last_repeat[lane][slot] = cause;
          end
        end
        probe_prior_valid[lane] = sense.lane_slot_valid[lane];
        probe_prior_states[lane] = sense.lane_slot_states[lane];
        probe_prior_redo[lane] = sense.lane_redo[lane];
        probe_prior_plan[lane] = sense.lane_plan_slot[lane];
        probe_prior_claim_consume[lane] = sense.lane_claim_consume[lane];
      end
      probe_seen = 1'b1;
    endfunction

    // bucket of the receive of the header now comparing, in the lists as the lane holds them, 0 for none
    function int probe_view_bucket_now(int lane);
      int payload;
      longint order;
      bit [127:0] word;
      payload = sense.lane_walk_payload[lane];
      if (throughput_view == null || !throughput_waiting.exists(payload)) begin
        return 0;
      end
      word = throughput_waiting[payload];
      order = throughput_view.receive_for(word[HDR_COMM_LSB +: 16], word[HDR_SOURCE_LSB +: 20], word[HDR_TAG_LSB +: 32]);
      return order < 0 ? 0 : throughput_view.bucket_of(lane, order);
    endfunction

    // a header walk over three buckets: a repeated walk, or a first walk behind receives that the model
    // gave to headers the lane had not yet committed when the walk began, or neither
    function void probe_walk_ended(int lane, int length, int bucket, int empty);
      int slot;
      if (sense.lane_walk_kind[lane] != 2'd0 || throughput_view == null) begin
        return;
      end
      probe_header_walks++;
      if (length <= THROUGHPUT_BUCKETS) begin
        return;
      end
      slot = sense.lane_walk_slot[lane];
      if (!probe_first_walk[lane][slot]) begin
        probe_long_repeats[probe_last_repeat[lane][slot]]++;
        return;
      end
      probe_long_past[length - bucket < 4 ? (length - bucket < 0 ? 0 : length - bucket) : 4]++;
      if (length <= bucket) begin
        probe_long_uncommitted++;
      end else if (length <= bucket + empty) begin
        probe_long_empty++;
      end else begin
        probe_long_other++;
      end
    endfunction

    // through the whole throughput run: walk starts, and header commits into the view of the lists
    function void probe_follow();
      int payload;
      for (int lane = 0; lane < LANES; lane++) begin
        if (sense.lane_start[lane]) begin
          probe_first_walk[lane][sense.lane_start_slot[lane]] = sense.lane_start_from_head[lane];
        end
        payload = sense.lane_commit_payload[lane];
        if (sense.lane_commit_header[lane] && throughput_waiting.exists(payload)) begin
          throughput_view.header(throughput_waiting[payload]);
          throughput_waiting.delete(payload);
        end
      end
    endfunction

    task probe_watch();
      forever begin
        @(negedge sense.clk);
        if (probe_on && sense.probes === 1'b1) begin
          probe_sample();
        end
        if (measuring && throughput_view != null && sense.probes === 1'b1) begin
          probe_follow();
        end
      end
    endtask

    function real per_cycle(longint count);
      return probe_cycles == 0 ? 0.0 : real'(count) / real'(probe_cycles);
    endfunction

    function void report_probes(string run);
      string states[5] = '{"queued", "walking", "done", "claim", "won"};
      string repeat_names[REPEAT_CAUSES] = '{"candidate taken by an older commit", "list appended since the last read",
                                             "claim decided for another", "candidate gone at the walk's end",
                                             "copy removed by a decision", "cause not seen"};
      string line;
      real share;
      real lowest;
      real sum;
      if (sense.probes !== 1'b1) begin
        note("engine statistics not built (TME_BENCH_PROBES)");
        return;
      end
      if (probe_cycles == 0) begin
        fail($sformatf("%s: no cycle in the statistics window", run));
        return;
      end
      if (run != "virus") begin
        $display("FIGURE %s_window_cycles %0d", run, probe_cycles);
        $display("FIGURE %s_header_stall_share %0.3f", run, per_cycle(probe_header_stalled));
        $display("FIGURE %s_dispatch_full_share %0.3f", run, per_cycle(probe_dispatch_full));
        $display("FIGURE %s_dispatch_header_wait_share %0.3f", run, per_cycle(probe_head_waiting));
        $display("FIGURE %s_dispatch_wait_spine_share %0.3f", run, per_cycle(probe_head_spine));
        $display("FIGURE %s_dispatch_wait_host_share %0.3f", run, per_cycle(probe_head_host));
        $display("FIGURE %s_dispatch_wait_same_lane_share %0.3f", run, per_cycle(probe_head_same_lane));
        for (int lane = 0; lane < LANES; lane++) begin
          note($sformatf("lane %0d: spine busy %0d, lane not ready %0d, header held at lane %0d, commit queue mean %0.2f, six or more %0d, both contexts busy %0d, walk start waiting %0d",
                         lane, probe_lane_busy[lane], probe_lane_not_ready[lane], probe_lane_holds_header[lane],
                         per_cycle(probe_lane_slots[lane]), probe_lane_slots_high[lane], probe_lane_contexts_full[lane],
                         probe_lane_start_wait[lane]));
          line = "";
          for (int state = 0; state < 5; state++) begin
            line = {line, $sformatf(" %s %0d", states[state], probe_lane_head_state[lane][state])};
          end
          note($sformatf("lane %0d: %0d commits, %0d posted-list compares in %0d walks, commit head waiting:%s; match queue stalled %0d, claim channel stalled %0d, held places full %0d",
                         lane, probe_lane_commits[lane], probe_lane_compares[lane], probe_lane_walks[lane], line,
                         probe_lane_match_stall[lane], probe_lane_claim_stall[lane], probe_lane_held_full[lane]));
        end
        sum = 0.0;
        for (int lane = 0; lane < LANES; lane++) begin
          sum += per_cycle(probe_lane_not_ready[lane]);
        end
        $display("FIGURE %s_lane_not_ready_share %0.3f", run, sum / LANES);
        sum = 0.0;
        for (int lane = 0; lane < LANES; lane++) begin
          sum += per_cycle(probe_lane_contexts_full[lane]);
        end
        $display("FIGURE %s_lane_contexts_full_share %0.3f", run, sum / LANES);
        sum = 0.0;
        for (int lane = 0; lane < LANES; lane++) begin
          sum += probe_lane_walks[lane] == 0 ? 0.0 : real'(probe_lane_compares[lane]) / real'(probe_lane_walks[lane]);
        end
        $display("FIGURE %s_posted_compares_per_walk %0.3f", run, sum / LANES);
        line = "";
        for (int length = 1; length < 9; length++) begin
          line = {line, $sformatf(" %0d%s %0d", length, length == 8 ? "+" : ":", probe_walk_lengths[length])};
        end
        note($sformatf("posted-list walks by buckets read:%s", line));
        for (int lane = 0; lane < LANES; lane++) begin
          note($sformatf("lane %0d: %0d posted-list walk starts, %0d of them restarts, %0d entry moves, %0d bucket unlinks",
                         lane, probe_lane_starts[lane], probe_lane_restarts[lane], probe_lane_moves[lane], probe_lane_unlinks[lane]));
        end
        sum = 0.0;
        line = "";
        for (int cause = 0; cause < REPEAT_CAUSES; cause++) begin
          sum += probe_repeats[cause];
          line = {line, $sformatf("; %s %0d", repeat_names[cause], probe_repeats[cause])};
        end
        $display("FIGURE %s_header_walks %0d", run, probe_header_walks);
        $display("FIGURE %s_walks_repeated %0d", run, longint'(sum));
        note($sformatf("header walks repeated: %0d%s", longint'(sum), line));
        sum = probe_long_uncommitted + probe_long_empty + probe_long_other;
        line = "";
        for (int cause = 0; cause < REPEAT_CAUSES; cause++) begin
          sum += probe_long_repeats[cause];
          line = {line, $sformatf("; repeated after %s %0d", repeat_names[cause], probe_long_repeats[cause])};
        end
        $display("FIGURE %s_walks_over_three_buckets %0d", run, longint'(sum));
        note($sformatf("header walks over three buckets: %0d; first walks behind receives of headers not yet committed %0d; and buckets read without a live entry %0d; first walks past both %0d%s",
                       longint'(sum), probe_long_uncommitted, probe_long_empty, probe_long_other, line));
        note($sformatf("first walks over three buckets by buckets read beyond the receive's bucket in the lane's lists at the walk's first read: none %0d, one %0d, two %0d, three %0d, more %0d",
                       probe_long_past[0], probe_long_past[1], probe_long_past[2], probe_long_past[3], probe_long_past[4]));
      end else begin
        sum = 0.0;
        lowest = 1.0;
        foreach (probe_list_macro[i]) begin
          share = per_cycle(probe_list_macro[i]);
          sum += share;
          if (share < lowest) begin
            lowest = share;
          end
          note($sformatf("lane %0d %s: accessed in %0.3f of the cycles", i / 4,
                         (i % 4 == 0) ? "posted lo" : (i % 4 == 1) ? "posted hi" : (i % 4 == 2) ? "unexpected lo" : "unexpected hi", share));
        end
        $display("FIGURE %s_window_cycles %0d", run, probe_cycles);
        $display("FIGURE %s_list_macro_share_mean %0.3f", run, sum / 16.0);
        $display("FIGURE %s_list_macro_share_min %0.3f", run, lowest);
        sum = 0.0;
        lowest = 1.0;
        foreach (probe_descriptor_macro[i]) begin
          share = per_cycle(probe_descriptor_macro[i]);
          sum += share;
          if (share < lowest) begin
            lowest = share;
          end
          $display("FIGURE %s_descriptor_macro%0d_share %0.3f", run, i, share);
        end
        $display("FIGURE %s_descriptor_macro_share_mean %0.3f", run, sum / 4.0);
        $display("FIGURE %s_descriptor_macro_share_min %0.3f", run, lowest);
        $display("FIGURE %s_claims_regfile_share %0.3f", run, per_cycle(probe_claims_macro));
        note($sformatf("claims register file: read in %0d, written in %0d of %0d cycles", probe_claims_read, probe_claims_write, probe_cycles));
      end
    endfunction

    // throughput workloads; the held ones keep every match within the first three buckets of the model

    typedef struct {
      int        lane;
      bit [19:0] source;
      bit [31:0] tag;
    } throughput_run_t;

    int              throughput_workload;
    string           throughput_name;
    bit              throughput_held;
    int              throughput_headers;
    int              throughput_first;
    int              throughput_last;
    int              throughput_entries_low;
    int              throughput_entries_high;
    int              throughput_buckets_low;
    int              throughput_buckets_high;
    int              throughput_headers_sent;
    int              throughput_posts_sent;
    int              throughput_specific_posts;
    int              throughput_any_missed;
    int              throughput_any_place;
    int              throughput_any_ahead;
    int              throughput_any_early;
    bit              throughput_group_any;
    int              throughput_lane_offered[LANES];
    int              throughput_lane_posted[LANES];
    int              throughput_lane_accepted[LANES];
    int              throughput_bucket_picks[THROUGHPUT_BUCKETS + 1];
    int              throughput_bucket_accepted[THROUGHPUT_DEPTHS];
    int              throughput_any_accepted;
    int              throughput_outside;
    int              throughput_entries_min;
    int              throughput_entries_max;
    int              throughput_buckets_min;
    int              throughput_buckets_max;
    bit [31:0]       throughput_tag;
    longint          throughput_choices[$];
    int              throughput_lanes[$];
    throughput_run_t throughput_runs[$];
    bit [127:0]      throughput_block[$];
    int              throughput_burst[$];
    bit [31:0]       throughput_burst_tag;
    longint          throughput_accepted_at[$];
    longint          throughput_completed_at[$];

    // the posted lists as the lanes hold them, with each header's receive taken when the lane commits the
    // header, for the statistics build
    tme_ref_model    throughput_view;
    bit [127:0]      throughput_waiting[int];

    // the limit workload over the first twelve live entries
    int              twelve_lane_order[LANES];
    int              twelve_bucket_matches[LANES][THROUGHPUT_BUCKETS];
    int              twelve_deepest;
    bit              front_any[$];
    int              front_at[$];

    function void throughput_clear();
      throughput_workload = WORKLOAD_MIX;
      throughput_name = "mix";
      throughput_held = 1'b1;
      throughput_headers = 0;
      throughput_first = 0;
      throughput_last = 0;
      throughput_entries_low = 0;
      throughput_entries_high = LIST_ENTRIES;
      throughput_buckets_low = 0;
      throughput_buckets_high = LIST_ENTRIES / BUCKET_ENTRIES;
      throughput_headers_sent = 0;
      throughput_posts_sent = 0;
      throughput_specific_posts = 0;
      throughput_any_missed = 0;
      throughput_any_place = 0;
      throughput_any_ahead = 0;
      throughput_any_early = 0;
      throughput_group_any = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        throughput_lane_offered[lane] = 0;
        throughput_lane_posted[lane] = 0;
        throughput_lane_accepted[lane] = 0;
        twelve_lane_order[lane] = lane;
        for (int bucket = 0; bucket < THROUGHPUT_BUCKETS; bucket++) begin
          twelve_bucket_matches[lane][bucket] = 0;
        end
      end
      foreach (throughput_bucket_picks[i]) begin
        throughput_bucket_picks[i] = 0;
      end
      foreach (throughput_bucket_accepted[i]) begin
        throughput_bucket_accepted[i] = 0;
      end
      throughput_any_accepted = 0;
      throughput_outside = 0;
      throughput_entries_min = LIST_ENTRIES;
      throughput_entries_max = 0;
      throughput_buckets_min = LIST_ENTRIES;
      throughput_buckets_max = 0;
      throughput_tag = '0;
      throughput_burst_tag = '0;
      twelve_deepest = 0;
      throughput_view = null;
    endfunction

    // acceptance of a header while a throughput run measures, after the model has taken it
    function void throughput_accepted();
      int index;
      int bucket;
      int entries;
      int buckets;
      index = throughput_accepted_at.size();
      throughput_accepted_at.push_back(cycle);
      if (index == throughput_first) begin
        probe_on = 1'b1;
      end
      if (index == throughput_last) begin
        probe_on = 1'b0;
      end
      bucket = model.match_bucket;
      throughput_lane_accepted[model.match_lane]++;
      throughput_bucket_accepted[bucket < THROUGHPUT_DEPTHS ? bucket : THROUGHPUT_DEPTHS - 1]++;
      throughput_any_accepted += model.match_any;
      if (bucket < 1 || bucket > THROUGHPUT_BUCKETS) begin
        throughput_outside++;
        if (throughput_held) begin
          fail($sformatf("%s: header %0d of lane %0d matched in bucket %0d of the model", throughput_name, index,
                         model.match_lane, bucket));
        end
      end
      if (index >= throughput_first && index <= throughput_last) begin
        for (int lane = 0; lane < LANES; lane++) begin
          entries = model.posted_count(lane);
          buckets = model.bucket_count(lane);
          throughput_entries_min = entries < throughput_entries_min ? entries : throughput_entries_min;
          throughput_entries_max = entries > throughput_entries_max ? entries : throughput_entries_max;
          throughput_buckets_min = buckets < throughput_buckets_min ? buckets : throughput_buckets_min;
          throughput_buckets_max = buckets > throughput_buckets_max ? buckets : throughput_buckets_max;
        end
      end
      model.check_buckets();
    endfunction

    // receives of one bucket (from 1) of a lane that a header would take now, into throughput_choices
    function int throughput_fitting(int lane, int bucket, bit any);
      receive_t entry;
      longint order;
      bit [19:0] source;
      throughput_choices.delete();
      if (bucket < 1 || bucket > model.bucket_count(lane)) begin
        return 0;
      end
      for (int slot = 0; slot < BUCKET_ENTRIES; slot++) begin
        order = model.buckets[lane][bucket - 1].entry[slot];
        if (order >= 0 && model.receive_at(lane, order, entry) && entry.any == any && entry.comm == THROUGHPUT_COMM) begin
          source = any ? source_in_lane(lane, 0) : entry.source;
          if (model.receive_for(entry.comm, source, entry.tag) == order) begin
            throughput_choices.push_back(order);
          end
        end
      end
      return throughput_choices.size();
    endfunction

    // a lane at random from throughput_lanes, leaving out lanes that are too far ahead of the others
    function int throughput_draw_lane();
      int fewest;
      int allowed[$];
      int pick;
      fewest = throughput_lane_offered[0];
      for (int lane = 1; lane < LANES; lane++) begin
        fewest = throughput_lane_offered[lane] < fewest ? throughput_lane_offered[lane] : fewest;
      end
      foreach (throughput_lanes[i]) begin
        if (throughput_lane_offered[throughput_lanes[i]] - fewest < THROUGHPUT_LANE_LEAD) begin
          allowed.push_back(throughput_lanes[i]);
        end
      end
      if (allowed.size() == 0) begin
        allowed = throughput_lanes;
      end
      pick = random_below(allowed.size());
      return allowed[pick];
    endfunction

    // lane and receive of the next header within the first three buckets, or in only_bucket alone; the
    // bucket furthest behind its share goes first
    function bit throughput_pick(bit any, int only_bucket, output int lane, output longint order);
      int best;
      int pick;
      throughput_lanes.delete();
      for (int candidate = 0; candidate < LANES; candidate++) begin
        for (int bucket = 1; bucket <= THROUGHPUT_BUCKETS; bucket++) begin
          if ((only_bucket == 0 || bucket == only_bucket) && throughput_fitting(candidate, bucket, any) > 0) begin
            throughput_lanes.push_back(candidate);
            break;
          end
        end
      end
      lane = 0;
      order = -1;
      if (throughput_lanes.size() == 0) begin
        return 1'b0;
      end
      lane = throughput_draw_lane();
      best = 0;
      for (int bucket = 1; bucket <= THROUGHPUT_BUCKETS; bucket++) begin
        if ((only_bucket == 0 || bucket == only_bucket) && throughput_fitting(lane, bucket, any) > 0
            && (best == 0 || throughput_bucket_picks[bucket] < throughput_bucket_picks[best])) begin
          best = bucket;
        end
      end
      void'(throughput_fitting(lane, best, any));
      pick = random_below(throughput_choices.size());
      order = throughput_choices[pick];
      throughput_bucket_picks[best]++;
      return 1'b1;
    endfunction

    function bit [127:0] throughput_word(int lane, longint order);
      receive_t entry;
      bit [19:0] source;
      int pick;
      void'(model.receive_at(lane, order, entry));
      source = entry.source;
      if (entry.any) begin
        pick = random_below(8);
        source = source_in_lane(lane, pick);
      end
      return header_word(entry.comm, source, entry.tag);
    endfunction

    // one header in eight takes a copy, at a place in its group drawn when the group starts, or in an
    // earlier group when the front buckets hold nothing else
    function bit throughput_any_due();
      if (throughput_headers_sent % 8 == 0) begin
        throughput_group_any = throughput_any_ahead > 0;
        throughput_any_ahead -= throughput_any_ahead > 0;
        throughput_any_place = random_below(8);
      end
      return !throughput_group_any && throughput_headers_sent % 8 >= throughput_any_place;
    endfunction

    // same key: a run is the block of receives of one key, and headers take them in turn
    function bit throughput_start_run();
      receive_t entry;
      throughput_run_t run;
      throughput_lanes.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        if (throughput_fresh_block(lane, entry)) begin
          throughput_lanes.push_back(lane);
        end
      end
      if (throughput_lanes.size() == 0) begin
        return 1'b0;
      end
      run.lane = throughput_draw_lane();
      void'(throughput_fresh_block(run.lane, entry));
      run.source = entry.source;
      run.tag = entry.tag;
      throughput_runs.push_back(run);
      return 1'b1;
    endfunction

    // the oldest receive within the first three buckets that heads a block not yet taken by a run
    function bit throughput_fresh_block(int lane, output receive_t found);
      receive_t entry;
      longint order;
      bit active;
      for (int bucket = 1; bucket <= THROUGHPUT_BUCKETS && bucket <= model.bucket_count(lane); bucket++) begin
        for (int slot = 0; slot < BUCKET_ENTRIES; slot++) begin
          order = model.buckets[lane][bucket - 1].entry[slot];
          if (order >= 0 && model.receive_at(lane, order, entry) && !entry.any && entry.comm == THROUGHPUT_COMM
              && model.receive_for(entry.comm, entry.source, entry.tag) == order) begin
            active = 1'b0;
            foreach (throughput_runs[i]) begin
              if (throughput_runs[i].source == entry.source && throughput_runs[i].tag == entry.tag) begin
                active = 1'b1;
              end
            end
            if (!active) begin
              found = entry;
              return 1'b1;
            end
          end
        end
      end
      return 1'b0;
    endfunction

    function bit throughput_same_key(output bit [127:0] word);
      longint order;
      int feasible[$];
      int pick;
      int run;
      int bucket;
      for (int i = throughput_runs.size() - 1; i >= 0; i--) begin
        if (model.receive_for(THROUGHPUT_COMM, throughput_runs[i].source, throughput_runs[i].tag) < 0) begin
          throughput_runs.delete(i);
        end
      end
      while (throughput_runs.size() < THROUGHPUT_RUNS_IN_FLIGHT && throughput_start_run()) begin
      end
      for (int attempt = 0; attempt < 2; attempt++) begin
        feasible.delete();
        foreach (throughput_runs[i]) begin
          order = model.receive_for(THROUGHPUT_COMM, throughput_runs[i].source, throughput_runs[i].tag);
          bucket = model.bucket_of(throughput_runs[i].lane, order);
          if (bucket >= 1 && bucket <= THROUGHPUT_BUCKETS) begin
            feasible.push_back(i);
          end
        end
        if (feasible.size() > 0 || !throughput_start_run()) begin
          break;
        end
      end
      if (feasible.size() == 0) begin
        return 1'b0;
      end
      pick = random_below(feasible.size());
      run = feasible[pick];
      throughput_lane_offered[throughput_runs[run].lane]++;
      word = header_word(THROUGHPUT_COMM, throughput_runs[run].source, throughput_runs[run].tag);
      return 1'b1;
    endfunction

    // same tag: three copies of one tag, taken by three headers of three lanes one after the other
    function bit throughput_same_tag_burst(output bit [127:0] word);
      int lane;
      int pick;
      if (throughput_burst.size() == 0) begin
        throughput_burst_tag = '0;
        foreach (model.any_posted[i]) begin
          if (model.any_posted[i].comm == THROUGHPUT_COMM && i + 2 < model.any_posted.size()
              && model.any_posted[i + 2].tag == model.any_posted[i].tag) begin
            throughput_burst_tag = model.any_posted[i].tag;
            break;
          end
        end
        if (throughput_burst_tag == '0) begin
          return 1'b0;
        end
        throughput_lanes.delete();
        for (int i = 0; i < LANES; i++) begin
          throughput_lanes.push_back(i);
        end
        for (int i = 0; i < 3; i++) begin
          lane = throughput_draw_lane();
          throughput_burst.push_back(lane);
          foreach (throughput_lanes[k]) begin
            if (throughput_lanes[k] == lane) begin
              throughput_lanes.delete(k);
              break;
            end
          end
        end
      end
      lane = throughput_burst.pop_front();
      pick = random_below(8);
      throughput_lane_offered[lane]++;
      word = header_word(THROUGHPUT_COMM, source_in_lane(lane, pick), throughput_burst_tag);
      return 1'b1;
    endfunction

    // the first entries of a lane's posted list in list order, with their places in the model's queues
    function void throughput_front(int lane);
      int specific;
      int any;
      front_any.delete();
      front_at.delete();
      specific = 0;
      any = 0;
      while (front_any.size() < TWELVE_FRONT
             && (specific < model.posted[lane].size() || any < model.any_posted.size())) begin
        if (any < model.any_posted.size()
            && (specific >= model.posted[lane].size() || model.any_posted[any].order < model.posted[lane][specific].order)) begin
          front_any.push_back(1'b1);
          front_at.push_back(any);
          any++;
        end else begin
          front_any.push_back(1'b0);
          front_at.push_back(specific);
          specific++;
        end
      end
    endfunction

    function int throughput_bucket_with(int lane, bit any);
      int best;
      bit found;
      best = -1;
      for (int bucket = 0; bucket < THROUGHPUT_BUCKETS; bucket++) begin
        found = 1'b0;
        for (int i = bucket * BUCKET_ENTRIES; i < (bucket + 1) * BUCKET_ENTRIES && i < front_any.size(); i++) begin
          if (front_any[i] == any) begin
            found = 1'b1;
          end
        end
        if (found && (best < 0 || twelve_bucket_matches[lane][bucket] < twelve_bucket_matches[lane][best])) begin
          best = bucket;
        end
      end
      return best;
    endfunction

    // the workload of throughput-t1: lanes in a fresh random order every four headers, the first header of
    // every eight whose lane has a copy among its first twelve live entries takes it, and each header goes
    // to the group of four live entries of its lane that is furthest behind its third
    function bit twelve_header(output bit [127:0] word);
      int lane;
      int pick;
      int bucket;
      int position;
      bit any;
      int candidates[$];
      if (throughput_headers_sent % 4 == 0) begin
        for (int i = 0; i < 4; i++) begin
          twelve_lane_order[i] = i;
        end
        for (int i = 3; i > 0; i--) begin
          pick = random_below(i + 1);
          lane = twelve_lane_order[i];
          twelve_lane_order[i] = twelve_lane_order[pick];
          twelve_lane_order[pick] = lane;
        end
      end
      if (throughput_headers_sent % 8 == 0) begin
        throughput_group_any = 1'b0;
      end
      lane = twelve_lane_order[throughput_headers_sent % 4];
      throughput_front(lane);

      any = 1'b0;
      bucket = -1;
      if (!throughput_group_any) begin
        bucket = throughput_bucket_with(lane, 1'b1);
        any = bucket >= 0;
        if (!any && throughput_headers_sent % 8 == 7) begin
          throughput_any_missed++;
        end
      end
      if (!any) begin
        bucket = throughput_bucket_with(lane, 1'b0);
      end
      if (bucket < 0) begin
        return 1'b0;
      end

      for (int i = bucket * BUCKET_ENTRIES; i < (bucket + 1) * BUCKET_ENTRIES && i < front_any.size(); i++) begin
        if (front_any[i] == any) begin
          candidates.push_back(i);
        end
      end
      pick = random_below(candidates.size());
      position = candidates[pick];
      if (any) begin
        pick = random_below(8);
        word = header_word(THROUGHPUT_COMM, source_in_lane(lane, pick), model.any_posted[front_at[position]].tag);
        throughput_group_any = 1'b1;
      end else begin
        word = header_word(THROUGHPUT_COMM, model.posted[lane][front_at[position]].source, model.posted[lane][front_at[position]].tag);
      end
      throughput_lane_offered[lane]++;
      twelve_bucket_matches[lane][bucket]++;
      if (position + 1 > twelve_deepest) begin
        twelve_deepest = position + 1;
      end
      return 1'b1;
    endfunction

    function void throughput_dump_front();
      receive_t entry;
      longint order;
      string line;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bucket = 1; bucket <= 4 && bucket <= model.bucket_count(lane); bucket++) begin
          line = "";
          for (int slot = 0; slot < BUCKET_ENTRIES; slot++) begin
            order = model.buckets[lane][bucket - 1].entry[slot];
            if (order < 0) begin
              line = {line, " hole"};
            end else begin
              void'(model.receive_at(lane, order, entry));
              line = {line, $sformatf(" %0d:%s%05h/%08h first %0d", order, entry.any ? "any " : "", entry.source, entry.tag,
                                      model.receive_for(entry.comm, entry.any ? source_in_lane(lane, 0) : entry.source, entry.tag) == order)};
            end
          end
          note($sformatf("lane %0d bucket %0d fill %0d:%s", lane, bucket, model.buckets[lane][bucket - 1].fill, line));
        end
      end
    endfunction

    function bit throughput_header(output bit [127:0] word);
      int lane;
      longint order;
      bit any_due;
      bit found;
      if (throughput_headers_sent >= throughput_headers) begin
        return 1'b0;
      end
      found = 1'b0;
      if (throughput_workload == WORKLOAD_TWELVE) begin
        found = twelve_header(word);
      end else if (throughput_workload == WORKLOAD_SAME_TAG_ANY) begin
        if (throughput_headers_sent % 16 == 0) begin
          throughput_any_place = random_below(14);
        end
        if (throughput_headers_sent % 16 >= throughput_any_place && throughput_headers_sent % 16 < throughput_any_place + 3) begin
          found = throughput_same_tag_burst(word);
          if (!found) begin
            throughput_any_missed++;
          end
        end
        if (!found && throughput_pick(1'b0, 0, lane, order)) begin
          throughput_lane_offered[lane]++;
          word = throughput_word(lane, order);
          found = 1'b1;
        end
      end else begin
        any_due = throughput_any_due();
        if (any_due && throughput_pick(1'b1, throughput_workload == WORKLOAD_BUCKET3 ? 3 : 0, lane, order)) begin
          throughput_group_any = 1'b1;
          throughput_lane_offered[lane]++;
          word = throughput_word(lane, order);
          found = 1'b1;
        end else if (any_due && throughput_headers_sent % 8 == 7) begin
          throughput_any_missed++;
        end
        if (!found && throughput_workload == WORKLOAD_SAME_KEY) begin
          found = throughput_same_key(word);
        end else if (!found && throughput_pick(1'b0, throughput_workload == WORKLOAD_BUCKET3 ? 3 : 0, lane, order)) begin
          throughput_lane_offered[lane]++;
          word = throughput_word(lane, order);
          found = 1'b1;
        end
        if (!found && throughput_any_ahead < THROUGHPUT_ANY_AHEAD
            && throughput_pick(1'b1, throughput_workload == WORKLOAD_BUCKET3 ? 3 : 0, lane, order)) begin
          throughput_any_ahead += throughput_group_any;
          throughput_group_any = 1'b1;
          throughput_any_early++;
          throughput_lane_offered[lane]++;
          word = throughput_word(lane, order);
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("%s: no lane holds a receive for header %0d within the first three buckets", throughput_name,
                       throughput_headers_sent));
        throughput_dump_front();
        throughput_headers_sent = throughput_headers;
        return 1'b0;
      end
      throughput_headers_sent++;
      return 1'b1;
    endfunction

    // posts: one in eight any-source, so that copies reach the head of a list in the proportion in which
    // headers take them (4 to 7 against a lane's receives), and the specific ones round the lanes with one
    // of four tags. High occupancy posts the specific ones to the shortest list.
    int throughput_any_posts;

    function bit throughput_any_post(int count);
      case (throughput_workload)
        WORKLOAD_TWELVE: return count % 7 == 6 && model.any_count() < THROUGHPUT_ANY_LIMIT;
        WORKLOAD_SAME_TAG_ANY: return count % 16 >= 13
                                      && (throughput_any_posts % 3 != 0 || model.any_count() <= THROUGHPUT_ANY_LIMIT - 3);
        default: return count % 8 == 7 && model.any_count() < THROUGHPUT_ANY_LIMIT;
      endcase
    endfunction

    function bit [127:0] throughput_post_word(bit any, int index);
      bit [127:0] word;
      int lane;
      int pick;
      int size;
      bit [31:0] tag;
      if (any) begin
        if (throughput_workload == WORKLOAD_SAME_TAG_ANY) begin
          tag = THROUGHPUT_TRIPLE_TAGS | 32'(throughput_any_posts / 3);
        end else if (throughput_workload == WORKLOAD_TWELVE) begin
          tag = THROUGHPUT_TAGS + throughput_tag;
          throughput_tag++;
        end else begin
          throughput_tag++;
          tag = THROUGHPUT_UNIQUE_TAGS | throughput_tag;
        end
        throughput_any_posts++;
        return post_any_word(THROUGHPUT_COMM, tag, index);
      end
      lane = throughput_specific_posts % LANES;
      if (throughput_workload == WORKLOAD_OCCUPANCY && measuring) begin
        for (int other = 0; other < LANES; other++) begin
          if (model.posted_count(other) < model.posted_count(lane)) begin
            lane = other;
          end
        end
      end else if (throughput_held && measuring
                   && (throughput_workload != WORKLOAD_SAME_KEY || throughput_block.size() == 0)) begin
        lane = throughput_post_lane();
      end
      pick = random_below(8);
      case (throughput_workload)
        WORKLOAD_SAME_KEY: begin
          if (throughput_block.size() == 0) begin
            size = 4 + random_below(5);
            throughput_tag++;
            for (int k = 0; k < size; k++) begin
              throughput_block.push_back(post_word(THROUGHPUT_COMM, source_in_lane(lane, pick), THROUGHPUT_UNIQUE_TAGS | throughput_tag, 0));
            end
            throughput_specific_posts++;
            throughput_lane_posted[lane] += size;
          end
          word = throughput_block.pop_front();
          word[HOST_INDEX_LSB +: 10] = 10'(index);
          return word;
        end
        WORKLOAD_TWELVE: begin
          tag = THROUGHPUT_TAGS + throughput_tag;
          throughput_tag++;
        end
        default: begin
          tag = THROUGHPUT_TAGS + 32'(random_below(THROUGHPUT_TAG_CHOICES));
        end
      endcase
      throughput_specific_posts++;
      throughput_lane_posted[lane]++;
      return post_word(THROUGHPUT_COMM, source_in_lane(lane, pick), tag, index);
    endfunction

    // the lane of a post with a source in a held run: drawn at random, passing over a lane that is six
    // posts or more ahead of the least used one, as the lanes of the headers are drawn
    function int throughput_post_lane();
      int fewest;
      int allowed[$];
      fewest = throughput_lane_posted[0];
      for (int lane = 1; lane < LANES; lane++) begin
        fewest = throughput_lane_posted[lane] < fewest ? throughput_lane_posted[lane] : fewest;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (throughput_lane_posted[lane] - fewest < THROUGHPUT_LANE_LEAD) begin
          allowed.push_back(lane);
        end
      end
      return allowed[random_below(allowed.size())];
    endfunction

    function bit throughput_host(output bit [127:0] word);
      int index;
      bit any;
      if (!measuring || 2 * throughput_posts_sent >= throughput_headers_sent) begin
        return 1'b0;
      end
      index = pool[throughput_posts_sent % pool.size()];
      any = throughput_any_post(throughput_posts_sent);
      word = throughput_post_word(any, index);
      throughput_posts_sent++;
      return 1'b1;
    endfunction

    // messages on a communicator of their own first, then the front buckets that bucket 3 leaves alone,
    // then receives with the copies spread evenly among them, then receives alone
    task throughput_prefill(int specific_per_lane, int copies, int pinned_per_lane, int unexpected_per_lane,
                            int back_per_lane);
      int units;
      int total;
      int placed;
      int posts;
      for (int k = 0; k < unexpected_per_lane; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          send_header(THROUGHPUT_UNEXPECTED_COMM, source_in_lane(lane, k % 8), THROUGHPUT_TAGS + 32'(k));
        end
      end
      posts = 0;
      for (int k = 0; k < pinned_per_lane; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          send_host(post_word(THROUGHPUT_PINNED_COMM, source_in_lane(lane, k % 8), THROUGHPUT_TAGS, pool[posts % pool.size()]));
          posts++;
        end
      end
      units = throughput_workload == WORKLOAD_SAME_TAG_ANY ? copies / 3 : copies;
      total = LANES * specific_per_lane + units;
      placed = 0;
      for (int k = 0; k < total; k++) begin
        if (placed < units && (2 * k + 1) * units >= (2 * placed + 1) * total) begin
          repeat (throughput_workload == WORKLOAD_SAME_TAG_ANY ? 3 : 1) begin
            send_host(throughput_post_word(1'b1, pool[posts % pool.size()]));
            posts++;
          end
          placed++;
        end else begin
          send_host(throughput_post_word(1'b0, pool[posts % pool.size()]));
          posts++;
        end
      end
      for (int k = 0; k < LANES * back_per_lane; k++) begin
        send_host(throughput_post_word(1'b0, pool[posts % pool.size()]));
        posts++;
      end
    endtask

    // cycles per header between the window's first and last header
    function real throughput_interval(longint at[$]);
      if (at.size() <= throughput_last) begin
        return -1.0;
      end
      return real'(at[throughput_last] - at[throughput_first]) / real'(throughput_last - throughput_first);
    endfunction

    function void throughput_share(string what, int count, int total, real expected);
      real share;
      share = total == 0 ? 0.0 : real'(count) / real'(total);
      $display("FIGURE %s_%s_share %0.3f", throughput_name, what, share);
      expect_model(share >= expected - THROUGHPUT_SHARE_TOLERANCE && share <= expected + THROUGHPUT_SHARE_TOLERANCE,
                   $sformatf("%s: %s share %0.3f against %0.3f", throughput_name, what, share, expected));
    endfunction

    task run_throughput(string test);
      real accepted_interval;
      real completed_interval;
      real interval;
      int specific_per_lane;
      int copies;
      int pinned;
      int messages;
      int deepest;
      int any_expected;
      int prefill_entries;
      int back;
      string figure;

      throughput_clear();
      throughput_any_posts = 0;
      throughput_runs.delete();
      throughput_block.delete();
      throughput_burst.delete();
      specific_per_lane = 105;
      copies = 60;
      back = 0;
      pinned = 0;
      messages = 0;
      throughput_headers = 768;
      figure = "header_interval_cycles";
      throughput_entries_low = 32;
      throughput_entries_high = 168;
      throughput_buckets_high = 48;
      case (test)
        "throughput_bucket3": begin
          throughput_workload = WORKLOAD_BUCKET3;
          throughput_name = "bucket3";
          pinned = 2 * BUCKET_ENTRIES;
          throughput_entries_low = 40;
          throughput_entries_high = 176;
        end
        "throughput_same_key": begin
          throughput_workload = WORKLOAD_SAME_KEY;
          throughput_name = "same_key";
          throughput_entries_low = 24;
          throughput_entries_high = 176;
        end
        "throughput_occupancy": begin
          throughput_workload = WORKLOAD_OCCUPANCY;
          throughput_name = "occupancy";
          specific_per_lane = 70;
          copies = 40;
          back = 126;
          throughput_headers = 240;
          throughput_entries_low = 193;
          throughput_entries_high = 240;
          throughput_buckets_low = 49;
          throughput_buckets_high = LIST_ENTRIES / BUCKET_ENTRIES;
        end
        "throughput_twelve": begin
          throughput_workload = WORKLOAD_TWELVE;
          throughput_name = "twelve_entries";
          throughput_held = 1'b0;
          throughput_entries_low = 0;
          throughput_entries_high = LIST_ENTRIES;
          throughput_buckets_high = LIST_ENTRIES / BUCKET_ENTRIES;
          specific_per_lane = 104;
          copies = 56;
          figure = "twelve_entries_header_interval_cycles";
        end
        "throughput_same_tag_any": begin
          throughput_workload = WORKLOAD_SAME_TAG_ANY;
          throughput_name = "same_tag_any";
          throughput_held = 1'b0;
          throughput_entries_low = 0;
          throughput_entries_high = LIST_ENTRIES;
          throughput_buckets_high = LIST_ENTRIES / BUCKET_ENTRIES;
          specific_per_lane = 65;
          throughput_headers = 512;
          figure = "same_tag_any_header_interval_cycles";
        end
        "throughput_unexpected": begin
          throughput_workload = WORKLOAD_UNEXPECTED;
          throughput_name = "unexpected";
          throughput_held = 1'b0;
          throughput_entries_low = 0;
          throughput_entries_high = LIST_ENTRIES;
          throughput_buckets_high = LIST_ENTRIES / BUCKET_ENTRIES;
          messages = THROUGHPUT_MESSAGES;
          figure = "unexpected_header_interval_cycles";
        end
        default: begin
          throughput_workload = WORKLOAD_MIX;
          throughput_name = "mix";
        end
      endcase
      throughput_first = throughput_headers / 10;
      throughput_last = (9 * throughput_headers) / 10;

      start_case($sformatf("throughput prefill, %s", throughput_name));
      if (sense.probes === 1'b1) begin
        throughput_view = new();
        foreach (throughput_view.descriptor_known[i]) begin
          throughput_view.descriptor_known[i] = 1'b1;
        end
      end
      prepare_pool(32);
      throughput_prefill(specific_per_lane, copies, pinned, messages, back);
      wait_idle(100000);
      prefill_entries = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        prefill_entries += model.posted_count(lane);
        expect_model(model.unexpected_count(lane) == messages, $sformatf("%s prefill: unexpected list of lane %0d", throughput_name, lane));
      end
      expect_model(prefill_entries == LANES * (specific_per_lane + back + pinned + copies) || throughput_workload == WORKLOAD_SAME_KEY,
                   $sformatf("%s prefill: %0d entries in the posted lists", throughput_name, prefill_entries));
      throughput_specific_posts = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        throughput_lane_posted[lane] = 0;
      end

      start_case($sformatf("throughput, %s", throughput_name));
      hdr_idle_percent = 0;
      host_idle_percent = 0;
      cpl_stall_percent = 0;
      throughput_accepted_at.delete();
      throughput_completed_at.delete();
      probe_clear();
      measuring = 1'b1;
      first_header_cycle = -1;
      traffic = TRAFFIC_THROUGHPUT;
      while (throughput_headers_sent < throughput_headers) begin
        wait_cycles(16);
      end
      traffic = TRAFFIC_NONE;
      wait_idle();
      measuring = 1'b0;
      probe_on = 1'b0;

      accepted_interval = throughput_interval(throughput_accepted_at);
      completed_interval = throughput_interval(throughput_completed_at);
      interval = accepted_interval > completed_interval ? accepted_interval : completed_interval;
      deepest = 0;
      foreach (throughput_bucket_accepted[bucket]) begin
        if (throughput_bucket_accepted[bucket] > 0) begin
          deepest = bucket;
        end
      end
      note($sformatf("%0d headers, %0d posts, %0d headers took copies, deepest match in bucket %0d%s of the model",
                     throughput_headers_sent, throughput_posts_sent, throughput_any_accepted, deepest,
                     deepest == THROUGHPUT_DEPTHS - 1 ? " or later" : ""));
      note($sformatf("window of headers %0d to %0d: lists of %0d to %0d entries and %0d to %0d buckets",
                     throughput_first, throughput_last, throughput_entries_min, throughput_entries_max,
                     throughput_buckets_min, throughput_buckets_max));
      note($sformatf("lists at the end: %0d, %0d, %0d and %0d entries, %0d any-source receives",
                     model.posted_count(0), model.posted_count(1), model.posted_count(2), model.posted_count(3), model.any_count()));

      // the workload must have done what it claims
      expect_model(throughput_headers_sent == throughput_headers && throughput_accepted_at.size() == throughput_headers
                   && throughput_completed_at.size() == throughput_headers,
                   $sformatf("%s: %0d headers sent, %0d accepted and %0d matched of %0d", throughput_name, throughput_headers_sent,
                             throughput_accepted_at.size(), throughput_completed_at.size(), throughput_headers));
      for (int lane = 0; lane < LANES; lane++) begin
        expect_model(model.unexpected_count(lane) == messages, $sformatf("%s: a header found no receive in lane %0d", throughput_name, lane));
      end
      expect_model(!throughput_held || throughput_outside == 0,
                   $sformatf("%s: %0d matches outside the first three buckets", throughput_name, throughput_outside));
      any_expected = throughput_workload == WORKLOAD_SAME_TAG_ANY ? 3 * throughput_headers / 16 : throughput_headers / 8;
      expect_model(throughput_any_missed == 0 && throughput_any_accepted >= any_expected
                   && throughput_any_accepted <= any_expected + THROUGHPUT_ANY_AHEAD,
                   $sformatf("%s: %0d headers took copies against %0d, %0d groups of eight without one", throughput_name,
                             throughput_any_accepted, any_expected, throughput_any_missed));
      note($sformatf("%0d copies taken ahead of their group of eight", throughput_any_early));
      expect_model(throughput_entries_min >= throughput_entries_low && throughput_entries_max <= throughput_entries_high
                   && throughput_buckets_min >= throughput_buckets_low && throughput_buckets_max <= throughput_buckets_high,
                   $sformatf("%s: window lists of %0d to %0d entries and %0d to %0d buckets against %0d to %0d and %0d to %0d",
                             throughput_name, throughput_entries_min, throughput_entries_max, throughput_buckets_min,
                             throughput_buckets_max, throughput_entries_low, throughput_entries_high, throughput_buckets_low,
                             throughput_buckets_high));

      $display("FIGURE %s %0.3f", figure, interval);
      $display("FIGURE %s_accepted_interval_cycles %0.3f", throughput_name, accepted_interval);
      $display("FIGURE %s_completed_interval_cycles %0.3f", throughput_name, completed_interval);
      $display("FIGURE %s_window_headers %0d", throughput_name, throughput_last - throughput_first);
      $display("FIGURE %s_window_entries_min %0d", throughput_name, throughput_entries_min);
      $display("FIGURE %s_window_entries_max %0d", throughput_name, throughput_entries_max);
      $display("FIGURE %s_window_buckets_min %0d", throughput_name, throughput_buckets_min);
      $display("FIGURE %s_window_buckets_max %0d", throughput_name, throughput_buckets_max);
      $display("FIGURE %s_deepest_bucket %0d", throughput_name, deepest);
      if (throughput_workload == WORKLOAD_TWELVE) begin
        $display("FIGURE %s_deepest_entry %0d", throughput_name, twelve_deepest);
      end
      for (int bucket = 1; bucket <= THROUGHPUT_BUCKETS; bucket++) begin
        if (throughput_workload == WORKLOAD_BUCKET3) begin
          throughput_share($sformatf("bucket%0d", bucket), throughput_bucket_accepted[bucket], throughput_headers, bucket == 3 ? 1.0 : 0.0);
        end else if (throughput_workload == WORKLOAD_TWELVE) begin
          throughput_share($sformatf("group%0d", bucket), twelve_bucket_matches[0][bucket - 1] + twelve_bucket_matches[1][bucket - 1]
                           + twelve_bucket_matches[2][bucket - 1] + twelve_bucket_matches[3][bucket - 1], throughput_headers, 1.0 / 3.0);
        end else if (throughput_workload != WORKLOAD_SAME_KEY && throughput_workload != WORKLOAD_SAME_TAG_ANY) begin
          throughput_share($sformatf("bucket%0d", bucket), throughput_bucket_accepted[bucket], throughput_headers, 1.0 / 3.0);
        end else begin
          $display("FIGURE %s_bucket%0d_share %0.3f", throughput_name, bucket, real'(throughput_bucket_accepted[bucket]) / throughput_headers);
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        throughput_share($sformatf("lane%0d", lane), throughput_lane_accepted[lane], throughput_headers, 0.25);
      end
      $display("FIGURE %s_any_share %0.3f", throughput_name, real'(throughput_any_accepted) / throughput_headers);
      report_probes(throughput_name);
      throughput_view = null;
      throughput_waiting.delete();
      drain_lists();
    endtask

    // power virus: every list full, walks over the whole list with alternating tags

    bit [31:0] virus_tags[2] = '{32'h5555_5555, 32'hAAAA_AAAA};
    int        virus_header_count;
    int        virus_host_count;
    int        virus_post_count;
    int        virus_lane_parity[LANES];

    function bit virus_header(output bit [127:0] word);
      int lane;
      lane = virus_header_count % LANES;
      word = header_word(VIRUS_RUN, source_in_lane(lane, 1), virus_tags[virus_lane_parity[lane] % 2]);
      virus_lane_parity[lane]++;
      virus_header_count++;
      return 1'b1;
    endfunction

    function bit virus_host(output bit [127:0] word);
      int lane;
      int index;
      bit room;
      room = 1'b1;
      for (int other = 0; other < LANES; other++) begin
        if (model.posted_count(other) > VIRUS_POSTED_FILL + 2) begin
          room = 1'b0;
        end
      end
      virus_host_count++;
      if (virus_host_count % 16 == 0 && room && model.any_count() < 4) begin
        index = pick_index();
        word = post_any_word(VIRUS_ANY, virus_tags[(virus_host_count / 16) % 2], index);
        return 1'b1;
      end
      if (virus_host_count % 16 == 8 && model.any_count() > 1) begin
        word = cancel_any_word(model.any_posted[0].index);
        return 1'b1;
      end
      // posts take the lanes in turn on their own count, so the any-source operations starve no lane, and
      // stop one entry short of the any-source posts' limit, so that a copy always finds room
      for (int attempt = 0; attempt < LANES; attempt++) begin
        lane = (virus_post_count + attempt) % LANES;
        if (model.posted_count(lane) <= VIRUS_POSTED_FILL + 1) begin
          index = pick_index();
          word = post_word(VIRUS_RUN, source_in_lane(lane, 1), virus_tags[((virus_post_count + attempt) / LANES) % 2], index);
          virus_post_count += attempt + 1;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    task run_virus();
      realtime window_start;
      realtime window_end;
      longint headers_before;
      longint host_before;
      longint completions_before;

      start_case("virus fill");
      prepare_pool(48);
      hdr_idle_percent = 0;
      host_idle_percent = 0;
      cpl_stall_percent = 0;
      for (int k = 0; k < LIST_ENTRIES; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          send_header(VIRUS_FILL_UNEXPECTED, source_in_lane(lane, 0), virus_tags[k % 2]);
          if (k < VIRUS_POSTED_FILL) begin
            send_host(post_word(VIRUS_FILL_POSTED, source_in_lane(lane, 0), virus_tags[k % 2], pool[(4 * k + lane) % pool.size()]));
          end
        end
      end
      wait_idle(200000);
      for (int lane = 0; lane < LANES; lane++) begin
        expect_model(model.unexpected_count(lane) == LIST_ENTRIES && model.posted_count(lane) == VIRUS_POSTED_FILL,
                     $sformatf("virus fill of lane %0d", lane));
      end

      start_case("virus window");
      headers_before = headers_accepted;
      host_before = host_accepted;
      completions_before = completions_seen;
      traffic = TRAFFIC_VIRUS;
      window_start = $realtime;
      probe_clear();
      probe_on = 1'b1;
      wait_cycles(VIRUS_WINDOW_CYCLES);
      probe_on = 1'b0;
      window_end = $realtime;
      traffic = TRAFFIC_NONE;
      note($sformatf("window: %0d headers, %0d host operations, %0d completions", headers_accepted - headers_before,
                     host_accepted - host_before, completions_seen - completions_before));
      $display("FIGURE virus_window_start_ns %0.1f", window_start);
      $display("FIGURE virus_window_end_ns %0.1f", window_end);
      $display("FIGURE virus_window_headers %0d", headers_accepted - headers_before);
      $display("FIGURE virus_window_host_operations %0d", host_accepted - host_before);
      $display("FIGURE virus_window_completions %0d", completions_seen - completions_before);
      report_probes("virus");
      wait_idle(200000);
    endtask

    // core reset with the engine idle and the links empty
    task quiet_core_reset();
      wait_idle();
      @(posedge sense.clk);
      #0.2;
      rst_n_value = 1'b0;
      -> drive_update;
      model.core_reset();
      wait_cycles(20);
      #0.37;
      rst_n_value = 1'b1;
      -> drive_update;
      wait_ready(INIT_CYCLES);
    endtask

    // directed cases


    // a same-cycle pair; offset > 0 presents the header that many cycles after the host operation
    task send_pair(bit [127:0] header, bit [127:0] host, int offset, output bit same_cycle);
      flush_links();
      if (offset >= 0) begin
        host_queue.push_back(host);
        wait_cycles(offset);
        hdr_queue.push_back(header);
      end else begin
        hdr_queue.push_back(header);
        wait_cycles(-offset);
        host_queue.push_back(host);
      end
      flush_links();
      same_cycle = hdr_fire_cycle == host_fire_cycle;
    endtask

    function bit posted_has(int lane, bit [15:0] comm, bit [19:0] source, bit [31:0] tag);
      foreach (model.posted[lane][i]) begin
        if (model.posted[lane][i].comm == comm && model.posted[lane][i].source == source && model.posted[lane][i].tag == tag) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    task fill_posted(int lane, bit [15:0] comm, int count, bit [31:0] first_tag, int first_index = 0);
      for (int k = 0; k < count; k++) begin
        send_host(post_word(comm, source_in_lane(lane, 0), first_tag + k, pool[(first_index + k) % pool.size()]));
      end
    endtask

    task fill_unexpected(int lane, bit [15:0] comm, int count, bit [31:0] first_tag);
      for (int k = 0; k < count; k++) begin
        send_header(comm, source_in_lane(lane, 0), first_tag + k);
      end
    endtask

    // checks against the completions that the engine gave while keep_completions was set
    // and against the model's own prediction, so that a case that no longer tests its point fails as a setup error
    function void expect_completion(bit [159:0] value, string what);
      bit predicted;
      predicted = 1'b0;
      foreach (model.history[i]) begin
        if (model.history[i] == value) begin
          predicted = 1'b1;
        end
      end
      expect_model(predicted, $sformatf("%s: model predicts %s", what, tme_ref_model::describe(value)));
      foreach (completions_log[i]) begin
        if (completions_log[i] == value) begin
          return;
        end
      end
      fail($sformatf("%s: the engine gave no completion %s", what, tme_ref_model::describe(value)));
    endfunction

    // a header taking a receive and a post taking that header's message give the same fields
    function void expect_matched(bit [127:0] header, int index, string what);
      expect_completion(tme_ref_model::completion(STATUS_MATCHED, 10'(index), header[HDR_SOURCE_LSB +: 20], header[HDR_TAG_LSB +: 32],
                                                  header[HDR_PAYLOAD_LSB +: 24], model.descriptor[index][69:0]), what);
    endfunction

    function void expect_cancelled(int index, bit [19:0] source, bit [31:0] tag, string what);
      expect_completion(tme_ref_model::completion(STATUS_CANCELLED, 10'(index), source, tag, '0, model.descriptor[index][69:0]), what);
    endfunction

    // R1: a specific post right behind an any-source post that finds the same message
    task case_r1_held_entry();
      bit [15:0] comm;
      bit [19:0] source;
      bit [19:0] other;
      int depth[3] = '{0, 8, 40};
      start_case("R1 held entry");
      comm = 16'h0101;
      source = source_in_lane(1, 0);
      other = source_in_lane(3, 2);
      for (int round = 0; round < 3; round++) begin
        fill_unexpected(1, comm, depth[round], 32'h0100_0000 + 32'h1000 * round);
        send_header(comm, source, 32'hA1);
        wait_idle();
        send_host(post_any_word(comm, 32'hA1, pool[0]));
        send_host(post_word(comm, source, 32'hA1, pool[1]));
        wait_idle();
        expect_model(model.was_predicted(STATUS_MATCHED, 10'(pool[0]), source), "R1 any-source post takes the message");
        send_header(comm, source, 32'hA1);
        wait_idle();
        expect_model(model.was_predicted(STATUS_MATCHED, 10'(pool[1]), source), "R1 specific post stays posted");

        // two lanes hold the message, the older in lane 1
        send_header(comm, source, 32'hA2);
        send_header(comm, other, 32'hA2);
        wait_idle();
        send_host(post_any_word(comm, 32'hA2, pool[2]));
        send_host(post_word(comm, source, 32'hA2, pool[3]));
        send_host(post_word(comm, other, 32'hA2, pool[4]));
        wait_idle();
        expect_model(model.was_predicted(STATUS_MATCHED, 10'(pool[2]), source) &&
                     model.was_predicted(STATUS_MATCHED, 10'(pool[4]), other), "R1 two-lane outcome");
        send_header(comm, source, 32'hA2);

        // specific post first, then the any-source post finds the younger message
        send_header(comm, source, 32'hA3);
        send_header(comm, other, 32'hA3);
        wait_idle();
        send_host(post_word(comm, source, 32'hA3, pool[5]));
        send_host(post_any_word(comm, 32'hA3, pool[6]));
        wait_idle();
        expect_model(model.was_predicted(STATUS_MATCHED, 10'(pool[6]), other), "R1 reversed order outcome");
      end
      drain_lists();
    endtask

    // R2: a post and a header for each other at the same time, and a cancel right behind its post
    task case_r2_same_cycle();
      bit [15:0] comm;
      bit [19:0] source;
      bit same;
      int tries;
      int offsets[7] = '{0, 0, 1, -1, 2, -2, 0};
      start_case("R2 same-cycle post and header");
      comm = 16'h0202;
      source = source_in_lane(2, 0);
      fill_posted(2, comm, 60, 32'h0200_0000);
      fill_unexpected(2, comm, 60, 32'h0300_0000);
      wait_idle();
      for (int round = 0; round < 7; round++) begin
        tries = 0;
        do begin
          send_pair(header_word(comm, source, 32'h0B00 + 32'(16 * round + tries)),
                    post_word(comm, source, 32'h0B00 + 32'(16 * round + tries), pool[8 + round]), offsets[round], same);
          wait_idle();
          expect_model(model.was_predicted(STATUS_MATCHED, 10'(pool[8 + round]), source), "R2 pair must match");
          tries++;
        end while (offsets[round] == 0 && !same && tries < 10);
        if (offsets[round] == 0 && !same) begin
          fail("no same-cycle acceptance of a header and a host operation in ten tries");
        end
      end

      start_case("R2 cancel right behind its post");
      fill_unexpected(2, comm, 140, 32'h0400_0000);
      wait_idle();
      for (int round = 0; round < 4; round++) begin
        send_host(post_word(comm, source, 32'h0C00 + round, pool[20 + round]));
        send_host(cancel_word(source, pool[20 + round]));
        wait_idle();
        expect_model(model.was_predicted(STATUS_CANCELLED, 10'(pool[20 + round]), source), "R2 cancel finds its post");
      end
      drain_lists();
    endtask

    // R3: two headers of one source held on one copy, the claim lost to an any-source cancel
    task case_r3_cancel_releases_two();
      bit [15:0] comm;
      bit [19:0] source;
      bit same;
      start_case("R3 two headers behind a cancelled claim");
      comm = 16'h0303;
      source = source_in_lane(0, 1);
      for (int round = 0; round < 3; round++) begin
        send_host(post_any_word(comm, 32'h30, pool[30]));
        send_host(post_word(comm, source, 32'h30, pool[31]));
        send_host(post_word(comm, source, 32'h30, pool[32]));
        wait_idle();
        send_pair(header_word(comm, source, 32'h30), cancel_any_word(pool[30]), round, same);
        send_header(comm, source, 32'h30);
        wait_idle();
        expect_model(model.was_predicted(STATUS_CANCELLED, 10'(pool[30]), 20'h0) &&
                     model.was_predicted(STATUS_MATCHED, 10'(pool[31]), source) &&
                     model.was_predicted(STATUS_MATCHED, 10'(pool[32]), source), "R3 outcome");
      end
      drain_lists();
    endtask

    // S3: copy A then R2 and R3 in one lane, the claim won by an older header of another lane
    task case_claim_lost_to_older_header(string name, bit [15:0] comm, int lane, int other_lane, int younger);
      bit [19:0] source;
      bit [19:0] winner;
      start_case(name);
      source = source_in_lane(lane, 3);
      winner = source_in_lane(other_lane, 3);
      fill_posted(other_lane, comm, 40, 32'h0500_0000);
      wait_idle();
      send_host(post_any_word(comm, 32'h33, pool[40]));
      send_host(post_word(comm, source, 32'h33, pool[41]));
      send_host(post_word(comm, source, 32'h33, pool[42]));
      for (int k = 0; k < younger; k++) begin
        send_host(post_word(comm, source, 32'h3400 + k, pool[43 + k]));
      end
      wait_idle();
      send_header(comm, winner, 32'h33);
      send_header(comm, source, 32'h33);
      send_header(comm, source, 32'h33);
      for (int k = 0; k < younger; k++) begin
        send_header(comm, source, 32'h3400 + k);
      end
      wait_idle();
      expect_model(model.was_predicted(STATUS_MATCHED, 10'(pool[40]), winner) &&
                   model.was_predicted(STATUS_MATCHED, 10'(pool[41]), source) &&
                   model.was_predicted(STATUS_MATCHED, 10'(pool[42]), source), $sformatf("%s outcome", name));
      drain_lists();
    endtask

    // R6: sequences jump across the wrap so that the 16-bit distance between two waiting messages exceeds 2^15
    task case_r6_stamp_wrap();
      bit [15:0] comm;
      bit [19:0] first;
      bit [19:0] second;
      int lanes[4][3] = '{'{0, 1, 2}, '{3, 2, 0}, '{0, 1, 3}, '{3, 1, 0}};
      start_case("R6 stamp across a sequence wrap");
      comm = 16'h0606;
      for (int round = 0; round < 4; round++) begin
        first = source_in_lane(lanes[round][0], 4);
        second = source_in_lane(lanes[round][2], 4);
        // later rounds start after an even number of wraps and after either parity of headers
        if (round >= 2) begin
          next_seq = 16'h0005;
          send_header(comm, source_in_lane(lanes[round][1], 5), 32'h6610);
          for (int k = 0; k < round - 1; k++) begin
            next_seq = 16'h8005 + 16'(k);
            send_header(comm, source_in_lane(lanes[round][1], 5), 32'h6611 + k);
          end
        end
        next_seq = 16'h0010;
        send_header(comm, first, 32'h66);
        if (round >= 2) begin
          send_header(comm, source_in_lane(lanes[round][1], 5), 32'h6620 + round);
        end
        for (int k = 1; k <= 6; k++) begin
          next_seq = 16'h0010 + 16'(k * 16'h4000);
          send_header(comm, source_in_lane(lanes[round][1], 5), 32'h6600 + k);
        end
        next_seq = 16'h9000;
        send_header(comm, second, 32'h66);
        wait_idle();
        expect_model(model.unexpected[lane_of_source(second)][$].stamp - model.unexpected[lane_of_source(first)][0].stamp
                     > 32'h0001_0000, "R6 stamps one wrap apart");
        send_host(post_any_word(comm, 32'h66, pool[50]));
        send_host(post_any_word(comm, 32'h66, pool[51]));
        wait_idle();
        expect_model(model.was_predicted(STATUS_MATCHED, 10'(pool[50]), first) &&
                     model.was_predicted(STATUS_MATCHED, 10'(pool[51]), second), "R6 oldest stamp wins");
        next_seq = 16'h9100;
      end
      drain_lists();
    endtask

    // R7: an any-source post while one lane's posted list is full is refused whole
    task case_r7_full_lane();
      bit [15:0] comm;
      start_case("R7 any-source post with one lane full");
      comm = 16'h0707;
      fill_posted(3, comm, LIST_ENTRIES, 32'h0700_0000);
      wait_idle();
      send_host(post_any_word(comm, 32'h77, pool[0]));
      wait_idle();
      expect_model(model.was_predicted(STATUS_LIST_FULL, 10'(pool[0]), 20'h0), "R7 refused");
      for (int lane = 0; lane < 3; lane++) begin
        send_header(comm, source_in_lane(lane, 6), 32'h77);
      end
      wait_idle();
      for (int lane = 0; lane < 3; lane++) begin
        send_host(post_word(comm, source_in_lane(lane, 6), 32'h77, pool[1 + lane]));
      end
      send_host(post_word(comm, source_in_lane(3, 6), 32'h78, pool[4]));
      wait_idle();
      expect_model(model.was_predicted(STATUS_LIST_FULL, 10'(pool[4]), source_in_lane(3, 6)), "R7 lane 3 still full");
      send_host(cancel_word(source_in_lane(3, 0), pool[5]));
      wait_idle();
      send_host(post_any_word(comm, 32'h79, pool[6]));
      wait_idle();
      send_host(post_word(comm, source_in_lane(3, 6), 32'h7A, pool[7]));
      wait_idle();
      expect_model(model.was_predicted(STATUS_LIST_FULL, 10'(pool[7]), source_in_lane(3, 6)), "R7 copy took the last slot");
      send_header(comm, source_in_lane(1, 6), 32'h79);
      wait_idle();
      expect_model(model.was_predicted(STATUS_MATCHED, 10'(pool[6]), source_in_lane(1, 6)), "R7 later any-source post");
      drain_lists();
    endtask

    // claim numbers: 64 any-source receives, the 65th refused while the engine is idle
    task case_claim_limit();
      bit [15:0] comm;
      start_case("claim number limit");
      comm = 16'h0C0C;
      for (int k = 0; k < CLAIMS; k++) begin
        send_host(post_any_word(comm, 32'hC000 + k, pool[k % pool.size()]));
      end
      wait_idle();
      send_host(post_any_word(comm, 32'hC0FF, pool[3]));
      wait_idle();
      expect_model(model.was_predicted(STATUS_LIST_FULL, 10'(pool[3]), 20'h0), "65th any-source post refused");
      send_host(cancel_any_word(pool[7]));
      wait_idle();
      send_host(post_any_word(comm, 32'hC100, pool[9]));
      send_header(comm, source_in_lane(2, 7), 32'hC100);
      wait_idle();
      expect_model(model.was_predicted(STATUS_MATCHED, 10'(pool[9]), source_in_lane(2, 7)), "freed claim number reused");
      drain_lists();
    endtask

    // R4 and R10: three of every four entries matched, then the list must take 192 more posts
    task case_r4_capacity();
      bit [15:0] comm;
      bit [19:0] source;
      start_case("R4 capacity after scattered unlinks");
      comm = 16'h0404;
      source = source_in_lane(0, 0);
      fill_posted(0, comm, LIST_ENTRIES, 32'h0400_0000);
      wait_idle();
      for (int k = 0; k < LIST_ENTRIES; k++) begin
        if (k % 4 != 3) begin
          send_header(comm, source, 32'h0400_0000 + k);
        end
      end
      wait_idle();
      expect_model(model.posted_count(0) == 64, "R4 64 live entries");
      for (int k = 0; k < 192; k++) begin
        send_host(post_word(comm, source, (k < 16) ? 32'h0400_0000 + 4 * k + 3 : 32'h0410_0000 + k, pool[(k + 7) % pool.size()]));
      end
      wait_idle();
      expect_model(model.posted_count(0) == LIST_ENTRIES, "R4 list full again");
      send_host(post_word(comm, source, 32'h04FF_FFFF, pool[1]));
      wait_idle();
      expect_model(model.was_predicted(STATUS_LIST_FULL, 10'(pool[1]), source), "R4 257th post refused");
      for (int k = 0; k < 16; k++) begin
        send_header(comm, source, 32'h0400_0000 + 4 * k + 3);
        send_header(comm, source, 32'h0400_0000 + 4 * k + 3);
      end
      for (int k = 16; k < 64; k++) begin
        send_header(comm, source, 32'h0400_0000 + 4 * k + 3);
      end
      for (int k = 16; k < 192; k++) begin
        send_header(comm, source, 32'h0410_0000 + k);
      end
      wait_idle();
      expect_model(model.posted_count(0) == 0, "R4 list emptied by headers");
      drain_lists();
    endtask

    // S1: 4,1,4,1 occupancy with an empty pool, then 96 more posts
    task case_compaction();
      bit [15:0] comm;
      bit [19:0] source;
      start_case("compaction of a 4,1,4,1 list");
      comm = 16'h1111;
      source = source_in_lane(1, 0);
      fill_posted(1, comm, LIST_ENTRIES, 32'h1100_0000);
      wait_idle();
      for (int k = 0; k < LIST_ENTRIES; k++) begin
        if ((k / 4) % 2 == 1 && k % 4 < 3) begin
          send_header(comm, source, 32'h1100_0000 + k);
        end
      end
      wait_idle();
      expect_model(model.posted_count(1) == 160, "S1 160 live entries");
      for (int k = 0; k < 96; k++) begin
        send_host(post_word(comm, source, (k < 24) ? 32'h1100_0000 + 8 * k + 7 : 32'h1110_0000 + k, pool[(k + 3) % pool.size()]));
      end
      wait_idle();
      expect_model(model.posted_count(1) == LIST_ENTRIES, "S1 list full");
      send_host(post_word(comm, source, 32'h11FF_FFFF, pool[2]));
      wait_idle();
      expect_model(model.was_predicted(STATUS_LIST_FULL, 10'(pool[2]), source), "S1 257th post refused");
      for (int k = LIST_ENTRIES - 1; k >= 0; k--) begin
        if (!((k / 4) % 2 == 1 && k % 4 < 3)) begin
          send_header(comm, source, 32'h1100_0000 + k);
        end
      end
      for (int k = 0; k < 24; k++) begin
        send_header(comm, source, 32'h1100_0000 + 8 * k + 7);
      end
      for (int k = 24; k < 96; k++) begin
        send_header(comm, source, 32'h1110_0000 + k);
      end
      wait_idle();
      expect_model(model.posted_count(1) == 0, "S1 list emptied by headers");
      drain_lists();
    endtask

    // 4,1,4,1 posted list whose full buckets start with two receives of one key; a burst of
    // headers for that key sends each younger header back to a bucket that is merging away
    task case_merge_under_walks(int lane);
      bit [15:0] comm;
      bit [19:0] source;
      bit [31:0] key;
      int groups;
      start_case("walks restarted across merges");
      comm = 16'h2424;
      source = source_in_lane(lane, 3);
      key = 32'h2400_0000;
      groups = 24;
      for (int group = 0; group < groups; group++) begin
        send_host(post_word(comm, source, key, pool[(4 * group) % pool.size()]));
        send_host(post_word(comm, source, key, pool[(4 * group + 1) % pool.size()]));
        send_host(post_word(comm, source, 32'h2401_0000 + 2 * group, pool[(4 * group + 2) % pool.size()]));
        send_host(post_word(comm, source, 32'h2401_0001 + 2 * group, pool[(4 * group + 3) % pool.size()]));
        for (int k = 0; k < 4; k++) begin
          send_host(post_word(comm, source, 32'h2402_0000 + 4 * group + k, pool[(4 * group + k + 2) % pool.size()]));
        end
      end
      wait_idle();
      for (int group = 0; group < groups; group++) begin
        for (int k = 0; k < 3; k++) begin
          send_header(comm, source, 32'h2402_0000 + 4 * group + k);
        end
      end
      wait_idle();
      expect_model(model.posted_count(lane) == 5 * groups, "4,1,4,1 posted list");
      for (int k = 0; k < 2 * groups; k++) begin
        send_header(comm, source, key);
        if (k % 2 == 1) begin
          send_host(post_word(comm, source, 32'h2403_0000 + k, pool[k % pool.size()]));
        end
      end
      wait_idle();
      expect_model(model.posted_count(lane) == 4 * groups, "every header of the burst took a receive");
      for (int k = 0; k < 2 * groups; k++) begin
        send_header(comm, source, (k % 2 == 0) ? 32'h2401_0000 + k : 32'h2403_0000 + k);
        send_host(post_word(comm, source, key, pool[(k + 9) % pool.size()]));
      end
      wait_idle();
      drain_lists();
    endtask

    // posts for keys whose messages were all taken must be appended; a message that a move
    // brought back after its post took it would match one
    task check_taken_messages(int lane, bit [15:0] comm, bit [19:0] source, bit [31:0] tags[$]);
      int posted_before;
      posted_before = model.posted_count(lane);
      foreach (tags[i]) begin
        send_host(post_word(comm, source, tags[i], pool[i % pool.size()]));
      end
      wait_idle();
      expect_model(model.posted_count(lane) == posted_before + tags.size(), "posts for taken messages appended");
      foreach (tags[i]) begin
        send_header(comm, source, tags[i]);
      end
      wait_idle();
    endtask

    // the same on an unexpected list, with posts finding messages in buckets that merge under them
    task case_merge_under_posts(int lane);
      bit [15:0] comm;
      bit [19:0] source;
      bit [31:0] key;
      bit [31:0] used[$];
      int groups;
      start_case("posts restarted across merges");
      comm = 16'h2F2F;
      source = source_in_lane(lane, 15);
      key = 32'h2F00_0000;
      groups = 24;
      for (int group = 0; group < groups; group++) begin
        send_header(comm, source, key);
        send_header(comm, source, key);
        send_header(comm, source, 32'h2F01_0000 + 2 * group);
        send_header(comm, source, 32'h2F01_0001 + 2 * group);
        for (int k = 0; k < 4; k++) begin
          send_header(comm, source, 32'h2F02_0000 + 4 * group + k);
        end
      end
      wait_idle();
      for (int group = 0; group < groups; group++) begin
        for (int k = 0; k < 3; k++) begin
          send_host(post_word(comm, source, 32'h2F02_0000 + 4 * group + k, pool[(4 * group + k) % pool.size()]));
        end
      end
      wait_idle();
      expect_model(model.unexpected_count(lane) == 5 * groups, "4,1,4,1 unexpected list");
      for (int k = 0; k < 2 * groups; k++) begin
        send_host(post_word(comm, source, key, pool[(k + 3) % pool.size()]));
        if (k % 2 == 1) begin
          send_header(comm, source, 32'h2F03_0000 + k);
        end
      end
      wait_idle();
      expect_model(model.unexpected_count(lane) == 4 * groups, "every post of the burst took a message");
      for (int k = 0; k < 2 * groups; k++) begin
        send_host(post_word(comm, source, (k % 2 == 0) ? 32'h2F01_0000 + k : 32'h2F03_0000 + k, pool[(k + 9) % pool.size()]));
        send_header(comm, source, key);
      end
      wait_idle();
      foreach (model.unexpected[lane][i]) begin
        used.push_back(model.unexpected[lane][i].tag);
      end
      drain_lists();
      for (int k = 0; k < 2 * groups; k++) begin
        used.push_back((k % 2 == 0) ? 32'h2F01_0000 + k : 32'h2F03_0000 + k);
      end
      used.push_back(key);
      check_taken_messages(lane, comm, source, used);
    endtask

    // unexpected lists of 49 buckets, so merges are allowed, with a full first bucket and a second
    // of one message. Taking the last message of the first lets the two merge, and two long walks
    // hold the merge off with that one message picked to move while its own post waits to commit.
    // A reset before each round fixes the phase of the scan; the burst moves three cycles a round.
    task case_post_on_merging_bucket();
      bit [15:0] comm;
      bit [19:0] source[LANES];
      bit [31:0] base;
      start_case("post for a message that a merge is moving");
      comm = 16'h3131;
      base = 32'h3100_0000;
      for (int lane = 0; lane < LANES; lane++) begin
        source[lane] = source_in_lane(lane, 16);
      end
      for (int delay = 0; delay < 12; delay += 3) begin
        quiet_core_reset();
        model.history.delete();
        for (int k = 0; k < 196; k++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            send_header(comm, source[lane], base + k);
          end
        end
        wait_idle();
        for (int k = 5; k < 8; k++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            send_host(post_word(comm, source[lane], base + k, pool[(k + lane) % pool.size()]));
          end
        end
        wait_idle();
        wait_cycles(delay);
        foreach (source[lane]) begin
          send_host(post_word(comm, source[lane], base + 3, pool[lane]));
        end
        foreach (source[lane]) begin
          send_host(post_word(comm, source[lane], base + 160, pool[4 + lane]));
        end
        foreach (source[lane]) begin
          send_host(post_word(comm, source[lane], base + 4, pool[8 + lane]));
        end
        foreach (source[lane]) begin
          send_host(post_word(comm, source[lane], base + 195, pool[12 + lane]));
        end
        wait_idle();
        foreach (source[lane]) begin
          expect_model(model.unexpected_count(lane) == 189, "four messages taken by the burst");
          send_host(post_word(comm, source[lane], base + 3, pool[16 + lane]));
          send_host(post_word(comm, source[lane], base + 4, pool[20 + lane]));
        end
        wait_idle();
        foreach (source[lane]) begin
          expect_model(model.posted_count(lane) == 2, "posts for the taken messages appended");
        end
      end
      quiet_core_reset();
    endtask

    // full posted list less its last one or three entries; the next post finds no free bucket, so
    // the tail is cut to an odd count and its last word is read back before the append
    task case_odd_tail_pack();
      bit [15:0] comm;
      bit [19:0] source;
      bit [31:0] base;
      start_case("append after packing an odd tail");
      comm = 16'h2929;
      source = source_in_lane(0, 8);
      for (int round = 0; round < 2; round++) begin
        base = 32'h2900_0000 + 32'h1_0000 * round;
        for (int k = 0; k < LIST_ENTRIES; k++) begin
          send_host(post_word(comm, source, base + k, pool[k % pool.size()]));
        end
        wait_idle();
        send_header(comm, source, base + 255);
        if (round == 1) begin
          send_header(comm, source, base + 254);
          send_header(comm, source, base + 253);
        end
        wait_idle();
        send_host(post_word(comm, source, base + 32'h8000, pool[7]));
        wait_idle();
        expect_model(model.posted_count(0) == LIST_ENTRIES - 2 * round, "post after the tail holes appended");
        for (int k = 0; k < LIST_ENTRIES; k++) begin
          if (posted_has(0, comm, source, base + k)) begin
            send_header(comm, source, base + k);
          end
        end
        send_header(comm, source, base + 32'h8000);
        wait_idle();
        expect_model(model.posted_count(0) == 0, "every entry taken by its header");
      end
    endtask

    // buckets near the head emptied under walks to the end of the list, appends taking freed buckets
    task case_empty_buckets_under_walks();
      bit [15:0] comm;
      bit [19:0] source;
      bit [31:0] base;
      int far;
      start_case("empty buckets unlinked under walks");
      comm = 16'h2A2A;
      source = source_in_lane(0, 9);
      base = 32'h2A00_0000;
      for (int k = 0; k < 120; k++) begin
        send_host(post_word(comm, source, base + k, pool[k % pool.size()]));
      end
      wait_idle();
      far = 119;
      for (int bucket = 1; bucket < 9; bucket++) begin
        for (int k = 0; k < 4; k++) begin
          send_header(comm, source, base + 4 * bucket + k);
          send_header(comm, source, base + far);
          send_host(post_word(comm, source, base + 32'h1000 + far, pool[far % pool.size()]));
          far--;
        end
      end
      wait_idle();
      expect_model(model.posted_count(0) == 88, "burst took 64 receives and appended 32");
      for (int k = 0; k < 120; k++) begin
        if (posted_has(0, comm, source, base + k)) begin
          send_header(comm, source, base + k);
        end
        if (posted_has(0, comm, source, base + 32'h1000 + k)) begin
          send_header(comm, source, base + 32'h1000 + k);
        end
      end
      wait_idle();
      expect_model(model.posted_count(0) == 0, "every receive taken");
      drain_lists();
    endtask

    // every list filled and one entry taken from the middle, so the next append waits for an
    // urgent compaction
    task case_every_list_full();
      bit [15:0] comm;
      bit [19:0] source[LANES];
      bit [31:0] base[LANES];
      int index;
      start_case("every list full, compacted and refused");
      comm = 16'h2C2C;
      for (int lane = 0; lane < LANES; lane++) begin
        source[lane] = source_in_lane(lane, 11);
        base[lane] = 32'h2C00_0000 + 32'h0001_0000 * lane;
      end

      // posted lists
      for (int k = 0; k < LIST_ENTRIES; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          send_host(post_word(comm, source[lane], base[lane] + k, pool[(k + lane) % pool.size()]));
        end
      end
      wait_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        expect_model(model.posted_count(lane) == LIST_ENTRIES, $sformatf("posted list of lane %0d full", lane));
        send_header(comm, source[lane], base[lane] + 130);
      end
      wait_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        send_host(post_word(comm, source[lane], base[lane] + 32'h8000, pool[lane]));
      end
      wait_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        expect_model(model.posted_count(lane) == LIST_ENTRIES, $sformatf("post after the hole appended in lane %0d", lane));
        send_host(post_word(comm, source[lane], base[lane] + 32'h8001, pool[4 + lane]));
      end
      wait_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        expect_model(model.was_predicted(STATUS_LIST_FULL, 10'(pool[4 + lane]), source[lane]),
                     $sformatf("257th post refused in lane %0d", lane));
      end
      for (int k = 0; k < LIST_ENTRIES; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (k != 130) begin
            send_header(comm, source[lane], base[lane] + k);
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        send_header(comm, source[lane], base[lane] + 32'h8000);
      end
      wait_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        expect_model(model.posted_count(lane) == 0, $sformatf("posted list of lane %0d emptied by headers", lane));
      end

      // unexpected lists
      for (int k = 0; k < LIST_ENTRIES; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          send_header(comm, source[lane], base[lane] + 32'h4000 + k);
        end
      end
      wait_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        expect_model(model.unexpected_count(lane) == LIST_ENTRIES, $sformatf("unexpected list of lane %0d full", lane));
        send_host(post_word(comm, source[lane], base[lane] + 32'h4000 + 130, pool[8 + lane]));
      end
      wait_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        send_header(comm, source[lane], base[lane] + 32'hC000);
      end
      wait_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        expect_model(model.unexpected_count(lane) == LIST_ENTRIES, $sformatf("header after the hole appended in lane %0d", lane));
        send_header(comm, source[lane], base[lane] + 32'hC001);
      end
      wait_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        expect_model(model.was_predicted(STATUS_HEADER_REFUSED, 10'd0, source[lane]),
                     $sformatf("257th header refused in lane %0d", lane));
      end
      index = pool[12];
      for (int k = 0; k < LIST_ENTRIES; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          send_host(post_word(comm, source[lane], model.unexpected[lane][k].tag, index));
        end
      end
      wait_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        expect_model(model.unexpected_count(lane) == 0, $sformatf("unexpected list of lane %0d emptied by posts", lane));
      end
    endtask

    // the scan keeps to the first four buckets, so a fifth emptied as the tail keeps its full fill
    // count and the next post opens a bucket behind it. A reset before each round fixes the phase
    // of the scan's twelve-cycle loop, and the post moves one cycle a round through all of it.
    task case_emptied_tail();
      bit [15:0] comm;
      bit [19:0] source[LANES];
      bit [31:0] base;
      start_case("post behind an emptied tail");
      comm = 16'h2D2D;
      base = 32'h2D00_0000;
      for (int lane = 0; lane < LANES; lane++) begin
        source[lane] = source_in_lane(lane, 12);
      end
      for (int delay = 0; delay < 12; delay++) begin
        quiet_core_reset();
        model.history.delete();
        for (int k = 0; k < 20; k++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            send_host(post_word(comm, source[lane], base + k, pool[(k + lane) % pool.size()]));
          end
        end
        wait_idle();
        for (int k = 16; k < 20; k++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            send_header(comm, source[lane], base + k);
          end
        end
        wait_idle();
        wait_cycles(delay);
        for (int lane = 0; lane < LANES; lane++) begin
          send_host(post_word(comm, source[lane], base + 32'h100 + delay, pool[20 + lane]));
        end
        wait_idle();
        for (int lane = 0; lane < LANES; lane++) begin
          expect_model(model.posted_count(lane) == 17, "sixteen receives kept and the new one appended");
          send_header(comm, source[lane], base + 32'h100 + delay);
        end
        wait_idle();
        for (int lane = 0; lane < LANES; lane++) begin
          expect_model(model.was_predicted(STATUS_MATCHED, 10'(pool[20 + lane]), source[lane]),
                       "header took the receive behind the emptied tail");
        end
      end
      drain_lists();
    endtask

    // 4,1,4,1 unexpected list with no free bucket: every header append needs a compaction move
    // under posts that hold found messages
    task case_moves_under_posts(int lane);
      bit [15:0] comm;
      bit [19:0] source;
      int alive[$];
      bit [31:0] taken[$];
      start_case("posts holding messages that compaction moves");
      comm = 16'h2525;
      source = source_in_lane(lane, 0);
      fill_unexpected(lane, comm, LIST_ENTRIES, 32'h2500_0000);
      wait_idle();
      expect_model(model.unexpected_count(lane) == LIST_ENTRIES, "unexpected list full");
      for (int k = 0; k < LIST_ENTRIES; k++) begin
        if ((k / 4) % 2 == 1 && k % 4 < 3) begin
          send_host(post_word(comm, source, 32'h2500_0000 + k, pool[k % pool.size()]));
        end else begin
          alive.push_back(k);
        end
      end
      wait_idle();
      expect_model(model.unexpected_count(lane) == 160, "4,1,4,1 unexpected list");
      for (int k = 0; k < 80; k++) begin
        send_header(comm, source, 32'h2510_0000 + k);
        send_host(post_word(comm, source, 32'h2500_0000 + alive[2 * k], pool[(k + 5) % pool.size()]));
      end
      wait_idle();
      expect_model(model.unexpected_count(lane) == 160, "every post of the burst took its message");
      drain_lists();
      for (int k = 0; k < 80; k++) begin
        taken.push_back(32'h2500_0000 + alive[2 * k]);
      end
      check_taken_messages(lane, comm, source, taken);
    endtask

    // more searches holding messages than the lane has held places, so a copy waits to commit
    // with the next copy behind it
    task case_held_places_full();
      bit [15:0] comm;
      bit [19:0] source;
      int count;
      start_case("copies waiting for a held place");
      comm = 16'h2828;
      source = source_in_lane(0, 6);
      for (int round = 0; round < 2; round++) begin
        count = 12 - 2 * round;
        for (int k = 0; k < count; k++) begin
          send_header(comm, source, 32'h2800 + 16 * round + k);
        end
        wait_idle();
        for (int k = 0; k < count; k++) begin
          send_host(post_any_word(comm, 32'h2800 + 16 * round + k, pool[20 + k]));
          if (round == 1) begin
            send_header(comm, source_in_lane(0, 7), 32'h2900 + k);
          end
        end
        wait_idle();
        for (int k = 0; k < count; k++) begin
          expect_model(model.was_predicted(STATUS_MATCHED, 10'(pool[20 + k]), source), "any-source post took its message");
        end
        expect_model(model.any_count() == 0, "no any-source receive left posted");
        for (int k = 0; k < count; k++) begin
          send_host(post_any_word(comm, 32'h2800 + 16 * round + k, pool[40 + k]));
          send_header(comm, source, 32'h2800 + 16 * round + k);
        end
        wait_idle();
        drain_lists();
      end
    endtask

    // three younger headers of lane 0 hit copies at the front of its list and wait on the oldest,
    // which walks 150 receives to a fourth copy, so all four candidate places of the lane fill.
    // The late copy's claim number is 3, then 4 behind one more any-source receive.
    task case_four_undecided_hits();
      bit [15:0] comm;
      bit [19:0] source[4];
      bit [31:0] tag;
      start_case("four undecided hits of one lane");
      comm = 16'h3232;
      for (int k = 0; k < 4; k++) begin
        source[k] = source_in_lane(0, 17 + k);
      end
      for (int round = 0; round < 2; round++) begin
        tag = 32'h3200 + 32'h10 * round;
        for (int k = 1; k < 4; k++) begin
          send_host(post_any_word(comm, tag + k, pool[k]));
        end
        for (int k = 0; k < round; k++) begin
          send_host(post_any_word(comm, 32'h32F0 + k, pool[5 + k]));
        end
        fill_posted(0, comm, 150, 32'h3210_0000, 8);
        send_host(post_any_word(comm, tag, pool[0]));
        wait_idle();
        for (int k = 0; k < 4; k++) begin
          send_header(comm, source[k], tag + k);
        end
        wait_idle();
        for (int k = 0; k < 4; k++) begin
          expect_model(model.was_predicted(STATUS_MATCHED, 10'(pool[k]), source[k]), "each header took its own copy");
        end
        drain_lists();
      end
    endtask

    // as above with a fifth header, in lane 1: while three hits of younger headers are out and the oldest
    // header still walks, the fifth header's hit must wait in its slot and go out when a decision frees a place
    task case_fifth_hit_waits();
      bit [15:0] comm;
      bit [19:0] source[5];
      bit [31:0] tag;
      start_case("fifth hit waiting for a place");
      comm = 16'h3434;
      tag = 32'h3400;
      for (int k = 0; k < 5; k++) begin
        source[k] = source_in_lane(1, 21 + k);
      end
      for (int k = 1; k < 5; k++) begin
        send_host(post_any_word(comm, tag + k, pool[k]));
      end
      fill_posted(1, comm, 60, 32'h3410_0000, 8);
      send_host(post_any_word(comm, tag, pool[0]));
      wait_idle();
      for (int k = 0; k < 5; k++) begin
        send_header(comm, source[k], tag + k);
      end
      wait_idle(ORDER_IDLE_LIMIT);
      for (int k = 0; k < 5; k++) begin
        expect_model(model.was_predicted(STATUS_MATCHED, 10'(pool[k]), source[k]), "each header took its own copy");
      end
      drain_lists();
    endtask

    // older header walking to the copy while a younger one of lane 1 hits it at once
    task case_oldest_ahead_of_younger();
      bit [15:0] comm;
      bit [19:0] older;
      bit [19:0] other;
      bit [19:0] slow;
      start_case("oldest header ahead of younger ones in its lane");
      comm = 16'h2626;
      older = source_in_lane(0, 12);
      other = source_in_lane(1, 12);
      slow = source_in_lane(0, 13);
      for (int round = 0; round < 2; round++) begin
        fill_posted(0, comm, 120, 32'h2600_0000);
        wait_idle();
        send_host(post_any_word(comm, 32'h26, pool[50]));
        wait_idle();
        send_header(comm, older, 32'h26);
        if (round == 1) begin
          send_header(comm, slow, 32'h2610_0000);
        end
        send_header(comm, other, 32'h26);
        for (int k = 0; k < 6; k++) begin
          send_header(comm, slow, 32'h2611_0000 + k);
        end
        wait_idle();
        expect_model(model.was_predicted(STATUS_MATCHED, 10'(pool[50]), older), "oldest header took the any-source receive");
        drain_lists();
      end
    endtask

    // S5: refused headers carry communicator and arrival sequence
    task case_refused_fields();
      bit [15:0] comms[5] = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A, 16'h8001};
      bit [15:0] seqs[5] = '{16'hFFFF, 16'h0000, 16'h8000, 16'h7FFF, 16'h1234};
      bit [19:0] source;
      start_case("refused header fields");
      source = source_in_lane(2, 0);
      fill_unexpected(2, 16'h0505, LIST_ENTRIES, 32'h0500_0000);
      wait_idle();
      expect_model(model.unexpected_count(2) == LIST_ENTRIES, "S5 list full");
      for (int k = 0; k < 5; k++) begin
        next_seq = seqs[k];
        send_header(comms[k], source_in_lane(2, k), ~32'(k));
      end
      wait_idle();
      send_host(post_word(16'h0505, source, 32'h0500_0007, pool[3]));
      send_header(16'h0506, source, 32'h55);
      send_header(16'h0506, source, 32'h56);
      wait_idle();
      expect_model(model.unexpected_count(2) == LIST_ENTRIES, "S5 one header appended");
      drain_lists();
    endtask

    // a full unexpected list freed by an any-source post: the next header must be appended
    task case_full_after_claim();
      bit [19:0] source;
      bit same;
      int tries;
      start_case("full unexpected list freed by an any-source post");
      source = source_in_lane(2, 0);
      model.allow_late_refusal = 1'b1;
      tries = 0;
      do begin
        fill_unexpected(2, 16'h0A0A, LIST_ENTRIES - model.unexpected_count(2), 32'h0A00_0000 + 32'h1000 * tries);
        wait_idle();
        expect_model(model.unexpected_count(2) == LIST_ENTRIES, "unexpected list full");
        send_pair(header_word(16'h0A0B, source, 32'hAB + tries), post_any_word(16'h0A0A, model.unexpected[2][5].tag, pool[4]), 0, same);
        wait_idle();
        tries++;
      end while (!same && tries < 5);
      expect_model(same, "header and any-source post accepted in one cycle");
      send_host(post_any_word(16'h0A0A, model.unexpected[2][9].tag, pool[5]));
      send_header(16'h0A0B, source, 32'hAC);
      wait_idle();
      note($sformatf("%0d headers refused although the model had room", model.late_refusals));
      model.allow_late_refusal = 1'b0;
      drain_lists();
    endtask

    // R9: any-source posts back to back under header load, so claim numbers come back quickly
    task case_r9_number_reuse();
      bit [15:0] comm;
      int lane;
      start_case("R9 claim number reuse under load");
      comm = 16'h0909;
      for (int round = 0; round < 160; round++) begin
        send_host(post_any_word(comm, 32'h9000 + round, pool[round % 32]));
        case (round % 4)
          0: begin
            send_header(comm, source_in_lane(round % LANES, 8), 32'h9000 + round);
            send_header(comm, source_in_lane((round + 1) % LANES, 8), 32'h9000 + round);
          end
          1: begin
            send_host(cancel_any_word(pool[round % 32]));
            send_header(comm, source_in_lane(round % LANES, 8), 32'h9000 + round);
          end
          2: begin
            send_header(comm, source_in_lane(round % LANES, 8), 32'h9000 + round);
            send_host(cancel_any_word(pool[round % 32]));
          end
          default: begin
            lane = random_below(LANES);
            send_host(post_word(comm, source_in_lane(lane, 9), 32'h9F00 + round, pool[32 + round % 32]));
            send_header(comm, source_in_lane(lane, 9), 32'h9F00 + round);
            send_header(comm, source_in_lane((lane + 2) % LANES, 8), 32'h9000 + round);
          end
        endcase
        if (round % 40 == 39) begin
          wait_idle();
          drain_lists();
        end
      end
      wait_idle();
      drain_lists();
    endtask

    // a header or post whose entry is first in an idle list, offered in every phase of the list scan's
    // loop, must complete in exactly the latency without contention
    task case_isolated_latency();
      bit [15:0] comm;
      bit [19:0] source;
      longint latency;
      start_case("latency without contention");
      comm = 16'h1A7E;
      for (int lane = 0; lane < LANES; lane++) begin
        source = source_in_lane(lane, 15);
        for (int phase = 0; phase < 12; phase++) begin
          send_host(post_word(comm, source, 32'h1A00 + phase, pool[phase]));
          wait_idle();
          wait_cycles(phase);
          send_header(comm, source, 32'h1A00 + phase);
          wait_idle();
          latency = last_completion_cycle - hdr_fire_cycle;
          if (latency != ISOLATED_LATENCY_CYCLES) begin
            fail($sformatf("lane %0d phase %0d: header took %0d cycles to its completion, expected %0d", lane, phase,
                           latency, ISOLATED_LATENCY_CYCLES));
          end
          send_header(comm, source, 32'h1B00 + phase);
          wait_idle();
          wait_cycles(phase);
          send_host(post_word(comm, source, 32'h1B00 + phase, pool[phase]));
          wait_idle();
          latency = last_completion_cycle - host_fire_cycle;
          if (latency != ISOLATED_LATENCY_CYCLES) begin
            fail($sformatf("lane %0d phase %0d: post took %0d cycles to its completion, expected %0d", lane, phase,
                           latency, ISOLATED_LATENCY_CYCLES));
          end
        end
      end
      expect_model(model.was_predicted(STATUS_MATCHED, 10'(pool[11]), source), "last post matched its message");
    endtask

    // two buckets emptied behind the first are unlinked by the list scan while the lane is idle, so that a
    // post for a message behind them walks two buckets. Lane 2 after a core reset holds 20 messages in five
    // buckets, and posts take the eight messages of the second and third. Once the lane is idle, a post for
    // the first message of the fourth bucket must complete in the latency without contention and one more
    // bucket. The last post starts one cycle later in each round.
    task case_walk_after_unlinks();
      bit [15:0] comm;
      bit [19:0] source;
      bit [31:0] tag;
      bit [127:0] messages[20];
      longint latency;
      start_case("walk over unlinked buckets");
      keep_completions = 1'b1;
      comm = 16'hF6F6;
      source = source_in_lane(2, 33);
      for (int round = 0; round < 4; round++) begin
        tag = 32'hF600_0000 + 32'(round << 8);
        quiet_core_reset();
        completions_log.delete();
        for (int k = 0; k < 20; k++) begin
          messages[k] = header_word(comm, source, tag + k);
          hdr_queue.push_back(messages[k]);
        end
        wait_idle(ORDER_IDLE_LIMIT);
        for (int k = 4; k < 12; k++) begin
          send_host(post_word(comm, source, tag + k, pool[k]));
        end
        wait_idle(ORDER_IDLE_LIMIT);
        wait_cycles(round);
        send_host(post_word(comm, source, tag + 12, pool[12]));
        wait_idle(ORDER_IDLE_LIMIT);
        latency = last_completion_cycle - host_fire_cycle;
        expect_matched(messages[12], pool[12], $sformatf("round %0d: post behind the emptied buckets", round));
        if (latency != ISOLATED_LATENCY_CYCLES + 2) begin
          fail($sformatf("round %0d: post walking two buckets took %0d cycles to its completion, expected %0d", round,
                         latency, ISOLATED_LATENCY_CYCLES + 2));
        end
      end
      drain_lists();
      keep_completions = 1'b0;
    endtask

    // S2: a header that loses its claim while younger headers have finished and wait to commit
    task case_lost_claim_no_hang();
      bit [15:0] comm;
      bit [19:0] source;
      bit [19:0] winner;
      start_case("lost claim with younger headers waiting");
      comm = 16'h2222;
      source = source_in_lane(2, 2);
      winner = source_in_lane(0, 2);
      for (int round = 0; round < 2; round++) begin
        for (int k = 0; k < 10; k++) begin
          send_host(post_word(comm, source, 32'h2200 + k, pool[k]));
        end
        fill_posted(0, comm, 30, 32'h2300_0000, 20);
        wait_idle();
        send_host(post_any_word(comm, 32'h22, pool[12]));
        send_host(post_word(comm, source, 32'h22, pool[13]));
        wait_idle();
        send_header(comm, winner, 32'h22);
        send_header(comm, source, 32'h22);
        for (int k = 0; k < 10; k++) begin
          send_header(comm, source, (round == 0) ? 32'h2200 + k : 32'h2280 + k);
        end
        wait_idle();
        expect_model(model.was_predicted(STATUS_MATCHED, 10'(pool[12]), winner) &&
                     model.was_predicted(STATUS_MATCHED, 10'(pool[13]), source), "S2 outcome");
        drain_lists();
      end
    endtask

    // S6: the older header still queued for a busy lane must win the claim
    task case_older_header_queued();
      bit [15:0] comm;
      bit [19:0] slow;
      bit [19:0] older;
      bit [19:0] younger;
      start_case("older header queued for a stalled lane");
      comm = 16'h6666;
      slow = source_in_lane(1, 0);
      older = source_in_lane(1, 10);
      younger = source_in_lane(2, 10);
      for (int round = 0; round < 2; round++) begin
        fill_posted(1, comm, 120, 32'h6000_0000);
        wait_idle();
        send_host(post_any_word(comm, 32'h66, pool[60]));
        send_host(post_word(comm, younger, 32'h66, pool[61]));
        wait_idle();
        for (int k = 0; k < 12 + 12 * round; k++) begin
          send_header(comm, slow, 32'h6100_0000 + k);
        end
        send_header(comm, older, 32'h66);
        send_header(comm, younger, 32'h66);
        wait_idle();
        expect_model(model.was_predicted(STATUS_MATCHED, 10'(pool[60]), older) &&
                     model.was_predicted(STATUS_MATCHED, 10'(pool[61]), younger), "S6 outcome");
        drain_lists();
      end
    endtask

    // entries found by walks that still wait to commit

    task post_fillers(int lane, bit [15:0] comm, int count, bit [31:0] first_tag);
      for (int k = 0; k < count; k++) begin
        send_host(post_word(comm, source_in_lane(lane, 30), first_tag + k, pool[63]));
      end
    endtask

    // a post that walks a long unexpected list without a match and commits late, so that the younger
    // operations of its lane find their entries and wait behind it. The messages are added after the
    // receives of a round are posted, because a post that appends gives no completion and the bench
    // cannot see when it has walked them all.
    task fill_for_hold(int lane, int messages);
      if (model.unexpected_count(lane) < messages) begin
        fill_unexpected(lane, 16'h0B0B, messages - model.unexpected_count(lane), 32'h0B00_0000 + 32'(model.unexpected_count(lane)));
      end
    endtask

    task send_hold(int lane);
      send_host(post_word(16'h0B0B, source_in_lane(lane, 31), 32'h0BFF_FFFF, pool[62]));
    endtask

    // header k of a source takes receive k of its run, with the runs of six sources in flight together,
    // two of them in lane 0 and two in lane 1; in odd rounds the commits of both lanes are held. The
    // receives of all rounds are posted first, each round's behind fillers. Then runs of posts over the
    // unexpected list.
    task case_same_key_runs();
      bit [15:0] comm;
      bit [19:0] sources[6];
      int lane_of[6] = '{0, 0, 1, 2, 3, 1};
      int fillers[4] = '{0, 6, 13, 27};
      int run_length[4][6];
      int extra[6];
      int index[4][6][10];
      bit [127:0] headers[6][10];
      bit [31:0] tag;
      int next;
      start_case("same-key runs");
      keep_completions = 1'b1;
      completions_log.delete();
      comm = 16'h5A5E;
      foreach (sources[s]) begin
        sources[s] = source_in_lane(lane_of[s], 24 + s);
      end
      next = 0;
      for (int round = 0; round < 4; round++) begin
        tag = 32'h5A00_0000 + 32'(round);
        for (int lane = 0; lane < LANES; lane++) begin
          post_fillers(lane, comm, fillers[round], 32'h5B00_0000 + 32'(round << 8));
        end
        foreach (sources[s]) begin
          run_length[round][s] = 4 + (s + round) % 5;
        end
        for (int k = 0; k < 8; k++) begin
          foreach (sources[s]) begin
            if (k < run_length[round][s]) begin
              index[round][s][k] = pool[next % 60];
              next++;
              send_host(post_word(comm, sources[s], tag, index[round][s][k]));
            end
          end
          if (k % 3 == 2) begin
            for (int lane = 0; lane < LANES; lane++) begin
              post_fillers(lane, comm, 1, 32'h5C00_0000 + 32'(round << 8) + 32'(k));
            end
          end
        end
      end
      wait_idle(ORDER_IDLE_LIMIT);
      fill_for_hold(0, 120);
      fill_for_hold(1, 120);
      wait_idle(ORDER_IDLE_LIMIT);

      for (int round = 0; round < 4; round++) begin
        tag = 32'h5A00_0000 + 32'(round);
        foreach (sources[s]) begin
          extra[s] = (round == 2 && s % 2 == 0) ? 2 : 0;
        end
        if (round % 2 == 1) begin
          send_hold(0);
          send_hold(1);
          flush_links();
        end
        for (int k = 0; k < 10; k++) begin
          foreach (sources[s]) begin
            if (k < run_length[round][s] + extra[s]) begin
              headers[s][k] = header_word(comm, sources[s], tag);
              hdr_queue.push_back(headers[s][k]);
            end
          end
        end
        wait_idle(ORDER_IDLE_LIMIT);
        foreach (sources[s]) begin
          for (int k = 0; k < run_length[round][s]; k++) begin
            expect_matched(headers[s][k], index[round][s][k], $sformatf("round %0d source %0d header %0d", round, s, k));
          end
        end

        // headers beyond the run wait in arrival order
        foreach (sources[s]) begin
          for (int k = run_length[round][s]; k < run_length[round][s] + extra[s]; k++) begin
            index[round][s][k] = pool[next % 60];
            next++;
            send_host(post_word(comm, sources[s], tag, index[round][s][k]));
          end
        end
        wait_idle(ORDER_IDLE_LIMIT);
        foreach (sources[s]) begin
          for (int k = run_length[round][s]; k < run_length[round][s] + extra[s]; k++) begin
            expect_matched(headers[s][k], index[round][s][k], $sformatf("round %0d source %0d post for header %0d", round, s, k));
          end
        end
      end
      drain_lists();

      // post k of a source takes message k of its run, the commits of lane 0 held by a long header walk
      tag = 32'h5A00_0010;
      for (int k = 0; k < 8; k++) begin
        foreach (sources[s]) begin
          if (k < 4 + s % 5) begin
            headers[s][k] = header_word(comm, sources[s], tag);
            hdr_queue.push_back(headers[s][k]);
          end
        end
      end
      post_fillers(0, 16'h0C0C, 120, 32'h0C00_0000);
      wait_idle(ORDER_IDLE_LIMIT);
      send_header(16'h0C0C, source_in_lane(0, 31), 32'h0CFF_FFFF);
      flush_links();
      for (int k = 0; k < 8; k++) begin
        foreach (sources[s]) begin
          if (k < 4 + s % 5) begin
            index[0][s][k] = pool[next % 60];
            next++;
            send_host(post_word(comm, sources[s], tag, index[0][s][k]));
          end
        end
      end
      wait_idle(ORDER_IDLE_LIMIT);
      foreach (sources[s]) begin
        for (int k = 0; k < 4 + s % 5; k++) begin
          expect_matched(headers[s][k], index[0][s][k], $sformatf("posts: source %0d post %0d", s, k));
        end
      end
      drain_lists();
      keep_completions = 1'b0;
    endtask

    // a cancel that arrived before a header still takes the receive that the header found, and the
    // headers go on to the receives left, in posting order, or to the unexpected list. The receives of
    // all rounds are posted first, each round's behind fillers.
    task case_cancel_before_finder();
      bit [15:0] comm;
      bit [19:0] source;
      bit [31:0] tag;
      bit [127:0] headers[2];
      int depth[4] = '{0, 3, 9, 26};
      int index[8][3];
      int left[$];
      int receives;
      int cancelled;
      start_case("cancel older than the header that found its receive");
      keep_completions = 1'b1;
      completions_log.delete();
      comm = 16'hC0C0;
      source = source_in_lane(1, 20);
      for (int round = 0; round < 8; round++) begin
        post_fillers(1, comm, depth[round % 4], 32'hC100_0000 + 32'(round << 8));
        for (int k = 0; k < 1 + round % 3; k++) begin
          index[round][k] = pool[3 * round + k];
          send_host(post_word(comm, source, 32'hC000_0000 + 32'(round), index[round][k]));
        end
      end
      wait_idle(ORDER_IDLE_LIMIT);
      fill_for_hold(1, 100);
      wait_idle(ORDER_IDLE_LIMIT);

      for (int round = 0; round < 8; round++) begin
        tag = 32'hC000_0000 + 32'(round);
        receives = 1 + round % 3;
        cancelled = (round >= 4 && receives > 1) ? 1 : 0;
        left.delete();
        for (int k = 0; k < receives; k++) begin
          if (k != cancelled) begin
            left.push_back(index[round][k]);
          end
        end
        send_hold(1);
        send_host(cancel_word(source, index[round][cancelled]));
        flush_links();
        foreach (headers[h]) begin
          headers[h] = header_word(comm, source, tag);
          hdr_queue.push_back(headers[h]);
        end
        wait_idle(ORDER_IDLE_LIMIT);
        expect_cancelled(index[round][cancelled], source, tag, $sformatf("round %0d cancel", round));
        foreach (headers[h]) begin
          if (h >= left.size()) begin
            left.push_back(pool[40 + 2 * round + h]);
            send_host(post_word(comm, source, tag, pool[40 + 2 * round + h]));
          end
        end
        wait_idle(ORDER_IDLE_LIMIT);
        foreach (headers[h]) begin
          expect_matched(headers[h], left[h], $sformatf("round %0d header %0d", round, h));
        end
      end
      drain_lists();
      keep_completions = 1'b0;
    endtask

    // a claim copy that an older header found is passed over by the lane's younger headers, which take the
    // receives behind it; the claim is won, lost to an older header of another lane, or lost to an
    // any-source cancel accepted before the first header
    task case_copy_found_by_older_header();
      bit [15:0] comm;
      bit [19:0] source;
      bit [19:0] other;
      bit [19:0] winner;
      bit [31:0] tag;
      bit [127:0] older;
      bit [127:0] first;
      bit [127:0] second;
      bit [127:0] third;
      bit [127:0] beside;
      bit same;
      int outcome;
      string outcomes[3] = '{"won", "lost to an older header", "lost to a cancel"};
      string name;
      start_case("claim copy found by an older header");
      keep_completions = 1'b1;
      completions_log.delete();
      comm = 16'hC1C1;
      source = source_in_lane(2, 21);
      other = source_in_lane(2, 22);
      winner = source_in_lane(3, 21);
      for (int round = 0; round < 6; round++) begin
        outcome = round % 3;
        name = $sformatf("round %0d (%s)", round, outcomes[outcome]);
        tag = 32'hC100_0000 + 32'(round);
        if (outcome == 1) begin
          post_fillers(3, comm, 40, 32'hC200_0000 + 32'(round << 8));
        end
        post_fillers(2, comm, 9 * (round / 3), 32'hC300_0000 + 32'(round << 8));
        send_host(post_any_word(comm, tag, pool[10]));
        send_host(post_word(comm, source, tag, pool[11]));
        send_host(post_word(comm, source, tag, pool[12]));
        send_host(post_word(comm, other, tag, pool[13]));
        send_host(post_word(comm, source, tag, pool[14]));
        wait_idle(ORDER_IDLE_LIMIT);
        first = header_word(comm, source, tag);
        if (outcome == 1) begin
          older = header_word(comm, winner, tag);
          hdr_queue.push_back(older);
        end
        if (outcome == 2) begin
          send_pair(first, cancel_any_word(pool[10]), round / 3, same);
          expect_model(host_fire_cycle <= hdr_fire_cycle, $sformatf("%s: cancel accepted before the first header", name));
        end else begin
          hdr_queue.push_back(first);
        end
        second = header_word(comm, source, tag);
        beside = header_word(comm, other, tag);
        third = header_word(comm, source, tag);
        hdr_queue.push_back(second);
        hdr_queue.push_back(beside);
        hdr_queue.push_back(third);
        wait_idle(ORDER_IDLE_LIMIT);
        expect_matched(beside, pool[13], $sformatf("%s: header of the other source", name));
        case (outcome)
          0: begin
            expect_matched(first, pool[10], $sformatf("%s: first header", name));
            expect_matched(second, pool[11], $sformatf("%s: second header", name));
            expect_matched(third, pool[12], $sformatf("%s: third header", name));
          end
          1: begin
            expect_matched(older, pool[10], $sformatf("%s: header of the other lane", name));
            expect_matched(first, pool[11], $sformatf("%s: first header", name));
            expect_matched(second, pool[12], $sformatf("%s: second header", name));
            expect_matched(third, pool[14], $sformatf("%s: third header", name));
          end
          default: begin
            expect_completion(tme_ref_model::completion(STATUS_CANCELLED, 10'(pool[10]), '0, tag, '0, model.descriptor[pool[10]][69:0]),
                              $sformatf("%s: any-source cancel", name));
            expect_matched(first, pool[11], $sformatf("%s: first header", name));
            expect_matched(second, pool[12], $sformatf("%s: second header", name));
            expect_matched(third, pool[14], $sformatf("%s: third header", name));
          end
        endcase
        drain_lists();
      end
      keep_completions = 1'b0;
    endtask

    // a walk passes a bucket whose entries older walks have found, or that removals have emptied, and still
    // finds the entries behind it and the append of an older post made during its walk; an older cancel
    // still finds an entry in such a bucket. Each round starts from a core reset, so that the receives
    // stand in known buckets.
    task case_found_bucket_passed();
      bit [15:0] comm;
      bit [19:0] source;
      bit [31:0] tag;
      bit [127:0] headers[$];
      int receives[6] = '{6, 6, 4, 4, 3, 9};
      int gap[6] = '{4, 4, 4, 0, 0, 0};
      int taken[$];
      string name;
      start_case("walks past found and emptied buckets");
      keep_completions = 1'b1;
      comm = 16'hB0B0;
      source = source_in_lane(3, 23);
      for (int round = 0; round < 6; round++) begin
        name = $sformatf("round %0d", round);
        quiet_core_reset();
        completions_log.delete();
        tag = 32'hB000_0000 + 32'(round);
        headers.delete();
        taken.delete();

        // four to a bucket from bucket 0; in rounds 0 to 2 the second bucket holds only other tags
        for (int k = 0; k < receives[round]; k++) begin
          if (k == 4) begin
            post_fillers(3, comm, gap[round], 32'hB100_0000);
          end
          send_host(post_word(comm, source, tag, pool[k]));
        end
        if (receives[round] == 4) begin
          post_fillers(3, comm, gap[round], 32'hB100_0000);
        end
        if (round <= 1) begin
          post_fillers(3, comm, 2, 32'hB200_0000);
        end
        if (round <= 4) begin
          fill_unexpected(3, 16'h0B0B, 60, 32'h0B00_0000);
        end
        wait_idle(ORDER_IDLE_LIMIT);

        case (round)
          0, 1: begin
            send_host(post_word(16'h0B0B, source_in_lane(3, 31), 32'h0BFF_FFFF, pool[62]));
            if (round == 1) begin
              send_host(cancel_word(source, pool[3]));
            end
            flush_links();
            for (int k = 0; k < 6; k++) begin
              headers.push_back(header_word(comm, source, tag));
              hdr_queue.push_back(headers[k]);
            end
          end
          2, 3, 4: begin
            send_host(post_word(comm, source, tag, pool[20]));
            flush_links();
            for (int k = 0; k < receives[round] + 1; k++) begin
              headers.push_back(header_word(comm, source, tag));
              hdr_queue.push_back(headers[k]);
            end
          end
          default: begin
            for (int k = 0; k < 4; k++) begin
              headers.push_back(header_word(comm, source, tag));
              hdr_queue.push_back(headers[k]);
            end
            flush_links();
            send_host(cancel_word(source, pool[4]));
            flush_links();
            for (int k = 4; k < 6; k++) begin
              headers.push_back(header_word(comm, source, tag));
              hdr_queue.push_back(headers[k]);
            end
          end
        endcase
        wait_idle(ORDER_IDLE_LIMIT);

        // receives in posting order, less the cancelled one, then the older post's receive
        for (int k = 0; k < receives[round]; k++) begin
          if (!(round == 1 && k == 3) && !(round == 5 && k == 4)) begin
            taken.push_back(pool[k]);
          end
        end
        if (round >= 2 && round <= 4) begin
          taken.push_back(pool[20]);
        end
        if (round == 1) begin
          expect_cancelled(pool[3], source, tag, $sformatf("%s: older cancel", name));
          send_host(post_word(comm, source, tag, pool[21]));
          taken.push_back(pool[21]);
          wait_idle(ORDER_IDLE_LIMIT);
        end
        if (round == 5) begin
          expect_cancelled(pool[4], source, tag, $sformatf("%s: cancel behind an emptied bucket", name));
        end
        foreach (headers[k]) begin
          expect_matched(headers[k], taken[k], $sformatf("%s: header %0d", name, k));
        end
        drain_lists();
      end
      keep_completions = 1'b0;
    endtask

    // a post that walks while an older copy's search find waits to commit must still see the message,
    // because the find only marks it held. Round 0 is the lane model's counterexample: the claim goes to
    // an older message of another lane, the message is released, and the post takes it and not the later
    // message behind it. In round 1 the search wins and the post walks again to the later message.
    task case_post_behind_search_find();
      bit [15:0] comm;
      bit [19:0] source;
      bit [31:0] tag;
      bit [127:0] elsewhere;
      bit [127:0] found;
      bit [127:0] behind;
      string name;
      start_case("post behind a search's find");
      keep_completions = 1'b1;
      completions_log.delete();
      comm = 16'h5EA5;
      source = source_in_lane(1, 25);
      for (int round = 0; round < 2; round++) begin
        name = $sformatf("round %0d", round);
        tag = 32'h5EA0_0000 + 32'(round);
        if (round == 0) begin
          elsewhere = header_word(comm, source_in_lane(2, 25), tag);
          hdr_queue.push_back(elsewhere);
        end
        found = header_word(comm, source, tag);
        behind = header_word(comm, source, tag);
        hdr_queue.push_back(found);
        hdr_queue.push_back(behind);
        wait_idle(ORDER_IDLE_LIMIT);
        fill_for_hold(1, 100);
        wait_idle(ORDER_IDLE_LIMIT);

        // the hold keeps the copy's find uncommitted while the post walks
        send_hold(1);
        flush_links();
        send_host(post_any_word(comm, tag, pool[50]));
        flush_links();
        wait_cycles(8);
        send_host(post_word(comm, source, tag, pool[51]));
        wait_idle(ORDER_IDLE_LIMIT);

        if (round == 0) begin
          expect_matched(elsewhere, pool[50], $sformatf("%s: any-source post takes the older message of lane 2", name));
          expect_matched(found, pool[51], $sformatf("%s: post takes the released message", name));
        end else begin
          expect_matched(found, pool[50], $sformatf("%s: any-source post takes the message its search found", name));
          expect_matched(behind, pool[51], $sformatf("%s: post takes the message behind", name));
        end
        drain_lists();
      end
      keep_completions = 1'b0;
    endtask

    // a post offered one to three cycles behind another for the same key, on an idle lane whose
    // unexpected list is one bucket: the first post's find reaches the second one's compare in the
    // same or the next cycle, so the second takes the next message in the latency without contention
    task case_post_behind_find();
      bit [15:0] comm;
      bit [19:0] source;
      bit [31:0] tag;
      longint first_fire;
      longint latency;
      start_case("post close behind a find");
      quiet_core_reset();
      comm = 16'hF1F1;
      source = source_in_lane(2, 26);
      for (int gap = 1; gap <= 3; gap++) begin
        tag = 32'hF100_0000 + 32'(gap);
        send_header(comm, source, tag);
        send_header(comm, source, tag);
        wait_idle();
        host_queue.push_back(post_word(comm, source, tag, pool[2 * gap]));
        while (host_queue.size() != 0) begin
          @(posedge sense.clk);
        end
        wait_cycles(gap);
        first_fire = host_fire_cycle;
        host_queue.push_back(post_word(comm, source, tag, pool[2 * gap + 1]));
        wait_idle();
        latency = last_completion_cycle - host_fire_cycle;
        note($sformatf("gap %0d: second post %0d cycles behind the first, %0d cycles to its completion", gap,
                       host_fire_cycle - first_fire, latency));
        if (latency > ISOLATED_LATENCY_CYCLES) begin
          fail($sformatf("second post %0d cycles behind the first took %0d cycles to its completion, at most %0d",
                         host_fire_cycle - first_fire, latency, ISOLATED_LATENCY_CYCLES));
        end
      end
    endtask

    // an older post that walks again after a won search must not pass over the message that a younger post
    // found. Lane 1 after a core reset holds the searched message in bucket 0 and one message of the key
    // alone in each of buckets 1 and 2, behind fillers. The copy commits and the hold then keeps the other
    // commits back while posts A, B and C find the three messages; the won search sends A to bucket 1, A
    // takes B's message, and B walks again from bucket 1. The fillers put the copy in slot 4, the hold in
    // slot 5, A in slot 6, B in slot 7 and C in slot 0, where B is older than C by the queue's age although
    // C has the lower slot number.
    task case_walk_again_past_younger_find();
      bit [15:0] comm;
      bit [19:0] source;
      bit [31:0] tag;
      bit [127:0] searched;
      bit [127:0] second;
      bit [127:0] third;
      int ahead;
      start_case("walk again past a younger find");
      quiet_core_reset();
      keep_completions = 1'b1;
      completions_log.delete();
      comm = 16'hF2F2;
      source = source_in_lane(1, 27);
      tag = 32'hF200_0000;

      // bucket 0: the searched message and three of other tags; buckets 1 and 2: one of the key behind
      // three that are taken again
      searched = header_word(comm, source, tag);
      hdr_queue.push_back(searched);
      for (int k = 1; k < 4; k++) begin
        send_header(comm, source, tag + k);
      end
      second = header_word(comm, source, tag);
      hdr_queue.push_back(second);
      for (int k = 0; k < 3; k++) begin
        send_header(comm, source, tag + 16 + k);
      end
      third = header_word(comm, source, tag);
      hdr_queue.push_back(third);
      for (int k = 0; k < 3; k++) begin
        send_header(comm, source, tag + 20 + k);
      end
      wait_idle(ORDER_IDLE_LIMIT);
      for (int k = 0; k < 3; k++) begin
        send_host(post_word(comm, source, tag + 16 + k, pool[30 + k]));
        send_host(post_word(comm, source, tag + 20 + k, pool[33 + k]));
      end
      wait_idle(ORDER_IDLE_LIMIT);
      fill_unexpected(1, 16'h0B0B, 98, 32'h0B00_0000);
      ahead = 18 + 98;
      wait_idle(ORDER_IDLE_LIMIT);
      expect_model(ahead % 8 == 4, "copy in slot 4");

      send_host(post_any_word(comm, tag, pool[50]));
      send_hold(1);
      send_host(post_word(comm, source, tag, pool[51]));
      send_host(post_word(comm, source, tag, pool[52]));
      send_host(post_word(comm, source, tag, pool[53]));
      wait_idle(ORDER_IDLE_LIMIT);
      expect_matched(searched, pool[50], "any-source post takes the searched message");
      expect_matched(second, pool[51], "post A takes the message of bucket 1");
      expect_matched(third, pool[52], "post B takes the message of bucket 2");
      drain_lists();
      keep_completions = 1'b0;
    endtask

    // completion cycles while a case watches
    longint watched_cycles[$];
    bit     watching;

    task watch_completions();
      longint count;
      count = completions_seen;
      while (watching) begin
        @(posedge sense.clk);
        #0.1;
        if (completions_seen != count) begin
          count = completions_seen;
          watched_cycles.push_back(last_completion_cycle);
        end
      end
    endtask

    // a header whose receive has the same location number in the posted list as the message of an older
    // post in the unexpected list is not sent to walk again. Lane 1 after a core reset holds receive R in
    // posted location 0 and message M in unexpected location 0, then fillers for the hold. The hold keeps
    // the commits back while post P (slot 6) finds M, and headers in slots 7 and 0 and header H (slot 1)
    // find their receives; once the hold commits, the four commit one a cycle. H is offered up to six
    // cycles later in turn, so that a header walking again would be caught in each phase of its walk.
    task case_same_location_other_list();
      bit [15:0] comm;
      bit [19:0] source;
      bit [31:0] tag;
      bit [127:0] headers[3];
      int ahead;
      longint spread;
      start_case("same location number in the other list");
      keep_completions = 1'b1;
      comm = 16'hF3F3;
      source = source_in_lane(1, 28);
      for (int round = 0; round < 3; round++) begin
        tag = 32'hF300_0000 + 32'(round << 4);
        quiet_core_reset();
        completions_log.delete();
        send_host(post_word(comm, source, tag, pool[40]));
        send_host(post_word(comm, source, tag + 1, pool[41]));
        send_host(post_word(comm, source, tag + 2, pool[42]));
        wait_idle(ORDER_IDLE_LIMIT);
        send_header(comm, source, tag + 3);
        fill_unexpected(1, 16'h0B0B, 97, 32'h0B00_0000);
        ahead = 101;
        wait_idle(ORDER_IDLE_LIMIT);
        expect_model(ahead % 8 == 5, "hold in slot 5");

        send_hold(1);
        send_host(post_word(comm, source, tag + 3, pool[43]));
        flush_links();
        headers[0] = header_word(comm, source, tag + 1);
        headers[1] = header_word(comm, source, tag + 2);
        headers[2] = header_word(comm, source, tag);
        hdr_queue.push_back(headers[0]);
        hdr_queue.push_back(headers[1]);
        flush_links();
        wait_cycles(2 * round);
        hdr_queue.push_back(headers[2]);
        watched_cycles.delete();
        watching = 1'b1;
        fork
          watch_completions();
        join_none
        wait_idle(ORDER_IDLE_LIMIT);
        watching = 1'b0;
        wait_cycles(2);
        expect_matched(headers[0], pool[41], $sformatf("round %0d: header in slot 7", round));
        expect_matched(headers[1], pool[42], $sformatf("round %0d: header in slot 0", round));
        expect_matched(headers[2], pool[40], $sformatf("round %0d: header H", round));
        if (watched_cycles.size() != 4) begin
          fail($sformatf("round %0d: %0d completions, expected 4", round, watched_cycles.size()));
        end else begin
          spread = watched_cycles[3] - watched_cycles[0];
          note($sformatf("round %0d: completions of P and H %0d cycles apart", round, spread));
          if (spread > 3) begin
            fail($sformatf("round %0d: the completions of P and H are %0d cycles apart, at most 3 when the four commit one a cycle",
                           round, spread));
          end
        end
        drain_lists();
      end
      keep_completions = 1'b0;
    endtask

    // a header must not pass over a bucket in which an older header found one receive and the receive
    // beside it is still live. Lane 0 after a core reset holds four receives of other tags in bucket 0,
    // receives 0 and 1 of a key alone in bucket 1 (the other two entries are taken) and receive 2 in
    // bucket 2, then 119 fillers, which put a header that walks all receives (the hold) in slot 2. The hold,
    // header A (slot 3) and header B (slot 4) of the key follow; A finds receive 0 and B must take receive 1.
    task case_pass_over_half_found_bucket();
      bit [15:0] comm;
      bit [19:0] source;
      bit [31:0] tag;
      bit [127:0] first;
      bit [127:0] second;
      int ahead;
      start_case("bucket with one of two receives found");
      quiet_core_reset();
      keep_completions = 1'b1;
      completions_log.delete();
      comm = 16'hF4F4;
      source = source_in_lane(0, 29);
      tag = 32'hF400_0000;
      for (int k = 1; k < 5; k++) begin
        send_host(post_word(comm, source, tag + k, pool[20 + k]));
      end
      send_host(post_word(comm, source, tag, pool[25]));
      send_host(post_word(comm, source, tag, pool[26]));
      send_host(post_word(comm, source, tag + 8, pool[27]));
      send_host(post_word(comm, source, tag + 9, pool[28]));
      send_host(post_word(comm, source, tag, pool[29]));
      post_fillers(0, 16'h0C0C, 119, 32'h0C00_0000);
      wait_idle(ORDER_IDLE_LIMIT);
      send_header(comm, source, tag + 8);
      send_header(comm, source, tag + 9);
      wait_idle(ORDER_IDLE_LIMIT);
      ahead = 9 + 119 + 2;
      expect_model(ahead % 8 == 2, "hold in slot 2");

      send_header(16'h0C0C, source_in_lane(0, 31), 32'h0CFF_FFFF);
      first = header_word(comm, source, tag);
      second = header_word(comm, source, tag);
      hdr_queue.push_back(first);
      hdr_queue.push_back(second);
      wait_idle(ORDER_IDLE_LIMIT);
      expect_matched(first, pool[25], "header A takes receive 0");
      expect_matched(second, pool[26], "header B takes receive 1");
      drain_lists();
      keep_completions = 1'b0;
    endtask

    // posts that have found their messages while an older post walks the whole list commit right behind it,
    // one a cycle. Lane 3 after a core reset holds messages 1 to 3 of three keys in bucket 0, then 62 fillers,
    // so that the hold, a post for the last filler, takes slot 1 and posts 1 to 3 slots 2 to 4. The posts
    // follow the hold 0 to 5 cycles later in turn, so that a post walking again would meet the hold's commit
    // in different phases of its walk.
    task case_posts_behind_hold();
      bit [15:0] comm;
      bit [19:0] source;
      bit [31:0] tag;
      bit [127:0] messages[3];
      int ahead;
      longint spread;
      start_case("found posts behind a hold");
      keep_completions = 1'b1;
      comm = 16'hF5F5;
      source = source_in_lane(3, 32);
      for (int round = 0; round < 6; round++) begin
        tag = 32'hF500_0000 + 32'(round << 4);
        quiet_core_reset();
        completions_log.delete();
        for (int k = 0; k < 3; k++) begin
          messages[k] = header_word(comm, source, tag + k);
          hdr_queue.push_back(messages[k]);
        end
        fill_unexpected(3, 16'h0D0D, 62, 32'h0D00_0000);
        ahead = 65;
        wait_idle(ORDER_IDLE_LIMIT);
        expect_model(ahead % 8 == 1, "hold in slot 1");

        send_host(post_word(16'h0D0D, source_in_lane(3, 0), 32'h0D00_0000 + 61, pool[44]));
        flush_links();
        wait_cycles(round);
        for (int k = 0; k < 3; k++) begin
          send_host(post_word(comm, source, tag + k, pool[45 + k]));
        end
        watched_cycles.delete();
        watching = 1'b1;
        fork
          watch_completions();
        join_none
        wait_idle(ORDER_IDLE_LIMIT);
        watching = 1'b0;
        wait_cycles(2);
        for (int k = 0; k < 3; k++) begin
          expect_matched(messages[k], pool[45 + k], $sformatf("round %0d: post %0d", round, k + 1));
        end
        if (watched_cycles.size() != 4) begin
          fail($sformatf("round %0d: %0d completions, expected 4", round, watched_cycles.size()));
        end else begin
          spread = watched_cycles[3] - watched_cycles[0];
          note($sformatf("round %0d: completions of the hold and post 3 %0d cycles apart", round, spread));
          if (spread > 3) begin
            fail($sformatf("round %0d: the completions of the hold and post 3 are %0d cycles apart, at most 3 when the four commit one a cycle",
                           round, spread));
          end
        end
      end
      drain_lists();
      keep_completions = 1'b0;
    endtask

    // a header that found the first receive of the tail bucket commits right behind an older header that
    // walked to the tail without a match and so holds the same location number. Lane 3 after a core reset
    // holds five receives in two buckets, then 64 fillers in the unexpected list, so that the hold, a post
    // for the last filler, takes slot 5, header X (no receive) slot 6 and header Y (for the fifth receive)
    // slot 7. The hold's removal from the unexpected list holds back the plan of X for one cycle and Y follows
    // X, so the completions of the hold and Y must be at most 3 cycles apart. X and Y follow the hold 0 to 5
    // cycles later in turn.
    task case_header_behind_tail_walk();
      bit [15:0] comm;
      bit [19:0] source;
      bit [31:0] tag;
      bit [127:0] taker;
      int ahead;
      longint spread;
      start_case("header behind a walk to the tail");
      keep_completions = 1'b1;
      comm = 16'hF8F8;
      source = source_in_lane(3, 35);
      for (int round = 0; round < 6; round++) begin
        tag = 32'hF800_0000 + 32'(round << 4);
        quiet_core_reset();
        completions_log.delete();
        for (int k = 0; k < 5; k++) begin
          send_host(post_word(comm, source, tag + k, pool[k]));
        end
        fill_unexpected(3, 16'h0D0D, 64, 32'h0D00_0000);
        ahead = 69;
        wait_idle(ORDER_IDLE_LIMIT);
        expect_model(ahead % 8 == 5, "hold in slot 5");

        send_host(post_word(16'h0D0D, source_in_lane(3, 0), 32'h0D00_0000 + 63, pool[44]));
        flush_links();
        wait_cycles(round);
        send_header(comm, source, tag + 8);
        taker = header_word(comm, source, tag + 4);
        hdr_queue.push_back(taker);
        watched_cycles.delete();
        watching = 1'b1;
        fork
          watch_completions();
        join_none
        wait_idle(ORDER_IDLE_LIMIT);
        watching = 1'b0;
        wait_cycles(2);
        expect_matched(taker, pool[4], $sformatf("round %0d: header Y", round));
        if (watched_cycles.size() != 2) begin
          fail($sformatf("round %0d: %0d completions, expected 2", round, watched_cycles.size()));
        end else begin
          spread = watched_cycles[1] - watched_cycles[0];
          note($sformatf("round %0d: completions of the hold and Y %0d cycles apart", round, spread));
          if (spread > 3) begin
            fail($sformatf("round %0d: the completions of the hold and Y are %0d cycles apart, at most 3", round, spread));
          end
        end
      end
      drain_lists();
      keep_completions = 1'b0;
    endtask

    // a claim next to an older header of lane 1 that found nothing and is kept unsettled by an older post.
    // Lane 1 after a core reset holds messages M1 and M2 of one key behind six fillers. Any-source receive C
    // is posted, then lane 2's unexpected list is filled, and a hold is sent to lane 2 ahead of any-source
    // receive A of M1's key, so that A's search in lane 2 commits late. A's search in lane 1 marks M1 held,
    // and post P of that key (slot 2) waits on it at the head of the queue, with four cancels (slots 3 to 6)
    // and header H (slot 7), which finds nothing, behind it. Header G of lane 0, younger than H, then hits C.
    // H has another tag than C and cannot take it, so G takes C. The outcomes are checked; the order of the
    // completions of G and P is free.
    task case_claim_behind_unsettled_header();
      bit [15:0] comm;
      bit [19:0] source;
      bit [127:0] first;
      bit [127:0] second;
      bit [127:0] younger;
      int ahead;
      start_case("claim behind a header kept unsettled by an older post");
      quiet_core_reset();
      keep_completions = 1'b1;
      completions_log.delete();
      comm = 16'hF7F7;
      source = source_in_lane(1, 34);
      fill_unexpected(1, 16'h0E0E, 6, 32'h0E00_0000);
      first = header_word(comm, source, 32'hF7A0);
      second = header_word(comm, source, 32'hF7A0);
      hdr_queue.push_back(first);
      hdr_queue.push_back(second);
      wait_idle(ORDER_IDLE_LIMIT);
      send_host(post_any_word(comm, 32'hF7C0, pool[50]));
      wait_idle(ORDER_IDLE_LIMIT);
      fill_unexpected(2, 16'h0B0B, 100, 32'h0B00_0000);
      wait_idle(ORDER_IDLE_LIMIT);
      ahead = 6 + 2 + 2;
      expect_model(ahead % 8 == 2, "post P in slot 2");

      send_hold(2);
      send_host(post_any_word(comm, 32'hF7A0, pool[51]));
      send_host(post_word(comm, source, 32'hF7A0, pool[52]));
      for (int k = 0; k < 4; k++) begin
        send_host(cancel_word(source, pool[53 + k]));
      end
      flush_links();
      send_header(comm, source, 32'hF7B0);
      flush_links();
      younger = header_word(comm, source_in_lane(0, 34), 32'hF7C0);
      hdr_queue.push_back(younger);
      wait_idle(ORDER_IDLE_LIMIT);
      expect_matched(first, pool[51], "A's search takes M1");
      expect_matched(second, pool[52], "post P takes M2");
      expect_matched(younger, pool[50], "header G takes C");
      drain_lists();
      keep_completions = 1'b0;
    endtask

    // R5: every completion field, walking ones and zeros, over all four descriptor macros
    task case_r5_fields();
      bit [15:0] comm;
      bit [19:0] source;
      bit [31:0] tag;
      bit [23:0] payload;
      int index;
      int lane;
      bit [127:0] value;
      start_case("R5 completion fields");
      for (int bit_number = 0; bit_number < 70; bit_number++) begin
        index = (bit_number * 149) % DESCRIPTORS;
        value = random128();
        value[69:0] = (bit_number % 2 == 0) ? (70'd1 << bit_number) : ~(70'd1 << bit_number);
        write_descriptor(index, value);
      end
      write_descriptor(0, {128{1'b1}});
      write_descriptor(1023, {64'h0, 64'hFFFF_FFFF_FFFF_FFFF});
      check_descriptor(0);
      check_descriptor(1023);
      check_descriptor(149 * 5);
      for (int bit_number = 0; bit_number < 32; bit_number++) begin
        comm = (bit_number < 16) ? 16'(1 << bit_number) : ~16'(1 << (bit_number - 16));
        source = (bit_number < 20) ? 20'(1 << bit_number) : ~20'(1 << (bit_number - 12));
        tag = (bit_number % 2 == 0) ? 32'(1) << bit_number : ~(32'(1) << bit_number);
        index = (bit_number * 149) % DESCRIPTORS;
        payload = (bit_number % 2 == 0) ? 24'(1 << (bit_number % 24)) : ~24'(1 << (bit_number % 24));
        if (bit_number % 3 == 0) begin
          hdr_queue.push_back(header_word_with(comm, source, tag, payload));
          send_host(post_word(comm, source, tag, index));
        end else begin
          send_host(post_word(comm, source, tag, index));
          hdr_queue.push_back(header_word_with(comm, source, tag, payload));
        end
      end
      for (int bit_number = 32; bit_number < 70; bit_number++) begin
        index = (bit_number * 149) % DESCRIPTORS;
        lane = bit_number % LANES;
        send_host(post_word(16'h5555, source_in_lane(lane, 11), ~32'(bit_number), index));
        send_host(cancel_word(source_in_lane(lane, 11), index));
      end
      for (int bit_number = 0; bit_number < 10; bit_number++) begin
        send_host(cancel_word(20'(1 << bit_number) ^ 20'hFFFFF, 1 << bit_number));
        send_host(cancel_any_word(~(1 << bit_number) & 10'h3FF));
      end
      send_host(post_any_word(16'hFFFF, 32'hFFFF_FFFF, 0));
      send_header(16'hFFFF, 20'hFFFFF, 32'hFFFF_FFFF);
      send_host(post_any_word(16'h0000, 32'h0000_0000, 1023));
      send_host(cancel_any_word(1023));
      wait_idle();
      drain_lists();
    endtask

    // register map and apb-domain defaults
    task case_registers();
      bit [31:0] data;
      bit slverr;
      bit completed;
      bit [11:0] unmapped[8] = '{12'h00C, 12'h038, 12'h04C, 12'h07C, 12'h0A0, 12'hFFC, 12'h005, 12'h012};
      bit [11:0] read_only[4] = '{REG_ID, REG_STATUS, REG_DESC_RDATA, REG_BIST_DONE};
      start_case("register map");
      expect_register(REG_ID, ENGINE_ID, '1, "ID");
      foreach (unmapped[i]) begin
        apb_write(unmapped[i], 32'hFFFF_FFFF, slverr, completed);
        if (!completed || slverr) begin
          fail($sformatf("write to unmapped 0x%03h: completed %b pslverr %b", unmapped[i], completed, slverr));
        end
        expect_register(unmapped[i], 32'h0, '1, "unmapped address reads 0");
      end
      foreach (read_only[i]) begin
        write_register(read_only[i], 32'hFFFF_FFFF);
      end
      expect_register(REG_ID, ENGINE_ID, '1, "ID after a write");
      expect_register(REG_STATUS, 32'h0, '1, "STATUS after a write");
      expect_register(REG_DESC_RDATA, 32'h0, '1, "DESC_RDATA0 after a write");
      expect_register(REG_DESC_COMMAND, 32'h0, '1, "DESC_COMMAND reads 0");
      expect_register(REG_BIST_START, 32'h0, '1, "BIST_START reads 0");
      write_register(REG_DESC_INDEX, 32'hFFFF_FEA5);
      expect_register(REG_DESC_INDEX, 32'h0000_02A5, '1, "DESC_INDEX, unnamed bits read 0");
      for (int word = 0; word < 4; word++) begin
        write_register(REG_DESC_DATA + 12'(4 * word), 32'h0F1E_2D3C ^ (32'h1111_1111 * word));
        expect_register(REG_DESC_DATA + 12'(4 * word), 32'h0F1E_2D3C ^ (32'h1111_1111 * word), '1, "DESC_DATA");
        data_shadow[word] = 32'h0F1E_2D3C ^ (32'h1111_1111 * word);
      end
      write_register(REG_BIST_START, 32'h1);
      wait_cycles(200);
      expect_register(REG_BIST_DONE, 32'h0, 32'h1F, "BIST_START ignored outside BIST select");
      expect_register(REG_STATUS, 32'h0, 32'h7, "STATUS outside BIST");
      write_register(REG_DESC_COMMAND, 32'h0);
      write_register(REG_DESC_COMMAND, 32'h3);
      model.write_descriptor(12'h2A5, {data_shadow[3], data_shadow[2], data_shadow[1], data_shadow[0]});
      for (int word = 0; word < 4; word++) begin
        expect_register(REG_DESC_RDATA + 12'(4 * word), data_shadow[word], '1, "DESC_COMMAND write then read");
      end
      write_register(REG_CONTROL, 32'hFFFF_FFFD);
      expect_register(REG_CONTROL, 32'h1, '1, "CONTROL clock-gate override, unnamed bits read 0");
      for (int k = 0; k < 32; k++) begin
        send_host(post_word(16'h0D0D, source_in_lane(k % 4, 12), 32'hD0 + k, pool[k]));
        send_header(16'h0D0D, source_in_lane(k % 4, 12), 32'hD0 + k);
      end
      wait_idle();
      write_register(REG_CONTROL, 32'h0);
      expect_register(REG_CONTROL, 32'h0, 32'h3, "CONTROL cleared");
      check_counters();
    endtask

    // core reset alone in mid-traffic; the held transfers go in the first cycle after it ends
    task case_core_reset(int round);
      bit [31:0] data;
      bit slverr;
      bit completed;
      bit [127:0] saved;
      int spare;
      int waiting;
      bit waiting_slverr;
      bit waiting_completed;
      realtime waiting_done;
      realtime asserted;
      start_case($sformatf("core reset %0d", round));
      junk_when_idle = 1'b0;
      hdr_idle_percent = 10;
      host_idle_percent = 10;
      cpl_stall_percent = (round == 0) ? 60 : 20;
      random_budget = 1000000;
      traffic = TRAFFIC_RANDOM;
      wait_cycles(1500 + 700 * round);

      // in the second round a descriptor command is waiting for the core when the reset comes
      waiting = pool[pool.size() - 2];
      waiting_done = 0;
      if (round == 1) begin
        index_locked[waiting] = 1'b1;
        model.forget_descriptor(waiting);
        write_register(REG_DESC_INDEX, 32'(waiting));
        fork
          begin
            apb_write(REG_DESC_COMMAND, 32'h1, waiting_slverr, waiting_completed);
            waiting_done = $realtime;
          end
        join_none
        @(posedge sense.apb_clk);
        @(posedge sense.apb_clk);
        #1.0;
      end

      traffic = TRAFFIC_NONE;
      @(posedge sense.clk);
      #0.2;
      rst_n_value = 1'b0;
      -> drive_update;
      asserted = $realtime;
      model.core_reset();
      note("core reset asserted");
      if (round == 1) begin
        wait (waiting_done != 0);
        if (waiting_done <= asserted) begin
          note("the descriptor command finished before the reset; waiting case not exercised");
        end else if (!waiting_completed || !waiting_slverr) begin
          fail($sformatf("core access waiting at core reset: completed %b pslverr %b", waiting_completed, waiting_slverr));
        end
      end
      hdr_queue.push_back(header_word(16'h0E0E, source_in_lane(round, 13), 32'hE0));
      host_queue.push_back(post_word(16'h0E0E, source_in_lane(round, 13), 32'hE1, pool[0]));
      wait_cycles(3);

      // apb during core reset
      expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS shows core reset");
      apb_read(REG_HEADERS, data, slverr, completed);
      if (!completed || !slverr || data != 0) begin
        fail($sformatf("core-side read during core reset: completed %b pslverr %b data 0x%08h", completed, slverr, data));
      end
      spare = pool[pool.size() - 1];
      index_locked[spare] = 1'b1;
      saved = model.descriptor[spare];
      write_register(REG_DESC_INDEX, 32'(spare));
      write_register(REG_DESC_DATA, ~saved[31:0]);
      data_shadow[0] = ~saved[31:0];
      apb_write(REG_DESC_COMMAND, 32'h1, slverr, completed);
      if (!completed || !slverr) begin
        fail($sformatf("descriptor command during core reset: completed %b pslverr %b", completed, slverr));
      end
      expect_register(REG_DESC_INDEX, 32'(spare), 32'h3FF, "apb-side register during core reset");
      wait_cycles(20 + 13 * round);
      expect_model(hdr_valid_value && host_valid_value, "transfers held across the reset");
      #0.37;
      rst_n_value = 1'b1;
      -> drive_update;
      note("core reset released");
      wait_ready(INIT_CYCLES);
      wait_idle();
      expect_register(REG_STATUS, 32'h0, 32'h1, "STATUS after core reset");
      check_descriptor(spare);
      index_locked[spare] = 1'b0;
      if (round == 1) begin
        write_descriptor(waiting, descriptor_value(waiting));
        check_descriptor(waiting);
        index_locked[waiting] = 1'b0;
      end
      check_counters();
      traffic = TRAFFIC_RANDOM;
      wait_cycles(1000);
      traffic = TRAFFIC_NONE;
      wait_idle();
    endtask

    // STATUS bit 0 passes a two-stage synchroniser, so a read set up on the first or second apb_clk
    // edge after rst_n rises still sees the reset
    task case_status_release();
      bit [31:0] data;
      bit slverr;
      bit completed;
      start_case("core reset release seen in STATUS");
      for (int round = 0; round < 2; round++) begin
        wait_idle();
        @(posedge sense.clk);
        #0.2;
        rst_n_value = 1'b0;
        -> drive_update;
        model.core_reset();
        wait_cycles(30);
        @(posedge sense.apb_clk);
        @(posedge sense.clk);
        #0.37;
        rst_n_value = 1'b1;
        -> drive_update;
        apb_access(1'b0, REG_STATUS, '0, data, slverr, completed, round == 0);
        if (!completed || slverr || data[0] !== 1'b1) begin
          fail($sformatf("STATUS with its setup on apb_clk edge %0d after rst_n rose: completed %b pslverr %b data 0x%08h",
                         round + 1, completed, slverr, data));
        end
        expect_register(REG_STATUS, 32'h0, 32'h1, "STATUS four apb_clk edges after rst_n rose");
        wait_ready(INIT_CYCLES);
      end
      for (int k = 0; k < 16; k++) begin
        send_host(post_word(16'h2E2E, source_in_lane(k % 4, 14), 32'h2E00 + k, pool[k]));
        send_header(16'h2E2E, source_in_lane(k % 4, 14), 32'h2E00 + k);
      end
      wait_idle();
    endtask

    // apb reset alone in mid-traffic, with a descriptor command in flight
    task case_apb_reset(int round);
      bit [31:0] data;
      bit slverr;
      bit completed;
      int spare;
      bit [127:0] previous;
      bit [127:0] attempted;
      start_case($sformatf("APB reset %0d", round));
      junk_when_idle = 1'b1;
      hdr_idle_percent = 15;
      host_idle_percent = 15;
      cpl_stall_percent = 20;
      random_budget = 1000000;
      traffic = TRAFFIC_RANDOM;
      wait_cycles(400);
      write_register(REG_CONTROL, 32'h1);
      spare = pool[pool.size() - 1 - round];
      index_locked[spare] = 1'b1;
      previous = model.descriptor[spare];
      attempted = ~previous;
      model.forget_descriptor(spare);
      write_register(REG_DESC_INDEX, 32'(spare));
      for (int word = 0; word < 4; word++) begin
        write_register(REG_DESC_DATA + 12'(4 * word), attempted[32*word +: 32]);
      end
      fork
        begin
          bit abandoned_slverr;
          bit abandoned_completed;
          apb_write(REG_DESC_COMMAND, 32'h1, abandoned_slverr, abandoned_completed);
        end
      join_none
      @(posedge sense.apb_clk);
      @(posedge sense.apb_clk);
      repeat (round) @(posedge sense.apb_clk);
      #1.3;
      apb_rst_n_value = 1'b0;
      apb_psel_value = 1'b0;
      apb_penable_value = 1'b0;
      -> drive_update;
      note("APB reset asserted");
      wait_cycles(40);
      @(posedge sense.apb_clk);
      for (int word = 0; word < 4; word++) begin
        data_shadow[word] = '0;
        data_shadow_valid[word] = 1'b1;
      end
      while (apb_busy) begin
        @(posedge sense.apb_clk);
      end
      #(DRIVE_DELAY_NS);
      apb_rst_n_value = 1'b1;
      -> drive_update;
      apb_access(1'b0, REG_CONTROL, '0, data, slverr, completed, 1'b1);
      note("APB reset released");
      if (!completed || slverr || data[1:0] != 2'b00) begin
        fail($sformatf("first APB access after APB reset: completed %b pslverr %b CONTROL 0x%08h", completed, slverr, data));
      end
      expect_register(REG_DESC_INDEX, 32'h0, 32'h3FF, "DESC_INDEX default after APB reset");
      for (int word = 0; word < 4; word++) begin
        expect_register(REG_DESC_DATA + 12'(4 * word), 32'h0, '1, "DESC_DATA default after APB reset");
      end
      expect_register(REG_ID, ENGINE_ID, '1, "ID after APB reset");
      wait_cycles(500);
      write_register(REG_DESC_INDEX, 32'(spare));
      write_register(REG_DESC_COMMAND, 32'h2);
      for (int word = 0; word < 4; word++) begin
        apb_read(REG_DESC_RDATA + 12'(4 * word), data, slverr, completed);
        if (data != previous[32*word +: 32] && data != attempted[32*word +: 32]) begin
          fail($sformatf("descriptor %0d word %0d after an abandoned write: 0x%08h, neither old 0x%08h nor new 0x%08h",
                         spare, word, data, previous[32*word +: 32], attempted[32*word +: 32]));
        end
      end
      write_descriptor(spare, descriptor_value(spare));
      check_descriptor(spare);
      index_locked[spare] = 1'b0;
      traffic = TRAFFIC_NONE;
      wait_idle();
      check_counters();
    endtask

    // values that differ from the old one in every word and have no word at zero, the reset value of DESC_DATA
    function bit [127:0] a1_value(int trial, int index, int pass);
      bit [127:0] value;
      for (int word = 0; word < 4; word++) begin
        value[32*word +: 32] = {8'hA1, 4'(pass), 4'(word), 6'(trial), 10'(index)} ^ (32'h0101_0000 << word);
      end
      return value;
    endfunction

    // back-to-back accesses, each set up in the cycle in which the one before it ended
    task quick_access(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata);
      bit slverr;
      bit completed;
      apb_access(write, address, wdata, rdata, slverr, completed, 1'b1);
      if (!completed || slverr) begin
        fail($sformatf("access to 0x%03h, write %b: completed %b pslverr %b", address, write, completed, slverr));
      end
    endtask

    task read_descriptor(int index, output bit [127:0] value);
      bit [31:0] data;
      quick_access(1'b1, REG_DESC_INDEX, 32'(index), data);
      quick_access(1'b1, REG_DESC_COMMAND, 32'h2, data);
      for (int word = 0; word < 4; word++) begin
        quick_access(1'b0, REG_DESC_RDATA + 12'(4 * word), '0, data);
        value[32*word +: 32] = data;
      end
    endtask

    // DESC_INDEX is already set
    task quick_descriptor_write(int index, bit [127:0] value);
      bit [31:0] data;
      model.forget_descriptor(index);
      for (int word = 0; word < 4; word++) begin
        quick_access(1'b1, REG_DESC_DATA + 12'(4 * word), value[32*word +: 32], data);
        data_shadow[word] = value[32*word +: 32];
        data_shadow_valid[word] = 1'b1;
      end
      quick_access(1'b1, REG_DESC_COMMAND, 32'h1, data);
      model.write_descriptor(index, value);
    endtask

    // A1: apb_rst_n asserted in each clk cycle of a descriptor write's handshake in turn, one write a trial,
    // from the cycle after the command's setup until a trial in which the write completed first
    task case_apb_reset_descriptor_write();
      int targets[4] = '{5, 300, 600, 1018};
      int watched[$];
      int target;
      int offset;
      int handshake_cycles;
      int kept_old;
      int kept_new;
      int lane;
      bit [31:0] tag;
      bit [127:0] previous;
      bit [127:0] attempted;
      bit [127:0] seen;
      bit [127:0] header;
      bit command_done;
      bit command_completed;
      bit command_slverr;
      bit finished_first;
      bit [31:0] data;
      int errors_before;
      int index;
      string outcomes;
      string changed;
      start_case("APB reset in each cycle of a descriptor write");
      traffic = TRAFFIC_NONE;
      junk_when_idle = 1'b0;
      hdr_idle_percent = 0;
      host_idle_percent = 0;
      cpl_stall_percent = 0;
      wait_idle();
      keep_completions = 1'b1;
      completions_log.delete();

      // the targets' neighbours, the same address in the other macros, and index 0, where a write whose
      // index had been reset would land
      watched.push_back(0);
      watched.push_back(1023);
      foreach (targets[i]) begin
        watched.push_back(targets[i]);
        watched.push_back(targets[i] - 1);
        watched.push_back(targets[i] + 1);
        watched.push_back(targets[i] ^ 32'h100);
        watched.push_back(targets[i] ^ 32'h200);
      end
      watched = watched.unique();
      foreach (watched[i]) begin
        quick_access(1'b1, REG_DESC_INDEX, 32'(watched[i]), data);
        quick_descriptor_write(watched[i], descriptor_value(watched[i]) ^ {32'h0, 32'(i), 64'h0});
      end

      kept_old = 0;
      kept_new = 0;
      handshake_cycles = -1;
      outcomes = "";
      changed = "";
      finished_first = 1'b0;
      for (offset = 0; offset < 120 && !finished_first; offset++) begin
        target = targets[offset % 4];
        errors_before = errors;
        previous = model.descriptor[target];
        attempted = a1_value(offset, target, 0);
        for (int word = 0; word < 4; word++) begin
          expect_model(attempted[32*word +: 32] != previous[32*word +: 32] && attempted[32*word +: 32] != 0,
                       "A1 new value differs from the old one and from zero in every word");
        end
        model.forget_descriptor(target);
        quick_access(1'b1, REG_DESC_INDEX, 32'(target), data);
        for (int word = 0; word < 4; word++) begin
          quick_access(1'b1, REG_DESC_DATA + 12'(4 * word), attempted[32*word +: 32], data);
        end

        // the command, and the reset offset clk cycles after its setup
        command_done = 1'b0;
        command_completed = 1'b0;
        fork
          begin
            apb_write(REG_DESC_COMMAND, 32'h1, command_slverr, command_completed);
            command_done = 1'b1;
          end
        join_none
        wait (apb_psel_value === 1'b1 && apb_paddr_value == REG_DESC_COMMAND);
        repeat (offset) @(posedge sense.clk);
        #0.2;
        finished_first = command_done;
        if (command_done && handshake_cycles < 0) begin
          handshake_cycles = offset;
        end
        apb_rst_n_value = 1'b0;
        apb_psel_value = 1'b0;
        apb_penable_value = 1'b0;
        -> drive_update;
        repeat (2) @(posedge sense.apb_clk);
        while (apb_busy) begin
          @(posedge sense.apb_clk);
        end
        for (int word = 0; word < 4; word++) begin
          data_shadow[word] = '0;
          data_shadow_valid[word] = 1'b1;
        end
        #(DRIVE_DELAY_NS);
        apb_rst_n_value = 1'b1;
        -> drive_update;
        if (finished_first && (!command_completed || command_slverr)) begin
          fail($sformatf("descriptor command before the reset: completed %b pslverr %b", command_completed, command_slverr));
        end

        // the written descriptor: old or new whole, and new if the access had completed
        read_descriptor(target, seen);
        if (seen == previous && !finished_first) begin
          kept_old++;
          outcomes = {outcomes, "o"};
        end else if (seen == attempted) begin
          kept_new++;
          outcomes = {outcomes, "n"};
        end else begin
          outcomes = {outcomes, "X"};
          fail($sformatf("reset %0d clk cycles after the setup of the write of descriptor %0d%s: read 0x%032h, old 0x%032h, new 0x%032h",
                         offset, target, finished_first ? " (write completed before the reset)" : "", seen, previous, attempted));
        end
        model.write_descriptor(target, seen);

        // every other watched descriptor unchanged, read by a completion, while the next write is made
        foreach (watched[i]) begin
          if (watched[i] != target) begin
            lane = i % LANES;
            tag = 32'hA100_0000 + 32'(offset * 64 + i);
            send_host(post_word(16'hA1A1, source_in_lane(lane, 16), tag, watched[i]));
            send_header(16'hA1A1, source_in_lane(lane, 16), tag);
          end
        end

        // the next write lands
        quick_descriptor_write(target, a1_value(offset, target, 1));
        flush_links();
        header = header_word(16'hA1A1, source_in_lane(offset % LANES, 17), 32'hA1FF_0000 + 32'(offset));
        send_host(post_word(16'hA1A1, source_in_lane(offset % LANES, 17), 32'hA1FF_0000 + 32'(offset), target));
        hdr_queue.push_back(header);
        wait_idle(2000);
        expect_matched(header, target, "A1 next write");
        if (offset % 8 == 7) begin
          read_descriptor(target, seen);
          if (seen != model.descriptor[target]) begin
            fail($sformatf("descriptor %0d read 0x%032h after the next write, expected 0x%032h", target, seen, model.descriptor[target]));
          end
        end

        // a changed descriptor is named, and every watched one written again for the next trial
        if (errors != errors_before) begin
          outcomes[outcomes.len() - 1] = outcomes[outcomes.len() - 1] - 8'h20;
          foreach (completions_log[i]) begin
            index = completions_log[i][CPL_INDEX_LSB +: 10];
            if (completions_log[i][CPL_TAG_LSB +: 32] >> 12 == 32'hA100_0000 >> 12 && index != target &&
                completions_log[i][CPL_BUFFER_LSB +: 70] != model.descriptor[index][69:0]) begin
              changed = {changed, $sformatf(" offset %0d: descriptor %0d read 0x%018h instead of 0x%018h;", offset, index,
                                            completions_log[i][CPL_BUFFER_LSB +: 70], model.descriptor[index][69:0])};
            end
          end
          foreach (watched[i]) begin
            write_descriptor(watched[i], model.descriptor[watched[i]]);
          end
        end
        completions_log.delete();
      end
      if (!finished_first) begin
        fail("the descriptor write did not complete within 120 clk cycles of its setup");
      end
      note($sformatf("%0d trials, write completed %0d clk cycles after its setup; descriptor kept old %0d, took new %0d; by offset (capital: other descriptors changed): %s",
                     offset, handshake_cycles, kept_old, kept_new, outcomes));
      if (changed != "") begin
        note($sformatf("changed:%s", changed));
      end
      foreach (watched[i]) begin
        read_descriptor(watched[i], seen);
        if (seen != model.descriptor[watched[i]]) begin
          fail($sformatf("descriptor %0d read 0x%032h at the end, expected 0x%032h", watched[i], seen, model.descriptor[watched[i]]));
        end
      end
      expect_register(REG_CONTROL, 32'h0, 32'h3, "CONTROL after the APB resets");
      keep_completions = 1'b0;
    endtask

    task case_bist();
      bit [31:0] data;
      bit slverr;
      bit completed;
      int polls;
      start_case("BIST");
      for (int k = 0; k < 40; k++) begin
        send_host(post_word(16'hB1B1, source_in_lane(k % 4, 14), 32'hB0 + k, pool[k % pool.size()]));
        if (k % 2 == 0) begin
          send_header(16'hB1B1, source_in_lane(k % 4, 14), 32'hB0 + k);
        end
      end
      wait_idle();
      write_register(REG_CONTROL, 32'h2);
      wait_cycles(40);
      engine_closed = 1'b1;
      model.core_reset();
      model.forget_descriptors();
      send_header(16'hB1B1, source_in_lane(1, 14), 32'hB1);
      write_register(REG_BIST_START, 32'h1);
      polls = 0;
      do begin
        repeat (50) @(posedge sense.apb_clk);
        apb_read(REG_BIST_DONE, data, slverr, completed);
        polls++;
      end while (data[4:0] != 5'h1F && polls < 400);
      if (data[4:0] != 5'h1F) begin
        fail($sformatf("BIST not done: BIST_DONE 0x%08h", data));
      end
      note($sformatf("BIST done after about %0d us", polls / 2));
      expect_register(REG_BIST_FAIL, 32'h0, 32'h1F_FFFF, "no macro fails BIST");
      expect_register(REG_STATUS, 32'h2, 32'h7, "STATUS BIST done without fail");
      expect_model(hdr_valid_value, "header presented during BIST");
      engine_closed = 1'b0;
      write_register(REG_CONTROL, 32'h0);
      wait_ready(INIT_CYCLES + 100);
      expect_register(REG_BIST_DONE, 32'h0, '1, "BIST_DONE cleared on leaving BIST");
      expect_register(REG_STATUS, 32'h0, 32'h7, "STATUS after leaving BIST");
      descriptor_generation++;
      prepare_pool(CASE_POOL);
      check_descriptor(pool[5]);
      for (int k = 0; k < 40; k++) begin
        send_host(post_word(16'hB1B1, source_in_lane(k % 4, 14), 32'hB0 + k, pool[k % pool.size()]));
        send_header(16'hB1B1, source_in_lane(k % 4, 14), 32'hB0 + k);
      end
      wait_idle();
      drain_lists();
    endtask

    task watchdog();
      #(real'(watchdog_ns));
      fail($sformatf("watchdog: run not finished after %0d ns (%0d headers and %0d host operations accepted, %0d completions outstanding)",
                     watchdog_ns, headers_accepted, host_accepted, model.outstanding()));
      $display("BENCH FAIL");
      $finish;
    endtask

    task main();
      int seed;
      test_name = "random";
      void'($value$plusargs("test=%s", test_name));
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      foreach (random_state[k]) begin
        random_state[k] = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101) ^ (32'(k) * 32'h7F4A_7C15);
        if (random_state[k] == 0) begin
          random_state[k] = 32'h1;
        end
      end
      period_ns = 1.111;
      void'($value$plusargs("period_ns=%f", period_ns));
      watchdog_ns = 400_000;
      void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
      trace = $test$plusargs("trace");
      case_name = "start-up";
      traffic = TRAFFIC_NONE;
      next_seq = 16'(seed * 16'h3B1);
      descriptor_generation = 16'(seed);
      fork
        watchdog();
        run_links();
        stall_watch();
        probe_watch();
      join_none
      start_up();
      $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

      case (test_name)
        "throughput", "throughput_bucket3", "throughput_same_key", "throughput_occupancy", "throughput_twelve",
        "throughput_same_tag_any", "throughput_unexpected": begin
          run_throughput(test_name);
          finish_run();
        end
        "virus": begin
          run_virus();
          finish_run();
        end
        "random": begin
          // traffic starts once a few descriptors are written; the rest follow while it runs
          pool.delete();
          fork
            prepare_pool(128);
          join_none
          wait (pool.size() >= 8);
          run_random(4200);
          run_lane_hazards(500);
          finish_run();
        end
        "core_reset": begin
          prepare_pool(CASE_POOL);
          case_core_reset(0);
          case_core_reset(1);
          case_status_release();
          finish_run();
        end
        "apb_reset": begin
          prepare_pool(CASE_POOL);
          case_apb_reset(0);
          case_apb_reset(1);
          finish_run();
        end
        "apb_reset_write": begin
          prepare_pool(CASE_POOL);
          case_apb_reset_descriptor_write();
          finish_run();
        end
        "ordering": begin
          prepare_pool(CASE_POOL);
          case_same_key_runs();
          case_cancel_before_finder();
          case_found_bucket_passed();
          case_copy_found_by_older_header();
          case_post_behind_find();
          case_same_location_other_list();
          case_walk_again_past_younger_find();
          case_pass_over_half_found_bucket();
          finish_run();
        end
        "resets": begin
          prepare_pool(CASE_POOL);
          case_core_reset(0);
          case_core_reset(1);
          case_status_release();
          case_apb_reset(0);
          case_apb_reset(1);
          case_apb_reset_descriptor_write();
          finish_run();
        end
        "bist": begin
          prepare_pool(CASE_POOL);
          case_bist();
          finish_run();
        end
        "lists": begin
          prepare_pool(CASE_POOL);
          case_r2_same_cycle();
          case_r4_capacity();
          case_compaction();
          case_r7_full_lane();
          case_claim_limit();
          case_refused_fields();
          case_full_after_claim();
          case_merge_under_walks(0);
          case_merge_under_posts(1);
          case_moves_under_posts(0);
          case_odd_tail_pack();
          case_empty_buckets_under_walks();
          case_every_list_full();
          case_emptied_tail();
          case_post_on_merging_bucket();
          case_isolated_latency();
          case_walk_after_unlinks();
          finish_run();
        end
        "claims": begin
          prepare_pool(CASE_POOL);
          case_registers();
          case_r5_fields();
          case_r1_held_entry();
          case_r3_cancel_releases_two();
          case_claim_lost_to_older_header("two headers behind a claim lost to an older header", 16'h0333, 0, 3, 0);
          case_claim_lost_to_older_header("copy A then R2 and R3, older header elsewhere", 16'h3333, 2, 1, 4);
          case_lost_claim_no_hang();
          case_older_header_queued();
          case_oldest_ahead_of_younger();
          case_held_places_full();
          case_four_undecided_hits();
          case_fifth_hit_waits();
          case_r6_stamp_wrap();
          case_r9_number_reuse();
          case_same_key_runs();
          case_cancel_before_finder();
          case_found_bucket_passed();
          case_copy_found_by_older_header();
          case_post_behind_search_find();
          case_post_behind_find();
          case_same_location_other_list();
          case_walk_again_past_younger_find();
          case_pass_over_half_found_bucket();
          case_posts_behind_hold();
          case_header_behind_tail_walk();
          case_claim_behind_unsettled_header();
          finish_run();
        end
        "fields": begin
          prepare_pool(CASE_POOL);
          case_registers();
          case_r5_fields();
          finish_run();
        end
        default: begin
          fail($sformatf("unknown test %s", test_name));
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    endtask

  endclass

endpackage
