`timescale 1ns/1ps

module pack_tb;

  parameter int COMPACT_GROUPS = 128;
  parameter int PACKETS = 400;

  localparam int GROUPS = COMPACT_GROUPS;
  localparam int PARTS = 128 / GROUPS;
  localparam int WIDTH = 2 * GROUPS;
  localparam int STAGES = $clog2(GROUPS);

  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        user;
    logic        short;
  } beat_t;

  typedef struct {
    logic [WIDTH-1:0] data;
    int               count;
    logic             last;
  } part_t;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             flush = 1'b0;
  logic             packet_valid = 1'b0;
  logic [5:0]       packet_e1;
  logic             packet_short;
  logic [15:0]      packet_sequence;
  logic [7:0]       packet_count;
  logic [127:0]     packet_bitmap;
  logic             packet_taken;
  logic             line_valid;
  logic             line_last;
  logic [STAGES:0]  line_count;
  logic [WIDTH-1:0] line_data;
  logic             line_take;
  logic             busy;
  logic             tvalid;
  logic             tready;
  logic [63:0]      tdata;
  logic [7:0]       tkeep;
  logic             tlast;
  logic             tuser;
  logic             ev_tx_packet;
  logic             ev_short;

  scc_pack #(
    .COMPACT_GROUPS (COMPACT_GROUPS)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .mbist_active    (1'b0),
    .flush           (flush),
    .packet_valid    (packet_valid),
    .packet_e1       (packet_e1),
    .packet_short    (packet_short),
    .packet_sequence (packet_sequence),
    .packet_count    (packet_count),
    .packet_bitmap   (packet_bitmap),
    .packet_taken    (packet_taken),
    .line_valid      (line_valid),
    .line_last       (line_last),
    .line_count      (line_count),
    .line_data       (line_data),
    .line_take       (line_take),
    .busy            (busy),
    .m_axis_tvalid   (tvalid),
    .m_axis_tready   (tready),
    .m_axis_tdata    (tdata),
    .m_axis_tkeep    (tkeep),
    .m_axis_tlast    (tlast),
    .m_axis_tuser    (tuser),
    .ev_tx_packet    (ev_tx_packet),
    .ev_short        (ev_short)
  );

  always #5 clk = !clk;

  beat_t expect_beats [$];
  part_t parts [$];
  int    errors = 0;
  int    beats = 0;
  int    packets_seen = 0;
  int    short_seen = 0;
  int    short_sent = 0;
  int    closed = 0;
  int    ready_percent = 100;
  int    slot_percent = 100;
  int    ready_roll;
  int    slot_roll;
  logic  slot_valid = 1'b0;
  logic  cutting = 1'b0;

  always @(negedge clk) begin
    ready_roll = $urandom_range(99);
    slot_roll = $urandom_range(99);
  end

  assign tready = ready_roll < ready_percent;

  // compaction output slot
  part_t slot;

  always @(posedge clk) begin
    if (rst || flush) begin
      slot_valid <= 1'b0;
    end else if ((!slot_valid || line_take) && parts.size() != 0 && slot_roll < slot_percent) begin
      slot_valid <= 1'b1;
      slot <= parts.pop_front();
    end else if (line_take) begin
      slot_valid <= 1'b0;
    end
  end

  assign line_valid = slot_valid;
  assign line_data = slot.data;
  assign line_count = (STAGES+1)'(slot.count);
  assign line_last = slot.last;

  // stream check
  logic        held;
  logic [63:0] held_data;
  logic [7:0]  held_keep;
  logic        held_last;
  logic        held_user;

  always @(posedge clk) begin
    if (!rst && held && (!tvalid || tdata !== held_data || tkeep !== held_keep || tlast !== held_last || tuser !== held_user)) begin
      $error("word changed before it was transferred");
      errors++;
    end
    held <= !rst && tvalid && !tready;
    held_data <= tdata;
    held_keep <= tkeep;
    held_last <= tlast;
    held_user <= tuser;
    if (!rst && tvalid && tready) begin
      beats++;
      if (tlast)
        packets_seen++;
      if (tlast && expect_beats.size() != 0 && expect_beats[0].short)
        short_seen++;
      if (expect_beats.size() == 0) begin
        $error("word %h with nothing expected", tdata);
        errors++;
      end else if (cutting && (tdata !== expect_beats[0].data || tlast !== expect_beats[0].last)) begin
        if (tdata !== 64'd0 || tkeep !== 8'hff || !tlast || !tuser) begin
          $error("cut packet not closed: word %h keep %h last %b user %b", tdata, tkeep, tlast, tuser);
          errors++;
        end
        closed++;
        while (expect_beats.size() != 0 && !expect_beats[0].last)
          void'(expect_beats.pop_front());
        void'(expect_beats.pop_front());
        cutting <= 1'b0;
      end else begin
        if (tdata !== expect_beats[0].data || tkeep !== expect_beats[0].keep || tlast !== expect_beats[0].last || tuser !== expect_beats[0].user) begin
          $error("word %0d: %h keep %h last %b user %b, expected %h keep %h last %b user %b", beats, tdata, tkeep, tlast, tuser,
                 expect_beats[0].data, expect_beats[0].keep, expect_beats[0].last, expect_beats[0].user);
          errors++;
        end
        if (tlast)
          cutting <= 1'b0;
        void'(expect_beats.pop_front());
      end
    end
  end

  int tx_events = 0;

  always @(posedge clk) begin
    if (!rst && ev_short)
      short_sent++;
    if (!rst && ev_tx_packet)
      tx_events++;
  end

  task automatic expect_word(logic [63:0] data, logic [7:0] keep, logic last, logic user, logic short);
    beat_t beat;
    beat.data = data;
    beat.keep = keep;
    beat.last = last;
    beat.user = user;
    beat.short = short;
    expect_beats.push_back(beat);
  endtask

  logic packet_taken_seen;

  always @(posedge clk)
    packet_taken_seen <= packet_taken;

  initial begin
    #20000000;
    $error("pack: timeout");
    $display("pack_tb: FAIL, timeout");
    $finish;
  end

  // one packet: descriptor, expected words and compacted parts
  int sequence_number = 0;
  int stream_idle = 0;

  task automatic send_packet(int density);
    logic [127:0] bitmap;
    logic [63:0]  payload [$];
    logic [63:0]  word = '0;
    int           count = 0;
    int           bit_count = 0;
    int           part_counts [2];
    logic         is_short = $urandom_range(9) == 0;
    logic [5:0]   e1 = 6'($urandom_range(62));
    for (int w = 0; w < 4; w++)
      bitmap[32*w +: 32] = $urandom();
    case (density)
      0: bitmap = '1;
      1: bitmap = '0;
      2: bitmap = 128'd1 << $urandom_range(127);
      3: bitmap[63:0] = '0;
      4: bitmap[127:64] = '0;
      5: bitmap = bitmap & {4{$urandom()}} & {4{$urandom()}};
      default: begin
      end
    endcase
    part_counts = '{0, 0};
    for (int g = 0; g < 128; g++) begin
      count += int'(bitmap[g]);
      part_counts[g / 64] += int'(bitmap[g]);
    end
    expect_word({32'd0, 16'(sequence_number), 8'(count), 2'b00, e1}, 8'hff, 1'b0, is_short, is_short);
    expect_word(bitmap[63:0], 8'hff, 1'b0, is_short, is_short);
    expect_word(bitmap[127:64], 8'hff, count == 0, is_short, is_short);
    for (int f = 0; f < 8; f++) begin
      logic [255:0] frame;
      int first = 0;
      for (int w = 0; w < 8; w++)
        frame[32*w +: 32] = $urandom();
      for (int g = 2 * count; g < 256; g++)
        frame[g] = 1'b0;
      for (int b = 0; b < 2 * count; b++) begin
        word[bit_count % 64] = frame[b];
        bit_count++;
        if (bit_count % 64 == 0) begin
          payload.push_back(word);
          word = '0;
        end
      end
      for (int p = 0; p < PARTS; p++) begin
        int n = PARTS == 1 ? count : part_counts[p];
        part_t part;
        if (n == 0)
          continue;
        part.data = WIDTH'(frame >> (2 * first));
        for (int b = 2 * n; b < WIDTH; b++)
          part.data[b] = 1'b0;
        part.count = n;
        part.last = f == 7 && (p == PARTS - 1 || part_counts[1] == 0);
        first += n;
        parts.push_back(part);
      end
    end
    if (bit_count % 64 != 0)
      payload.push_back(word);
    for (int w = 0; w < payload.size(); w++) begin
      logic [7:0] keep = 8'hff;
      if (w == payload.size() - 1 && count % 4 != 0)
        keep = 8'hff >> (8 - 2 * (count % 4));
      expect_word(payload[w], keep, w == payload.size() - 1, is_short, is_short);
    end
    if (count != 0 && payload.size() != (count + 3) / 4) begin
      $error("bench: %0d payload words for count %0d", payload.size(), count);
      errors++;
    end
    packet_e1 = e1;
    packet_short = is_short;
    packet_sequence = 16'(sequence_number);
    packet_count = 8'(count);
    packet_bitmap = bitmap;
    packet_valid = 1'b1;
    do
      @(negedge clk);
    while (!packet_taken_seen);
    packet_valid = 1'b0;
    sequence_number++;
  endtask


  // steady stream: no idle cycle between full packets
  logic steady = 1'b0;
  logic started = 1'b0;

  always @(posedge clk) begin
    if (steady && tvalid && tready)
      started <= 1'b1;
    if (steady && started && !tvalid)
      stream_idle++;
  end

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    expect_word({48'd0, 8'd0, 8'd63}, 8'hff, 1'b1, 1'b1, 1'b0);
    // full packets back to back
    steady = 1'b1;
    for (int n = 0; n < 6; n++)
      send_packet(0);
    while (expect_beats.size() > 1)
      @(negedge clk);
    steady = 1'b0;
    while (expect_beats.size() != 0)
      @(negedge clk);
    if (stream_idle != 0) begin
      $error("stream idle for %0d cycles between full packets", stream_idle);
      errors++;
    end
    // random packets under backpressure
    for (int n = 0; n < PACKETS; n++) begin
      ready_percent = n % 50 < 25 ? $urandom_range(20, 100) : 100;
      slot_percent = $urandom_range(30, 100);
      send_packet(n % 97 == 50 ? 0 : $urandom_range(7));
      if (n % 97 == 50) begin
        // cut the packet in progress as an overrun does
        while (int'(dut.state) != 3)
          @(negedge clk);
        repeat ($urandom_range(6)) @(negedge clk);
        flush = 1'b1;
        cutting = 1'b1;
        @(negedge clk);
        flush = 1'b0;
        parts.delete();
      end
    end
    while (expect_beats.size() != 0 && errors < 10)
      @(negedge clk);
    repeat (10) @(negedge clk);
    if (busy) begin
      $error("packer busy at the end");
      errors++;
    end
    if (tx_events != packets_seen) begin
      $error("%0d packet events for %0d packets", tx_events, packets_seen);
      errors++;
    end
    if (short_sent != short_seen) begin
      $error("%0d short events for %0d short packets", short_sent, short_seen);
      errors++;
    end
    if (errors != 0)
      $display("pack_tb: FAIL, %0d errors in %0d words at %0d groups", errors, beats, GROUPS);
    else
      $display("pack_tb: PASS, %0d words in %0d packets, %0d cut, at %0d groups", beats, packets_seen, closed, GROUPS);
    $finish;
  end

endmodule
