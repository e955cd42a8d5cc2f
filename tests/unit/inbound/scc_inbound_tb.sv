`timescale 1ns/1ps

module scc_inbound_tb #(
  parameter int COMPACT_GROUPS = 128
);

  localparam int PACKETS = 2500;
  localparam int CHECK_STATE = 2;

  localparam int GOOD = 0;
  localparam int BAD_COUNT = 1;
  localparam int EARLY = 2;
  localparam int LONG = 3;
  localparam int USER = 4;
  localparam int HEADER_ONLY = 5;
  localparam int BAD_E1 = 6;

  localparam int COMMIT = 0;
  localparam int DROP = 1;
  localparam int SLIP = 2;

  logic         clk = 1'b0;
  logic         rst;
  logic         scan_en = 1'b0;
  logic         cfg_rx_enable;
  logic [255:0] cfg_ref;
  logic [63:0]  cfg_idle_word;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [63:0]  s_axis_tdata;
  logic [7:0]   s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  logic         tdm_pl_req;
  logic [5:0]   tdm_pl_e1;
  logic [4:0]   tdm_pl_widx;
  logic         tdm_pl_valid;
  logic [63:0]  tdm_pl_data;
  logic [3:0]   jtb_a_req;
  logic [10:0]  jtb_a_addr;
  logic [255:0] jtb_rdata;
  logic         jtb_b_req;
  logic [10:0]  jtb_b_addr;
  logic [255:0] jtb_b_wdata;
  logic         idx_far_a_req;
  logic [8:0]   idx_far_a_addr;
  logic [63:0]  idx_far_rdata;
  logic         ev_rx_packet;
  logic         ev_rx_drop;
  logic         ev_slip_delete;
  logic         ev_slip_repeat;
  logic         ev_lost;
  logic [7:0]   lost_count;

  logic         load_req;
  logic [8:0]   load_addr;
  logic [63:0]  load_data;

  int           errors = 0;

  always #5.8125 clk = ~clk;

  scc_inbound #(
    .COMPACT_GROUPS (COMPACT_GROUPS)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .mbist_active   (1'b0),
    .cfg_rx_enable  (cfg_rx_enable),
    .cfg_ref        (cfg_ref),
    .cfg_idle_word  (cfg_idle_word),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .tdm_pl_req     (tdm_pl_req),
    .tdm_pl_e1      (tdm_pl_e1),
    .tdm_pl_widx    (tdm_pl_widx),
    .tdm_pl_valid   (tdm_pl_valid),
    .tdm_pl_data    (tdm_pl_data),
    .jtb_a_req      (jtb_a_req),
    .jtb_a_addr     (jtb_a_addr),
    .jtb_rdata      (jtb_rdata),
    .jtb_b_req      (jtb_b_req),
    .jtb_b_addr     (jtb_b_addr),
    .jtb_b_wdata    (jtb_b_wdata),
    .idx_far_a_req  (idx_far_a_req),
    .idx_far_a_addr (idx_far_a_addr),
    .idx_far_rdata  (idx_far_rdata),
    .ev_rx_packet   (ev_rx_packet),
    .ev_rx_drop     (ev_rx_drop),
    .ev_slip_delete (ev_slip_delete),
    .ev_slip_repeat (ev_slip_repeat),
    .ev_lost        (ev_lost),
    .lost_count     (lost_count)
  );

  // jitter buffer and far index table behind their own wrappers
  for (genvar q = 0; q < 4; q++) begin : g_jtb
    logic grant;

    scc_sram_2048x64 #(
      .BIT_MASK (1'b0)
    ) u_jtb (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .a_req      (jtb_a_req[q]),
      .a_write    (1'b0),
      .a_addr     (jtb_a_addr),
      .a_wdata    (jtb_b_wdata[64*q +: 64]),
      .a_mask     ('1),
      .b_req      (jtb_b_req),
      .b_write    (1'b1),
      .b_addr     (jtb_b_addr),
      .b_wdata    (jtb_b_wdata[64*q +: 64]),
      .b_mask     ('1),
      .b_grant    (grant),
      .bist_en    (1'b0),
      .bist_hit       (1'b0),
      .bist_read      (1'b0),
      .bist_pin_write (1'b0),
      .bist_pin_read  (1'b0),
      .bist_pin_addr  ('0),
      .bist_pin_wdata ('0),
      .bist_pin_mask  ('0),
      .rdata      (jtb_rdata[64*q +: 64])
    );

    always @(posedge clk) begin
      if (!rst && jtb_b_req && !grant) begin
        $error("quarter %0d refused a frame line write", q);
        errors++;
      end
    end
  end

  scc_sram_512x64 u_idx_far (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .a_req      (idx_far_a_req),
    .a_write    (1'b0),
    .a_addr     (idx_far_a_addr),
    .a_wdata    (load_data),
    .a_mask     ('1),
    .b_req      (load_req),
    .b_write    (1'b1),
    .b_addr     (load_addr),
    .b_wdata    (load_data),
    .b_mask     ('1),
    .b_grant    (),
    .bist_en    (1'b0),
    .bist_hit       (1'b0),
    .bist_read      (1'b0),
    .bist_pin_write (1'b0),
    .bist_pin_read  (1'b0),
    .bist_pin_addr  ('0),
    .bist_pin_wdata ('0),
    .bist_pin_mask  ('0),
    .rdata      (idx_far_rdata)
  );

  // model of the far end and of the receive rules
  logic [3:0]    far_index [63][128];
  logic [2047:0] slot_lines [63][4];
  int            read_slot [63];
  int            count [63];
  bit            started [63];
  bit            known [63];
  logic [7:0]    expected [63];
  logic [7:0]    next_seq [63];

  // packets, indexed by their number
  int            packet_e1 [PACKETS];
  int            packet_field [PACKETS];
  logic [7:0]    packet_seq [PACKETS];
  int            packet_kind [PACKETS];
  logic [2047:0] packet_lines [PACKETS];

  logic [73:0]   stream [$];
  int            stream_header [$];
  int            pending [$];
  int            outcome_kind [$];
  int            outcome_lost [$];
  int            committing = -1;
  bit            discarding = 1'b1;

  int            response_due [$];
  logic [63:0]   response_data [$];
  string         response_name [$];
  int            expected_slip [$];
  bit            lookup_valid = 1'b0;
  int            lookup_e1;
  int            lookup_widx;

  int            cycle = 0;
  int            request_rate = 0;
  int            stream_rate = 90;
  int            played = 0;
  int            idle_played = 0;
  int            tally [3] = '{0, 0, 0};
  int            slips_repeated = 0;
  bit            corrupt;
  bit            reset_due = 1'b0;
  int            resets = 0;
  int            losses = 0;
  int            refused_quietly = 0;

  task automatic fail(string text);
    $error("%0d: %s", cycle, text);
    errors++;
    if (errors == 20) begin
      $display("scc_inbound_tb: FAIL, stopped after %0d errors at %0d groups", errors, COMPACT_GROUPS);
      $fatal(1, "scc_inbound_tb: stopped after %0d errors", errors);
    end
  endtask

  function automatic logic [1:0] reference_bits(int e1, int g, int f);
    return cfg_ref[16*far_index[e1][g] + 2*f +: 2];
  endfunction

  task automatic reset_model();
    for (int e = 0; e < 63; e++) begin
      read_slot[e] = 0;
      count[e] = 0;
      started[e] = 1'b0;
      known[e] = 1'b0;
    end
    pending.delete();
    outcome_kind.delete();
    outcome_lost.delete();
    committing = -1;
    discarding = 1'b1;
    response_due.delete();
    response_data.delete();
    response_name.delete();
    expected_slip.delete();
    lookup_valid = 1'b0;
  endtask

  // one packet onto the stream
  task automatic send_packet(int number, int e1, int kind, logic [7:0] seq, int density);
    logic [127:0]  bitmap;
    logic [2047:0] lines;
    logic [1:0]    symbols [$];
    logic [63:0]   words [$];
    int            active_count;
    int            field_count;
    int            field_e1;
    int            user_word;

    for (int g = 0; g < 128; g++) begin
      bitmap[g] = ($urandom_range(99) < density);
    end
    active_count = $countones(bitmap);
    for (int f = 0; f < 8; f++) begin
      for (int g = 0; g < 128; g++) begin
        logic [1:0] value;
        value = bitmap[g] ? 2'($urandom) : reference_bits(e1, g, f);
        lines[256*f + 2*g +: 2] = value;
        if (bitmap[g]) begin
          symbols.push_back(value);
        end
      end
    end

    field_e1 = (kind == BAD_E1) ? $urandom_range(255, 63) : e1;
    field_count = active_count;
    if (kind == BAD_COUNT) begin
      field_count = (active_count == 0) ? 1 : active_count - 1;
    end
    words.push_back({$urandom, 8'($urandom), seq, 8'(field_count), 8'(field_e1)});
    words.push_back(bitmap[63:0]);
    words.push_back(bitmap[127:64]);
    for (int w = 0; w < (active_count + 3) / 4; w++) begin
      logic [63:0] word;
      word = '0;
      for (int s = 0; s < 32; s++) begin
        if (32 * w + s < symbols.size()) begin
          word[2*s +: 2] = symbols[32*w + s];
        end
      end
      words.push_back(word);
    end
    if (kind == EARLY) begin
      void'(words.pop_back());
    end else if (kind == LONG) begin
      words.push_back({$urandom, $urandom});
    end else if (kind == HEADER_ONLY) begin
      while (words.size() > 1) begin
        void'(words.pop_back());
      end
    end
    user_word = (kind == USER) ? $urandom_range(words.size() - 1) : -1;

    packet_e1[number] = e1;
    packet_field[number] = field_e1;
    packet_seq[number] = seq;
    packet_kind[number] = kind;
    packet_lines[number] = lines;

    for (int w = 0; w < words.size(); w++) begin
      logic last;
      last = (w == words.size() - 1);
      stream.push_back({1'(w == user_word), last, 8'hFF, words[w]});
      stream_header.push_back((w == 0) ? number : -1);
    end
  endtask

  // stream source, holding each word until it is taken
  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      int number;
      void'(stream.pop_front());
      number = stream_header.pop_front();
      if (rst) begin
        discarding = 1'b1;
      end else if (discarding) begin
        discarding = !s_axis_tlast;
      end else if (number >= 0) begin
        pending.push_back(number);
      end
    end
    #1;
    if (!s_axis_tvalid || s_axis_tready) begin
      s_axis_tvalid = 1'b0;
      if (stream.size() != 0 && $urandom_range(99) < stream_rate) begin
        s_axis_tvalid = 1'b1;
        {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata} = stream[0];
      end
    end
  end

  // playout requests, interval by interval for each e1
  int next_widx [64];

  always @(posedge clk) begin
    #1;
    tdm_pl_req = ($urandom_range(99) < request_rate);
    tdm_pl_e1 = 6'(($urandom_range(9) == 0) ? 63 : ($urandom_range(3) == 0) ? 62 : $urandom_range(3));
    tdm_pl_widx = 5'(next_widx[tdm_pl_e1]);
    if (tdm_pl_req) begin
      next_widx[tdm_pl_e1] = (next_widx[tdm_pl_e1] + 1) % 32;
    end
  end

  // edge by edge model
  always @(posedge clk) begin
    bit check;
    bit commit;
    bit advance;
    int e1;

    cycle++;
    check = !rst && int'(dut.u_rebuild.state) == CHECK_STATE && dut.u_rebuild.check_ready;
    commit = !rst && dut.commit;

    // responses and events from the cycle before, which start unknown
    if (cycle > 1) begin
      if (response_due.size() != 0 && response_due[0] == cycle) begin
        logic [63:0] word;
        string name;
        void'(response_due.pop_front());
        word = response_data.pop_front();
        name = response_name.pop_front();
        if (!tdm_pl_valid || tdm_pl_data !== word) begin
          fail($sformatf("playout of %s: valid %0d data %h, expected %h", name, tdm_pl_valid, tdm_pl_data, word));
        end
        played++;
      end else if (tdm_pl_valid) begin
        fail("playout response with no request");
      end
      if (expected_slip.size() != 0 && expected_slip[0] == cycle) begin
        void'(expected_slip.pop_front());
        if (!ev_slip_repeat) begin
          fail("slip by repetition not counted");
        end
        slips_repeated++;
      end else if (ev_slip_repeat) begin
        fail("slip by repetition counted with none due");
      end
      if (ev_rx_packet + ev_rx_drop + ev_slip_delete > 1) begin
        fail("two packet events in one cycle");
      end else if (ev_rx_packet || ev_rx_drop || ev_slip_delete) begin
        int kind;
        int lost;
        kind = ev_rx_packet ? COMMIT : ev_rx_drop ? DROP : SLIP;
        if (outcome_kind.size() == 0) begin
          fail($sformatf("packet event %0d with no packet behind it", kind));
        end else begin
          int want;
          want = outcome_kind.pop_front();
          lost = outcome_lost.pop_front();
          if (kind != want) begin
            fail($sformatf("packet event %0d, expected %0d", kind, want));
          end
          if (kind == COMMIT && (ev_lost != (lost != 0) || (ev_lost && lost_count != 8'(lost)))) begin
            fail($sformatf("lost %0d count %0d, expected %0d", ev_lost, lost_count, lost));
          end
          tally[kind]++;
          losses += int'(ev_lost);
        end
      end else if (ev_lost) begin
        fail("lost intervals without a commit");
      end
    end

    if (rst) begin
      reset_model();
    end else begin
      // header checks, on the state before this edge
      if (check) begin
        int number;
        if (pending.size() == 0) begin
          fail("header checked with no header sent");
        end else begin
          number = pending.pop_front();
          e1 = packet_e1[number];
          if (committing >= 0) begin
            fail($sformatf("packet %0d never committed", committing));
            committing = -1;
          end
          if (dut.u_rebuild.header_seq != packet_seq[number]) begin
            fail($sformatf("header of packet %0d out of order", number));
          end
          if (!cfg_rx_enable) begin
            refused_quietly++;
          end else if (packet_field[number] >= 63 ||
              (known[e1] && 8'(expected[e1] - packet_seq[number]) inside {[1:4]})) begin
            outcome_kind.push_back(DROP);
            outcome_lost.push_back(0);
          end else if (count[e1] == 4) begin
            outcome_kind.push_back(SLIP);
            outcome_lost.push_back(0);
          end else if (packet_kind[number] != GOOD) begin
            outcome_kind.push_back(DROP);
            outcome_lost.push_back(0);
          end else begin
            outcome_kind.push_back(COMMIT);
            outcome_lost.push_back(known[e1] ? int'(8'(packet_seq[number] - expected[e1])) : 0);
            committing = number;
            if (dut.u_rebuild.alloc_slot != 2'(read_slot[e1] + count[e1])) begin
              fail("allocated slot differs");
            end
          end
        end
      end

      // playout lookup at edge 1 of the request sampled at the edge before
      advance = 1'b0;
      if (lookup_valid) begin
        logic [63:0] word;
        e1 = lookup_e1;
        if (e1 == 63 || !started[e1]) begin
          word = cfg_idle_word;
          idle_played++;
        end else begin
          word = slot_lines[e1][read_slot[e1]][256*(lookup_widx / 4) + 64*(lookup_widx % 4) +: 64];
        end
        response_due.push_back(cycle + 4);
        response_data.push_back(word);
        response_name.push_back($sformatf("e1 %0d slot %0d word %0d", e1, (e1 == 63) ? 0 : read_slot[e1],
                                          lookup_widx));
        if (lookup_widx == 31 && e1 != 63) begin
          if (!started[e1] && count[e1] >= 2) begin
            started[e1] = 1'b1;
          end else if (started[e1] && count[e1] >= 2) begin
            advance = 1'b1;
          end else if (started[e1]) begin
            expected_slip.push_back(cycle + 1);
          end
        end
      end

      // commit of the packet in progress, then the advance
      if (commit) begin
        if (committing < 0) begin
          fail("commit of a packet that should not commit");
        end else begin
          int slot;
          e1 = packet_e1[committing];
          if (dut.commit_e1 != 6'(e1)) begin
            fail("commit of another e1");
          end
          slot = (read_slot[e1] + count[e1]) % 4;
          slot_lines[e1][slot] = packet_lines[committing];
          count[e1]++;
          known[e1] = 1'b1;
          expected[e1] = packet_seq[committing] + 8'd1;
          committing = -1;
        end
      end
      if (advance) begin
        read_slot[lookup_e1] = (read_slot[lookup_e1] + 1) % 4;
        count[lookup_e1]--;
      end

      lookup_valid = tdm_pl_req;
      lookup_e1 = int'(tdm_pl_e1);
      lookup_widx = int'(tdm_pl_widx);
    end
  end

  task automatic step(int cycles);
    repeat (cycles) @(posedge clk);
    #2;
  endtask

  task automatic settle();
    int wait_cycles;
    wait_cycles = 0;
    while ((stream.size() != 0 || pending.size() != 0 || outcome_kind.size() != 0) && wait_cycles < 20000) begin
      step(1);
      wait_cycles++;
    end
    step(20);
  endtask

  // sequence number of the next packet of an e1
  function automatic logic [7:0] pick_seq(int e1);
    logic [7:0] seq;
    case ($urandom_range(19))
      0: seq = next_seq[e1] - 8'd1;
      1: seq = next_seq[e1] - 8'($urandom_range(4, 2));
      2: seq = next_seq[e1] + 8'($urandom_range(3, 1));
      3: seq = 8'($urandom);
      default: seq = next_seq[e1];
    endcase
    if (8'(seq - next_seq[e1]) < 8'd128) begin
      next_seq[e1] = seq + 8'd1;
    end
    return seq;
  endfunction

  function automatic int pick_kind();
    case ($urandom_range(29))
      0: return BAD_COUNT;
      1: return EARLY;
      2: return LONG;
      3: return USER;
      4: return HEADER_ONLY;
      5: return BAD_E1;
      default: return GOOD;
    endcase
  endfunction

  function automatic int pick_density();
    case ($urandom_range(5))
      0: return 100;
      1: return 0;
      2: return 3;
      default: return $urandom_range(100);
    endcase
  endfunction

  initial begin
    corrupt = $test$plusargs("corrupt");
    rst = 1'b1;
    cfg_rx_enable = 1'b1;
    cfg_ref = {8{$urandom}};
    cfg_idle_word = {$urandom, $urandom};
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    tdm_pl_req = 1'b0;
    tdm_pl_e1 = '0;
    tdm_pl_widx = '0;
    load_req = 1'b0;
    load_addr = '0;
    load_data = '0;
    for (int e = 0; e < 64; e++) begin
      next_widx[e] = 0;
    end
    for (int e = 0; e < 63; e++) begin
      next_seq[e] = 8'($urandom);
      for (int g = 0; g < 128; g++) begin
        far_index[e][g] = 4'($urandom);
      end
    end
    reset_model();
    step(4);
    rst = 1'b0;
    step(4);

    // far index table, through the wrapper's second port
    for (int w = 0; w < 504; w++) begin
      load_req = 1'b1;
      load_addr = 9'(w);
      for (int i = 0; i < 16; i++) begin
        load_data[4*i +: 4] = far_index[w / 8][16 * (w % 8) + i];
      end
      if (corrupt && w == 17) begin
        load_data[3:0] = ~load_data[3:0];
      end
      step(1);
    end
    load_req = 1'b0;
    step(4);

    // a cut packet ahead of the first tlast after reset
    stream.push_back({1'b0, 1'b0, 8'hFF, 64'h1234});
    stream_header.push_back(-1);
    stream.push_back({1'b0, 1'b1, 8'hFF, 64'h5678});
    stream_header.push_back(-1);

    for (int p = 0; p < PACKETS; p++) begin
      int e1;

      // phases of packets only, playout only and both together
      if (p % 250 == 0) begin
        settle();
        request_rate = (p / 250) % 3 == 0 ? 0 : (p / 250) % 3 == 1 ? 40 : 95;
        stream_rate = (p / 250) % 2 == 0 ? 100 : 60;
        cfg_rx_enable = (p % 1000 != 500);
      end
      if (p % 250 == 125 && request_rate == 0) begin
        settle();
        request_rate = 70;
        step(3000);
        request_rate = 0;
      end

      // reset in mid-traffic, held for the minimum of 16 cycles
      if (p % 700 == 350) begin
        reset_due = 1'b1;
      end
      if (reset_due && stream.size() >= 20) begin
        rst = 1'b1;
        step(16);
        rst = 1'b0;
        reset_due = 1'b0;
        resets++;
      end

      e1 = ($urandom_range(7) == 0) ? 62 : $urandom_range(3);
      send_packet(p, e1, pick_kind(), pick_seq(e1), pick_density());
      while (stream.size() > 80) begin
        step(1);
      end
    end
    settle();
    request_rate = 60;
    step(5000);
    request_rate = 0;
    settle();

    if (outcome_kind.size() != 0 || pending.size() != 0 || committing >= 0) begin
      fail("packets left unresolved");
    end
    if (refused_quietly == 0) begin
      fail("no packet refused with rx_enable clear");
    end
    $display("%0d committed (%0d after a gap), %0d dropped, %0d deleted, %0d refused uncounted, %0d words played (%0d idle), %0d repeated, %0d resets",
             tally[COMMIT], losses, tally[DROP], tally[SLIP], refused_quietly, played, idle_played, slips_repeated, resets);
    if (errors != 0) begin
      $display("scc_inbound_tb: FAIL, %0d errors at %0d groups", errors, COMPACT_GROUPS);
    end else begin
      $display("scc_inbound_tb: PASS at %0d groups", COMPACT_GROUPS);
    end
    $finish;
  end

endmodule
