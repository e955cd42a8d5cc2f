module scc_rebuild (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         mbist_active,
  input  logic         cfg_rx_enable,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  output logic [5:0]   alloc_e1,
  input  logic [1:0]   alloc_slot,
  input  logic         alloc_full,
  output logic         commit,
  output logic [5:0]   commit_e1,

  output logic         idx_far_a_req,
  output logic [8:0]   idx_far_a_addr,
  input  logic [63:0]  idx_far_rdata,

  input  logic         go,
  output logic [127:0] active,
  output logic [511:0] index,
  output logic [23:0]  quarter_count,
  output logic         unpack_start,
  output logic         unpack_cancel,
  output logic         emit_ready,
  output logic         word_valid,
  output logic [63:0]  word_data,
  input  logic         word_pop,
  input  logic         pipe_busy,
  input  logic         write_valid,
  input  logic [2:0]   write_frame,
  output logic         jtb_b_req,
  output logic [10:0]  jtb_b_addr,

  output logic         ev_rx_packet,
  output logic         ev_rx_drop,
  output logic         ev_slip_delete,
  output logic         ev_lost,
  output logic [7:0]   lost_count
);

  typedef enum logic [3:0] {
    DROP,
    HEADER,
    CHECK,
    BITMAP_LOW,
    BITMAP_HIGH,
    COUNT_HALVES,
    COUNT_QUARTERS,
    COUNT_CHECK,
    PAYLOAD
  } state_t;

  logic        in_valid;
  logic [65:0] in_word;
  logic [1:0]  held_count;
  logic [65:0] held [2];
  logic [65:0] head;
  logic        head_valid;
  logic        head_last;
  logic        head_user;
  logic        pop;
  logic        fe_pop;
  logic        from_held;
  logic [1:0]  after_pop;
  logic        push;
  logic [2:0]  pending;

  state_t      state;
  state_t      state_next;
  logic [5:0]  header_e1;
  logic        header_e1_bad;
  logic [7:0]  header_seq;
  logic [7:0]  header_count;
  logic        header_last;
  logic        header_user;
  logic        header_rx_enable;

  logic [62:0] expected_valid;
  logic [7:0]  expected [63];
  logic        known;
  logic [7:0]  expected_seq;
  logic [7:0]  behind;
  logic        refuse;
  logic        check_ready;
  logic        take_packet;
  logic [4:0]  half_count [8];
  logic [8:0]  count_sum;
  logic        count_ok;
  logic        last_word;
  logic        drop_now;
  logic        slip_now;
  logic        good_now;

  logic [5:0]  packet_e1;
  logic [1:0]  packet_slot;
  logic [7:0]  packet_seq;
  logic [7:0]  packet_lost;
  logic [5:0]  payload_left;
  logic        packet_ended;
  logic        packet_good;

  logic        loading;
  logic [2:0]  load_word;
  logic [2:0]  fetch_valid;
  logic [2:0]  fetch_word [3];
  logic        index_loaded;
  logic        index_last;

  // stream pins
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
  end

  // Two words are held behind the pin register. Ready leaves a register, so
  // a word taken at the edge that lowers it still lands in the queue two
  // edges later. Ready stays high only while the held words, the pin word
  // and the word that the current ready admits leave room for one more.
  assign head_valid = (held_count != 2'd0) | in_valid;
  assign head       = (held_count != 2'd0) ? held[0] : in_word;
  assign word_data  = head[63:0];
  assign head_last  = head[64];
  assign head_user  = head[65];

  assign pop       = fe_pop | word_pop;
  assign from_held = pop & (held_count != 2'd0);
  assign after_pop = held_count - 2'(from_held);
  assign push      = in_valid & ~(pop & (held_count == 2'd0));
  assign pending   = 3'(held_count) + 3'(in_valid) + 3'(s_axis_tready) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_count    <= 2'd0;
      s_axis_tready <= 1'b0;
    end else begin
      held_count    <= after_pop + 2'(push);
      s_axis_tready <= ~mbist_active & (pending <= 3'd1);
    end
  end

  logic [1:0]  held_clk;
  logic [65:0] held_head;
  logic [65:0] held_next;
  logic        held_first;
  logic        held_shift;
  logic        held_second;

  assign held_first  = push & (after_pop == 2'd0);
  assign held_shift  = from_held & (held_count == 2'd2);
  assign held_second = push & (after_pop == 2'd1);

  scc_clock_gate u_held_first_gate (
    .clk         (clk),
    .enable      (held_first | held_shift),
    .test_enable (scan_en),
    .gated_clk   (held_clk[0])
  );

  scc_clock_gate u_held_second_gate (
    .clk         (clk),
    .enable      (held_second),
    .test_enable (scan_en),
    .gated_clk   (held_clk[1])
  );

  always_ff @(posedge held_clk[0]) begin
    held_head <= held_first ? in_word : held_next;
  end

  always_ff @(posedge held_clk[1]) begin
    held_next <= in_word;
  end

  assign held[0] = held_head;
  assign held[1] = held_next;

  // expected sequence number of the header's e1
  always_comb begin
    known        = 1'b0;
    expected_seq = '0;
    for (int i = 0; i < 63; i++) begin
      known        |= (header_e1 == 6'(i)) & expected_valid[i];
      expected_seq |= {8{header_e1 == 6'(i)}} & expected[i];
    end
  end

  // A header is checked only once the packet before it has left the
  // pipeline: its commit must reach both tables first, and its bitmap and
  // far indices are read until its last frame line is filled.
  assign check_ready = ~pipe_busy & ~loading & ~|fetch_valid;

  assign behind      = expected_seq - header_seq;
  assign refuse      = ~header_rx_enable | header_e1_bad | (known & (behind != 8'd0) & (behind <= 8'd4));
  assign take_packet = (state == CHECK) & check_ready & ~refuse & ~alloc_full & ~header_last & ~header_user;
  assign alloc_e1    = header_e1;

  // length checks
  assign count_sum = 9'(quarter_count[5:0]) + 9'(quarter_count[11:6]) + 9'(quarter_count[17:12])
                   + 9'(quarter_count[23:18]);
  assign count_ok  = count_sum == {1'b0, header_count};
  assign last_word = payload_left == 6'd1;

  // packet words
  always_comb begin
    state_next    = state;
    fe_pop        = 1'b0;
    word_valid    = 1'b0;
    drop_now      = 1'b0;
    slip_now      = 1'b0;
    good_now      = 1'b0;
    unpack_start  = 1'b0;
    unpack_cancel = 1'b0;

    case (state)
      DROP: begin
        fe_pop = head_valid;
        if (head_valid & head_last) begin
          state_next = HEADER;
        end
      end

      HEADER: begin
        fe_pop = head_valid;
        if (head_valid) begin
          state_next = CHECK;
        end
      end

      CHECK: begin
        if (check_ready) begin
          drop_now = refuse | (~alloc_full & (header_last | header_user));
          slip_now = ~refuse & alloc_full;
          if (header_last) begin
            state_next = HEADER;
          end else if (take_packet) begin
            state_next = BITMAP_LOW;
          end else begin
            state_next = DROP;
          end
        end
      end

      BITMAP_LOW: begin
        fe_pop = head_valid;
        if (head_valid) begin
          drop_now = head_user | head_last;
          if (head_last) begin
            state_next = HEADER;
          end else if (head_user) begin
            state_next = DROP;
          end else begin
            state_next = BITMAP_HIGH;
          end
        end
      end

      BITMAP_HIGH: begin
        fe_pop = head_valid;
        if (head_valid) begin
          drop_now = head_user | (head_last != (header_count == 8'd0));
          if (drop_now) begin
            state_next = head_last ? HEADER : DROP;
          end else begin
            state_next = COUNT_HALVES;
          end
        end
      end

      COUNT_HALVES: begin
        state_next = COUNT_QUARTERS;
      end

      COUNT_QUARTERS: begin
        state_next = COUNT_CHECK;
      end

      COUNT_CHECK: begin
        unpack_start = count_ok;
        drop_now     = ~count_ok;
        good_now     = count_ok & packet_ended;
        if (packet_ended) begin
          state_next = HEADER;
        end else if (count_ok) begin
          state_next = PAYLOAD;
        end else begin
          state_next = DROP;
        end
      end

      PAYLOAD: begin
        word_valid = head_valid;
        if (word_pop) begin
          drop_now      = head_user | (head_last != last_word);
          unpack_cancel = drop_now;
          good_now      = ~drop_now & last_word;
          if (head_last) begin
            state_next = HEADER;
          end else if (drop_now) begin
            state_next = DROP;
          end
        end
      end

      default: begin
        state_next = DROP;
      end
    endcase
  end

  // The first words after a reset are dropped up to and including a tlast.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DROP;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == HEADER) & head_valid) begin
      header_e1        <= head[5:0];
      header_e1_bad    <= (head[7:6] != 2'd0) | (head[5:0] == 6'd63);
      header_count     <= head[15:8];
      header_seq       <= head[23:16];
      header_last      <= head_last;
      header_user      <= head_user;
      header_rx_enable <= cfg_rx_enable;
    end
  end

  // packet in progress
  always_ff @(posedge clk) begin
    if (take_packet) begin
      packet_e1    <= header_e1;
      packet_slot  <= alloc_slot;
      packet_seq   <= header_seq;
      packet_lost  <= known ? header_seq - expected_seq : 8'd0;
      payload_left <= 6'((9'(header_count) + 9'd3) >> 2);
    end else if (word_pop) begin
      payload_left <= payload_left - 6'd1;
    end
    if ((state == BITMAP_HIGH) & head_valid) begin
      packet_ended <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_good <= 1'b0;
    end else if (take_packet) begin
      packet_good <= 1'b0;
    end else if (good_now) begin
      packet_good <= 1'b1;
    end
  end

  // bitmap
  for (genvar k = 0; k < 2; k++) begin : g_bitmap
    logic        bitmap_clk;
    logic [63:0] bitmap_word;

    scc_clock_gate u_bitmap_gate (
      .clk         (clk),
      .enable      (head_valid & (state == (k == 0 ? BITMAP_LOW : BITMAP_HIGH))),
      .test_enable (scan_en),
      .gated_clk   (bitmap_clk)
    );

    always_ff @(posedge bitmap_clk) begin
      bitmap_word <= word_data;
    end

    assign active[64*k +: 64] = bitmap_word;
  end

  // active groups of each quarter, counted in two steps
  always_ff @(posedge clk) begin
    for (int h = 0; h < 8; h++) begin
      half_count[h] <= 5'($countones(active[16*h +: 16]));
    end
    for (int q = 0; q < 4; q++) begin
      quarter_count[6*q +: 6] <= 6'(half_count[2*q]) + 6'(half_count[2*q+1]);
    end
  end

  // far index load, eight reads from the header on
  always_ff @(posedge clk) begin
    if (rst) begin
      loading     <= 1'b0;
      fetch_valid <= '0;
    end else begin
      if (take_packet) begin
        loading <= 1'b1;
      end else if (load_word == 3'd7) begin
        loading <= 1'b0;
      end
      fetch_valid <= {fetch_valid[1:0], loading};
    end
  end

  always_ff @(posedge clk) begin
    if (take_packet) begin
      load_word <= 3'd0;
    end else if (loading) begin
      load_word <= load_word + 3'd1;
    end
    fetch_word[0] <= load_word;
    fetch_word[1] <= fetch_word[0];
    fetch_word[2] <= fetch_word[1];
  end

  assign idx_far_a_req  = loading;
  assign idx_far_a_addr = {packet_e1, load_word};

  // The wrapper holds the word from the second edge after it registers the
  // request, so each word is taken three edges after its request.
  for (genvar w = 0; w < 8; w++) begin : g_index
    logic        index_clk;
    logic [63:0] index_word;

    scc_clock_gate u_index_gate (
      .clk         (clk),
      .enable      (fetch_valid[2] & (fetch_word[2] == 3'(w))),
      .test_enable (scan_en),
      .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
      index_word <= idx_far_rdata;
    end

    assign index[64*w +: 64] = index_word;
  end

  assign index_last = fetch_valid[2] & (fetch_word[2] == 3'd7);
  assign emit_ready = index_loaded | index_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      index_loaded <= 1'b0;
    end else if (take_packet) begin
      index_loaded <= 1'b0;
    end else if (index_last) begin
      index_loaded <= 1'b1;
    end
  end

  // A packet commits as its last frame line goes to the jitter buffer, so
  // playout can never reach a slot that is still being written.
  assign jtb_b_req  = write_valid & go;
  assign jtb_b_addr = {packet_e1, packet_slot, write_frame};
  assign commit     = jtb_b_req & (write_frame == 3'd7) & packet_good;
  assign commit_e1  = packet_e1;

  logic valid_clk;

  scc_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (rst | commit),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      expected_valid <= '0;
    end else begin
      expected_valid[packet_e1] <= 1'b1;
    end
  end

  // one gate per e1, so that the entries need no hold multiplexer
  for (genvar e = 0; e < 63; e++) begin : g_expected
    logic       expected_clk;
    logic [7:0] entry;

    scc_clock_gate u_gate (
      .clk         (clk),
      .enable      (commit & (packet_e1 == 6'(e))),
      .test_enable (scan_en),
      .gated_clk   (expected_clk)
    );

    always_ff @(posedge expected_clk) begin
      entry <= packet_seq + 8'd1;
    end

    assign expected[e] = entry;
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_rx_packet   <= 1'b0;
      ev_rx_drop     <= 1'b0;
      ev_slip_delete <= 1'b0;
      ev_lost        <= 1'b0;
    end else begin
      ev_rx_packet   <= commit;
      ev_rx_drop     <= drop_now & header_rx_enable;
      ev_slip_delete <= slip_now;
      ev_lost        <= commit & (packet_lost != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      lost_count <= packet_lost;
    end
  end

endmodule
