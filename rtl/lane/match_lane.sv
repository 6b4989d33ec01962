module match_lane
  import tme_pkg::*;
  import lane_pkg::*;
#(
  parameter int ENTRIES_PER_BUCKET = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          hdr_valid,
  output logic                          hdr_ready,
  input  logic [LANE_HDR_WIDTH-1:0]     hdr_data,

  input  logic                          op_valid,
  output logic                          op_ready,
  input  logic [LANE_OP_WIDTH-1:0]      op_data,

  output logic                          match_valid,
  input  logic                          match_ready,
  output logic [LANE_MATCH_WIDTH-1:0]   match_data,

  output logic                          claim_up_valid,
  input  logic                          claim_up_ready,
  output logic [CLAIM_UP_WIDTH-1:0]     claim_up_data,

  input  logic                          claim_down_valid,
  output logic                          claim_down_ready,
  input  logic [CLAIM_DOWN_WIDTH-1:0]   claim_down_data,

  output logic                          claim_oldest_valid,
  output logic [31:0]                   claim_oldest_stamp,

  input  logic                          bist_start,
  output logic                          bist_done,
  output logic [3:0]                    bist_fail,

  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0]   scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]   scan_out
);

  localparam int BW = $clog2(256 / ENTRIES_PER_BUCKET);

  // chains are stitched by the flow
  assign scan_out = '0;

  // input registers
  logic                        header_valid;
  logic [LANE_HDR_WIDTH-1:0]   header_data;
  logic                        operation_valid;
  logic [LANE_OP_WIDTH-1:0]    operation_data;
  logic                        decision_valid;
  logic [CLAIM_DOWN_WIDTH-1:0] decision_data;
  logic                        bist_start_held;
  logic                        arrival_ready;
  logic                        decision_ready;

  assign hdr_ready = arrival_ready;
  assign op_ready = arrival_ready;
  assign claim_down_ready = decision_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      operation_valid <= 1'b0;
      decision_valid <= 1'b0;
      bist_start_held <= 1'b0;
    end else begin
      header_valid <= hdr_valid && arrival_ready;
      operation_valid <= op_valid && arrival_ready;
      decision_valid <= claim_down_valid && decision_ready;
      bist_start_held <= bist_start;
    end
  end

  // data is taken every cycle and used only with its valid
  always_ff @(posedge clk) begin
    header_data <= hdr_data;
    operation_data <= op_data;
    decision_data <= claim_down_data;
  end

  // memory test owns the macros from start until the next reset, because the
  // test overwrites words that the lists' valid bits still name
  logic bist_mode;
  logic bist_enable;
  logic bist_write;
  logic [5:0] bist_address;
  logic [255:0] bist_write_data;
  logic [3:0][255:0] bist_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
    end else if (bist_start_held) begin
      bist_mode <= 1'b1;
    end
  end

  // commit queue
  logic [1:0]                      start_valid;
  logic [1:0][SLOT_WIDTH-1:0]      start_slot;
  logic [1:0][KEY_WIDTH-1:0]       start_key;
  logic [1:0][1:0]                 start_mode;
  logic [1:0]                      start_from_head;
  logic [1:0][BW-1:0]              start_bucket;
  logic [1:0]                      start_ready;
  logic [1:0]                      end_valid;
  logic [1:0][SLOT_WIDTH-1:0]      end_slot;
  logic [1:0][1:0]                 end_kind;
  logic [1:0][LOCATION_WIDTH-1:0]  end_location;
  logic [1:0][ENTRY_WIDTH-1:0]     end_entry;
  logic [1:0][BW-1:0]              end_bucket;
  logic [1:0][GENERATION_WIDTH-1:0] end_generation;
  logic [1:0]                      end_held;
  logic [1:0][1:0]                 end_mode;
  logic [1:0][GENERATION_WIDTH-1:0] list_generation;
  logic [1:0][SLOTS-1:0]           found_mark;
  logic [SLOTS-1:0][LOCATION_WIDTH-1:0] found_location;
  logic [SLOT_WIDTH-1:0]           queue_head;
  logic [1:0]                      append_valid;
  logic [1:0][ENTRY_WIDTH-1:0]     append_entry;
  logic [1:0]                      append_ready;
  logic [1:0][LOCATION_WIDTH-1:0]  append_location;
  logic [1:0]                      list_full;
  logic [1:0]                      commit_consume_valid;
  logic [1:0][LOCATION_WIDTH-1:0]  commit_consume_location;
  logic                            held_set_valid;
  logic [LOCATION_WIDTH-1:0]       held_set_location;
  logic [1:0]                      claim_consume_valid;
  logic [1:0][LOCATION_WIDTH-1:0]  claim_consume_location;
  logic                            held_clear_valid;
  logic [LOCATION_WIDTH-1:0]       held_clear_location;
  logic [1:0]                      lock_valid;
  logic [1:0]                      clear_busy;
  logic [1:0][BW-1:0]              lock_first;
  logic [1:0][BW-1:0]              lock_second;
  logic [1:0]                      fill_idle;
  logic                            fill_hold;
  logic [1:0]                      move_valid;
  logic [1:0][LOCATION_WIDTH-1:0]  move_source;
  logic [1:0][LOCATION_WIDTH-1:0]  move_target;
  logic [1:0]                      move_copy;
  logic [1:0][5:0]                 move_claim;
  logic [1:0]                      unlink_valid;
  logic [1:0][BW-1:0]              unlink_bucket;
  logic [1:0][BW-1:0]              unlink_replacement;
  logic [1:0]                      service_valid;
  logic [1:0][LOCATION_WIDTH-1:0]  service_location;
  logic [1:0]                      service_grant;
  logic [1:0]                      service_data_valid;
  logic [1:0][ENTRY_WIDTH-1:0]     service_entry;

  logic                            commit_result_valid;
  logic [LANE_MATCH_WIDTH-1:0]     commit_result_data;
  logic                            commit_result_grant;
  logic                            search_valid;
  logic [CLAIM_UP_WIDTH-1:0]       search_data;
  logic                            search_grant;
  logic                            hit_valid;
  logic [CLAIM_UP_WIDTH-1:0]       hit_data;
  logic                            hit_grant;
  logic                            copy_commit_valid;
  logic [5:0]                      copy_commit_claim;
  logic [LOCATION_WIDTH-1:0]       copy_commit_location;
  logic                            copy_commit_held;
  logic [LOCATION_WIDTH-1:0]       copy_commit_held_location;
  logic                            resolve_valid;
  logic [5:0]                      resolve_claim;
  logic [1:0]                      resolve_outcome;
  logic                            win_next_valid;
  logic [5:0]                      win_next_claim;
  logic                            held_any;
  logic                            held_room;
  logic                            claim_result_valid;
  logic [LANE_MATCH_WIDTH-1:0]     claim_result_data;
  logic                            claim_result_grant;
  logic                            ack_valid;
  logic [CLAIM_UP_WIDTH-1:0]       ack_data;
  logic                            ack_grant;

  lane_order #(
    .ENTRIES_PER_BUCKET (ENTRIES_PER_BUCKET)
  ) u_order (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_en                   (scan_en),
    .enable                    (!bist_mode),
    .header_valid              (header_valid),
    .header_data               (header_data),
    .operation_valid           (operation_valid),
    .operation_data            (operation_data),
    .arrival_ready             (arrival_ready),
    .start_valid               (start_valid),
    .start_slot                (start_slot),
    .start_key                 (start_key),
    .start_mode                (start_mode),
    .start_from_head           (start_from_head),
    .start_bucket              (start_bucket),
    .start_ready               (start_ready),
    .end_valid                 (end_valid),
    .end_slot                  (end_slot),
    .end_kind                  (end_kind),
    .end_location              (end_location),
    .end_entry                 (end_entry),
    .end_bucket                (end_bucket),
    .end_generation            (end_generation),
    .end_mode                  (end_mode),
    .end_held                  (end_held),
    .found_mark                (found_mark),
    .found_location            (found_location),
    .queue_head                (queue_head),
    .list_generation           (list_generation),
    .append_valid              (append_valid),
    .append_entry              (append_entry),
    .append_ready              (append_ready),
    .append_location           (append_location),
    .list_full                 (list_full),
    .consume_valid             (commit_consume_valid),
    .consume_location          (commit_consume_location),
    .held_set_valid            (held_set_valid),
    .held_set_location         (held_set_location),
    .claim_consume_valid       (claim_consume_valid),
    .claim_consume_location    (claim_consume_location),
    .clear_busy                (clear_busy),
    .lock_valid                (lock_valid),
    .lock_first                (lock_first),
    .lock_second               (lock_second),
    .move_valid                (move_valid),
    .move_source               (move_source),
    .move_target               (move_target),
    .unlink_valid              (unlink_valid),
    .unlink_bucket             (unlink_bucket),
    .unlink_replacement        (unlink_replacement),
    .held_clear_valid          (held_clear_valid),
    .held_clear_location       (held_clear_location),
    .result_valid              (commit_result_valid),
    .result_data               (commit_result_data),
    .result_grant              (commit_result_grant),
    .search_valid              (search_valid),
    .search_data               (search_data),
    .search_grant              (search_grant),
    .hit_valid                 (hit_valid),
    .hit_data                  (hit_data),
    .hit_grant                 (hit_grant),
    .copy_commit_valid         (copy_commit_valid),
    .copy_commit_claim         (copy_commit_claim),
    .copy_commit_location      (copy_commit_location),
    .copy_commit_held          (copy_commit_held),
    .copy_commit_held_location (copy_commit_held_location),
    .resolve_valid             (resolve_valid),
    .resolve_claim             (resolve_claim),
    .resolve_outcome           (resolve_outcome),
    .win_next_valid            (win_next_valid),
    .win_next_claim            (win_next_claim),
    .held_any                  (held_any),
    .held_room                 (held_room),
    .oldest_valid              (claim_oldest_valid),
    .oldest_stamp              (claim_oldest_stamp)
  );

  lane_claims u_claims (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .decision_valid            (decision_valid),
    .decision_data             (decision_data),
    .decision_ready            (decision_ready),
    .copy_commit_valid         (copy_commit_valid),
    .copy_commit_claim         (copy_commit_claim),
    .copy_commit_location      (copy_commit_location),
    .copy_commit_held          (copy_commit_held),
    .copy_commit_held_location (copy_commit_held_location),
    .move_valid                (move_valid[0]),
    .move_copy                 (move_copy[0]),
    .move_claim                (move_claim[0]),
    .move_target               (move_target[0]),
    .fill_idle                 (fill_idle),
    .fill_hold                 (fill_hold),
    .resolve_valid             (resolve_valid),
    .resolve_claim             (resolve_claim),
    .resolve_outcome           (resolve_outcome),
    .win_next_valid            (win_next_valid),
    .win_next_claim            (win_next_claim),
    .held_any                  (held_any),
    .held_room                 (held_room),
    .consume_valid             (claim_consume_valid),
    .consume_location          (claim_consume_location),
    .held_clear_valid          (held_clear_valid),
    .held_clear_location       (held_clear_location),
    .service_valid             (service_valid),
    .service_location          (service_location),
    .service_grant             (service_grant),
    .service_data_valid        (service_data_valid),
    .service_entry             (service_entry),
    .result_valid              (claim_result_valid),
    .result_data               (claim_result_data),
    .result_grant              (claim_result_grant),
    .ack_valid                 (ack_valid),
    .ack_data                  (ack_data),
    .ack_grant                 (ack_grant)
  );

  // lists and their macro pairs
  logic [1:0][1:0]        list_macro_enable;
  logic [1:0][1:0]        list_macro_write;
  logic [1:0][1:0][5:0]   list_macro_address;
  logic [1:0][1:0][255:0] list_macro_write_data;
  logic [1:0][1:0][255:0] list_macro_read_data;

  for (genvar list = 0; list < 2; list++) begin : g_list
    lane_list #(
      .UNEXPECTED         (list == 1),
      .ENTRIES_PER_BUCKET (ENTRIES_PER_BUCKET)
    ) u_list (
      .clk                     (clk),
      .rst_n                   (rst_n),
      .scan_en                 (scan_en),
      .start_valid             (start_valid[list]),
      .start_slot              (start_slot[list]),
      .start_key               (start_key[list]),
      .start_mode              (start_mode[list]),
      .start_from_head         (start_from_head[list]),
      .start_bucket            (start_bucket[list]),
      .start_ready             (start_ready[list]),
      .end_valid               (end_valid[list]),
      .end_slot                (end_slot[list]),
      .end_kind                (end_kind[list]),
      .end_location            (end_location[list]),
      .end_entry               (end_entry[list]),
      .end_bucket              (end_bucket[list]),
      .end_generation          (end_generation[list]),
      .end_mode                (end_mode[list]),
      .end_held                (end_held[list]),
      .found_mark              (found_mark[list]),
      .found_location          (found_location),
      .queue_head              (queue_head),
      .generation              (list_generation[list]),
      .append_valid            (append_valid[list]),
      .append_entry            (append_entry[list]),
      .append_ready            (append_ready[list]),
      .append_location         (append_location[list]),
      .list_full               (list_full[list]),
      .commit_consume_valid    (commit_consume_valid[list]),
      .commit_consume_location (commit_consume_location[list]),
      .claim_consume_valid     (claim_consume_valid[list]),
      .claim_consume_location  (claim_consume_location[list]),
      .held_set_valid          (held_set_valid && list == 1),
      .held_set_location       (held_set_location),
      .held_clear_valid        (held_clear_valid && list == 1),
      .held_clear_location     (held_clear_location),
      .clear_busy              (clear_busy[list]),
      .service_valid           (service_valid[list]),
      .service_location        (service_location[list]),
      .service_grant           (service_grant[list]),
      .service_data_valid      (service_data_valid[list]),
      .service_entry           (service_entry[list]),
      .fill_hold               (fill_hold || bist_mode),
      .fill_idle               (fill_idle[list]),
      .lock_valid              (lock_valid[list]),
      .lock_first              (lock_first[list]),
      .lock_second             (lock_second[list]),
      .move_valid              (move_valid[list]),
      .move_source             (move_source[list]),
      .move_target             (move_target[list]),
      .move_copy               (move_copy[list]),
      .move_claim              (move_claim[list]),
      .unlink_valid            (unlink_valid[list]),
      .unlink_bucket           (unlink_bucket[list]),
      .unlink_replacement      (unlink_replacement[list]),
      .macro_enable            (list_macro_enable[list]),
      .macro_write             (list_macro_write[list]),
      .macro_address           (list_macro_address[list]),
      .macro_write_data        (list_macro_write_data[list]),
      .macro_read_data         (list_macro_read_data[list])
    );
  end

  // results: a won search goes ahead of the commit stage
  logic match_space;

  assign claim_result_grant = match_space;
  assign commit_result_grant = match_space && !claim_result_valid;

  lane_fifo #(
    .WIDTH (LANE_MATCH_WIDTH),
    .DEPTH (2)
  ) u_match_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      ((claim_result_valid || commit_result_valid) && match_space),
    .push_data (claim_result_valid ? claim_result_data : commit_result_data),
    .pop       (match_ready),
    .space     (match_space),
    .out_valid (match_valid),
    .out_data  (match_data),
    .count     ()
  );

  // claim channel in order: search results, header hits, acknowledgements
  logic up_space;

  assign search_grant = up_space;
  assign hit_grant = up_space && !search_valid;
  assign ack_grant = up_space && !search_valid && !hit_valid;

  lane_fifo #(
    .WIDTH (CLAIM_UP_WIDTH),
    .DEPTH (2)
  ) u_claim_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      ((search_valid || hit_valid || ack_valid) && up_space),
    .push_data (search_valid ? search_data : (hit_valid ? hit_data : ack_data)),
    .pop       (claim_up_ready),
    .space     (up_space),
    .out_valid (claim_up_valid),
    .out_data  (claim_up_data),
    .count     ()
  );

  // memory test
  mbist_march #(
    .ADDRESS_WIDTH (6),
    .DATA_WIDTH    (256),
    .MACROS        (4)
  ) u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start_held),
    .done       (bist_done),
    .fail       (bist_fail),
    .enable     (bist_enable),
    .write      (bist_write),
    .address    (bist_address),
    .write_data (bist_write_data),
    .read_data  (bist_read_data)
  );

  // macros
  logic [3:0]        macro_enable;
  logic [3:0]        macro_write;
  logic [3:0][5:0]   macro_address;
  logic [3:0][255:0] macro_write_data;
  logic [3:0][255:0] macro_read_data;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      if (bist_mode) begin
        macro_enable[macro] = bist_enable;
        macro_write[macro] = bist_write;
        macro_address[macro] = bist_address;
        macro_write_data[macro] = bist_write_data;
      end else begin
        macro_enable[macro] = list_macro_enable[macro / 2][macro % 2];
        macro_write[macro] = list_macro_write[macro / 2][macro % 2];
        macro_address[macro] = list_macro_address[macro / 2][macro % 2];
        macro_write_data[macro] = list_macro_write_data[macro / 2][macro % 2];
      end
    end
  end

  assign bist_read_data = macro_read_data;
  assign list_macro_read_data[0] = {macro_read_data[1], macro_read_data[0]};
  assign list_macro_read_data[1] = {macro_read_data[3], macro_read_data[2]};

  sram_64x256 u_posted_lo (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_write_data[0]),
    .read_data  (macro_read_data[0])
  );

  sram_64x256 u_posted_hi (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_write_data[1]),
    .read_data  (macro_read_data[1])
  );

  sram_64x256 u_unexpected_lo (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (macro_write_data[2]),
    .read_data  (macro_read_data[2])
  );

  sram_64x256 u_unexpected_hi (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (macro_write_data[3]),
    .read_data  (macro_read_data[3])
  );

endmodule
