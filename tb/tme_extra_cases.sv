`ifdef TME_EXTRA_CASES
package tme_extra_cases_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import tme_pkg::*;
  import tme_bench_pkg::*;

  localparam int EXTRA_POOL = 8;
  // a won header is settled in the cycle in which its lane applies the decision, and the decision of
  // a younger header of its key then reaches the lane seven cycles after its own
  localparam longint WON_FOLLOW_CYCLES = 7;

  class tme_extra_cases extends tme_bench;

    function new(virtual tme_sense_if sense);
      super.new(sense);
    endfunction

    // the header record's fold of communicator and tag
    function bit [11:0] key_hash(bit [15:0] comm, bit [31:0] tag);
      bit [47:0] key;
      bit [11:0] hash;
      key = {comm, tag};
      hash = '0;
      for (int bit_index = 0; bit_index < 48; bit_index++) begin
        hash[bit_index % 12] ^= key[bit_index];
      end
      return hash;
    endfunction

    // header H of lane 2 is the seventh since the reset, so it sits in record entry 30, and walks 120
    // fillers to the copy of claim C; the younger header G of lane 0 hits its copy of C first, and its
    // candidate must wait for entry 30 to leave, so that H takes C and G goes on to its receive P
    task case_older_header_in_slot_six();
      bit [15:0] comm;
      bit [15:0] filler_comm;
      bit [31:0] tag;
      bit [19:0] older_source;
      bit [19:0] younger_source;
      bit [127:0] older;
      bit [127:0] younger;
      start_case("claim behind an older header in record slot 6 of lane 2");
      quiet_core_reset();
      keep_completions = 1'b1;
      completions_log.delete();
      comm = 16'hE3E3;
      filler_comm = 16'h0F1F;
      tag = 32'hE300_0030;
      older_source = source_in_lane(2, 36);
      younger_source = source_in_lane(0, 36);
      expect_model(key_hash(filler_comm, 32'hE310_0000) != key_hash(comm, tag), "filler headers outside the claim's key hash");

      // fillers, claim C and receive P
      fill_posted(2, filler_comm, 120, 32'hE320_0000, 2);
      send_host(post_any_word(comm, tag, pool[0]));
      send_host(post_word(comm, younger_source, tag, pool[1]));
      wait_idle(ORDER_IDLE_LIMIT);
      expect_model(model.headers_count[2] == 0, "no header in lane 2 since the reset");

      // slots 0 to 5, then H and G
      fill_unexpected(2, filler_comm, 6, 32'hE310_0000);
      older = header_word(comm, older_source, tag);
      younger = header_word(comm, younger_source, tag);
      hdr_queue.push_back(older);
      hdr_queue.push_back(younger);
      wait_idle(ORDER_IDLE_LIMIT);

      // outcomes
      expect_model(model.headers_count[2] == 7, "header H the seventh of lane 2");
      expect_matched(older, pool[0], "older header H takes C");
      expect_matched(younger, pool[1], "younger header G takes P");
      drain_lists();
      keep_completions = 1'b0;
    endtask

    // headers H and Y of one source and key take the two any-source receives of that key in their lane, in
    // each lane, with Y offered 0 to 4 cycles after H. Y hits the second copy while H waits on the first,
    // so Y's candidate waits for H to leave the header record. H is settled in the cycle in which its
    // decision is applied, and Y's completion must leave exactly WON_FOLLOW_CYCLES after H's
    task case_claim_behind_won_header();
      bit [15:0] comm;
      bit [31:0] tag;
      bit [19:0] source;
      bit [127:0] older;
      bit [127:0] younger;
      longint older_accept;
      longint younger_accept;
      longint older_done;
      longint younger_done;
      start_case("claim behind an older header of its key that wins");
      quiet_core_reset();
      keep_completions = 1'b1;
      comm = 16'hB7B7;
      for (int lane = 0; lane < LANES; lane++) begin
        source = source_in_lane(lane, 40);
        for (int offset = 0; offset < 5; offset++) begin
          tag = 32'hB700_0000 + 32'(lane << 8) + 32'(offset);
          completions_log.delete();
          send_host(post_any_word(comm, tag, pool[0]));
          send_host(post_any_word(comm, tag, pool[1]));
          wait_idle(ORDER_IDLE_LIMIT);

          // H, then Y after the offset
          older = header_word(comm, source, tag);
          younger = header_word(comm, source, tag);
          watched_cycles.delete();
          watching = 1'b1;
          fork
            watch_completions();
          join_none
          hdr_queue.push_back(older);
          flush_links();
          older_accept = hdr_fire_cycle;
          wait_cycles(offset);
          hdr_queue.push_back(younger);
          flush_links();
          younger_accept = hdr_fire_cycle;
          wait_idle(ORDER_IDLE_LIMIT);
          watching = 1'b0;
          wait_cycles(2);

          // outcomes and the cycles between the completions
          expect_matched(older, pool[0], $sformatf("lane %0d offset %0d: older header H takes the first receive", lane, offset));
          expect_matched(younger, pool[1], $sformatf("lane %0d offset %0d: younger header Y takes the second receive", lane, offset));
          older_done = -1;
          younger_done = -1;
          if (watched_cycles.size() != 2 || completions_log.size() != 2) begin
            fail($sformatf("lane %0d offset %0d: %0d completions, expected 2", lane, offset, completions_log.size()));
            continue;
          end
          foreach (completions_log[i]) begin
            if (completions_log[i][CPL_INDEX_LSB +: 10] == 10'(pool[0])) begin
              older_done = watched_cycles[i];
            end
            if (completions_log[i][CPL_INDEX_LSB +: 10] == 10'(pool[1])) begin
              younger_done = watched_cycles[i];
            end
          end
          if (older_done < 0 || younger_done < 0) begin
            fail($sformatf("lane %0d offset %0d: the completions are not those of H and Y", lane, offset));
            continue;
          end
          expect_model(younger_done - younger_accept > older_done - older_accept,
                       $sformatf("lane %0d offset %0d: Y waited for H (Y %0d cycles from acceptance, H %0d)", lane, offset,
                                 younger_done - younger_accept, older_done - older_accept));
          if (younger_done - older_done != WON_FOLLOW_CYCLES) begin
            fail($sformatf("lane %0d offset %0d: Y completed %0d cycles after H, expected %0d", lane, offset,
                           younger_done - older_done, WON_FOLLOW_CYCLES));
          end
        end
      end
      keep_completions = 1'b0;
    endtask

    // main is not virtual, so the top calls this task instead, and it repeats main's start-up for the
    // runs of this class; every other test goes to main
    task extra_main();
      int seed;
      test_name = "random";
      void'($value$plusargs("test=%s", test_name));
      if (test_name != "extra_claims") begin
        main();
        return;
      end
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

      prepare_pool(EXTRA_POOL);
      case_older_header_in_slot_six();
      case_claim_behind_won_header();
      finish_run();
    endtask

  endclass

endpackage
`endif
