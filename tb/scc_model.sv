package scc_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int E1S = 63;

  // a commit takes effect some cycles after its tlast, since a short packet waits for its index load,
  // so a commit and a word-31 request of one E1 this close together may take effect in either order
  localparam int RACE_CYCLES = 48;

  // a header of a full E1 taken this close after its word-31 request may see the count before or after the advance
  localparam int HEADER_RACE_CYCLES = 5;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        user;
  } beat_t;

  typedef struct {
    int read;
    int count;
    bit started;
    int repeats;
  } play_t;

  typedef struct {
    logic [63:0] word0;
    logic [63:0] word1;
    bit          two;
    int          e1;
    int          ambiguity;
    bit          has_other;
    logic [63:0] other;
  } answer_t;

  // a header whose rx_enable window is still open: a CTRL write accepted from its transfer edge t+1 to u-2,
  // u being the transfer of the second word after it, may decide it either way
  class header_t;
    longint at_edge;
    bit     value;
    int     counter_set;
    int     words_after;
    bit     either;
    bit     pending;
    longint pending_edge;
    bit     pending_value;
  endclass

  class packet_t;
    int      e1;
    int      interval;
    bit      short_interval;
    bit      optional;
    int      ahead;
    bit      enabling;
    bit [7:0] frames_old;
    beat_t   beats [$];
    packet_t others [$];
  endclass

  class scc_model;

    // configuration mirror
    bit        tx_enable;
    bit        rx_enable;
    bit [62:0] e1_enable;
    bit [62:0] enabled_before;
    bit [15:0] refs [16];
    bit [15:0] refs_old [16];
    bit [7:0]  old_frames;
    bit [63:0] idle;
    bit [63:0] idx_near [512];
    bit [63:0] idx_far [512];
    bit [63:0] far_before [512];
    bit        use_far_before;
    bit [7:0]  near_known [512];
    bit [7:0]  far_known [512];

    // receive halves
    bit [63:0] half_data [2][E1S][32];
    bit        half_known [2][E1S][32];
    int        words [E1S];
    int        drained_words [E1S];
    int        write_half;
    int        strobes;
    longint    strobe_edge [int];

    // expected outbound stream
    packet_t   tx_queue [$];
    int        tx_pos;
    packet_t   old_queue [$];
    int        old_pos;
    longint    cut_until;
    bit        cut_held;
    bit        cut_counted;
    int        drain_worst;
    int        drain_last;
    int        drains_measured;

    // sent intervals by sequence
    bit [63:0] history [int][E1S][32];
    bit        loopback_equal;

    // inbound
    typedef enum {IN_DISCARD, IN_HEADER, IN_BODY, IN_SKIP} in_state_e;
    in_state_e in_state;
    int        in_e1;
    int        in_count;
    int        in_seq;
    int        in_word;
    int        in_slot;
    bit        in_user;
    bit [127:0] in_bitmap;
    bit [63:0] in_payload [$];
    bit        in_race;
    bit        race_open;
    int        race_e1;
    longint    race_edge;
    bit        expect_known [E1S];
    bit [7:0]  expect_seq [E1S];
    header_t   windows [$];
    longint    inbound_busy;
    int        windows_either;

    // jitter buffer and playout
    bit [63:0] jitter [E1S][4][32];
    bit        slot_known [E1S][4];
    int        slot_seq [E1S][4];
    bit [63:0] jitter_other [E1S][4][32];
    bit        slot_other [E1S][4];
    longint    slot_edge [E1S][4];
    int        slot_count [E1S][4];
    bit [127:0] slot_bitmap [E1S][4];
    bit [63:0] slot_payload [E1S][4][$];
    bit        far_loose [E1S];
    int        loose_seq [E1S];
    int        closings;
    longint    ref_change_edge;
    int        optional_sent;
    int        optional_skipped;
    int        new_ahead [5];
    int        old_ahead [5];
    int        changes_beyond;
    int        others_taken;
    int        others_played;
    int        mixes_taken;
    play_t     play [E1S][2];
    bit        two [E1S];
    int        ambiguity [E1S];
    int        choice [E1S];
    int        commit_first [E1S];
    play_t     before_commit [E1S];
    play_t     before_w31 [E1S];
    longint    commit_edge [E1S];
    longint    w31_edge [E1S];
    int        first_played_seq [E1S];
    int        slip_repeat_base;

    // expected counters
    int unsigned tx_packets;
    int unsigned rx_packets;
    int unsigned rx_drops;
    int unsigned slip_delete;
    int unsigned overrun;
    int unsigned short_count;
    int unsigned lost;

    // events that may or may not have been counted, by counter
    int unsigned either [8];

    // faults of the stimulus
    string     hazards [$];

    function new();
      reg_reset();
      for (int w = 0; w < 512; w++) begin
        idx_near[w] = '0;
        idx_far[w] = '0;
        near_known[w] = '0;
        far_known[w] = '0;
      end
      for (int e = 0; e < E1S; e++)
        for (int s = 0; s < 4; s++) begin
          slot_known[e][s] = 0;
          slot_seq[e][s] = -1;
        end
      closings = 0;
      for (int e = 0; e < E1S; e++) begin
        far_loose[e] = 0;
        loose_seq[e] = -1;
        for (int s = 0; s < 4; s++)
          slot_other[e][s] = 0;
      end
      old_frames = '0;
      ref_change_edge = -1000000;
      optional_sent = 0;
      optional_skipped = 0;
      new_ahead = '{default: 0};
      old_ahead = '{default: 0};
      changes_beyond = 0;
      others_taken = 0;
      others_played = 0;
      mixes_taken = 0;
      use_far_before = 0;
      loopback_equal = 0;
      drain_worst = 0;
      drain_last = 0;
      drains_measured = 0;
      rx_enable = 0;
      inbound_busy = 0;
      windows_either = 0;
      clk_reset();
    endfunction

    function void hazard(string text);
      hazards.push_back(text);
    endfunction

    // resets

    // rx_enable clears later, at the edge at which the reg_clk domain's reset takes effect (rx_write)
    function void reg_reset();
      tx_enable = 0;
      e1_enable = '0;
      idle = '1;
      for (int i = 0; i < 16; i++)
        refs[i] = '0;
    endfunction

    function void clk_reset();
      packet_t marker;
      for (int h = 0; h < 2; h++)
        for (int e = 0; e < E1S; e++)
          for (int w = 0; w < 32; w++)
            half_known[h][e][w] = 0;
      for (int e = 0; e < E1S; e++) begin
        words[e] = 0;
        expect_known[e] = 0;
        expect_seq[e] = 0;
        for (int h = 0; h < 2; h++)
          play[e][h] = '{read: 0, count: 0, started: 0, repeats: 0};
        two[e] = 0;
        ambiguity[e] = 0;
        choice[e] = 0;
        commit_first[e] = 0;
        commit_edge[e] = -1000;
        w31_edge[e] = -1000;
        first_played_seq[e] = -1;
      end
      write_half = 0;
      strobes = 0;
      strobe_edge.delete();
      tx_queue.delete();
      old_queue.delete();
      tx_pos = 0;
      old_pos = 0;
      cut_until = -1;
      cut_held = 0;
      cut_counted = 1;
      in_state = IN_DISCARD;
      in_race = 0;
      race_open = 0;
      slip_repeat_base = 0;
      tx_packets = 0;
      rx_packets = 0;
      rx_drops = 0;
      slip_delete = 0;
      overrun = 0;
      short_count = 0;
      lost = 0;
      either = '{default: 0};
      windows.delete();

      // marker packet
      marker = new();
      marker.e1 = 63;
      marker.interval = 0;
      marker.short_interval = 0;
      marker.beats.push_back('{data: 64'h3F, keep: 8'hFF, last: 1'b1, user: 1'b1});
      tx_queue.push_back(marker);
    endfunction

    // configuration

    function void write_index(bit far_end, int word, bit [63:0] value, bit [7:0] bytes);
      for (int b = 0; b < 8; b++)
        if (bytes[b]) begin
          if (far_end) begin
            idx_far[word][8*b +: 8] = value[8*b +: 8];
            far_known[word][b] = 1;
          end else begin
            idx_near[word][8*b +: 8] = value[8*b +: 8];
            near_known[word][b] = 1;
          end
        end
    endfunction

    function void forget_index(bit far_end, int word);
      if (far_end)
        far_known[word] = '0;
      else
        near_known[word] = '0;
    endfunction

    function int index_of(bit far_end, int e1, int group);
      bit [63:0] word;
      word = far_end ? (use_far_before ? far_before[e1 * 8 + group / 16] : idx_far[e1 * 8 + group / 16])
                     : idx_near[e1 * 8 + group / 16];
      return int'(word[4 * (group % 16) +: 4]);
    endfunction

    function bit table_known(bit far_end, int e1);
      for (int k = 0; k < 8; k++)
        if ((far_end ? far_known[e1 * 8 + k] : near_known[e1 * 8 + k]) != 8'hFF)
          return 0;
      return 1;
    endfunction

    // outbound

    function void rx_word(int e1, int widx, bit [63:0] data);
      if (e1 >= E1S)
        return;
      half_data[write_half][e1][widx] = data;
      half_known[write_half][e1][widx] = 1;
      words[e1]++;
    endfunction

    function packet_t make_packet(int e1, int seq, int half, int count_of_words);
      bit [63:0] line [32];
      for (int w = 0; w < 32; w++) begin
        if (!half_known[half][e1][w])
          hazard($sformatf("E1 %0d word %0d is drained but was never written", e1, w));
        line[w] = half_data[half][e1][w];
      end
      if (!table_known(0, e1))
        hazard($sformatf("E1 %0d is drained but its near index words were not all written", e1));
      return pack_words(e1, seq, line, 0, count_of_words != 32);
    endfunction

    // packet from either index table
    function packet_t pack_words(int e1, int seq, bit [63:0] line [32], bit far_end, bit short_interval);
      packet_t   packet;
      bit [1:0]  value [8][128];
      bit [127:0] active;
      int        count;
      int        position;
      int        payload_words;
      bit [63:0] payload [];
      int        last_bytes;

      packet = new();
      packet.e1 = e1;
      packet.short_interval = short_interval;

      // group values
      for (int f = 0; f < 8; f++)
        for (int g = 0; g < 128; g++)
          value[f][g] = line[f * 4 + g / 32][2 * (g % 32) +: 2];

      // match
      count = 0;
      for (int g = 0; g < 128; g++) begin
        bit [15:0] reference;
        bit        same;
        same = 1;
        for (int f = 0; f < 8; f++) begin
          reference = old_frames[f] ? refs_old[index_of(far_end, e1, g)] : refs[index_of(far_end, e1, g)];
          if (value[f][g] != reference[2 * f +: 2])
            same = 0;
        end
        active[g] = !same;
        if (!same)
          count++;
      end

      // pack
      payload_words = (count + 3) / 4;
      payload = new[payload_words];
      for (int k = 0; k < payload_words; k++)
        payload[k] = '0;
      position = 0;
      for (int f = 0; f < 8; f++)
        for (int g = 0; g < 128; g++)
          if (active[g]) begin
            payload[position / 64][position % 64 +: 2] = value[f][g];
            position += 2;
          end

      packet.beats.push_back('{data: {32'h0, 16'(seq), 8'(count), 8'(e1)}, keep: 8'hFF, last: 1'b0, user: short_interval});
      packet.beats.push_back('{data: active[63:0], keep: 8'hFF, last: 1'b0, user: short_interval});
      packet.beats.push_back('{data: active[127:64], keep: 8'hFF, last: (count == 0), user: short_interval});
      last_bytes = (count % 4 == 0) ? 8 : 2 * (count % 4);
      for (int k = 0; k < payload_words; k++)
        packet.beats.push_back('{data: payload[k],
                                 keep: (k == payload_words - 1) ? 8'((1 << last_bytes) - 1) : 8'hFF,
                                 last: (k == payload_words - 1),
                                 user: short_interval});
      return packet;
    endfunction

    function void interval_end(longint at_edge);
      int completed;
      int seq;

      completed = write_half;
      write_half ^= 1;
      strobes++;
      if (strobes == 1) begin
        for (int e = 0; e < E1S; e++)
          words[e] = 0;
        return;
      end
      seq = (strobes - 2) & 16'hFFFF;
      strobe_edge[strobes] = at_edge;
      for (int e = 0; e < E1S; e++)
        drained_words[e] = words[e];

      drop_optional_tail();

      // overrun: words transferred up to edge at_edge+3, and a word still waiting at that edge, are of the old drain
      foreach (tx_queue[i])
        if (tx_queue[i].e1 != 63)
          old_queue.push_back(tx_queue[i]);
      if (old_queue.size() > 0) begin
        old_pos = (tx_queue[0].e1 == 63) ? 0 : tx_pos;
        cut_until = at_edge + 3;
        cut_held = 0;
        cut_counted = 0;
        tx_queue = tx_queue.find(p) with (p.e1 == 63);
        tx_pos = 0;
      end

      // drain
      if (tx_enable)
        for (int e = 0; e < E1S; e++)
          if (e1_enable[e]) begin
            packet_t packet;
            packet = make_packet(e, seq, completed, drained_words[e]);
            packet.interval = strobes;
            tx_queue.push_back(packet);
          end

      // loopback history
      if (history.exists(seq - 8))
        history.delete(seq - 8);
      for (int e = 0; e < E1S; e++)
        for (int w = 0; w < 32; w++)
          history[seq][e][w] = half_data[completed][e][w];

      for (int e = 0; e < E1S; e++)
        words[e] = 0;
    endfunction

    function int drain_interval();
      foreach (tx_queue[i])
        if (tx_queue[i].e1 != 63)
          return tx_queue[i].interval;
      return 0;
    endfunction

    function packet_t drained_packet(int e1, int interval);
      packet_t packet;
      packet = make_packet(e1, (interval - 2) & 16'hFFFF, write_half ^ 1, drained_words[e1]);
      packet.interval = interval;
      return packet;
    endfunction

    // index of the first packet not yet started
    function int first_waiting();
      foreach (tx_queue[i])
        if (!(i == 0 && tx_pos > 0) && tx_queue[i].e1 != 63)
          return i;
      return tx_queue.size();
    endfunction

    // rank of an E1 among those enabled after the last header, counted in the mask before the change
    function int enabled_between(int reached, int e1);
      int n;
      n = 0;
      for (int e = reached + 1; e < e1; e++)
        n += enabled_before[e];
      return n + 1;
    endfunction

    // the drain reads an E1's bit up to four enabled E1s past the last header transferred (reached)
    function void enable_change(bit [62:0] mask, int reached);
      bit [62:0] changed;
      int        interval;
      int        last_read;
      int        ahead;

      changed = mask ^ e1_enable;
      enabled_before = e1_enable;
      last_read = E1S - 1;
      ahead = 0;
      for (int e = reached + 1; e < E1S; e++) begin
        ahead += e1_enable[e];
        if (ahead == 4) begin
          last_read = e;
          break;
        end
      end
      e1_enable = mask;
      interval = drain_interval();
      if (interval == 0)
        return;
      for (int e = reached + 1; e < E1S; e++) begin
        int at;
        if (!changed[e])
          continue;
        at = tx_queue.size();
        for (int i = first_waiting(); i < tx_queue.size(); i++)
          if (tx_queue[i].e1 >= e) begin
            at = i;
            break;
          end
        if (e > last_read)
          changes_beyond++;
        if (!mask[e]) begin
          if (at < tx_queue.size() && tx_queue[at].e1 == e) begin
            if (e <= last_read) begin
              tx_queue[at].optional = 1;
              tx_queue[at].ahead = enabled_between(reached, e);
              tx_queue[at].enabling = 0;
            end else
              tx_queue.delete(at);
          end
        end else begin
          packet_t packet;
          packet = drained_packet(e, interval);
          packet.optional = e <= last_read;
          packet.ahead = enabled_between(reached, e);
          packet.enabling = 1;
          tx_queue.insert(at, packet);
        end
      end
    endfunction

    // packets of the drain not yet started may still use the old word of a near index write
    function void index_change(bit far_end, int word, bit [63:0] value, bit [7:0] bytes);
      int e1;
      int interval;
      e1 = word / 8;
      if (far_end)
        far_before = idx_far;
      write_index(far_end, word, value, bytes);
      if (drain_interval() != 0)
        loose_seq[e1] = (drain_interval() - 2) & 16'hFFFF;
      if (far_end) begin
        far_loose[e1] = 1;
        return;
      end
      interval = drain_interval();
      if (interval == 0)
        return;
      for (int i = first_waiting(); i < tx_queue.size(); i++)
        if (tx_queue[i].e1 == e1) begin
          packet_t packet;
          packet = drained_packet(e1, interval);
          packet.optional = tx_queue[i].optional;
          packet.others = tx_queue[i].others;
          tx_queue[i].others.delete();
          packet.others.push_back(tx_queue[i]);
          tx_queue[i] = packet;
        end
    endfunction

    // a reference write: every frame of a match or fill in progress may see the old or the new values
    function void ref_change(int k, bit [31:0] value, longint at_edge);
      int interval;
      refs_old = refs;
      refs[2 * k] = value[15:0];
      refs[2 * k + 1] = value[31:16];
      ref_change_edge = at_edge;

      // outbound
      interval = drain_interval();
      if (interval != 0)
        for (int e = 0; e < E1S; e++)
          loose_seq[e] = (interval - 2) & 16'hFFFF;
      if (interval != 0)
        for (int i = first_waiting(); i < tx_queue.size(); i++) begin
          packet_t packet;
          packet = drained_packet(tx_queue[i].e1, interval);
          packet.optional = tx_queue[i].optional;
          // all frames old first, so a mix is kept only where neither whole table explains it
          for (int m = 0; m < 255; m++) begin
            packet_t other;
            bit      seen_before;
            old_frames = (m == 0) ? 8'hFF : 8'(m);
            other = drained_packet(tx_queue[i].e1, interval);
            other.frames_old = old_frames;
            seen_before = 0;
            foreach (packet.others[j])
              if (packet.others[j].beats[1] == other.beats[1] && packet.others[j].beats[2] == other.beats[2])
                seen_before = 1;
            if (!seen_before && (other.beats[1] != packet.beats[1] || other.beats[2] != packet.beats[2]))
              packet.others.push_back(other);
          end
          old_frames = '0;
          tx_queue[i] = packet;
        end

      // slots committed lately may have been filled with the new values
      for (int e = 0; e < E1S; e++)
        for (int s = 0; s < 4; s++)
          if (slot_known[e][s] && slot_edge[e][s] >= at_edge - RACE_CYCLES) begin
            bit [63:0] line [32];
            rebuild(e, slot_count[e][s], slot_bitmap[e][s], slot_payload[e][s], line);
            jitter_other[e][s] = line;
            slot_other[e][s] = 1;
          end
    endfunction

    function void note_ahead(packet_t packet, bit sent);
      if (packet.ahead < 1 || packet.ahead > 4)
        return;
      if (sent == packet.enabling)
        new_ahead[packet.ahead]++;
      else
        old_ahead[packet.ahead]++;
    endfunction

    function bit same_start(packet_t a, packet_t b, int words);
      if (a.beats.size() <= words)
        return 0;
      for (int i = 0; i < words; i++)
        if (a.beats[i] !== b.beats[i])
          return 0;
      return 1;
    endfunction

    // called at every edge before the word transferred there
    function void tx_edge(longint at_edge, bit waiting);
      if (cut_counted || at_edge != cut_until)
        return;
      cut_counted = 1;
      if (old_queue.size() > 0) begin
        overrun++;
        cut_held = waiting;
      end
    endfunction

    // optional packets left at the end of a drain were not sent
    function void drop_optional_tail();
      while (tx_queue.size() > 0 && tx_queue[tx_queue.size() - 1].optional
             && !(tx_queue.size() == 1 && tx_pos > 0)) begin
        note_ahead(tx_queue[tx_queue.size() - 1], 0);
        void'(tx_queue.pop_back());
        optional_skipped++;
      end
    endfunction

    function bit tx_idle();
      bit only_optional;
      only_optional = 1;
      for (int i = tx_queue.size() - 1; i >= 0; i--) begin
        only_optional &= tx_queue[i].optional && i >= first_waiting();
        if (tx_queue[i].e1 != 63 && !only_optional)
          return 0;
      end
      return old_queue.size() == 0;
    endfunction

    function string beat_text(beat_t beat);
      return $sformatf("data %016h keep %02h last %0b user %0b", beat.data, beat.keep, beat.last, beat.user);
    endfunction

    // at the packet's last word, or at the closing word of a cut packet
    function void count_header(packet_t packet);
      tx_packets++;
      if (packet.short_interval)
        short_count++;
    endfunction

    // returns the mismatch, if any
    function string tx_word(beat_t seen, longint at_edge);
      beat_t want;
      beat_t closing;
      closing = '{data: 64'h0, keep: 8'hFF, last: 1'b1, user: 1'b1};

      // packet cut by an overrun
      if (old_queue.size() > 0) begin
        want = old_queue[0].beats[old_pos];
        if ((at_edge <= cut_until || cut_held) && seen === want) begin
          if (at_edge > cut_until)
            cut_held = 0;
          old_pos++;
          if (old_pos == old_queue[0].beats.size()) begin
            count_header(old_queue[0]);
            void'(old_queue.pop_front());
            old_pos = 0;
          end
          return "";
        end
        if (at_edge <= cut_until)
          return $sformatf("within three edges of the strobe, expected E1 %0d word %0d %s, seen %s",
                           old_queue[0].e1, old_pos, beat_text(want), beat_text(seen));
        if (old_pos > 0) begin
          string text;
          text = $sformatf("after an overrun, expected the closing word %s, seen %s (E1 %0d word %0d would be %s)",
                           beat_text(closing), beat_text(seen), old_queue[0].e1, old_pos, beat_text(want));
          if (seen === closing)
            count_header(old_queue[0]);
          old_queue.delete();
          old_pos = 0;
          if (seen === closing)
            closings++;
          return (seen === closing) ? "" : text;
        end
        old_queue.delete();
        old_pos = 0;
      end

      // optional packets and other outcomes of a change in mid-drain
      while (tx_queue.size() > 0 && tx_queue[0].beats[tx_pos] !== seen) begin
        packet_t other;
        other = null;
        foreach (tx_queue[0].others[i])
          if (other == null && same_start(tx_queue[0].others[i], tx_queue[0], tx_pos) && tx_queue[0].others[i].beats[tx_pos] === seen)
            other = tx_queue[0].others[i];
        if (other != null) begin
          other.optional = tx_queue[0].optional;
          tx_queue[0] = other;
          others_taken++;
          if (other.frames_old != 0 && other.frames_old != 8'hFF)
            mixes_taken++;
        end else if (tx_pos == 0 && tx_queue[0].optional) begin
          note_ahead(tx_queue[0], 0);
          void'(tx_queue.pop_front());
          optional_skipped++;
        end else
          break;
      end
      if (tx_queue.size() == 0)
        return $sformatf("no word expected on m_axis_, seen %s", beat_text(seen));
      want = tx_queue[0].beats[tx_pos];
      if (seen !== want)
        return $sformatf("E1 %0d word %0d: expected %s, seen %s", tx_queue[0].e1, tx_pos, beat_text(want), beat_text(seen));
      if (tx_pos == 0) begin
        if (tx_queue[0].optional) begin
          optional_sent++;
          note_ahead(tx_queue[0], 1);
        end
      end
      tx_pos++;
      if (tx_pos == tx_queue[0].beats.size()) begin
        packet_t done;
        done = tx_queue.pop_front();
        count_header(done);
        tx_pos = 0;
        if (done.e1 != 63 && (tx_queue.size() == 0 || tx_queue[0].interval != done.interval)
            && strobe_edge.exists(done.interval)) begin
          drain_last = int'(at_edge - strobe_edge[done.interval]);
          drains_measured++;
          if (drain_last > drain_worst)
            drain_worst = drain_last;
        end
      end
      return "";
    endfunction

    // inbound

    function int popcount(bit [127:0] bits);
      int n;
      n = 0;
      for (int i = 0; i < 128; i++)
        n += bits[i];
      return n;
    endfunction

    function void rebuild(int e1, int count, bit [127:0] bitmap, bit [63:0] payload [$], ref bit [63:0] line [32]);
      int position;
      for (int w = 0; w < 32; w++)
        line[w] = '0;
      if (!table_known(1, e1) && popcount(bitmap) < 128)
        hazard($sformatf("E1 %0d is rebuilt but its far_end index words were not all written", e1));
      for (int f = 0; f < 8; f++) begin
        int r;
        r = 0;
        for (int g = 0; g < 128; g++) begin
          bit [1:0] v;
          if (bitmap[g]) begin
            position = 2 * (f * count + r);
            v = payload[position / 64][position % 64 +: 2];
            r++;
          end else begin
            bit [15:0] reference;
            reference = old_frames[f] ? refs_old[index_of(1, e1, g)] : refs[index_of(1, e1, g)];
            v = reference[2 * f +: 2];
          end
          line[f * 4 + g / 32][2 * (g % 32) +: 2] = v;
        end
      end
    endfunction

    function play_t commit_step(play_t p);
      p.count++;
      return p;
    endfunction

    function play_t w31_step(play_t p);
      if (!p.started) begin
        if (p.count >= 2)
          p.started = 1;
      end else if (p.count >= 2) begin
        p.read = (p.read + 1) % 4;
        p.count--;
      end else
        p.repeats++;
      return p;
    endfunction

    // after_advance: the header saw the advance, so the commit follows it
    function void commit(int e1, longint at_edge, bit after_advance = 0);
      bit [63:0] line [32];
      play_t     now;

      rebuild(e1, in_count, in_bitmap, in_payload, line);
      for (int w = 0; w < 32; w++)
        jitter[e1][in_slot][w] = line[w];
      slot_known[e1][in_slot] = 1;
      slot_seq[e1][in_slot] = in_seq;
      slot_edge[e1][in_slot] = at_edge;
      slot_count[e1][in_slot] = in_count;
      slot_bitmap[e1][in_slot] = in_bitmap;
      slot_payload[e1][in_slot] = in_payload;

      // a packet rebuilt across an index or reference write may show the old contents
      slot_other[e1][in_slot] = 0;
      if (far_loose[e1] || at_edge <= ref_change_edge + 2 * RACE_CYCLES) begin
        bit [63:0] other [32];
        use_far_before = far_loose[e1];
        if (!far_loose[e1])
          old_frames = '1;
        rebuild(e1, in_count, in_bitmap, in_payload, other);
        use_far_before = 0;
        old_frames = '0;
        jitter_other[e1][in_slot] = other;
        slot_other[e1][in_slot] = 1;
        far_loose[e1] = 0;
      end
      // a packet drained or rebuilt across a write is not held to the received interval
      if (loopback_equal && !slot_other[e1][in_slot] && in_seq != loose_seq[e1]) begin
        if (!history.exists(in_seq))
          hazard($sformatf("E1 %0d sequence %0d committed but never sent", e1, in_seq));
        else
          for (int w = 0; w < 32; w++)
            if (line[w] != history[in_seq][e1][w]) begin
              hazard($sformatf("E1 %0d sequence %0d word %0d rebuilds as %016h, received %016h",
                               e1, in_seq, w, line[w], history[in_seq][e1][w]));
              break;
            end
      end

      // count, with either order near a word-31 request
      now = play[e1][0];
      // a commit cannot come first when it would take the count past 4
      if (!two[e1] && !after_advance && before_w31[e1].count < 4 && at_edge - w31_edge[e1] <= RACE_CYCLES
          && commit_edge[e1] < w31_edge[e1]) begin
        play[e1][1] = w31_step(commit_step(before_w31[e1]));
        play[e1][0] = commit_step(play[e1][0]);
        commit_first[e1] = 1;
        two[e1] = 1;
        ambiguity[e1]++;
      end else begin
        play[e1][0] = commit_step(play[e1][0]);
        if (two[e1])
          play[e1][1] = commit_step(play[e1][1]);
      end
      before_commit[e1] = now;
      commit_edge[e1] = at_edge;

      rx_packets++;
      if (expect_known[e1] && 8'(in_seq) != expect_seq[e1])
        lost += int'(8'(8'(in_seq) - expect_seq[e1]));
      expect_seq[e1] = 8'(in_seq) + 8'd1;
      expect_known[e1] = 1;
    endfunction

    // rx_enable

    // a CTRL write accepted at this edge, or the clear of a reg_clk reset taking effect
    function void rx_write(bit value, longint at_edge);
      rx_enable = value;
      foreach (windows[i])
        if (windows[i].at_edge < at_edge) begin
          windows[i].pending = 1;
          windows[i].pending_edge = at_edge;
          windows[i].pending_value = value;
        end
    endfunction

    // a header judged one way and then found inside the window of a write that changed rx_enable
    function void rx_either(header_t header);
      if (header.either)
        return;
      header.either = 1;
      windows_either++;
      if (header.counter_set < 0) begin
        hazard($sformatf("header at edge %0d passes its checks with rx_enable set and lies in the window of a CTRL write",
                         header.at_edge));
        return;
      end
      if (header.value)
        case (header.counter_set)
          2: rx_drops--;
          default: slip_delete--;
        endcase
      either[header.counter_set]++;
    endfunction

    // called at every edge after the inbound word: a write at edge e-1 or earlier is inside the window of every
    // header whose second word after it has not come by edge e
    function void rx_edge(longint at_edge);
      foreach (windows[i])
        if (windows[i].pending && windows[i].pending_edge <= at_edge - 1) begin
          windows[i].pending = 0;
          if (windows[i].pending_value != windows[i].value)
            rx_either(windows[i]);
        end
    endfunction

    // the read value settles the events that may or may not have been counted
    function string settle_either(int k, int unsigned seen);
      int unsigned base;
      base = counter(k);
      if (seen - base > either[k])
        return $sformatf("expected %0d to %0d, seen %0d", base, base + either[k], seen);
      write_counter(k, seen);
      either[k] = 0;
      return "";
    endfunction

    // counter that a packet counts in with rx_enable set, when its header decides it
    function int header_counter(beat_t beat, bit race);
      int       e1;
      bit [7:0] s;
      e1 = int'(beat.data[7:0]);
      s = beat.data[23:16];
      if (e1 >= E1S || (expect_known[e1] && 8'(expect_seq[e1] - s) >= 1 && 8'(expect_seq[e1] - s) <= 4))
        return 2;
      if (race && play[e1][0].count >= 3)
        return -1;
      if (play[e1][0].count == 4)
        return 3;
      if (beat.last || beat.user)
        return 2;
      return -1;
    endfunction

    // returns the fate of a packet ending here; w31_e1 is the E1 of a word-31 request sampled at this edge
    function string rx_packet_word(beat_t beat, longint at_edge, int w31_e1 = -1);
      string result;
      result = "";

      // the second word after a header closes its window, and a write still pending there came at u-1 or later
      for (int i = windows.size() - 1; i >= 0; i--) begin
        windows[i].words_after++;
        if (windows[i].words_after == 2)
          windows.delete(i);
      end

      case (in_state)
        IN_DISCARD: begin
          if (beat.last)
            in_state = IN_HEADER;
          result = beat.last ? "discarded after reset" : "";
        end
        IN_SKIP: begin
          if (beat.last)
            in_state = IN_HEADER;
        end
        IN_HEADER: begin
          int       e1;
          bit [7:0] s;
          bit       dropped;
          e1 = int'(beat.data[7:0]);
          s = beat.data[23:16];
          in_e1 = e1;
          in_count = int'(beat.data[15:8]);
          in_seq = int'(beat.data[31:16]);
          in_user = beat.user;
          in_race = 0;
          dropped = 1;
          if (race_open)
            hazard($sformatf("header at edge %0d before the bench settled the race of E1 %0d", at_edge, race_e1));

          // after 64 idle edges the header is sampled at t+1, and a write from t+1 on decides only later headers
          if (at_edge - inbound_busy < 65) begin
            header_t header;
            header = new();
            header.at_edge = at_edge;
            header.value = rx_enable;
            header.words_after = 0;
            header.either = 0;
            header.pending = 0;
            header.counter_set = header_counter(beat, e1 < E1S && (two[e1] || w31_e1 == e1 ||
                                                                   at_edge - w31_edge[e1] <= HEADER_RACE_CYCLES));
            windows.push_back(header);
          end

          // no counter for a packet refused with rx_enable clear
          if (!rx_enable) begin
            result = "dropped, rx_enable clear";
          end else if (e1 >= E1S) begin
            rx_drops++;
            result = "dropped, E1 63 or more";
          end else if (expect_known[e1] && 8'(expect_seq[e1] - s) >= 1 && 8'(expect_seq[e1] - s) <= 4) begin
            rx_drops++;
            result = "dropped, late or repeated";
          end else begin
            if (two[e1] && play[e1][0].count != play[e1][1].count && (play[e1][0].count == 4 || play[e1][1].count == 4))
              hazard($sformatf("E1 %0d header at edge %0d races a word-31 request at a full buffer", e1, at_edge));
            if (!two[e1] && play[e1][0].started && play[e1][0].count == 4 && w31_e1 == e1) begin
              in_race = 1;
              in_slot = play[e1][0].read;
            end else if (!two[e1] && play[e1][0].count == 3 && before_w31[e1].started && before_w31[e1].count == 4
                         && commit_edge[e1] < w31_edge[e1] && at_edge - w31_edge[e1] <= HEADER_RACE_CYCLES)
              in_race = 1;
            if (play[e1][0].count == 4 && !in_race) begin
              slip_delete++;
              result = "dropped, buffer full";
            end else begin
              dropped = 0;
              if (!(in_race && play[e1][0].count == 4))
                in_slot = (play[e1][0].read + play[e1][0].count) % 4;
              if (in_race && (beat.last || beat.user))
                hazard($sformatf("E1 %0d packet refused at its header at edge %0d races a word-31 request", e1, at_edge));
              in_word = 1;
              in_bitmap = '0;
              in_payload.delete();
              if (beat.last) begin
                rx_drops++;
                result = "bad, early tlast";
              end else if (beat.user) begin
                rx_drops++;
                result = "bad, tuser";
                dropped = 1;
              end else
                in_state = IN_BODY;
            end
          end
          if (dropped && !beat.last)
            in_state = IN_SKIP;
        end
        IN_BODY: begin
          int expected_last;
          expected_last = 2 + (in_count + 3) / 4;
          in_user |= beat.user;
          if (in_word == 1)
            in_bitmap[63:0] = beat.data;
          else if (in_word == 2)
            in_bitmap[127:64] = beat.data;
          else
            in_payload.push_back(beat.data);
          if (in_word < expected_last && beat.last) begin
            rx_drops++;
            in_state = IN_HEADER;
            result = "bad, early tlast";
          end else if (in_word == expected_last && !beat.last) begin
            rx_drops++;
            in_state = IN_SKIP;
            result = "bad, tlast missing";
          end else if (in_word == expected_last) begin
            in_state = IN_HEADER;
            if (popcount(in_bitmap) != in_count) begin
              rx_drops++;
              result = "bad, count differs from bitmap";
            end else if (in_user) begin
              rx_drops++;
              result = "bad, tuser";
            end else if (in_race) begin
              race_open = 1;
              race_e1 = in_e1;
              race_edge = at_edge;
              result = "committed or dropped, buffer full";
            end else begin
              commit(in_e1, at_edge);
              result = "committed";
            end
          end
          if (in_race && result != "" && !race_open)
            hazard($sformatf("E1 %0d bad packet at edge %0d races a word-31 request", in_e1, at_edge));
          in_word++;
        end
      endcase
      inbound_busy = at_edge;
      return result;
    endfunction

    // the outcome that the design's counters showed
    function void settle_race(bit committed);
      if (!race_open)
        return;
      race_open = 0;
      in_race = 0;
      if (committed)
        commit(race_e1, race_edge, 1);
      else
        slip_delete++;
    endfunction

    // playout

    function logic [63:0] play_word(int e1, play_t p, int widx);
      if (!p.started)
        return idle;
      if (!slot_known[e1][p.read])
        hazard($sformatf("E1 %0d plays slot %0d, which was never committed", e1, p.read));
      return jitter[e1][p.read][widx];
    endfunction

    function answer_t pl_request(int e1, int widx, longint at_edge);
      answer_t answer;
      play_t   now;

      inbound_busy = at_edge;
      if (race_open && e1 == race_e1)
        hazard($sformatf("E1 %0d played at edge %0d before the bench settled its race", e1, at_edge));
      answer.e1 = e1;
      answer.two = 0;
      answer.ambiguity = 0;
      answer.has_other = 0;
      if (e1 >= E1S) begin
        answer.word0 = idle;
        answer.word1 = idle;
        return answer;
      end
      answer.word0 = play_word(e1, play[e1][0], widx);
      answer.has_other = play[e1][0].started && slot_other[e1][play[e1][0].read];
      answer.other = jitter_other[e1][play[e1][0].read][widx];
      answer.word1 = two[e1] ? play_word(e1, play[e1][1], widx) : answer.word0;
      answer.two = two[e1];
      answer.ambiguity = ambiguity[e1];
      if (play[e1][0].started && first_played_seq[e1] < 0)
        first_played_seq[e1] = slot_seq[e1][play[e1][0].read];
      if (widx != 31)
        return answer;

      now = play[e1][0];
      if (!two[e1] && at_edge - commit_edge[e1] <= RACE_CYCLES && w31_edge[e1] < commit_edge[e1]) begin
        play[e1][1] = commit_step(w31_step(before_commit[e1]));
        play[e1][0] = w31_step(play[e1][0]);
        commit_first[e1] = 0;
        two[e1] = 1;
        ambiguity[e1]++;
      end else begin
        play[e1][0] = w31_step(play[e1][0]);
        if (two[e1])
          play[e1][1] = w31_step(play[e1][1]);
      end
      before_w31[e1] = now;
      w31_edge[e1] = at_edge;
      return answer;
    endfunction

    // keeps the order the design showed
    function void resolve(int e1, int which);
      if (!two[e1])
        return;
      play[e1][0] = play[e1][which];
      two[e1] = 0;
      choice[e1] = which;
    endfunction

    function string pl_check(answer_t answer, logic [63:0] seen);
      if (answer.has_other && seen === answer.other && !answer.two) begin
        if (seen !== answer.word0)
          others_played++;
        return "";
      end
      if (!answer.two)
        return (seen === answer.word0) ? "" :
               $sformatf("E1 %0d: expected %016h, seen %016h", answer.e1, answer.word0, seen);
      if (two[answer.e1] && ambiguity[answer.e1] == answer.ambiguity) begin
        if (seen === answer.word0 && seen === answer.word1)
          return "";
        if (seen === answer.word0) begin
          resolve(answer.e1, 0);
          return "";
        end
        if (seen === answer.word1) begin
          resolve(answer.e1, 1);
          return "";
        end
        return $sformatf("E1 %0d: expected %016h or %016h, seen %016h", answer.e1, answer.word0, answer.word1, seen);
      end
      if (ambiguity[answer.e1] == answer.ambiguity) begin
        logic [63:0] want;
        want = choice[answer.e1] ? answer.word1 : answer.word0;
        return (seen === want) ? "" : $sformatf("E1 %0d: expected %016h, seen %016h", answer.e1, want, seen);
      end
      return (seen === answer.word0 || seen === answer.word1) ? "" :
             $sformatf("E1 %0d: expected %016h or %016h, seen %016h", answer.e1, answer.word0, answer.word1, seen);
    endfunction

    // counters

    function int unsigned slip_repeat(int which);
      int unsigned total;
      total = slip_repeat_base;
      for (int e = 0; e < E1S; e++)
        total += (two[e] && which == 1) ? play[e][1].repeats : play[e][0].repeats;
      return total;
    endfunction

    function bit undecided();
      for (int e = 0; e < E1S; e++)
        if (two[e])
          return 1;
      return 0;
    endfunction

    // k is the counter's word offset from 0x0040
    function int unsigned counter(int k);
      case (k)
        0: return tx_packets;
        1: return rx_packets;
        2: return rx_drops;
        3: return slip_delete;
        4: return slip_repeat(0);
        5: return overrun;
        6: return short_count;
        default: return lost;
      endcase
    endfunction

    function void write_counter(int k, int unsigned value);
      case (k)
        0: tx_packets = value;
        1: rx_packets = value;
        2: rx_drops = value;
        3: slip_delete = value;
        4: slip_repeat_base += value - slip_repeat(0);
        5: overrun = value;
        6: short_count = value;
        default: lost = value;
      endcase
    endfunction

  endclass

endpackage
