module dispatch_buffer
  import tme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   lanes_ready,
  input  logic         bist_mode,
  input  logic         link_reset_n,
  input  logic         clock_override,
  input  logic         scan_en,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [107:0] hdr_data,
  input  logic         host_valid,
  output logic         host_ready,
  input  logic [79:0]  host_data,

  output logic         head_header_valid,
  output logic [107:0] head_header,
  output logic [1:0]   head_header_lane,
  output logic         head_host_valid,
  output logic [79:0]  head_host,
  output logic [1:0]   head_host_lane,
  input  logic         header_done,
  input  logic         host_done
);

  // two entries, each holding what both links delivered in one cycle, with the head in fixed registers
  logic         ready;
  logic         host_ready_copy;
  logic         lanes_started;
  logic         bist_mode_last;
  logic         accept_enable;
  logic [1:0]   count;
  logic         head_header_pending;
  logic         head_host_pending;
  logic         tail_header_pending;
  logic         tail_host_pending;
  logic [107:0] tail_header;
  logic [79:0]  tail_host;
  logic [1:0]   tail_header_lane;
  logic [1:0]   tail_host_lane;
  logic [1:0]   link_header_lane;
  logic [1:0]   link_host_lane;

  logic         header_fire;
  logic         host_fire;
  logic         push;
  logic         pop;
  logic [1:0]   count_after_pop;
  logic         head_from_link;
  logic         head_from_tail;
  logic         tail_from_link;
  logic         head_header_clock;
  logic         head_host_clock;
  logic         tail_header_clock;
  logic         tail_host_clock;

  // links stay closed after reset until every lane has finished initialising its lists
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_started <= 1'b0;
      bist_mode_last <= 1'b0;
    end else begin
      bist_mode_last <= bist_mode;
      if (lanes_ready == 4'b1111) begin
        lanes_started <= 1'b1;
      end
    end
  end

  // closed for one more cycle after bist mode, until the re-initialising reset has arrived
  assign accept_enable = lanes_started && !bist_mode && !bist_mode_last;

  assign header_fire = hdr_valid && ready;
  assign host_fire = host_valid && host_ready_copy;
  assign push = header_fire || host_fire;

  assign head_header_valid = (count != 2'd0) && head_header_pending;
  assign head_host_valid = (count != 2'd0) && head_host_pending;

  // the entry leaves once both of its parts are done
  assign pop = (count != 2'd0) && (!head_header_valid || header_done) && (!head_host_valid || host_done);
  assign count_after_pop = count - {1'b0, pop};

  // ready is high only with at most one entry held, so the link fills the head or the tail
  assign head_from_link = (count == 2'd0) || ((count == 2'd1) && pop);
  assign head_from_tail = (count == 2'd2) && pop;
  assign tail_from_link = (count == 2'd1) && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head_header_pending <= 1'b0;
      head_host_pending <= 1'b0;
      tail_header_pending <= 1'b0;
      tail_host_pending <= 1'b0;
    end else begin
      count <= count_after_pop + {1'b0, push};
      if (head_from_link) begin
        head_header_pending <= header_fire;
        head_host_pending <= host_fire;
      end else if (head_from_tail) begin
        head_header_pending <= tail_header_pending;
        head_host_pending <= tail_host_pending;
      end else begin
        if (header_done) begin
          head_header_pending <= 1'b0;
        end
        if (host_done) begin
          head_host_pending <= 1'b0;
        end
      end
      if (tail_from_link) begin
        tail_header_pending <= header_fire;
        tail_host_pending <= host_fire;
      end
    end
  end

  // ready never looks at the link's valid, so a push is assumed whenever ready was high. Both
  // copies drive their pins straight. rst_n clears them at once, ahead of the synchronous reset,
  // which then holds their inputs at 0 for at least two edges, so the release of rst_n cannot
  // upset them.
  always_ff @(posedge clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      ready <= 1'b0;
      host_ready_copy <= 1'b0;
    end else if (!rst_n) begin
      ready <= 1'b0;
      host_ready_copy <= 1'b0;
    end else if (ready) begin
      ready <= accept_enable && (count_after_pop == 2'd0);
      host_ready_copy <= accept_enable && (count_after_pop == 2'd0);
    end else begin
      ready <= accept_enable && (count_after_pop != 2'd2);
      host_ready_copy <= accept_enable && (count_after_pop != 2'd2);
    end
  end

  // lanes are hashed on the way in, keeping the hash out of the dispatch decision
  assign link_header_lane = lane_of_source(hdr_data[HDR_SOURCE_LSB +: 20]);
  assign link_host_lane = lane_of_source(host_data[HOST_SOURCE_LSB +: 20]);

  // data registers take the link whenever ready is high, so no data enable depends on a valid pin
  clock_gate u_head_header_gate (
    .clk         (clk),
    .enable      ((ready && head_from_link) || head_from_tail || clock_override),
    .test_enable (scan_en),
    .gated_clk   (head_header_clock)
  );

  clock_gate u_head_host_gate (
    .clk         (clk),
    .enable      ((host_ready_copy && head_from_link) || head_from_tail || clock_override),
    .test_enable (scan_en),
    .gated_clk   (head_host_clock)
  );

  clock_gate u_tail_header_gate (
    .clk         (clk),
    .enable      ((ready && tail_from_link) || clock_override),
    .test_enable (scan_en),
    .gated_clk   (tail_header_clock)
  );

  clock_gate u_tail_host_gate (
    .clk         (clk),
    .enable      ((host_ready_copy && tail_from_link) || clock_override),
    .test_enable (scan_en),
    .gated_clk   (tail_host_clock)
  );

  always_ff @(posedge head_header_clock) begin
    if (ready && head_from_link) begin
      head_header <= hdr_data;
      head_header_lane <= link_header_lane;
    end else if (head_from_tail) begin
      head_header <= tail_header;
      head_header_lane <= tail_header_lane;
    end
  end

  always_ff @(posedge head_host_clock) begin
    if (host_ready_copy && head_from_link) begin
      head_host <= host_data;
      head_host_lane <= link_host_lane;
    end else if (head_from_tail) begin
      head_host <= tail_host;
      head_host_lane <= tail_host_lane;
    end
  end

  always_ff @(posedge tail_header_clock) begin
    if (ready && tail_from_link) begin
      tail_header <= hdr_data;
      tail_header_lane <= link_header_lane;
    end
  end

  always_ff @(posedge tail_host_clock) begin
    if (host_ready_copy && tail_from_link) begin
      tail_host <= host_data;
      tail_host_lane <= link_host_lane;
    end
  end

  // one copy of ready beside each link's pins
  assign hdr_ready = ready;
  assign host_ready = host_ready_copy;

endmodule
