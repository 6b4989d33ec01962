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
  localparam int THROUGHPUT_HEADERS = 768;
  localparam int THROUGHPUT_PREFILL = 160;
  localparam int THROUGHPUT_PREFILL_ANY = 56;
  localparam int THROUGHPUT_ANY_LIMIT = 60;
  localparam int THROUGHPUT_ANY_POST_EVERY = 7;
  localparam int THROUGHPUT_BUCKETS = 3;
  localparam int THROUGHPUT_BUCKET_ENTRIES = 4;
  localparam int THROUGHPUT_FRONT = THROUGHPUT_BUCKETS * THROUGHPUT_BUCKET_ENTRIES;
  localparam real THROUGHPUT_SHARE_TOLERANCE = 0.03;
  localparam bit [15:0] THROUGHPUT_COMM = 16'h7A11;
  localparam bit [15:0] VIRUS_FILL_UNEXPECTED = 16'h0F0F;
  localparam bit [15:0] VIRUS_FILL_POSTED = 16'hF0F0;
  localparam bit [15:0] VIRUS_RUN = 16'h5AA5;
  localparam bit [15:0] VIRUS_ANY = 16'hA55A;
  localparam int VIRUS_POSTED_FILL = 244;
  localparam int VIRUS_WINDOW_CYCLES = 4000;
  localparam int CASE_POOL = 64;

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
      throughput_headers_sent = 0;
      throughput_posts_sent = 0;
      throughput_specific_posts = 0;
      throughput_any_missed = 0;
      throughput_group_any = 1'b0;
      foreach (throughput_bucket_matches[lane, bucket]) begin
        throughput_bucket_matches[lane][bucket] = 0;
      end
      probe_on = 1'b0;
      probe_clear();
      throughput_any_matches = 0;
      throughput_deepest = 0;
      throughput_tag = '0;
      virus_header_count = 0;
      virus_host_count = 0;
      virus_post_count = 0;
      foreach (virus_lane_parity[i]) begin
        virus_lane_parity[i] = 0;
      end
      foreach (throughput_lane_order[i]) begin
        throughput_lane_order[i] = i;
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
          if (measuring) begin
            throughput_accepted_at.push_back(cycle);
            if (throughput_accepted_at.size() == THROUGHPUT_HEADERS / 10 + 1) begin
              probe_on = 1'b1;
            end
            if (throughput_accepted_at.size() == (9 * THROUGHPUT_HEADERS) / 10 + 1) begin
              probe_on = 1'b0;
            end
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
          if (sense.lane_walk_end[lane]) begin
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
    endfunction

    task probe_watch();
      forever begin
        @(negedge sense.clk);
        if (probe_on && sense.probes === 1'b1) begin
          probe_sample();
        end
      end
    endtask

    function real per_cycle(longint count);
      return probe_cycles == 0 ? 0.0 : real'(count) / real'(probe_cycles);
    endfunction

    function void report_probes(string run);
      string states[5] = '{"queued", "walking", "done", "claim", "won"};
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
      if (run == "throughput") begin
        $display("FIGURE throughput_window_cycles %0d", probe_cycles);
        $display("FIGURE throughput_header_stall_share %0.3f", per_cycle(probe_header_stalled));
        $display("FIGURE throughput_dispatch_full_share %0.3f", per_cycle(probe_dispatch_full));
        $display("FIGURE throughput_dispatch_header_wait_share %0.3f", per_cycle(probe_head_waiting));
        $display("FIGURE throughput_dispatch_wait_spine_share %0.3f", per_cycle(probe_head_spine));
        $display("FIGURE throughput_dispatch_wait_host_share %0.3f", per_cycle(probe_head_host));
        $display("FIGURE throughput_dispatch_wait_same_lane_share %0.3f", per_cycle(probe_head_same_lane));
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
        $display("FIGURE throughput_lane_not_ready_share %0.3f", sum / LANES);
        sum = 0.0;
        for (int lane = 0; lane < LANES; lane++) begin
          sum += per_cycle(probe_lane_contexts_full[lane]);
        end
        $display("FIGURE throughput_lane_contexts_full_share %0.3f", sum / LANES);
        sum = 0.0;
        for (int lane = 0; lane < LANES; lane++) begin
          sum += probe_lane_walks[lane] == 0 ? 0.0 : real'(probe_lane_compares[lane]) / real'(probe_lane_walks[lane]);
        end
        $display("FIGURE throughput_posted_compares_per_walk %0.3f", sum / LANES);
        line = "";
        for (int length = 1; length < 9; length++) begin
          line = {line, $sformatf(" %0d%s %0d", length, length == 8 ? "+" : ":", probe_walk_lengths[length])};
        end
        note($sformatf("posted-list walks by buckets read:%s", line));
        for (int lane = 0; lane < LANES; lane++) begin
          note($sformatf("lane %0d: %0d posted-list walk starts, %0d of them restarts, %0d entry moves, %0d bucket unlinks",
                         lane, probe_lane_starts[lane], probe_lane_restarts[lane], probe_lane_moves[lane], probe_lane_unlinks[lane]));
        end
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

    // throughput: prefilled lists, every match within the first three buckets of its lane

    int        throughput_headers_sent;
    int        throughput_posts_sent;
    int        throughput_specific_posts;
    int        throughput_any_matches;
    int        throughput_any_missed;
    int        throughput_deepest;
    int        throughput_lane_order[4];
    bit        throughput_group_any;
    int        throughput_bucket_matches[LANES][THROUGHPUT_BUCKETS];
    bit [31:0] throughput_tag;
    longint    throughput_accepted_at[$];
    longint    throughput_completed_at[$];
    bit        front_any[$];
    int        front_at[$];

    // the first entries of a lane's posted list in list order, with their places in the model's queues
    function void throughput_front(int lane);
      int specific;
      int any;
      front_any.delete();
      front_at.delete();
      specific = 0;
      any = 0;
      while (front_any.size() < THROUGHPUT_FRONT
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
        for (int i = bucket * THROUGHPUT_BUCKET_ENTRIES; i < (bucket + 1) * THROUGHPUT_BUCKET_ENTRIES && i < front_any.size(); i++) begin
          if (front_any[i] == any) begin
            found = 1'b1;
          end
        end
        if (found && (best < 0 || throughput_bucket_matches[lane][bucket] < throughput_bucket_matches[lane][best])) begin
          best = bucket;
        end
      end
      return best;
    endfunction

    // lanes in a fresh random order every four headers; the first header of every eight whose lane has a
    // copy among its first twelve entries takes it, and each header goes to the bucket of its lane that is
    // furthest behind its third
    function bit throughput_header(output bit [127:0] word);
      int lane;
      int pick;
      int bucket;
      int position;
      bit any;
      int candidates[$];
      if (throughput_headers_sent >= THROUGHPUT_HEADERS) begin
        return 1'b0;
      end
      if (throughput_headers_sent % 4 == 0) begin
        for (int i = 0; i < 4; i++) begin
          throughput_lane_order[i] = i;
        end
        for (int i = 3; i > 0; i--) begin
          pick = random_below(i + 1);
          lane = throughput_lane_order[i];
          throughput_lane_order[i] = throughput_lane_order[pick];
          throughput_lane_order[pick] = lane;
        end
      end
      if (throughput_headers_sent % 8 == 0) begin
        throughput_group_any = 1'b0;
      end
      lane = throughput_lane_order[throughput_headers_sent % 4];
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
        fail($sformatf("throughput: lane %0d holds no receive with a source among its first %0d entries", lane, THROUGHPUT_FRONT));
        throughput_headers_sent = THROUGHPUT_HEADERS;
        return 1'b0;
      end

      for (int i = bucket * THROUGHPUT_BUCKET_ENTRIES; i < (bucket + 1) * THROUGHPUT_BUCKET_ENTRIES && i < front_any.size(); i++) begin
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
        throughput_any_matches++;
      end else begin
        word = header_word(THROUGHPUT_COMM, model.posted[lane][front_at[position]].source, model.posted[lane][front_at[position]].tag);
      end
      throughput_bucket_matches[lane][bucket]++;
      if (position + 1 > throughput_deepest) begin
        throughput_deepest = position + 1;
      end
      throughput_headers_sent++;
      return 1'b1;
    endfunction

    // posts at half the header rate, every seventh any-source, the others round the lanes
    function bit throughput_host(output bit [127:0] word);
      int lane;
      int pick;
      if (!measuring || 2 * throughput_posts_sent >= throughput_headers_sent) begin
        return 1'b0;
      end
      if (throughput_posts_sent % THROUGHPUT_ANY_POST_EVERY == THROUGHPUT_ANY_POST_EVERY - 1
          && model.any_count() < THROUGHPUT_ANY_LIMIT) begin
        word = post_any_word(THROUGHPUT_COMM, throughput_tag, pool[throughput_posts_sent % pool.size()]);
      end else begin
        lane = throughput_specific_posts % LANES;
        pick = random_below(8);
        word = post_word(THROUGHPUT_COMM, source_in_lane(lane, pick), throughput_tag,
                         pool[throughput_posts_sent % pool.size()]);
        throughput_specific_posts++;
      end
      throughput_tag++;
      throughput_posts_sent++;
      return 1'b1;
    endfunction

    // cycles per transfer between the transfers at 10% and 90% of the run
    function real steady_interval(longint at[$], int total);
      int first;
      int last;
      first = total / 10;
      last = (9 * total) / 10;
      if (at.size() <= last) begin
        return -1.0;
      end
      return real'(at[last] - at[first]) / real'(last - first);
    endfunction

    task run_throughput();
      real interval;
      real completion_interval;
      real whole_interval;
      real share;
      int lane;
      int pick;
      int total;
      int any_placed;
      int bucket_total[THROUGHPUT_BUCKETS];
      int deepest_bucket;

      // prefill: every lane holds THROUGHPUT_PREFILL receives, the copies of the any-source ones spread
      // evenly through each list
      start_case("throughput prefill");
      prepare_pool(32);
      throughput_tag = 32'h1000_0000;
      total = LANES * (THROUGHPUT_PREFILL - THROUGHPUT_PREFILL_ANY) + THROUGHPUT_PREFILL_ANY;
      any_placed = 0;
      for (int k = 0; k < total; k++) begin
        if (any_placed < THROUGHPUT_PREFILL_ANY && (2 * k + 1) * THROUGHPUT_PREFILL_ANY >= (2 * any_placed + 1) * total) begin
          send_host(post_any_word(THROUGHPUT_COMM, throughput_tag, pool[k % pool.size()]));
          any_placed++;
        end else begin
          pick = random_below(8);
          send_host(post_word(THROUGHPUT_COMM, source_in_lane(throughput_specific_posts % LANES, pick), throughput_tag,
                              pool[k % pool.size()]));
          throughput_specific_posts++;
        end
        throughput_tag++;
      end
      wait_idle();
      throughput_specific_posts = 0;
      for (lane = 0; lane < LANES; lane++) begin
        expect_model(model.posted_count(lane) == THROUGHPUT_PREFILL, $sformatf("throughput prefill of lane %0d", lane));
      end

      start_case("throughput");
      hdr_idle_percent = 0;
      host_idle_percent = 0;
      cpl_stall_percent = 0;
      throughput_accepted_at.delete();
      throughput_completed_at.delete();
      measuring = 1'b1;
      first_header_cycle = -1;
      traffic = TRAFFIC_THROUGHPUT;
      while (throughput_headers_sent < THROUGHPUT_HEADERS) begin
        wait_cycles(16);
      end
      traffic = TRAFFIC_NONE;
      wait_idle();
      measuring = 1'b0;
      interval = steady_interval(throughput_accepted_at, THROUGHPUT_HEADERS);
      completion_interval = steady_interval(throughput_completed_at, THROUGHPUT_HEADERS);
      whole_interval = real'(last_completion_cycle - first_header_cycle) / THROUGHPUT_HEADERS;
      note($sformatf("%0d headers, %0d posts, %0d headers matched any-source receives, deepest match at entry %0d of its lane",
                     throughput_headers_sent, throughput_posts_sent, throughput_any_matches, throughput_deepest));
      note($sformatf("lists at the end: %0d, %0d, %0d and %0d entries, %0d any-source receives",
                     model.posted_count(0), model.posted_count(1), model.posted_count(2), model.posted_count(3), model.any_count()));

      // the workload must have done what it claims
      for (lane = 0; lane < LANES; lane++) begin
        expect_model(model.unexpected_count(lane) == 0, "a throughput header found no receive");
      end
      expect_model(throughput_headers_sent == THROUGHPUT_HEADERS && throughput_completed_at.size() == THROUGHPUT_HEADERS,
                   $sformatf("throughput: %0d headers sent and %0d matched of %0d", throughput_headers_sent,
                             throughput_completed_at.size(), THROUGHPUT_HEADERS));
      expect_model(throughput_any_matches == THROUGHPUT_HEADERS / 8 && throughput_any_missed == 0,
                   $sformatf("throughput: %0d headers matched any-source receives, %0d groups of eight had none",
                             throughput_any_matches, throughput_any_missed));
      expect_model(throughput_deepest <= THROUGHPUT_FRONT, $sformatf("throughput: a match at entry %0d", throughput_deepest));
      deepest_bucket = 0;
      foreach (bucket_total[bucket]) begin
        bucket_total[bucket] = 0;
        for (lane = 0; lane < LANES; lane++) begin
          bucket_total[bucket] += throughput_bucket_matches[lane][bucket];
        end
        if (bucket_total[bucket] > 0) begin
          deepest_bucket = bucket + 1;
        end
        share = real'(bucket_total[bucket]) / THROUGHPUT_HEADERS;
        expect_model(share >= 1.0 / THROUGHPUT_BUCKETS - THROUGHPUT_SHARE_TOLERANCE && share <= 1.0 / THROUGHPUT_BUCKETS + THROUGHPUT_SHARE_TOLERANCE,
                     $sformatf("throughput: share %0.3f of matches in bucket %0d", share, bucket + 1));
      end

      $display("FIGURE header_interval_cycles %0.3f", interval);
      $display("FIGURE header_completion_interval_cycles %0.3f", completion_interval);
      $display("FIGURE header_interval_with_fill_cycles %0.3f", whole_interval);
      $display("FIGURE throughput_deepest_match_entry %0d", throughput_deepest);
      $display("FIGURE throughput_deepest_bucket %0d", deepest_bucket);
      foreach (bucket_total[bucket]) begin
        $display("FIGURE throughput_bucket%0d_share %0.3f", bucket + 1, real'(bucket_total[bucket]) / THROUGHPUT_HEADERS);
      end
      report_probes("throughput");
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
        "throughput": begin
          run_throughput();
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
          finish_run();
        end
        "claims": begin
          prepare_pool(CASE_POOL);
          case_r1_held_entry();
          case_r3_cancel_releases_two();
          case_claim_lost_to_older_header("two headers behind a claim lost to an older header", 16'h0333, 0, 3, 0);
          case_claim_lost_to_older_header("copy A then R2 and R3, older header elsewhere", 16'h3333, 2, 1, 4);
          case_lost_claim_no_hang();
          case_older_header_queued();
          case_oldest_ahead_of_younger();
          case_held_places_full();
          case_four_undecided_hits();
          case_r6_stamp_wrap();
          case_r9_number_reuse();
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
