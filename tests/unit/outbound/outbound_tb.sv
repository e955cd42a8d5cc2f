`timescale 1ns/1ps

module outbound_tb;

  parameter int COMPACT_GROUPS = 128;
  // 0: all E1 fully active, tready high, real word rate; 1: random activity and backpressure
  parameter int MODE = 0;
  parameter int INTERVALS = 4;

  localparam int PERIOD = MODE == 0 ? 86016 : 7000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         cfg_tx_enable = 1'b1;
  logic [62:0]  cfg_e1_enable = '1;
  logic [255:0] cfg_ref;
  logic         rx_valid = 1'b0;
  logic         rx_ivl = 1'b0;
  logic [5:0]   rx_e1;
  logic [4:0]   rx_widx;
  logic [63:0]  rx_data;
  logic         tvalid;
  logic         tready;
  logic [63:0]  tdata;
  logic [7:0]   tkeep;
  logic         tlast;
  logic         tuser;
  logic [3:0]   ivb_a_req;
  logic [9:0]   ivb_a_addr;
  logic [63:0]  ivb_a_wdata;
  logic         ivb_b_req;
  logic [9:0]   ivb_b_addr;
  logic [255:0] ivb_rdata;
  logic         idx_req;
  logic [8:0]   idx_addr;
  logic [63:0]  idx_rdata;
  logic         ev_tx_packet;
  logic         ev_overrun;
  logic         ev_short;

  scc_outbound #(
    .COMPACT_GROUPS (COMPACT_GROUPS)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .mbist_active    (1'b0),
    .cfg_tx_enable   (cfg_tx_enable),
    .cfg_e1_enable   (cfg_e1_enable),
    .cfg_ref         (cfg_ref),
    .tdm_rx_valid    (rx_valid),
    .tdm_rx_ivl      (rx_ivl),
    .tdm_rx_e1       (rx_e1),
    .tdm_rx_widx     (rx_widx),
    .tdm_rx_data     (rx_data),
    .m_axis_tvalid   (tvalid),
    .m_axis_tready   (tready),
    .m_axis_tdata    (tdata),
    .m_axis_tkeep    (tkeep),
    .m_axis_tlast    (tlast),
    .m_axis_tuser    (tuser),
    .ivb_a_req       (ivb_a_req),
    .ivb_a_addr      (ivb_a_addr),
    .ivb_a_wdata     (ivb_a_wdata),
    .ivb_b_req       (ivb_b_req),
    .ivb_b_addr      (ivb_b_addr),
    .ivb_rdata       (ivb_rdata),
    .idx_near_a_req  (idx_req),
    .idx_near_a_addr (idx_addr),
    .idx_near_rdata  (idx_rdata),
    .ev_tx_packet    (ev_tx_packet),
    .ev_overrun      (ev_overrun),
    .ev_short        (ev_short)
  );

  always #5 clk = !clk;

  // wrapper models: request registered, macro access, capture on reads
  logic [63:0]  ivb [4][1024];
  logic [63:0]  index_table [512];
  logic [3:0]   ivb_write_q;
  logic         ivb_read_q;
  logic [9:0]   ivb_addr_q;
  logic [63:0]  ivb_wdata_q;
  logic         ivb_done;
  logic [255:0] ivb_dout;
  logic         idx_read_q;
  logic [8:0]   idx_addr_q;
  logic         idx_done;
  logic [63:0]  idx_dout;
  int           errors = 0;

  always @(posedge clk) begin
    if (ivb_b_req && ivb_a_req != 4'd0) begin
      $error("drain read in a receive write cycle");
      errors++;
    end
    ivb_write_q <= ivb_a_req;
    ivb_read_q <= ivb_b_req && ivb_a_req == 4'd0;
    ivb_addr_q <= ivb_a_req != 4'd0 ? ivb_a_addr : ivb_b_addr;
    ivb_wdata_q <= ivb_a_wdata;
    for (int q = 0; q < 4; q++)
      if (ivb_write_q[q])
        ivb[q][ivb_addr_q] <= ivb_wdata_q;
    ivb_done <= ivb_read_q;
    for (int q = 0; q < 4; q++)
      ivb_dout[64*q +: 64] <= ivb[q][ivb_addr_q];
    if (ivb_done)
      ivb_rdata <= ivb_dout;
    idx_read_q <= idx_req;
    idx_addr_q <= idx_addr;
    idx_done <= idx_read_q;
    idx_dout <= index_table[idx_addr_q];
    if (idx_done)
      idx_rdata <= idx_dout;
  end

  // model of the interval buffer as written
  logic [255:0] line_model [2][63][8];
  int           word_count [63];
  int           write_half = 0;
  int           ivl_count = 0;

  function automatic logic [3:0] index_of(int e1, int g);
    return index_table[8*e1 + g/16][4*(g%16) +: 4];
  endfunction

  function automatic logic [1:0] reference(logic [3:0] i, int f);
    return cfg_ref[16*i + 2*f +: 2];
  endfunction

  // expected packets, one queue of words each
  typedef logic [73:0] beat_t;
  beat_t expect_beats [$][$];
  int    expect_sequence [$];
  int    expect_last_of_interval [$];

  function automatic beat_t beat(logic [63:0] data, logic [7:0] keep, logic last, logic user);
    return {user, last, keep, data};
  endfunction

  task automatic expect_interval(int half, int sequence_number);
    int last_e1 = -1;
    for (int e = 0; e < 63; e++) begin
      beat_t        words [$];
      logic [127:0] bitmap = '0;
      logic         short = word_count[e] != 32;
      logic [63:0]  word = '0;
      int           count = 0;
      int           bits = 0;
      if (!cfg_e1_enable[e])
        continue;
      for (int g = 0; g < 128; g++)
        for (int f = 0; f < 8; f++)
          if (line_model[half][e][f][2*g +: 2] != reference(index_of(e, g), f))
            bitmap[g] = 1'b1;
      for (int g = 0; g < 128; g++)
        count += int'(bitmap[g]);
      words.push_back(beat({32'd0, 16'(sequence_number), 8'(count), 2'd0, 6'(e)}, 8'hff, 1'b0, short));
      words.push_back(beat(bitmap[63:0], 8'hff, 1'b0, short));
      words.push_back(beat(bitmap[127:64], 8'hff, count == 0, short));
      for (int f = 0; f < 8; f++)
        for (int g = 0; g < 128; g++)
          if (bitmap[g]) begin
            word[bits % 64 +: 2] = line_model[half][e][f][2*g +: 2];
            bits += 2;
            if (bits % 64 == 0) begin
              words.push_back(beat(word, 8'hff, bits == 16 * count, short));
              word = '0;
            end
          end
      if (bits % 64 != 0)
        words.push_back(beat(word, 8'hff >> (8 - (bits % 64) / 8), 1'b1, short));
      expect_beats.push_back(words);
      expect_sequence.push_back(sequence_number);
      expect_last_of_interval.push_back(0);
      last_e1 = e;
    end
    if (last_e1 >= 0)
      expect_last_of_interval[$] = 1;
  endtask

  // mapper
  int  suppress_percent = 0;
  int  short_percent = 0;
  logic [63:0] ivl_time [$];

  task automatic send_word(int e1, int widx, logic [63:0] data);
    rx_valid = 1'b1;
    rx_e1 = 6'(e1);
    rx_widx = 5'(widx);
    rx_data = data;
    if (e1 < 63) begin
      line_model[write_half][e1][widx / 4][64*(widx % 4) +: 64] = data;
      word_count[e1]++;
    end
    @(negedge clk);
    rx_valid = 1'b0;
  endtask

  task automatic send_interval();
    int order [$];
    logic [127:0] suppressed [63];
    int start = int'($time / 10);
    for (int e = 0; e < 63; e++) begin
      for (int g = 0; g < 4; g++)
        suppressed[e][32*g +: 32] = $urandom();
      for (int g = 0; g < 128; g++)
        suppressed[e][g] = $urandom_range(99) < suppress_percent;
      for (int w = 0; w < 32; w++)
        if ($urandom_range(999) >= 10 * short_percent)
          order.push_back(32 * e + w);
      if ($urandom_range(99) < short_percent)
        order.push_back(32 * e + $urandom_range(31));
    end
    if (MODE == 1)
      order.push_back(32 * 63 + 5);
    order.shuffle();
    foreach (order[n]) begin
      int e1 = order[n] / 32;
      int widx = order[n] % 32;
      logic [63:0] data;
      for (int i = 0; i < 32; i++) begin
        int g = 32 * (widx % 4) + i;
        logic [1:0] value = 2'($urandom());
        if (e1 < 63 && suppressed[e1][g])
          value = reference(index_of(e1, g), widx / 4);
        else if (e1 < 63 && widx / 4 == 0)
          value = ~reference(index_of(e1, g), 0);
        data[2*i +: 2] = value;
      end
      while (int'($time / 10) < start + (n * (PERIOD - 200)) / order.size())
        @(negedge clk);
      send_word(e1, widx, data);
    end
    while (int'($time / 10) < start + PERIOD - 1)
      @(negedge clk);
  endtask

  logic        next_tx_enable = 1'b1;
  logic [62:0] next_e1_enable = '1;

  // configuration changes at the strobe, before the drain reads it
  task automatic end_interval();
    cfg_tx_enable = next_tx_enable;
    cfg_e1_enable = next_e1_enable;
    rx_ivl = 1'b1;
    ivl_count++;
    ivl_time.push_back($time / 10);
    if (ivl_count >= 2 && cfg_tx_enable)
      expect_interval(write_half, ivl_count - 2);
    write_half = 1 - write_half;
    for (int e = 0; e < 63; e++)
      word_count[e] = 0;
    @(negedge clk);
    rx_ivl = 1'b0;
  endtask

  // stream check
  int    ready_percent = 100;
  int    ready_roll;
  beat_t received [$];
  int    packets = 0;
  int    cut = 0;
  int    dropped = 0;
  int    shorts = 0;
  int    tx_events = 0;
  int    short_events = 0;
  int    overrun_events = 0;
  int    drain_cycles = 0;
  int    ivl_checked = 0;
  logic  marker_seen = 1'b0;
  logic  held = 1'b0;
  beat_t held_beat;

  always @(negedge clk)
    ready_roll = $urandom_range(99);

  // control outputs are known from the first cycle after reset
  always @(posedge clk) begin
    if (!rst && $isunknown({tvalid, tvalid && tlast, tvalid && tuser, tvalid ? tkeep : 8'd0, ivb_a_req, ivb_b_req,
                            idx_req, ev_tx_packet, ev_overrun, ev_short})) begin
      $error("unknown control output");
      errors++;
    end
  end

  assign tready = ready_roll < ready_percent;

  always @(posedge clk) begin
    if (!rst) begin
      tx_events += int'(ev_tx_packet);
      short_events += int'(ev_short);
      overrun_events += int'(ev_overrun);
    end
    if (held && (!tvalid || {tuser, tlast, tkeep, tdata} !== held_beat)) begin
      $error("word changed before it was transferred");
      errors++;
    end
    held <= !rst && tvalid && !tready;
    held_beat <= {tuser, tlast, tkeep, tdata};
    if (!rst && tvalid && tready) begin
      received.push_back({tuser, tlast, tkeep, tdata});
      if (tlast) begin
        check_packet();
        received.delete();
      end
    end
  end

  task automatic check_packet();
    packets++;
    if (!marker_seen) begin
      marker_seen = 1'b1;
      if (received.size() != 1 || received[0] !== beat(64'd63, 8'hff, 1'b1, 1'b1)) begin
        $error("first packet is not the marker");
        errors++;
      end
      return;
    end
    // packets of an interval cut short are missing
    while (expect_beats.size() != 0 && received[0][31:16] != 16'(expect_sequence[0])
           && !(received.size() == 1 && received[0][63:0] == 64'd0)) begin
      void'(expect_beats.pop_front());
      void'(expect_sequence.pop_front());
      void'(expect_last_of_interval.pop_front());
      dropped++;
    end
    if (expect_beats.size() == 0) begin
      $error("packet with nothing expected");
      errors++;
      return;
    end
    if (received[$][73] && received[$][72])
      shorts += int'(received[0][73]);
    if (received[$] == beat(64'd0, 8'hff, 1'b1, 1'b1) && received.size() <= expect_beats[0].size()
        && received[$] !== expect_beats[0][received.size() - 1]) begin
      for (int w = 0; w + 1 < received.size(); w++)
        if (received[w] !== expect_beats[0][w]) begin
          $error("cut packet of E1 %0d differs at word %0d", expect_beats[0][0][5:0], w);
          errors++;
        end
      cut++;
      while (expect_beats.size() > 1 && expect_sequence[1] == expect_sequence[0]) begin
        void'(expect_beats.pop_front());
        void'(expect_sequence.pop_front());
        void'(expect_last_of_interval.pop_front());
        dropped++;
      end
    end else if (received.size() != expect_beats[0].size()) begin
      $error("packet of E1 %0d has %0d words, expected %0d", expect_beats[0][0][5:0], received.size(), expect_beats[0].size());
      errors++;
    end else begin
      for (int w = 0; w < received.size(); w++)
        if (received[w] !== expect_beats[0][w]) begin
          $error("E1 %0d word %0d: %h, expected %h", expect_beats[0][0][5:0], w, received[w], expect_beats[0][w]);
          errors++;
          break;
        end
      if (expect_last_of_interval[0] != 0) begin
        int elapsed = int'($time / 10 - ivl_time[expect_sequence[0] + 1]);
        if (elapsed > drain_cycles)
          drain_cycles = elapsed;
        ivl_checked++;
      end
    end
    void'(expect_beats.pop_front());
    void'(expect_sequence.pop_front());
    void'(expect_last_of_interval.pop_front());
  endtask

  initial begin
    for (int w = 0; w < 8; w++)
      cfg_ref[32*w +: 32] = $urandom();
    for (int a = 0; a < 512; a++)
      index_table[a] = {$urandom(), $urandom()};
    for (int a = 0; a < 1024; a++)
      for (int q = 0; q < 4; q++) begin
        ivb[q][a] = {$urandom(), $urandom()};
        if ((a / 8) % 64 != 63)
          line_model[a / 512][(a / 8) % 64][a % 8][64*q +: 64] = ivb[q][a];
      end
    for (int e = 0; e < 63; e++)
      word_count[e] = 0;
    repeat (20) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    for (int i = 0; i < INTERVALS; i++) begin
      if (MODE == 1) begin
        suppress_percent = $urandom_range(100);
        short_percent = $urandom_range(3) == 0 ? 5 : 0;
        ready_percent = i % 4 == 2 ? 12 : $urandom_range(50, 100);
        next_tx_enable = i % 5 != 3;
        for (int e = 0; e < 63; e++)
          next_e1_enable[e] = $urandom_range(9) != 0;
      end
      send_interval();
      end_interval();
    end
    ready_percent = 100;
    repeat (MODE == 0 ? 3500 : PERIOD) @(negedge clk);
    if (expect_beats.size() != 0) begin
      $error("%0d packets never sent", expect_beats.size());
      errors++;
    end
    if (tx_events != packets || short_events != shorts) begin
      $error("events: %0d packets and %0d short, counted %0d and %0d", tx_events, short_events, packets, shorts);
      errors++;
    end
    if (MODE == 0 && (drain_cycles > 3440 || overrun_events != 0 || ivl_checked != INTERVALS - 1)) begin
      $error("drain took %0d cycles, %0d overruns, %0d intervals", drain_cycles, overrun_events, ivl_checked);
      errors++;
    end
    if (MODE == 1 && overrun_events < int'(cut != 0)) begin
      $error("%0d packets cut without an overrun", cut);
      errors++;
    end
    $display("outbound: %0d packets, %0d cut, %0d dropped, %0d short, %0d overruns, worst drain %0d cycles",
             packets, cut, dropped, shorts, overrun_events, drain_cycles);
    if (errors != 0)
      $display("outbound_tb: FAIL, %0d errors at %0d groups, mode %0d", errors, COMPACT_GROUPS, MODE);
    else
      $display("outbound_tb: PASS at %0d groups, mode %0d", COMPACT_GROUPS, MODE);
    $finish;
  end

endmodule
