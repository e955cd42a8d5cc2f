`timescale 1ns/1ps

module overrun_tb #(
  parameter int COMPACT_GROUPS = 64
);

  localparam real PERIOD = 11.625;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] E1_ENABLE_LO = 16'h0008;
  localparam logic [15:0] E1_ENABLE_HI = 16'h000C;
  localparam logic [15:0] OVERRUN = 16'h0054;
  localparam logic [15:0] IDX_NEAR = 16'h1000;

  localparam int LATE_STROBES [8] = '{-4, -3, -2, 0, 1, 3, 10, 19};
  localparam int EMPTY_STROBES [8] = '{4, 5, 6, 8, 12, 20, 40, 60};

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n;
  logic        reg_rst_n;

  logic        tdm_rx_valid = 1'b0;
  logic        tdm_rx_ivl = 1'b0;
  logic [5:0]  tdm_rx_e1 = '0;
  logic [4:0]  tdm_rx_widx = '0;
  logic [63:0] tdm_rx_data = '0;

  logic        tdm_pl_req = 1'b0;
  logic [5:0]  tdm_pl_e1 = '0;
  logic [4:0]  tdm_pl_widx = '0;
  logic        tdm_pl_valid;
  logic [63:0] tdm_pl_data;

  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tuser;

  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;

  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [15:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [15:0] s_axil_araddr = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;

  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic        mbist_en = 1'b0;
  logic [3:0]  mbist_sel = '0;
  logic [10:0] mbist_addr = '0;
  logic [63:0] mbist_wdata = '0;
  logic [63:0] mbist_bm = '0;
  logic        mbist_men = 1'b0;
  logic        mbist_wen = 1'b0;
  logic        mbist_ren = 1'b0;
  logic [63:0] mbist_rdata;

  // edge numbers count clk rising edges from 1, so reg_clk rises at the odd ones
  int  edge_number = 0;
  real edge_time = 0.0;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      edge_number++;
      edge_time = $realtime;
      clk     = 1'b1;
      reg_clk = ~reg_clk;
      #(PERIOD / 2.0);
      clk     = 1'b0;
    end
  end

  cording_scc #(
    .COMPACT_GROUPS (COMPACT_GROUPS)
  ) dut (.*);

  // case bookkeeping
  string trouble;
  int    cases = 0;
  int    misses = 0;
  string missed [$];

  function automatic void note(string what);
    trouble = (trouble == "") ? what : {trouble, "; ", what};
  endfunction

  task automatic begin_case();
    trouble = "";
  endtask

  task automatic end_case(string name, string seen);
    cases++;
    if (trouble == "") begin
      $display("%s: %s: ok", name, seen);
    end else begin
      $display("%s: %s: MISS, %s", name, seen, trouble);
      $error("%s missed", name);
      misses++;
      missed.push_back(name);
    end
  endtask

  // transferred words, and the stream held stable while tready is low
  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        user;
    int          at;
  } word_t;

  word_t sent [$];
  int    cursor = 0;

  logic        held = 1'b0;
  logic [73:0] held_word;
  logic [3:0]  rst_history = '0;

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      sent.push_back('{m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser, edge_number});
    end
    // rst_n may drop a presented word
    if (held && rst_history == 4'hF && rst_n === 1'b1) begin
      if (m_axis_tvalid !== 1'b1 || {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser} !== held_word) begin
        note($sformatf("edge %0d: presented word changed or dropped before its transfer", edge_number));
      end
    end
    held = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    held_word = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser};
    rst_history = {rst_history[2:0], rst_n === 1'b1};
  end

  // edge at which the last write was accepted
  int write_edge = 0;

  always @(posedge reg_clk) begin
    if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) begin
      write_edge = edge_number;
    end
  end

  // drive at 1 ns after edge e, so that the value is sampled at edge e+1
  task automatic wait_edge(int e);
    while (edge_number < e) @(posedge clk);
    if ($realtime < edge_time + 1.0) #(edge_time + 1.0 - $realtime);
  endtask

  task automatic strobe(int n);
    if (edge_number >= n) begin
      note($sformatf("strobe for edge %0d driven late", n));
    end
    wait_edge(n - 1);
    tdm_rx_ivl = 1'b1;
    wait_edge(n);
    tdm_rx_ivl = 1'b0;
  endtask

  // receive data: five active groups in four words, the other words zero
  function automatic logic [63:0] pattern(int widx);
    case (widx)
      0:  return 64'h9;
      12: return 64'h30;
      23: return 64'h3 << 8;
      29: return 64'h1 << 16;
      default: return 64'h0;
    endcase
  endfunction

  task automatic send_words(int e1, int first, int words = 32);
    for (int w = 0; w < words; w++) begin
      wait_edge(first + w - 1);
      tdm_rx_valid = 1'b1;
      tdm_rx_e1    = 6'(e1);
      tdm_rx_widx  = 5'(w);
      tdm_rx_data  = pattern(w);
    end
    wait_edge(first + words - 1);
    tdm_rx_valid = 1'b0;
  endtask

  // expected packet of the pattern, with all indices 0 and REF[0] zero
  logic [63:0] expected [$];
  int          expected_count;

  function automatic void build_expected();
    logic [255:0]  line [8];
    logic [127:0]  active = '0;
    logic [2047:0] payload = '0;
    int            rank;
    for (int f = 0; f < 8; f++) begin
      line[f] = {pattern(4 * f + 3), pattern(4 * f + 2), pattern(4 * f + 1), pattern(4 * f)};
      for (int g = 0; g < 128; g++) begin
        if (line[f][2 * g +: 2] != 2'b00) active[g] = 1'b1;
      end
    end
    expected_count = $countones(active);
    for (int f = 0; f < 8; f++) begin
      rank = 0;
      for (int g = 0; g < 128; g++) begin
        if (active[g]) begin
          payload[2 * (f * expected_count + rank) +: 2] = line[f][2 * g +: 2];
          rank++;
        end
      end
    end
    expected.delete();
    expected.push_back(64'(expected_count) << 8);
    expected.push_back(active[63:0]);
    expected.push_back(active[127:64]);
    for (int k = 0; k < (expected_count + 3) / 4; k++) begin
      expected.push_back(payload[64 * k +: 64]);
    end
  endfunction

  // stream checks, each taking its words from the cursor on
  function automatic void take_marker();
    word_t w;
    if (cursor >= sent.size()) begin
      note("no marker");
      return;
    end
    w = sent[cursor];
    if (w.data !== 64'h3F || w.keep !== 8'hFF || w.last !== 1'b1 || w.user !== 1'b1) begin
      note($sformatf("first word %h keep %h last %b user %b is no marker", w.data, w.keep, w.last, w.user));
    end
    cursor++;
  endfunction

  function automatic logic [7:0] last_keep(int count);
    return (count % 4 == 0) ? 8'hFF : 8'((1 << (2 * (count % 4))) - 1);
  endfunction

  // a whole packet, with its contents checked against the pattern when full
  function automatic void take_packet(int e1, int seq_number, bit short_interval, bit full);
    logic [63:0] header;
    int          count;
    int          length;
    word_t       w;
    if (cursor >= sent.size()) begin
      note($sformatf("no packet of E1 %0d sequence %0d", e1, seq_number));
      return;
    end
    header = sent[cursor].data;
    if ($isunknown(header)) begin
      note($sformatf("header %h unknown", header));
      cursor = sent.size();
      return;
    end
    count  = int'(header[15:8]);
    length = 3 + (count + 3) / 4;
    if (header[7:0] != 8'(e1) || header[31:16] != 16'(seq_number) || header[63:32] != 32'd0 || count > 128) begin
      note($sformatf("header %h, expected E1 %0d sequence %0d", header, e1, seq_number));
    end
    if (cursor + length > sent.size()) begin
      note($sformatf("packet of E1 %0d has %0d of its %0d words", e1, sent.size() - cursor, length));
      cursor = sent.size();
      return;
    end
    for (int i = 0; i < length; i++) begin
      w = sent[cursor + i];
      if (w.last !== (i == length - 1) || w.user !== short_interval
          || w.keep !== ((i == length - 1 && i >= 3) ? last_keep(count) : 8'hFF)) begin
        note($sformatf("E1 %0d word %0d: keep %h last %b user %b", e1, i, w.keep, w.last, w.user));
      end
      if (full && i > 0 && i < expected.size() && w.data !== expected[i]) begin
        note($sformatf("E1 %0d word %0d: %h, expected %h", e1, i, w.data, expected[i]));
      end
    end
    if ($countones({sent[cursor + 1].data, sent[cursor + 2].data}) != count) begin
      note($sformatf("E1 %0d: count %0d, bitmap holds %0d", e1, count, $countones({sent[cursor + 1].data, sent[cursor + 2].data})));
    end
    if (full && count != expected_count) begin
      note($sformatf("E1 %0d: count %0d, expected %0d", e1, count, expected_count));
    end
    cursor += length;
  endfunction

  // the first words of a full packet, then the closing word
  function automatic void take_cut(int e1, int seq_number, int kept);
    logic [63:0] word;
    word_t       w;
    for (int i = 0; i < kept; i++) begin
      if (cursor >= sent.size()) begin
        note($sformatf("cut packet of E1 %0d has %0d of its %0d words", e1, i, kept));
        return;
      end
      w = sent[cursor];
      word = (i == 0) ? (expected[0] | 64'(e1) | (64'(seq_number) << 16)) : expected[i];
      if (w.data !== word || w.keep !== 8'hFF || w.last !== 1'b0 || w.user !== 1'b0) begin
        note($sformatf("cut packet of E1 %0d word %0d: %h keep %h last %b user %b, expected %h", e1, i, w.data, w.keep, w.last, w.user, word));
      end
      cursor++;
    end
    if (kept == 0) return;
    if (cursor >= sent.size()) begin
      note("no closing word");
      return;
    end
    w = sent[cursor];
    if (w.data !== 64'h0 || w.keep !== 8'hFF || w.last !== 1'b1 || w.user !== 1'b1) begin
      note($sformatf("closing word %h keep %h last %b user %b", w.data, w.keep, w.last, w.user));
    end
    cursor++;
  endfunction

  function automatic void take_end();
    if (cursor < sent.size()) begin
      note($sformatf("%0d words more, the first %h at edge %0d", sent.size() - cursor, sent[cursor].data, sent[cursor].at));
    end
  endfunction

  // configuration port, on reg_clk
  task automatic axil_write(logic [15:0] address, logic [31:0] data);
    bit accepted = 1'b0;
    bit answered = 1'b0;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_bready  = 1'b1;
    while (!answered) begin
      @(posedge reg_clk);
      if (s_axil_awvalid && s_axil_awready) accepted = 1'b1;
      if (s_axil_bvalid) answered = 1'b1;
      #1;
      if (accepted) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
      end
    end
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(logic [15:0] address, output logic [31:0] data);
    bit accepted = 1'b0;
    bit answered = 1'b0;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    s_axil_rready  = 1'b1;
    while (!answered) begin
      @(posedge reg_clk);
      if (s_axil_arvalid && s_axil_arready) accepted = 1'b1;
      if (s_axil_rvalid) begin
        answered = 1'b1;
        data = s_axil_rdata;
      end
      #1;
      if (accepted) s_axil_arvalid = 1'b0;
    end
    s_axil_rready = 1'b0;
  endtask

  task automatic read_overrun(output int value);
    logic [31:0] data;
    axil_read(OVERRUN, data);
    value = int'(data);
    if ($isunknown(data)) note("OVERRUN unknown");
  endtask

  task automatic enable_only(int e1);
    axil_write(E1_ENABLE_LO, (e1 >= 0 && e1 < 32) ? 32'd1 << e1 : 32'd0);
    axil_write(E1_ENABLE_HI, (e1 >= 32) ? 32'd1 << (e1 - 32) : 32'd0);
  endtask

  // rst_n alone, at its minimum length; registers and SRAM contents are kept
  int rst_rise;

  task automatic fresh_start(bit ready);
    wait_edge(edge_number);
    m_axis_tready = ready;
    rst_n = 1'b0;
    wait_edge(edge_number + 16);
    rst_n = 1'b1;
    rst_rise = edge_number;
    sent.delete();
    cursor = 0;
  endtask

  // drain timing of one enabled E1 with tready high, edges after the strobe
  int latency [64];
  int word_offset [64][$];
  int write_latency;

  task automatic reference_drain(int e1);
    int n1;
    int n2;
    int at_start;
    int after;
    string offsets;
    begin_case();
    enable_only(e1);
    fresh_start(1'b1);
    wait_edge(rst_rise + 4);
    read_overrun(at_start);
    n1 = edge_number + 4;
    strobe(n1);
    send_words(e1, n1 + 1);
    n2 = n1 + 40;
    strobe(n2);
    wait_edge(n2 + 600);
    read_overrun(after);
    take_marker();
    word_offset[e1].delete();
    for (int i = cursor; i < sent.size(); i++) word_offset[e1].push_back(sent[i].at - n2);
    take_packet(e1, 0, 1'b0, 1'b1);
    take_end();
    latency[e1] = (word_offset[e1].size() > 0) ? word_offset[e1][$] : 0;
    if (after != at_start) note($sformatf("OVERRUN %0d -> %0d", at_start, after));
    if (latency[e1] <= 4) note("no drain to time");
    offsets = "";
    for (int i = 0; i < word_offset[e1].size(); i++) offsets = {offsets, (i == 0) ? "" : " ", $sformatf("n+%0d", word_offset[e1][i])};
    end_case($sformatf("case 1 reference, E1 %0d", e1),
             $sformatf("%0d words at %s, OVERRUN %0d -> %0d", word_offset[e1].size(), offsets, at_start, after));
  endtask

  // case 1: the next strobe at edge L+s, L the edge of the drain's last word
  task automatic complete_drain(int e1, int s);
    int n1;
    int n2;
    int n3;
    int kept;
    int at_start;
    int after;
    int last_at;
    int step;
    string seen;
    begin_case();
    fresh_start(1'b1);
    wait_edge(rst_rise + 4);
    read_overrun(at_start);
    n1 = edge_number + 4;
    strobe(n1);
    send_words(e1, n1 + 1);
    n2 = n1 + 40;
    strobe(n2);
    n3 = n2 + latency[e1] + s;
    strobe(n3);
    wait_edge(n3 + 40);
    read_overrun(after);
    wait_edge(n3 + latency[e1] + 100);

    // words of the old drain are taken up to edge n3+3
    kept = 0;
    for (int i = 0; i < word_offset[e1].size(); i++) if (n2 + word_offset[e1][i] <= n3 + 3) kept++;
    take_marker();
    last_at = (kept > 0 && cursor + kept <= sent.size()) ? sent[cursor + kept - 1].at : 0;
    if (kept == word_offset[e1].size()) begin
      take_packet(e1, 0, 1'b0, 1'b1);
      if (last_at != n2 + latency[e1]) note($sformatf("last word at edge %0d, not at L %0d", last_at, n2 + latency[e1]));
    end else begin
      take_cut(e1, 0, kept);
    end
    take_packet(e1, 1, 1'b1, 1'b0);
    take_end();

    step = after - at_start;
    if (step != ((s <= -3) ? 1 : 0)) note($sformatf("OVERRUN stepped by %0d, expected %0d", step, (s <= -3) ? 1 : 0));
    seen = $sformatf("last word of the old drain at n%s%0d, %0d of %0d words%s, OVERRUN %0d -> %0d",
                     (last_at - n3 >= 0) ? "+" : "", last_at - n3, kept, word_offset[e1].size(),
                     (kept < word_offset[e1].size()) ? " and a closing word" : "", at_start, after);
    end_case($sformatf("case 1, E1 %0d, s %0d", e1, s), seen);
  endtask

  // case 1: a drain with no E1 enabled, the next strobe d edges after its own
  task automatic empty_drain(int d);
    int n1;
    int n2;
    int at_start;
    int after;
    begin_case();
    fresh_start(1'b1);
    wait_edge(rst_rise + 4);
    read_overrun(at_start);
    n1 = edge_number + 4;
    strobe(n1);
    n2 = n1 + 40;
    strobe(n2);
    strobe(n2 + d);
    wait_edge(n2 + d + 40);
    read_overrun(after);
    wait_edge(n2 + d + 100);
    take_marker();
    take_end();
    if (after != at_start) note($sformatf("OVERRUN stepped by %0d", after - at_start));
    end_case($sformatf("case 1, no E1 enabled, next strobe at n+%0d", d),
             $sformatf("%0d words after the marker, OVERRUN %0d -> %0d", sent.size() - 1, at_start, after));
  endtask

  // case 2a: the marker held from rst_n on across the first two strobes
  task automatic held_marker(int gap1, int gap2);
    int n1;
    int n2;
    int words;
    int after;
    int later;
    bit marker_held;
    begin_case();
    fresh_start(1'b0);
    n1 = rst_rise + gap1;
    strobe(n1);
    words = (gap2 - 1 < 32) ? gap2 - 1 : 32;
    send_words(0, n1 + 1, words);
    n2 = n1 + gap2;
    strobe(n2);
    wait_edge(n2 + 40);
    marker_held = m_axis_tvalid === 1'b1 && m_axis_tdata === 64'h3F && sent.size() == 0;
    if (!marker_held) note($sformatf("marker not held at n+40 (tvalid %b tdata %h, %0d words taken)", m_axis_tvalid, m_axis_tdata, sent.size()));
    read_overrun(after);
    if (after != 0) note($sformatf("OVERRUN %0d", after));
    wait_edge(edge_number);
    m_axis_tready = 1'b1;
    wait_edge(n2 + 600);
    read_overrun(later);
    if (later != 0) note($sformatf("OVERRUN %0d after the drain", later));
    take_marker();
    take_packet(0, 0, words != 32, words == 32);
    take_end();
    end_case($sformatf("case 2a, strobes %0d and %0d+%0d after rst_n", gap1, gap1, gap2),
             $sformatf("marker %s, OVERRUN %0d, then %0d words (%0d E1 0 words in the interval), OVERRUN %0d",
                       marker_held ? "held" : "not held", after, sent.size(), words, later));
  endtask

  // case 2b: a header held through the strobe that cuts its drain and the next one
  task automatic held_header();
    int n1;
    int n2;
    int n3;
    int n4;
    int at_start;
    int middle;
    int after;
    logic [63:0] header;
    bit still_held;
    begin_case();
    fresh_start(1'b1);
    wait_edge(rst_rise + 30);
    m_axis_tready = 1'b0;
    read_overrun(at_start);
    n1 = edge_number + 4;
    strobe(n1);
    send_words(0, n1 + 1);
    n2 = n1 + 40;
    strobe(n2);
    wait_edge(n2 + latency[0] + 40);
    header = m_axis_tdata;
    if (m_axis_tvalid !== 1'b1 || header !== expected[0]) begin
      note($sformatf("header not presented (tvalid %b tdata %h)", m_axis_tvalid, header));
    end
    axil_write(CTRL, 32'h0);
    n3 = edge_number + 4;
    strobe(n3);
    wait_edge(n3 + 40);
    read_overrun(middle);
    n4 = n3 + 100;
    strobe(n4);
    still_held = m_axis_tvalid === 1'b1 && m_axis_tdata === header;
    if (!still_held) note("header not held at the fourth strobe");
    wait_edge(n4 + 40);
    read_overrun(after);
    if (middle - at_start != 1) note($sformatf("OVERRUN stepped by %0d at the cutting strobe", middle - at_start));
    if (after - at_start != 1) note($sformatf("OVERRUN stepped by %0d in all", after - at_start));
    wait_edge(edge_number);
    m_axis_tready = 1'b1;
    wait_edge(n4 + 300);
    take_marker();
    take_cut(0, 0, 1);
    take_end();
    axil_write(CTRL, 32'h1);
    end_case("case 2b, header held, tx_enable cleared",
             $sformatf("header %s at the fourth strobe, OVERRUN %0d -> %0d -> %0d, then %0d words after the marker",
                       still_held ? "held" : "not held", at_start, middle, after, sent.size() - 1));
  endtask

  // case 3a: an E1 above the drain's last one enabled after its last word, the write
  // presented ahead so that it is accepted the first reg_clk edge at or after L+gap
  task automatic late_enable(int extra, int gap);
    int n1;
    int n2;
    int n3;
    int at_start;
    int after;
    int last_at;
    int target;
    int accepted_at;
    int in_drain;
    int next_first;
    begin_case();
    enable_only(0);
    fresh_start(1'b1);
    wait_edge(rst_rise + 4);
    read_overrun(at_start);
    n1 = edge_number + 4;
    strobe(n1);
    send_words(0, n1 + 1);
    send_words(extra, n1 + 33);
    n2 = n1 + 72;
    strobe(n2);
    target = n2 + latency[0] + gap;
    if (target % 2 == 0) target++;
    wait_edge(target - write_latency);
    if (extra < 32) begin
      axil_write(E1_ENABLE_LO, 32'd1 | (32'd1 << extra));
    end else begin
      axil_write(E1_ENABLE_HI, 32'd1 << (extra - 32));
    end
    accepted_at = write_edge;
    wait_edge(n2 + 800);
    last_at = (sent.size() >= 1 + expected.size()) ? sent[expected.size()].at : 0;
    if (last_at == 0 || accepted_at <= last_at) note($sformatf("write accepted at edge %0d, last word at %0d", accepted_at, last_at));
    take_marker();
    take_packet(0, 0, 1'b0, 1'b1);
    take_end();
    in_drain = sent.size() - cursor;
    cursor = sent.size();
    next_first = cursor;

    n3 = edge_number + 70;
    send_words(0, n3 - 66);
    send_words(extra, n3 - 34);
    strobe(n3);
    wait_edge(n3 + 800);
    read_overrun(after);
    take_packet(0, 1, 1'b0, 1'b1);
    take_packet(extra, 1, 1'b0, 1'b1);
    take_end();
    if (after != at_start) note($sformatf("OVERRUN %0d -> %0d", at_start, after));
    enable_only(0);
    end_case($sformatf("case 3a, E1 %0d enabled at L+%0d", extra, accepted_at - last_at),
             $sformatf("write accepted at L+%0d, %0d words more in that drain, %0d words in the next",
                       accepted_at - last_at, in_drain, sent.size() - next_first));
  endtask

  // case 3b: a drain with no enabled E1
  task automatic no_enabled();
    int n1;
    int n2;
    begin_case();
    enable_only(-1);
    fresh_start(1'b1);
    wait_edge(rst_rise + 4);
    n1 = edge_number + 4;
    strobe(n1);
    send_words(0, n1 + 1);
    send_words(62, n1 + 33);
    n2 = n1 + 72;
    strobe(n2);
    wait_edge(n2 + 800);
    take_marker();
    take_end();
    end_case("case 3b, drain with no E1 enabled", $sformatf("%0d words after the marker", sent.size() - 1));
  endtask

  // case 3, measured: one E1 enabled by a write accepted at edge n+k of an empty drain
  string k_table [64];

  task automatic enable_at(int e1, int k);
    int n1;
    int n2;
    int n3;
    int target;
    int accepted_at;
    int at_start;
    int after;
    bit in_drain;
    begin_case();
    enable_only(-1);
    fresh_start(1'b1);
    wait_edge(rst_rise + 4);
    read_overrun(at_start);
    n1 = edge_number + 4;
    strobe(n1);
    send_words(e1, n1 + 1);
    n2 = n1 + 40;
    if ((n2 + k) % 2 == 0) n2++;
    target = n2 + k;
    fork
      strobe(n2);
      begin
        wait_edge(target - write_latency);
        if (e1 < 32) axil_write(E1_ENABLE_LO, 32'd1 << e1);
        else axil_write(E1_ENABLE_HI, 32'd1 << (e1 - 32));
      end
    join
    accepted_at = write_edge;
    if (accepted_at != target) note($sformatf("write accepted at n+%0d", accepted_at - n2));
    wait_edge(n2 + 600);
    take_marker();
    in_drain = cursor < sent.size();
    if (in_drain) take_packet(e1, 0, 1'b0, 1'b1);
    take_end();

    // the next drain follows the new bit
    n3 = edge_number + 40;
    send_words(e1, n3 - 34);
    strobe(n3);
    wait_edge(n3 + 600);
    read_overrun(after);
    take_packet(e1, 1, 1'b0, 1'b1);
    take_end();
    if (after != at_start) note($sformatf("OVERRUN %0d -> %0d", at_start, after));
    k_table[e1] = {k_table[e1], $sformatf("%s%0d %s", (k_table[e1] == "") ? "" : ", ", accepted_at - n2, in_drain ? "sent" : "not sent")};
    end_case($sformatf("case 3, E1 %0d enabled at n+%0d", e1, k),
             $sformatf("write accepted at n+%0d, E1 %0d %s in that drain, sent in the next", accepted_at - n2, e1, in_drain ? "sent" : "not sent"));
  endtask

  initial begin
    int start;

    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #1;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);

    build_expected();
    begin_case();

    // write latency of the idle slave, from a reg_clk edge
    wait_edge(edge_number + ((edge_number % 2 == 0) ? 1 : 2));
    start = edge_number;
    axil_write(E1_ENABLE_LO, 32'h0);
    write_latency = write_edge - start;

    // near indices of E1 0, 1 and 62 zero, so REF[0] (zero) decides every group
    for (int e = 0; e < 3; e++) begin
      int e1;
      e1 = (e == 2) ? 62 : e;
      for (int w = 0; w < 8; w++) begin
        axil_write(16'(IDX_NEAR + 8 * (8 * e1 + w)), 32'h0);
        axil_write(16'(IDX_NEAR + 8 * (8 * e1 + w) + 4), 32'h0);
      end
    end

    // both halves of the interval buffer hold the pattern, with no drain
    axil_write(CTRL, 32'h0);
    for (int h = 0; h < 2; h++) begin
      start = edge_number + 2;
      send_words(0, start);
      send_words(1, start + 32);
      send_words(62, start + 64);
      strobe(start + 100);
    end
    axil_write(CTRL, 32'h1);
    if (write_latency <= 0 || write_latency % 2 != 0) note($sformatf("write latency of %0d edges", write_latency));
    end_case("set-up", $sformatf("write accepted %0d edges after it is presented, %0d-word packet of %0d active groups expected",
                                 write_latency, expected.size(), expected_count));

    // case 1
    reference_drain(0);
    for (int s = -4; s <= 25; s++) complete_drain(0, s);
    reference_drain(62);
    foreach (LATE_STROBES[i]) complete_drain(62, LATE_STROBES[i]);
    enable_only(-1);
    foreach (EMPTY_STROBES[i]) empty_drain(EMPTY_STROBES[i]);

    // case 2
    enable_only(0);
    held_marker(20, 20);
    held_marker(20, 200);
    held_marker(100, 40);
    held_marker(200, 120);
    held_header();

    // case 3
    late_enable(1, 1);
    late_enable(1, 8);
    late_enable(62, 1);
    late_enable(62, 8);
    no_enabled();
    for (int k = 0; k <= 8; k++) enable_at(0, k);
    for (int k = 0; k <= 8; k++) enable_at(62, k);

    $display("case 3 table, E1 0 in the drain started at n by a write accepted at n+k: %s", k_table[0]);
    $display("case 3 table, E1 62 alike: %s", k_table[62]);
    $display("%0d cases, %0d missed", cases, misses);
    if (misses == 0) begin
      $display("overrun_tb: PASS, %0d cases at %0d groups", cases, COMPACT_GROUPS);
    end else begin
      $display("overrun_tb: FAIL, %0d of %0d cases missed at %0d groups: %p", misses, cases, COMPACT_GROUPS, missed);
    end
    $finish;
  end

  initial begin
    #10ms;
    $error("watchdog");
    $display("overrun_tb: FAIL, watchdog");
    $finish;
  end

endmodule
