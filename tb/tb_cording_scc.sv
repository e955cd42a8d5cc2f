`timescale 1ns/1ps

module tb_cording_scc;
  import scc_model_pkg::*;

  logic        clk;
  logic        reg_clk;
  logic        rst_n;
  logic        reg_rst_n;

  logic        tdm_rx_valid;
  logic        tdm_rx_ivl;
  logic [5:0]  tdm_rx_e1;
  logic [4:0]  tdm_rx_widx;
  logic [63:0] tdm_rx_data;

  logic        tdm_pl_req;
  logic [5:0]  tdm_pl_e1;
  logic [4:0]  tdm_pl_widx;
  logic        tdm_pl_valid;
  logic [63:0] tdm_pl_data;

  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tuser;

  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tkeep;
  logic        s_axis_tlast;
  logic        s_axis_tuser;

  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [15:0] s_axil_awaddr;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [15:0] s_axil_araddr;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;

  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic        mbist_en;
  logic [3:0]  mbist_sel;
  logic [10:0] mbist_addr;
  logic [63:0] mbist_wdata;
  logic [63:0] mbist_bm;
  logic        mbist_men;
  logic        mbist_wen;
  logic        mbist_ren;
  logic [63:0] mbist_rdata;

  cording_scc dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .tdm_rx_valid   (tdm_rx_valid),
    .tdm_rx_ivl     (tdm_rx_ivl),
    .tdm_rx_e1      (tdm_rx_e1),
    .tdm_rx_widx    (tdm_rx_widx),
    .tdm_rx_data    (tdm_rx_data),
    .tdm_pl_req     (tdm_pl_req),
    .tdm_pl_e1      (tdm_pl_e1),
    .tdm_pl_widx    (tdm_pl_widx),
    .tdm_pl_valid   (tdm_pl_valid),
    .tdm_pl_data    (tdm_pl_data),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_en       (mbist_en),
    .mbist_sel      (mbist_sel),
    .mbist_addr     (mbist_addr),
    .mbist_wdata    (mbist_wdata),
    .mbist_bm       (mbist_bm),
    .mbist_men      (mbist_men),
    .mbist_wen      (mbist_wen),
    .mbist_ren      (mbist_ren),
    .mbist_rdata    (mbist_rdata)
  );

  // register map
  localparam logic [15:0] CTRL         = 16'h0000;
  localparam logic [15:0] ID           = 16'h0004;
  localparam logic [15:0] E1_ENABLE_LO = 16'h0008;
  localparam logic [15:0] E1_ENABLE_HI = 16'h000C;
  localparam logic [15:0] IDLE_LO      = 16'h0010;
  localparam logic [15:0] IDLE_HI      = 16'h0014;
  localparam logic [15:0] REF_BASE     = 16'h0020;
  localparam logic [15:0] TX_PACKETS   = 16'h0040;
  localparam logic [15:0] RX_PACKETS   = 16'h0044;
  localparam logic [15:0] RX_DROPS     = 16'h0048;
  localparam logic [15:0] SLIP_DELETE  = 16'h004C;
  localparam logic [15:0] SLIP_REPEAT  = 16'h0050;
  localparam logic [15:0] OVERRUN      = 16'h0054;
  localparam logic [15:0] SHORT        = 16'h0058;
  localparam logic [15:0] LOST         = 16'h005C;
  localparam logic [15:0] IDX_NEAR     = 16'h1000;
  localparam logic [15:0] IDX_FAR      = 16'h2000;
  localparam logic [31:0] ID_VALUE     = 32'h5CC0_0103;

  localparam int INTERVAL_CYCLES = 86016;
  localparam int WORDS_PER_INTERVAL = 63 * 32;
  localparam int AXIL_TIMEOUT = 4000;

  scc_model model;

  // run control
  string       test_name;
  int          seed;
  real         period_ns;
  realtime     high_time;
  realtime     low_time;
  longint      edge_no;
  longint      watchdog_cycles;
  int          errors;
  int          checks;
  bit          trace;
  bit          finished;

  // clocks
  initial begin
    clk = 0;
    reg_clk = 0;
    edge_no = 0;
    period_ns = 11.625;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 11.625;
    high_time = $floor(period_ns * 500.0) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time);
      edge_no = edge_no + 1;
      clk = 1;
      reg_clk = ~reg_clk;
      #(high_time);
      clk = 0;
    end
  end

  // random numbers, the same in every simulator
  longint unsigned rng;

  function automatic longint unsigned rand64();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng;
  endfunction

  function automatic int below(int n);
    return int'(rand64() % longint'(n));
  endfunction

  function automatic void shuffle(ref int items [$]);
    for (int i = items.size() - 1; i > 0; i--) begin
      int j;
      int kept;
      j = below(i + 1);
      kept = items[i];
      items[i] = items[j];
      items[j] = kept;
    end
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // reporting
  function automatic void fail(string text);
    errors++;
    $display("ERROR edge %0d: %s", edge_no, text);
    if (errors >= 30)
      finish_run();
  endfunction

  function automatic void expect_equal(string what, logic [63:0] seen, logic [63:0] want);
    checks++;
    if (seen !== want)
      fail($sformatf("%s: expected %0h, seen %0h", what, want, seen));
  endfunction

  function automatic void flush_hazards();
    while (model.hazards.size() > 0)
      fail($sformatf("model: %s", model.hazards.pop_front()));
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    flush_hazards();
    $display("checks %0d, errors %0d, edge %0d", checks, errors, edge_no);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endfunction

  initial begin
    #1;
    wait (watchdog_cycles > 0);
    while (edge_no < watchdog_cycles)
      #(period_ns * 1000.0);
    fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // entries queued after a tick are driven from the next falling edge, with no race against the drivers
  task automatic tick(int n = 1);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  // stream ends
  typedef enum {SINK_LOOP, SINK_FIFO, SINK_SET, SINK_GATED} sink_mode_e;
  typedef enum {SOURCE_LOOP, SOURCE_QUEUE} source_mode_e;

  sink_mode_e   sink_mode;
  source_mode_e source_mode;
  bit           sink_level;
  int           ready_percent;
  int           gap_percent;
  beat_t        source_queue [$];
  bit           s_taken;
  bit           loopback_fifo;
  bit           source_reset_with_dut;
  bit           header_open;
  bit           hold_last;
  longint       last_release;
  bit           hold_inbound;
  bit           hold_old;
  bit           s_at_header;

  always @(negedge clk) begin
    case (sink_mode)
      SINK_LOOP: m_axis_tready = s_axis_tready;
      SINK_FIFO: begin
        m_axis_tready = 0;
        if (source_queue.size() < 24)
          m_axis_tready = chance(ready_percent);
      end
      // headers pass while open, and held last words at their release edge; nothing passes while hold_old
      SINK_GATED: m_axis_tready = !hold_old && (model.old_queue.size() > 0 || model.tx_queue.size() == 0 ||
                                  ((model.tx_pos != 0 || header_open) &&
                                   (!hold_last || model.tx_pos != model.tx_queue[0].beats.size() - 1 ||
                                    last_release == edge_no + 1)));
      default:   m_axis_tready = sink_level;
    endcase
    if (source_reset_with_dut && rst_n !== 1'b1) begin
      source_queue.delete();
      s_axis_tvalid = 0;
    end else if (source_mode == SOURCE_LOOP) begin
      s_axis_tvalid = m_axis_tvalid;
      s_axis_tdata = m_axis_tdata;
      s_axis_tkeep = m_axis_tkeep;
      s_axis_tlast = m_axis_tlast;
      s_axis_tuser = m_axis_tuser;
    end else if (s_axis_tvalid !== 1'b1 || s_taken) begin
      s_taken = 0;
      s_axis_tvalid = 0;
      if (source_queue.size() > 0 && !(hold_inbound && s_at_header))
        if (!chance(gap_percent)) begin
          beat_t beat;
          beat = source_queue.pop_front();
          s_axis_tdata = beat.data;
          s_axis_tkeep = beat.keep;
          s_axis_tlast = beat.last;
          s_axis_tuser = beat.user;
          s_axis_tvalid = 1;
        end
    end
  end

  // mapper queues
  typedef struct {
    int          gap;
    bit          valid;
    bit          ivl;
    int          e1;
    int          widx;
    logic [63:0] data;
  } rx_entry_t;

  typedef struct {
    int gap;
    int e1;
    int widx;
  } pl_entry_t;

  rx_entry_t rx_queue [$];
  pl_entry_t pl_queue [$];
  int        rx_gap;
  int        pl_gap;

  always @(negedge clk) begin
    tdm_rx_valid = 0;
    tdm_rx_ivl = 0;
    if (rx_queue.size() > 0) begin
      if (rx_gap < rx_queue[0].gap)
        rx_gap++;
      else begin
        rx_entry_t entry;
        entry = rx_queue.pop_front();
        rx_gap = 0;
        tdm_rx_valid = entry.valid;
        tdm_rx_ivl = entry.ivl;
        tdm_rx_e1 = 6'(entry.e1);
        tdm_rx_widx = 5'(entry.widx);
        tdm_rx_data = entry.data;
      end
    end
    tdm_pl_req = 0;
    if (pl_queue.size() > 0) begin
      if (pl_gap < pl_queue[0].gap)
        pl_gap++;
      else begin
        pl_entry_t entry;
        entry = pl_queue.pop_front();
        pl_gap = 0;
        tdm_pl_req = 1;
        tdm_pl_e1 = 6'(entry.e1);
        tdm_pl_widx = 5'(entry.widx);
      end
    end
  end

  function automatic void rx_push(int gap, int e1, int widx, logic [63:0] data);
    rx_queue.push_back('{gap: gap, valid: 1'b1, ivl: 1'b0, e1: e1, widx: widx, data: data});
  endfunction

  function automatic void strobe_push(int gap);
    rx_queue.push_back('{gap: gap, valid: 1'b0, ivl: 1'b1, e1: 0, widx: 0, data: '0});
  endfunction

  function automatic void pl_push(int gap, int e1, int widx);
    pl_queue.push_back('{gap: gap, e1: e1, widx: widx});
  endfunction

  // monitor state
  int         rst_low_run;
  int         after_rst;
  longint     rst_first;
  int         bist_since;
  int         reg_low_run;
  int         reg_after_rst;
  bit         m_held;
  beat_t      m_held_beat;
  int         playout_worst;
  longint     played_started;
  logic [63:0] pl_seen_data;
  longint     pl_seen_at;
  string      inbound_log [$];
  longint     last_s_edge;
  longint     m_words;
  longint     s_words;
  int         m_header_e1;
  longint     last_m_edge;
  longint     m_last_edge;
  longint     s_header_edge;
  longint     last_strobe_edge;
  int         strobes_seen;
  int         reg_low_edges;
  longint     ctrl_edge;
  bit         record_inbound;
  longint     s_edges [$];

  typedef struct {
    longint  at_edge;
    answer_t answer;
    bit      optional;
  } pending_t;

  pending_t   pending [$];

  typedef struct {
    longint      at_edge;
    logic [63:0] want;
    logic [63:0] known;
  } bist_read_t;

  bist_read_t bist_reads [$];
  logic [63:0] bist_last;
  bit          bist_last_valid;

  function automatic beat_t m_beat();
    return '{data: m_axis_tdata, keep: m_axis_tkeep, last: m_axis_tlast, user: m_axis_tuser};
  endfunction

  function automatic beat_t s_beat();
    return '{data: s_axis_tdata, keep: s_axis_tkeep, last: s_axis_tlast, user: s_axis_tuser};
  endfunction

  always @(posedge clk) begin
    int drains;
    bit quiet;
    bit tolerate;
    bit outputs_low;
    bit bist_zone;

    // reset and bist zones
    if (rst_n !== 1'b1) begin
      if (rst_low_run == 0)
        rst_first = edge_no;
      rst_low_run++;
      after_rst = 0;
    end else begin
      rst_low_run = 0;
      if (after_rst < 1000000)
        after_rst++;
    end
    if (mbist_en === 1'b1)
      bist_since = 0;
    else if (bist_since < 1000000)
      bist_since++;
    bist_zone = bist_since <= 3;
    quiet = rst_low_run > 0 || after_rst <= 2 || bist_zone;
    tolerate = rst_low_run > 0 && rst_low_run <= 3;
    outputs_low = (rst_low_run >= 4) || (after_rst >= 1 && after_rst <= 3 && rst_first > 0) || (bist_zone && rst_low_run == 0);

    if (trace && (rst_low_run == 1 || after_rst == 1))
      $display("edge %0d: rst_n sampled %b", edge_no, rst_n);
    if (rst_low_run == 1) begin
      source_queue.delete();
      foreach (pending[i])
        pending[i].optional = 1;
    end
    if (rst_low_run == 4) begin
      model.clk_reset();
      pending.delete();
      m_held = 0;
    end

    // rx_enable changes at the edge that accepts a CTRL write, and clears where reg_rst_n takes effect, two
    // reg_clk edges after it is first sampled low; a write accepted at that edge is discarded
    if (edge_no % 2 == 1) begin
      reg_low_edges = (reg_rst_n !== 1'b1) ? reg_low_edges + 1 : 0;
      if (reg_low_edges < 3 && s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1 && s_axil_wvalid === 1'b1 &&
          s_axil_wready === 1'b1 && {s_axil_awaddr[15:2], 2'b00} == CTRL && s_axil_wstrb[0] === 1'b1) begin
        ctrl_edge = edge_no;
        model.rx_write(s_axil_wdata[1], edge_no);
      end
      if (reg_low_edges == 3)
        model.rx_write(1'b0, edge_no);
    end

    // outputs low in reset and bist
    if (outputs_low && !finished) begin
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is %b in reset or bist, expected 0", m_axis_tvalid));
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b in reset or bist, expected 0", s_axis_tready));
      if (tdm_pl_valid !== 1'b0)
        fail($sformatf("tdm_pl_valid is %b in reset or bist, expected 0", tdm_pl_valid));
    end else if (!quiet && !finished) begin
      if ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready) || $isunknown(tdm_pl_valid))
        fail("a control output is unknown after reset");
    end

    // outbound words
    if (!quiet && !finished) begin
      model.tx_edge(edge_no, m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1);
      if (m_held) begin
        checks++;
        if (m_axis_tvalid !== 1'b1 || m_beat() !== m_held_beat)
          fail($sformatf("m_axis_ word changed or withdrawn before it was taken: held %s, now valid %b %s",
                         model.beat_text(m_held_beat), m_axis_tvalid, model.beat_text(m_beat())));
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        string result;
        checks++;
        if (model.old_queue.size() == 0 && model.tx_pos == 0) begin
          m_header_e1 = int'(m_axis_tdata[7:0]);
          if (trace)
            $display("edge %0d: m_axis_ header %016h", edge_no, m_axis_tdata);
        end
        m_words++;
        if (trace && model.old_queue.size() > 0)
          $display("edge %0d: m_axis_ after an overrun %s", edge_no, model.beat_text(m_beat()));
        drains = model.drains_measured;
        result = model.tx_word(m_beat(), edge_no);
        if (result != "")
          fail($sformatf("outbound mismatch: %s", result));
        if (model.drains_measured != drains)
          $display("drain of strobe %0d ended %0d cycles after it", strobes_seen, model.drain_last);
        if (loopback_fifo)
          source_queue.push_back(m_beat());
        last_m_edge = edge_no;
        if (m_axis_tlast === 1'b1)
          m_last_edge = edge_no;
      end
      m_held = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      m_held_beat = m_beat();
    end else begin
      m_held = 0;
      if (tolerate && loopback_fifo && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        last_m_edge = edge_no;
    end

    // receive words and strobes
    if (quiet && rst_low_run == 0 && !bist_zone && tdm_rx_ivl === 1'b1)
      fail("the bench put a strobe in the two cycles after rst_n, where the interface leaves it open");
    if (!quiet && !finished) begin
      if (tdm_rx_valid === 1'b1)
        model.rx_word(int'(tdm_rx_e1), int'(tdm_rx_widx), tdm_rx_data);
      if (tdm_rx_ivl === 1'b1) begin
        model.interval_end(edge_no);
        last_strobe_edge = edge_no;
        m_header_e1 = -1;
        strobes_seen++;
        if (trace)
          $display("edge %0d: strobe %0d, %0d packets expected", edge_no, strobes_seen, model.tx_queue.size());
      end
    end

    // inbound words
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      s_taken = 1;
      last_s_edge = edge_no;
      if (s_at_header)
        s_header_edge = edge_no;
      s_at_header = s_axis_tlast === 1'b1;
      s_words++;
      if (record_inbound)
        s_edges.push_back(edge_no);
      if (!quiet && !finished) begin
        string result;
        int    w31_e1;
        w31_e1 = (tdm_pl_req === 1'b1 && tdm_pl_widx === 5'd31) ? int'(tdm_pl_e1) : -1;
        result = model.rx_packet_word(s_beat(), edge_no, w31_e1);
        if (result != "")
          inbound_log.push_back(result);
        if (trace && result != "")
          $display("edge %0d: s_axis_ packet %s", edge_no, result);
      end
    end
    model.rx_edge(edge_no);

    // playout; a request in the two cycles after rst_n may or may not be answered
    if (!finished) begin
      while (pending.size() > 0 && edge_no - pending[0].at_edge > 5) begin
        if (!pending[0].optional && !quiet)
          fail($sformatf("no playout response to the request of E1 %0d at edge %0d", pending[0].answer.e1, pending[0].at_edge));
        void'(pending.pop_front());
      end
      if (tdm_pl_valid === 1'b1 && !outputs_low) begin
        if (pending.size() == 0) begin
          if (!tolerate)
            fail("tdm_pl_valid with no request outstanding");
        end else begin
          pending_t request;
          int latency;
          string result;
          request = pending.pop_front();
          latency = int'(edge_no - request.at_edge);
          if (trace)
            $display("edge %0d: playout answer %016h to the request at edge %0d", edge_no, tdm_pl_data, request.at_edge);
          if (latency > playout_worst)
            playout_worst = latency;
          pl_seen_data = tdm_pl_data;
          pl_seen_at = request.at_edge;
          checks++;
          if (latency != 5)
            fail($sformatf("playout answered %0d cycles after the request, expected 5", latency));
          result = model.pl_check(request.answer, tdm_pl_data);
          if (result != "")
            fail($sformatf("playout mismatch, request at edge %0d: %s", request.at_edge, result));
          if (request.answer.e1 < 63 && model.play[request.answer.e1][0].started)
            played_started++;
        end
      end else if (pending.size() > 0 && edge_no - pending[0].at_edge == 5) begin
        if (!pending[0].optional && !quiet)
          fail($sformatf("no playout response to the request of E1 %0d at edge %0d", pending[0].answer.e1, pending[0].at_edge));
        void'(pending.pop_front());
      end
      if (tdm_pl_req === 1'b1 && (!quiet || (rst_low_run == 0 && !bist_zone))) begin
        pending_t request;
        request.at_edge = edge_no;
        request.optional = quiet;
        request.answer = model.pl_request(int'(tdm_pl_e1), int'(tdm_pl_widx), edge_no);
        pending.push_back(request);
        if (trace)
          $display("edge %0d: playout request E1 %0d word %0d", edge_no, tdm_pl_e1, tdm_pl_widx);
      end
    end

    // bist read data
    if (bist_reads.size() > 0 && bist_reads[0].at_edge == edge_no) begin
      bist_read_t read;
      read = bist_reads.pop_front();
      checks++;
      if ((mbist_rdata & read.known) !== (read.want & read.known))
        fail($sformatf("bist read data: expected %016h (mask %016h), seen %016h", read.want, read.known, mbist_rdata));
      bist_last = mbist_rdata;
      bist_last_valid = 1;
    end else if (bist_last_valid && mbist_en === 1'b1 && rst_n === 1'b1 && mbist_rdata !== bist_last) begin
      fail($sformatf("mbist_rdata changed from %016h to %016h with no read returning", bist_last, mbist_rdata));
      bist_last = mbist_rdata;
    end

    flush_hazards();
  end

  // configuration port resets
  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      reg_low_run++;
      reg_after_rst = 0;
      if (reg_low_run == 1)
        model.reg_reset();
    end else begin
      reg_low_run = 0;
      if (reg_after_rst < 1000000)
        reg_after_rst++;
    end
    if ((reg_low_run >= 4 || (reg_after_rst >= 1 && reg_after_rst <= 3)) && !finished && edge_no > 2) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
          s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail("an AXI4-Lite ready or valid output is high in reg_rst_n");
    end
  end

  // AXI4-Lite master

  int  write_latency;
  bit  bready_delay;

  task automatic axil_align();
    @(posedge reg_clk);
    @(negedge clk);
  endtask

  task automatic axil_idle();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_bready = 0;
    s_axil_rready = 0;
  endtask

  function automatic logic [31:0] strobe_mask(logic [3:0] strb);
    logic [31:0] mask;
    for (int b = 0; b < 4; b++)
      mask[8*b +: 8] = strb[b] ? 8'hFF : 8'h00;
    return mask;
  endfunction

  // expected register contents
  function automatic logic [31:0] reg_value(logic [15:0] addr);
    logic [15:0] a;
    a = {addr[15:2], 2'b00};
    if (a >= IDX_NEAR && a < IDX_NEAR + 16'h1000)
      return a[2] ? model.idx_near[(a - IDX_NEAR) >> 3][63:32] : model.idx_near[(a - IDX_NEAR) >> 3][31:0];
    if (a >= IDX_FAR && a < IDX_FAR + 16'h1000)
      return a[2] ? model.idx_far[(a - IDX_FAR) >> 3][63:32] : model.idx_far[(a - IDX_FAR) >> 3][31:0];
    case (a)
      CTRL:         return {30'b0, model.rx_enable, model.tx_enable};
      ID:           return ID_VALUE;
      E1_ENABLE_LO: return model.e1_enable[31:0];
      E1_ENABLE_HI: return {1'b0, model.e1_enable[62:32]};
      IDLE_LO:      return model.idle[31:0];
      IDLE_HI:      return model.idle[63:32];
      TX_PACKETS:   return model.tx_packets;
      RX_PACKETS:   return model.rx_packets;
      RX_DROPS:     return model.rx_drops;
      SLIP_DELETE:  return model.slip_delete;
      SLIP_REPEAT:  return model.slip_repeat(0);
      OVERRUN:      return model.overrun;
      SHORT:        return model.short_count;
      LOST:         return model.lost;
      default:
        if (a >= REF_BASE && a < REF_BASE + 16'h20)
          return {model.refs[2 * ((a - REF_BASE) >> 2) + 1], model.refs[2 * ((a - REF_BASE) >> 2)]};
    endcase
    return 32'h0;
  endfunction

  function automatic void apply_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [15:0] a;
    logic [31:0] value;
    logic [31:0] mask;
    a = {addr[15:2], 2'b00};
    mask = strobe_mask(strb);
    value = (reg_value(a) & ~mask) | (data & mask);
    if (a >= IDX_NEAR && a < IDX_FAR + 16'h1000) begin
      bit far_end;
      int word;
      far_end = a >= IDX_FAR;
      word = int'((a - (far_end ? IDX_FAR : IDX_NEAR)) >> 3);
      model.write_index(far_end, word, a[2] ? {data, 32'h0} : {32'h0, data}, a[2] ? {strb, 4'h0} : {4'h0, strb});
      return;
    end
    case (a)
      CTRL:         model.tx_enable = value[0];
      E1_ENABLE_LO: model.e1_enable[31:0] = value;
      E1_ENABLE_HI: model.e1_enable[62:32] = value[30:0];
      IDLE_LO:      model.idle[31:0] = value;
      IDLE_HI:      model.idle[63:32] = value;
      default:
        if (a >= TX_PACKETS && a <= LOST)
          model.write_counter(int'((a - TX_PACKETS) >> 2), value);
        else if (a >= REF_BASE && a < REF_BASE + 16'h20) begin
          model.refs[2 * ((a - REF_BASE) >> 2)] = value[15:0];
          model.refs[2 * ((a - REF_BASE) >> 2) + 1] = value[31:16];
        end
    endcase
  endfunction

  // a write in mid-drain reaches the model at the edge that accepts it, since the register changes there
  bit watch_writes;

  function automatic void write_accepted(logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [15:0] a;
    int          reached;
    if (!watch_writes)
      return;
    a = {addr[15:2], 2'b00};
    reached = (m_header_e1 == 63) ? -1 : m_header_e1;
    if (strb != 4'hF)
      fail("a watched write must have all byte strobes");
    if (a == E1_ENABLE_LO)
      model.enable_change({model.e1_enable[62:32], data}, reached);
    else if (a == E1_ENABLE_HI)
      model.enable_change({data[30:0], model.e1_enable[31:0]}, reached);
    else if (a >= REF_BASE && a < REF_BASE + 16'h20)
      model.ref_change(int'((a - REF_BASE) >> 2), data, edge_no);
    else if (a >= IDX_NEAR && a < IDX_FAR + 16'h1000) begin
      bit far_end;
      far_end = a >= IDX_FAR;
      model.index_change(far_end, int'((a - (far_end ? IDX_FAR : IDX_NEAR)) >> 3),
                         a[2] ? {data, 32'h0} : {32'h0, data}, a[2] ? 8'hF0 : 8'h0F);
    end else
      fail($sformatf("write to %04h is not watched", addr));
  endfunction

  // ok stays clear when reg_rst_n cuts the write off
  task automatic axil_write_do(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               output bit ok, input bit update);
    int waited;
    longint presented;
    ok = 0;
    axil_align();
    presented = edge_no;
    s_axil_awaddr = addr;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_wvalid = 1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        axil_idle();
        return;
      end
      if (s_axil_bvalid === 1'b1)
        fail("bvalid before the write was accepted");
      if (s_axil_awready === 1'b1 || s_axil_wready === 1'b1) begin
        if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1)
          fail("awready and wready are not high together");
        break;
      end
      if (++waited > AXIL_TIMEOUT) begin
        fail($sformatf("write to %04h not accepted", addr));
        axil_idle();
        return;
      end
    end
    write_accepted(addr, data, strb);
    @(negedge clk);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    if (bready_delay) begin
      repeat (12) begin
        @(posedge reg_clk);
        if (s_axil_arready === 1'b1)
          fail("a read was accepted while a write response was held");
      end
      if (s_axil_bvalid !== 1'b1)
        fail("bvalid was not held until bready");
      @(negedge clk);
    end
    s_axil_bready = 1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        axil_idle();
        return;
      end
      if (s_axil_bvalid === 1'b1)
        break;
      if (++waited > AXIL_TIMEOUT) begin
        fail($sformatf("no write response from %04h", addr));
        axil_idle();
        return;
      end
    end
    checks++;
    if (s_axil_bresp !== 2'b00)
      fail($sformatf("write response %b, expected OKAY", s_axil_bresp));
    write_latency = int'(edge_no - presented);
    @(negedge clk);
    s_axil_bready = 0;
    ok = 1;
    if (update)
      apply_write(addr, data, strb);
  endtask

  task automatic axil_read_do(input logic [15:0] addr, output logic [31:0] data, output bit ok);
    int waited;
    ok = 0;
    data = 'x;
    axil_align();
    s_axil_araddr = addr;
    s_axil_arvalid = 1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        axil_idle();
        return;
      end
      if (s_axil_rvalid === 1'b1)
        fail("rvalid before the read was accepted");
      if (s_axil_arready === 1'b1)
        break;
      if (++waited > AXIL_TIMEOUT) begin
        fail($sformatf("read of %04h not accepted", addr));
        axil_idle();
        return;
      end
    end
    @(negedge clk);
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        axil_idle();
        return;
      end
      if (s_axil_rvalid === 1'b1)
        break;
      if (++waited > AXIL_TIMEOUT) begin
        fail($sformatf("no read data from %04h", addr));
        axil_idle();
        return;
      end
    end
    checks++;
    if (s_axil_rresp !== 2'b00)
      fail($sformatf("read response %b, expected OKAY", s_axil_rresp));
    data = s_axil_rdata;
    @(negedge clk);
    s_axil_rready = 0;
    ok = 1;
  endtask

  // one process makes every access, so its code is compiled once
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    bit          update;
  } axil_job_t;

  axil_job_t   axil_jobs [$];
  int          axil_issued;
  int          axil_finished;
  bit          axil_ok_of [int];
  logic [31:0] axil_data_of [int];

  initial begin
    axil_issued = 0;
    axil_finished = 0;
    forever begin
      axil_job_t job;
      bit ok;
      logic [31:0] data;
      // polled just after the falling edge, so a job queued at that edge is seen at once in any simulator
      while (axil_jobs.size() == 0) begin
        @(negedge clk);
        #0.1;
      end
      job = axil_jobs[0];
      data = job.data;
      if (job.write)
        axil_write_do(job.addr, job.data, job.strb, ok, job.update);
      else
        axil_read_do(job.addr, data, ok);
      void'(axil_jobs.pop_front());
      axil_ok_of[axil_finished + 1] = ok;
      axil_data_of[axil_finished + 1] = data;
      axil_finished++;
    end
  end

  task automatic axil_access(bit write, logic [15:0] addr, logic [31:0] value, logic [3:0] strb, bit update,
                             output logic [31:0] data, output bit ok);
    int id;
    axil_jobs.push_back('{write: write, addr: addr, data: value, strb: strb, update: update});
    axil_issued++;
    id = axil_issued;
    while (axil_finished < id) begin
      @(negedge clk);
      #0.2;
    end
    ok = axil_ok_of[id];
    data = axil_data_of[id];
    axil_ok_of.delete(id);
    axil_data_of.delete(id);
  endtask

  task automatic axil_write_raw(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                output bit ok, input bit update = 1);
    logic [31:0] unused;
    axil_access(1, addr, data, strb, update, unused, ok);
  endtask

  task automatic axil_read_raw(input logic [15:0] addr, output logic [31:0] data, output bit ok);
    axil_access(0, addr, '0, 4'h0, 0, data, ok);
  endtask

  task automatic axil_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, bit update = 1);
    bit ok;
    axil_write_raw(addr, data, strb, ok, update);
    if (!ok)
      fail($sformatf("write to %04h lost", addr));
  endtask

  task automatic axil_read(logic [15:0] addr, output logic [31:0] data);
    bit ok;
    axil_read_raw(addr, data, ok);
    if (!ok)
      fail($sformatf("read of %04h lost", addr));
  endtask

  task automatic check_reg(logic [15:0] addr, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    axil_read(addr, data);
    expect_equal($sformatf("register %04h", addr), data & mask, reg_value(addr) & mask);
  endtask

  task automatic write_index(bit far_end, int word, logic [63:0] value);
    logic [15:0] base;
    base = (far_end ? IDX_FAR : IDX_NEAR) + 16'(8 * word);
    axil_write(base, value[31:0]);
    axil_write(base + 16'h4, value[63:32]);
  endtask

  task automatic check_counters();
    logic [31:0] data;
    string       names [8];
    logic [15:0] addresses [8];
    names = '{"TX_PACKETS", "RX_PACKETS", "RX_DROPS", "SLIP_DELETE", "SLIP_REPEAT", "OVERRUN", "SHORT", "LOST"};
    addresses = '{TX_PACKETS, RX_PACKETS, RX_DROPS, SLIP_DELETE, SLIP_REPEAT, OVERRUN, SHORT, LOST};
    for (int i = 0; i < 8; i++) begin
      axil_read(addresses[i], data);
      checks++;
      if (addresses[i] == SLIP_REPEAT && model.undecided()) begin
        if (data !== model.slip_repeat(0) && data !== model.slip_repeat(1))
          fail($sformatf("counter %s: expected %0d or %0d, seen %0d", names[i], model.slip_repeat(0), model.slip_repeat(1), data));
      end else if (model.either[i] > 0) begin
        string result;
        result = model.settle_either(i, data);
        if (result != "")
          fail($sformatf("counter %s, with a header in the rx_enable window: %s", names[i], result));
      end else if (data !== reg_value(addresses[i]))
        fail($sformatf("counter %s: expected %0d, seen %0d", names[i], reg_value(addresses[i]), data));
      else
        $display("counter %s = %0d", names[i], data);
    end
  endtask

  // resets
  task automatic clk_reset(int length = 16);
    @(negedge clk);
    rst_n = 0;
    repeat (length - 1) @(negedge clk);
    @(posedge clk);
    @(negedge clk);
    rst_n = 1;
  endtask

  task automatic reg_reset(int length = 8);
    @(posedge reg_clk);
    @(negedge clk);
    reg_rst_n = 0;
    repeat (length) @(posedge reg_clk);
    @(negedge clk);
    reg_rst_n = 1;
  endtask

  task automatic both_resets();
    fork
      clk_reset(16);
      reg_reset(8);
    join
  endtask

  // first access after a reset
  task automatic after_clk_reset();
    @(negedge clk);
  endtask

  task automatic after_reg_reset();
    @(posedge reg_clk);
    @(posedge reg_clk);
  endtask

  // interval data

  function automatic logic [1:0] other_than(logic [1:0] value);
    return value ^ 2'(1 + below(3));
  endfunction

  // active groups differ from their reference in frame 0, and the others match it in every frame
  function automatic void make_words(int e1, logic [127:0] active, output logic [63:0] words [32], input bit far_end = 0);
    for (int w = 0; w < 32; w++)
      words[w] = '0;
    for (int g = 0; g < 128; g++) begin
      logic [15:0] reference;
      reference = model.refs[model.index_of(far_end, e1, g)];
      for (int f = 0; f < 8; f++) begin
        logic [1:0] v;
        if (!active[g])
          v = reference[2 * f +: 2];
        else if (f == 0)
          v = other_than(reference[1:0]);
        else
          v = 2'(below(4));
        words[f * 4 + g / 32][2 * (g % 32) +: 2] = v;
      end
    end
  endfunction

  function automatic logic [127:0] random_groups(int percent);
    logic [127:0] mask;
    for (int g = 0; g < 128; g++)
      mask[g] = chance(percent);
    return mask;
  endfunction

  function automatic logic [127:0] first_groups(int count);
    logic [127:0] mask;
    mask = '0;
    for (int g = 0; g < count; g++)
      mask[g] = 1;
    return mask;
  endfunction

  // configuration helpers
  task automatic set_enables(logic [62:0] mask);
    axil_write(E1_ENABLE_LO, mask[31:0]);
    axil_write(E1_ENABLE_HI, {1'b0, mask[62:32]});
  endtask

  task automatic set_refs(logic [15:0] values [16]);
    for (int k = 0; k < 8; k++)
      axil_write(REF_BASE + 16'(4 * k), {values[2 * k + 1], values[2 * k]});
  endtask

  task automatic set_tables(int e1, bit near_end, bit far_end, bit random_indices);
    for (int k = 0; k < 8; k++) begin
      logic [63:0] value;
      value = {16{4'(k)}};
      if (random_indices)
        value = rand64();
      if (near_end)
        write_index(0, e1 * 8 + k, value);
      if (far_end)
        write_index(1, e1 * 8 + k, value);
    end
  endtask

  // waits

  task automatic wait_outbound_done(int limit = 40000);
    int waited;
    waited = 0;
    while (!model.tx_idle() || source_queue.size() > 0 || s_axis_tvalid === 1'b1 ||
           edge_no - last_s_edge < RACE_CYCLES + 8 || edge_no - last_m_edge < 4) begin
      tick();
      if (++waited > limit) begin
        fail("outbound packets did not finish");
        return;
      end
    end
  endtask

  task automatic wait_mapper();
    while (rx_queue.size() > 0 || pl_queue.size() > 0)
      tick();
    tick(8);
  endtask

  // one shortened interval

  int   pool [$];
  int   requested [$];
  int   active_percent [63];
  bit   allow_short;
  int   skip_w31_percent;
  int   word_gap;

  // word for E1 63
  function automatic void junk_word();
    int widx;
    widx = below(32);
    rx_push(0, 63, widx, rand64());
  endfunction

  function automatic logic [127:0] groups_for(int e1);
    int percent;
    percent = active_percent[e1];
    if (percent >= 1000)
      return first_groups(percent - 1000);
    if (percent >= 100)
      return '1;
    return random_groups(percent);
  endfunction

  // words and early requests
  function automatic void interval_words();
    int order [$];
    logic [63:0] words [63][32];

    foreach (pool[i]) begin
      logic [63:0] w [32];
      make_words(pool[i], groups_for(pool[i]), w);
      for (int k = 0; k < 32; k++) begin
        words[pool[i]][k] = w[k];
        order.push_back(pool[i] * 32 + k);
      end
    end
    shuffle(order);
    foreach (order[i]) begin
      int e1;
      int widx;
      e1 = order[i] / 32;
      widx = order[i] % 32;
      if (allow_short)
        if (below(1000) < 3)
          continue;
      rx_push(below(word_gap + 1), e1, widx, words[e1][widx]);
      if (allow_short)
        if (below(1000) < 3)
          rx_push(0, e1, widx, rand64());
      if (chance(2))
        junk_word();
    end

    order.delete();
    foreach (requested[i])
      for (int k = 0; k < 31; k++)
        order.push_back(requested[i] * 32 + k);
    shuffle(order);
    foreach (order[i])
      pl_push(below(3), order[i] / 32, order[i] % 32);
  endfunction

  // word 31 and the strobe
  task automatic interval_finish();
    int order [$];
    wait_mapper();
    wait_outbound_done();
    foreach (requested[i])
      if (!chance(skip_w31_percent))
        order.push_back(requested[i]);
    shuffle(order);
    foreach (order[i])
      pl_push(below(2), order[i], 31);
    wait_mapper();
    strobe_push(0);
    wait_mapper();
  endtask

  task automatic run_interval();
    tick();
    interval_words();
    interval_finish();
  endtask

  // both resets at minimum length
  task automatic start_up();
    fork
      clk_reset(16);
      reg_reset(8);
    join
    after_reg_reset();
  endtask

  // tests

  // sustained run

  function automatic void schedule_workload(int intervals);
    longint rx_previous;
    longint pl_previous;
    strobe_push(0);
    rx_previous = 0;
    pl_previous = -1;
    for (int i = 0; i < intervals; i++) begin
      longint base;
      base = longint'(i) * INTERVAL_CYCLES;
      for (int k = 0; k < WORDS_PER_INTERVAL; k++) begin
        longint at;
        int e1;
        int widx;
        logic [63:0] data;
        at = base + 1 + (k * 128) / 3;
        e1 = k % 63;
        widx = k / 63;
        data = rand64();
        // references have 00 in frame 0, so every group stays active
        if (widx < 4)
          data |= 64'h5555_5555_5555_5555;
        rx_push(int'(at - rx_previous - 1), e1, widx, data);
        pl_push(int'(at - pl_previous - 1), e1, widx);
        rx_previous = at;
        pl_previous = at;
      end
      strobe_push(int'(base + INTERVAL_CYCLES - rx_previous - 1));
      rx_previous = base + INTERVAL_CYCLES;
    end
  endfunction

  task automatic test_workload();
    logic [15:0] refs [16];
    longint      setup_start;
    int          intervals;
    intervals = 6;
    watchdog_cycles = longint'(intervals + 1) * INTERVAL_CYCLES + 20000;
    sink_mode = SINK_LOOP;
    source_mode = SOURCE_LOOP;
    model.loopback_equal = 1;
    start_up();

    axil_write(IDLE_LO, 32'h0F1E_2D3C);
    axil_write(IDLE_HI, 32'h4B5A_6978);
    tick();
    schedule_workload(intervals);

    // set-up within the first interval
    setup_start = edge_no;
    axil_write(CTRL, 32'h3);
    set_enables('1);
    for (int i = 0; i < 16; i++)
      refs[i] = {16'(rand64()) & 16'hFFFC};
    set_refs(refs);
    for (int e = 0; e < 63; e++)
      set_tables(e, 1, 1, 1);
    $display("set-up took %0d cycles", edge_no - setup_start);
    if (strobes_seen >= 2)
      fail("set-up did not finish within the first interval");

    wait_mapper();
    wait_outbound_done();
    tick(20);
    check_counters();

    // first played interval
    for (int e = 0; e < 63; e++)
      if (model.first_played_seq[e] != 0)
        fail($sformatf("E1 %0d first played interval %0d, expected 0", e, model.first_played_seq[e]));
    checks++;
    if (played_started < longint'(intervals - 3) * WORDS_PER_INTERVAL)
      fail($sformatf("only %0d words played from the jitter buffer, expected %0d", played_started,
                     (intervals - 3) * WORDS_PER_INTERVAL));
    checks++;
    if (model.drains_measured != intervals)
      fail($sformatf("%0d drains measured, expected %0d", model.drains_measured, intervals));
    $display("FIGURE drain_cycles %0d", model.drain_worst);
    $display("FIGURE playout_cycles %0d", playout_worst);
    if (model.drain_worst > 3440)
      fail($sformatf("drain took %0d cycles, limit 3440", model.drain_worst));
    if (playout_worst > 5)
      fail($sformatf("playout took %0d cycles, limit 5", playout_worst));
  endtask

  // random loopback traffic

  function automatic void pick_pool(int size);
    int all [$];
    for (int e = 0; e < 63; e++)
      all.push_back(e);
    shuffle(all);
    pool.delete();
    for (int i = 0; i < size; i++)
      pool.push_back(all[i]);
    pool.sort();
  endfunction

  function automatic int pick_percent();
    case (below(6))
      0: return 100;
      1: return 0;
      2: return 1000 + below(129);
      default: return 10 + below(90);
    endcase
  endfunction

  task automatic loopback_queue();
    sink_mode = SINK_FIFO;
    source_mode = SOURCE_QUEUE;
    loopback_fifo = 1;
    source_reset_with_dut = 1;
    model.loopback_equal = 1;
  endtask

  task automatic setup_pool(logic [62:0] enables);
    logic [15:0] refs [16];
    for (int i = 0; i < 16; i++)
      refs[i] = 16'(rand64());
    refs[3] = refs[7];
    set_refs(refs);
    axil_write(IDLE_LO, 32'(rand64()));
    axil_write(IDLE_HI, 32'(rand64()));
    foreach (pool[i])
      set_tables(pool[i], 1, 1, 1);
    set_enables(enables);
    axil_write(CTRL, 32'h3);
  endtask

  // twelve E1s with E1 62 among them, every one enabled, run for some intervals
  task automatic full_pool_traffic(int intervals, output logic [62:0] enables);
    pick_pool(12);
    pool[pool.size() - 1] = 62;
    requested = pool;
    requested.push_back(63);
    foreach (pool[i])
      active_percent[pool[i]] = pick_percent();
    enables = '0;
    foreach (pool[i])
      enables[pool[i]] = 1;
    setup_pool(enables);
    tick();
    strobe_push(0);
    for (int i = 0; i < intervals; i++)
      run_interval();
  endtask

  task automatic test_random();
    logic [62:0] enables;
    watchdog_cycles = 200000;
    loopback_queue();
    ready_percent = 35 + below(60);
    gap_percent = below(50);
    word_gap = 1 + below(3);
    $display("tready %0d%%, tvalid gaps %0d%%, word gap up to %0d", ready_percent, gap_percent, word_gap);
    start_up();

    pick_pool(12);
    if (chance(50))
      pool[0] = 0;
    if (chance(50))
      pool[pool.size() - 1] = 62;
    enables = '0;
    foreach (pool[i])
      if (chance(80))
        enables[pool[i]] = 1;
    requested = pool;
    requested.push_back(63);
    foreach (pool[i])
      active_percent[pool[i]] = pick_percent();
    setup_pool(enables);

    for (int i = 0; i < 12; i++) begin
      allow_short = i >= 3;
      skip_w31_percent = i >= 4 ? 15 : 0;
      if (i == 6 || i == 9) begin
        int flip;
        between_drains();
        for (int n = 0; n < 2; n++) begin
          flip = pool[below(pool.size())];
          enables[flip] = !enables[flip];
        end
        set_enables(enables);
        foreach (pool[k])
          active_percent[pool[k]] = pick_percent();
        interval_finish();
      end else
        run_interval();
    end
    wait_outbound_done();
    tick(20);
    check_counters();
  endtask

  // outbound directed cases

  task automatic wait_m_words(longint count);
    int waited;
    waited = 0;
    while (m_words < count) begin
      tick();
      if (++waited > 20000) begin
        fail("outbound words stopped");
        return;
      end
    end
  endtask

  // one interval in E1 order
  function automatic void push_interval(int missing_e1, int extra_e1, bit last_with_strobe);
    logic [63:0] words [32];
    foreach (pool[i]) begin
      make_words(pool[i], groups_for(pool[i]), words);
      for (int k = 0; k < 32; k++) begin
        if (pool[i] == missing_e1 && k == 13)
          continue;
        if (last_with_strobe && i == pool.size() - 1 && k == 31)
          rx_queue.push_back('{gap: 0, valid: 1'b1, ivl: 1'b1, e1: pool[i], widx: k, data: words[k]});
        else
          rx_push(below(2), pool[i], k, words[k]);
        if (pool[i] == extra_e1 && k == 20)
          rx_push(0, pool[i], k, rand64());
      end
      junk_word();
    end
  endfunction

  task automatic test_outbound();
    longint base;
    watchdog_cycles = 100000;
    sink_mode = SINK_SET;
    sink_level = 1;
    source_mode = SOURCE_QUEUE;
    start_up();

    // marker with CTRL clear
    tick(12);
    checks++;
    if (model.tx_queue.size() != 0)
      fail("no marker packet after reset");

    pool = '{0, 1, 2, 3, 4, 5, 62};
    active_percent[0] = 100;
    active_percent[1] = 0;
    active_percent[2] = 1001;
    active_percent[3] = 1002;
    active_percent[4] = 1003;
    active_percent[5] = 1004;
    active_percent[62] = 1000 + 125;
    setup_pool(63'h4000_0000_0000_003F);
    axil_write(CTRL, 32'h1);

    // last word with the strobe
    tick();
    strobe_push(0);
    for (int i = 0; i < 3; i++) begin
      push_interval(-1, -1, 1);
      wait_mapper();
      wait_outbound_done();
    end

    // short intervals
    tick();
    push_interval(3, 4, 0);
    strobe_push(0);
    wait_mapper();
    wait_outbound_done();

    // 64 and 96 words
    for (int repeats = 2; repeats <= 3; repeats++) begin
      tick();
      push_interval(-1, -1, 0);
      for (int r = 1; r < repeats; r++)
        for (int k = 0; k < 32; k++)
          rx_push(0, 2, k, rand64());
      strobe_push(0);
      wait_mapper();
      wait_outbound_done();
    end

    // one interval not sent
    axil_write(CTRL, 32'h0);
    tick();
    push_interval(-1, -1, 1);
    wait_mapper();
    axil_write(CTRL, 32'h1);
    tick();
    push_interval(-1, -1, 1);
    wait_mapper();
    wait_outbound_done();

    // overruns with tready held low
    for (int k = 0; k < 3; k++) begin
      tick();
      push_interval(-1, -1, 0);
      base = m_words;
      if (k == 2)
        sink_level = 0;
      strobe_push(0);
      if (k < 2)
        wait_m_words(base + (k == 0 ? 10 : 35));
      sink_level = 0;
      wait_mapper();
      tick(30);
      push_interval(-1, -1, 0);
      wait_mapper();
      strobe_push(0);
      tick(24);
      sink_level = 1;
      wait_outbound_done();
    end

    tick(20);
    check_counters();

    // strobe first after rst_n
    clk_reset(16);
    tick();
    rx_gap = 0;
    strobe_push(1);
    tick(3);
    push_interval(-1, -1, 0);
    strobe_push(0);
    wait_mapper();
    wait_outbound_done();
    checks++;
    if (model.drains_measured == 0)
      fail("no drain measured");
    tick(20);
    check_counters();
  endtask

  // far-end packets

  function automatic packet_t far_packet(int e1, int seq, logic [127:0] active);
    logic [63:0] words [32];
    bit [63:0]   line [32];
    make_words(e1, active, words, 1);
    for (int k = 0; k < 32; k++)
      line[k] = words[k];
    return model.pack_words(e1, seq, line, 1, 0);
  endfunction

  function automatic void far_send(int e1, int seq, logic [127:0] active = '1);
    packet_t packet;
    packet = far_packet(e1, seq, active);
    foreach (packet.beats[i])
      source_queue.push_back(packet.beats[i]);
  endfunction

  function automatic beat_t header_beat(int e1, int seq, int count, bit last, bit user);
    return '{data: {32'h0, 16'(seq), 8'(count), 8'(e1)}, keep: 8'hFF, last: last, user: user};
  endfunction

  // packet with one fault
  function automatic void far_send_bad(int e1, int seq, string fault);
    packet_t packet;
    beat_t beats [$];
    packet = far_packet(e1, seq, first_groups(40));
    beats = packet.beats;
    case (fault)
      "e1 63":       beats[0].data[7:0] = 8'd63;
      "e1 200":      beats[0].data[7:0] = 8'd200;
      "count":       beats[0].data[15:8] = 8'd39;
      "early tlast": begin
        beats = beats[0:5];
        beats[5].last = 1;
      end
      "missing tlast": begin
        beats[beats.size() - 1].last = 0;
        beats.push_back('{data: rand64(), keep: 8'hFF, last: 1'b0, user: 1'b0});
        beats.push_back('{data: rand64(), keep: 8'hFF, last: 1'b1, user: 1'b0});
      end
      "tuser header":  beats[0].user = 1;
      "tuser payload": beats[4].user = 1;
      "tuser last":    beats[beats.size() - 1].user = 1;
      "one word": begin
        beats = beats[0:0];
        beats[0].last = 1;
      end
      default: fail($sformatf("unknown fault %s", fault));
    endcase
    foreach (beats[i])
      source_queue.push_back(beats[i]);
  endfunction

  task automatic far_wait();
    int waited;
    waited = 0;
    while (source_queue.size() > 0 || s_axis_tvalid === 1'b1 || edge_no - last_s_edge < RACE_CYCLES + 8) begin
      tick();
      if (++waited > 20000) begin
        fail("far-end packets were not taken");
        return;
      end
    end
  endtask

  // one played interval
  task automatic play(int e1, int first = 0, int last = 31);
    tick();
    for (int k = first; k <= last; k++)
      pl_push(0, e1, k);
    wait_mapper();
  endtask

  task automatic expect_inbound(string what);
    checks++;
    if (inbound_log.size() == 0)
      fail($sformatf("inbound: expected '%s', nothing ended", what));
    else begin
      string seen;
      seen = inbound_log.pop_front();
      if (seen != what)
        fail($sformatf("inbound: expected '%s', seen '%s'", what, seen));
    end
  endtask

  // far-end set-up
  task automatic inbound_start(int first, int last, int second_first, int second_last);
    logic [15:0] refs [16];
    sink_mode = SINK_SET;
    sink_level = 1;
    source_mode = SOURCE_QUEUE;
    start_up();
    for (int i = 0; i < 16; i++)
      refs[i] = 16'(rand64());
    set_refs(refs);
    axil_write(IDLE_LO, 32'h600D_1D1E);
    axil_write(IDLE_HI, 32'h1D1E_600D);
    for (int e = first; e <= last; e++)
      set_tables(e, 0, 1, 1);
    for (int e = second_first; e <= second_last; e++)
      set_tables(e, 0, 1, 1);
    axil_write(CTRL, 32'h2);
    tick();
    source_queue.push_back('{data: 64'h3F, keep: 8'hFF, last: 1'b1, user: 1'b1});
    far_wait();
    expect_inbound("discarded after reset");
  endtask

  task automatic test_inbound_errors();
    watchdog_cycles = 80000;
    inbound_start(2, 9, 1, 0);

    // header and packet checks
    tick();
    far_send_bad(2, 0, "e1 63");
    far_send_bad(2, 0, "e1 200");
    far_send_bad(2, 0, "count");
    far_send_bad(2, 0, "early tlast");
    far_send_bad(2, 0, "missing tlast");
    far_send(2, 0);
    far_send_bad(2, 1, "tuser header");
    far_send_bad(2, 1, "tuser payload");
    far_send_bad(2, 1, "tuser last");
    far_send_bad(2, 1, "one word");
    far_send(2, 1);
    far_wait();
    expect_inbound("dropped, E1 63 or more");
    expect_inbound("dropped, E1 63 or more");
    expect_inbound("bad, count differs from bitmap");
    expect_inbound("bad, early tlast");
    expect_inbound("bad, tlast missing");
    expect_inbound("committed");
    expect_inbound("bad, tuser");
    expect_inbound("bad, tuser");
    expect_inbound("bad, tuser");
    expect_inbound("bad, early tlast");
    expect_inbound("committed");
    play(2, 31, 31);
    play(2);
    play(2);

    // reordered, repeated and lost packets
    tick();
    far_send(3, 10);
    far_send(3, 11);
    far_send(3, 13);
    far_send(3, 12);
    far_send(3, 13);
    far_send(3, 10);
    far_send(3, 9);
    far_send(3, 14);
    far_wait();
    expect_inbound("committed");
    expect_inbound("committed");
    expect_inbound("committed");
    expect_inbound("dropped, late or repeated");
    expect_inbound("dropped, late or repeated");
    expect_inbound("dropped, late or repeated");
    expect_inbound("committed");
    expect_inbound("dropped, buffer full");
    play(3, 31, 31);
    for (int i = 0; i < 5; i++)
      play(3);

    // one-word dropped packets
    tick();
    source_queue.push_back('{data: 64'h3F, keep: 8'hFF, last: 1'b1, user: 1'b1});
    source_queue.push_back('{data: 64'h0000_0000_0008_0003, keep: 8'hFF, last: 1'b1, user: 1'b0});
    far_send(7, 0);
    source_queue.push_back('{data: 64'h3F, keep: 8'hFF, last: 1'b1, user: 1'b1});
    far_send(7, 1);
    source_queue.push_back('{data: 64'h0000_0000_0007, keep: 8'hFF, last: 1'b1, user: 1'b1});
    far_wait();
    expect_inbound("dropped, E1 63 or more");
    expect_inbound("dropped, late or repeated");
    expect_inbound("committed");
    expect_inbound("dropped, E1 63 or more");
    expect_inbound("committed");
    expect_inbound("dropped, late or repeated");
    play(7, 31, 31);
    play(7);

    // outage and far-end restart
    tick();
    far_send(4, 20);
    far_send(4, 21);
    far_send(5, 55);
    far_send(5, 56);
    far_wait();
    play(4, 31, 31);
    play(5, 31, 31);
    play(4);
    play(5);
    tick();
    far_send(4, 172);
    far_send(5, 0);
    far_wait();
    for (int i = 0; i < 6; i++)
      expect_inbound("committed");
    play(4);
    play(5);
    play(4);
    play(5);

    // sender reset in mid-packet
    tick();
    far_send(8, 3);
    begin
      beat_t cut [$];
      for (int i = 0; i < 10; i++)
        cut.push_back(source_queue[source_queue.size() - 35 + i]);
      repeat (35)
        void'(source_queue.pop_back());
      foreach (cut[i])
        source_queue.push_back(cut[i]);
    end
    source_queue.push_back('{data: 64'h3F, keep: 8'hFF, last: 1'b1, user: 1'b1});
    far_send(8, 3, '0);
    far_send(8, 4, '0);
    far_wait();
    expect_inbound("bad, early tlast");
    expect_inbound("committed");
    expect_inbound("committed");
    play(8, 31, 31);
    play(8);
    play(8);

    // rx_enable clear
    axil_write(CTRL, 32'h0);
    tick();
    far_send(9, 0);
    far_wait();
    expect_inbound("dropped, rx_enable clear");
    axil_write(CTRL, 32'h2);

    tick(20);
    check_counters();
  endtask

  task automatic test_slips();
    int outcome [3];
    int first_offset;
    watchdog_cycles = 80000;
    inbound_start(1, 6, 20, 40);

    // early commits, late word 31
    tick();
    far_send(1, 0);
    far_send(1, 1);
    far_wait();
    expect_inbound("committed");
    expect_inbound("committed");
    tick(300);
    play(1, 7, 30);
    play(1, 31, 31);
    play(1);
    play(1);
    play(1);

    // slip by deletion
    tick();
    for (int s = 0; s < 5; s++)
      far_send(6, s);
    far_wait();
    for (int s = 0; s < 4; s++)
      expect_inbound("committed");
    expect_inbound("dropped, buffer full");
    for (int i = 0; i < 6; i++)
      play(6);

    // commit against advance
    // each E1 at count 1 takes its packet at another offset from its word-31 request, and the
    // three intervals played after it show the count; offsets 10 to 30 span the commit's cycle
    tick();
    for (int e = 20; e <= 40; e++) begin
      far_send(e, 0);
      far_send(e, 1);
    end
    far_wait();
    inbound_log.delete();
    for (int e = 20; e <= 40; e++) begin
      play(e, 31, 31);
      play(e);
    end
    for (int e = 20; e <= 40; e++) begin
      longint base;
      tick();
      base = s_words;
      far_send(e, 2, first_groups(4));
      while (s_words < base + 3)
        tick();
      tick(e - 10);
      pl_push(0, e, 31);
      wait_mapper();
      far_wait();
    end
    for (int i = 0; i < 3; i++)
      for (int e = 20; e <= 40; e++)
        play(e);
    outcome = '{0, 0, 0};
    first_offset = -1;
    for (int e = 20; e <= 40; e++) begin
      int order;
      order = model.two[e] ? 2 : (model.choice[e] == model.commit_first[e] ? 0 : 1);
      outcome[order]++;
      if (order == 0 && first_offset < 0)
        first_offset = e - 10;
    end
    $display("commit and advance together: %0d resolved as commit first, from offset %0d, %0d as advance first, %0d undecided",
             outcome[0], first_offset, outcome[1], outcome[2]);

    // commit against advance at count 2
    // either order leaves the count at 2; an advance that overwrote the commit of its cycle would leave 1
    tick();
    inbound_log.delete();
    for (int e = 20; e <= 40; e++)
      far_send(e, 3);
    far_wait();
    for (int e = 20; e <= 40; e++)
      expect_inbound("committed");
    for (int e = 20; e <= 40; e++) begin
      longint base;
      tick();
      base = s_words;
      far_send(e, 4, first_groups(4));
      while (s_words < base + 3)
        tick();
      tick(e - 10);
      pl_push(0, e, 31);
      wait_mapper();
      far_wait();
      expect_inbound("committed");
    end
    for (int i = 0; i < 2; i++)
      for (int e = 20; e <= 40; e++)
        play(e);

    // freed slot taken at once
    tick();
    for (int e = 41; e <= 49; e++)
      set_tables(e, 0, 1, 1);
    for (int e = 41; e <= 49; e++) begin
      far_send(e, 0);
      far_send(e, 1);
    end
    far_wait();
    for (int e = 41; e <= 49; e++)
      play(e, 31, 31);
    for (int e = 41; e <= 49; e++) begin
      far_send(e, 2);
      far_send(e, 3);
    end
    far_wait();
    for (int i = 0; i < 36; i++)
      expect_inbound("committed");
    for (int k = 0; k <= 8; k++)
      freed_slot(41 + k, k);

    tick(20);
    check_counters();
  endtask

  // count 4, next header k cycles after the word-31 request that frees the played slot; a header taken up to
  // HEADER_RACE_CYCLES after the request may be committed or deleted, a later one must be committed
  task automatic freed_slot(int e1, int k);
    int          slot;
    int          taken;
    bit          kept;
    logic [63:0] old_word;
    logic [31:0] packets;
    logic [31:0] deletions;
    string       fate;
    longint      base;

    play(e1, 0, 30);
    tick();
    slot = model.play[e1][0].read;
    old_word = model.jitter[e1][slot][31];
    base = s_words;
    pl_push(0, e1, 31);
    if (k > 0)
      tick(k);
    far_send(e1, 4, first_groups(4));
    while (s_words == base)
      tick();
    taken = int'(last_s_edge - model.w31_edge[e1]);
    far_wait();

    // outcome, from the counters
    fate = (inbound_log.size() > 0) ? inbound_log.pop_front() : "nothing";
    axil_read(RX_PACKETS, packets);
    axil_read(SLIP_DELETE, deletions);
    checks++;
    kept = 1;
    if (fate == "committed or dropped, buffer full") begin
      kept = packets !== model.rx_packets;
      if (!(packets === model.rx_packets + 1 && deletions === model.slip_delete) &&
          !(packets === model.rx_packets && deletions === model.slip_delete + 1))
        fail($sformatf("E1 %0d, header %0d cycles after word 31: neither committed nor a slip by deletion (packets %0d, deletions %0d, before it %0d and %0d)",
                       e1, taken, packets, deletions, model.rx_packets, model.slip_delete));
      model.settle_race(kept);
    end else if (fate != "committed" || packets !== model.rx_packets || deletions !== model.slip_delete)
      fail($sformatf("E1 %0d, header %0d cycles after word 31: expected committed (packets %0d, deletions %0d), seen '%s' with %0d and %0d",
                     e1, taken, model.rx_packets, model.slip_delete, fate, packets, deletions));
    fate = kept ? "committed" : "slip by deletion";
    $display("freed slot: E1 %0d header presented %0d and taken %0d cycles after word 31, %s", e1, k, taken, fate);

    // the word-31 response is the old interval's
    checks++;
    if (pl_seen_at != model.w31_edge[e1] || pl_seen_data !== old_word || (kept && model.jitter[e1][slot][31] === old_word))
      fail($sformatf("E1 %0d word 31 at edge %0d: expected the old interval's %016h, not the new packet's %016h; seen %016h",
                     e1, model.w31_edge[e1], old_word, model.jitter[e1][slot][31], pl_seen_data));

    // the next four intervals in order
    for (int i = 1; i <= 4; i++) begin
      expect_equal($sformatf("E1 %0d sequence of interval %0d after the freed slot", e1, i),
                   64'(model.slot_seq[e1][model.play[e1][0].read]), 64'((i == 4 && !kept) ? 3 : i));
      play(e1);
    end
  endtask

  // configuration

  // write and read together
  task automatic write_and_read(logic [15:0] addr, logic [31:0] data);
    bit wrote;
    logic [31:0] seen;
    axil_align();
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    s_axil_araddr = addr;
    s_axil_arvalid = 1;
    s_axil_bready = 1;
    s_axil_rready = 1;
    wrote = 0;
    for (int waited = 0; waited < 200; waited++) begin
      bit write_taken;
      bit read_taken;
      @(posedge reg_clk);
      write_taken = s_axil_awready === 1'b1 && s_axil_awvalid === 1'b1;
      read_taken = s_axil_arready === 1'b1 && s_axil_arvalid === 1'b1;
      if (read_taken && !wrote)
        fail("the read was accepted before the write response");
      if (s_axil_bvalid === 1'b1 && !wrote) begin
        wrote = 1;
        apply_write(addr, data, 4'hF);
      end
      if (s_axil_rvalid === 1'b1) begin
        seen = s_axil_rdata;
        @(negedge clk);
        axil_idle();
        expect_equal("read presented with a write", seen, reg_value(addr));
        return;
      end
      if (write_taken || read_taken) begin
        @(negedge clk);
        if (write_taken) begin
          s_axil_awvalid = 0;
          s_axil_wvalid = 0;
        end
        if (read_taken)
          s_axil_arvalid = 0;
      end
    end
    fail("write and read together did not complete");
    axil_idle();
  endtask

  // held responses
  task automatic held_responses();
    logic [31:0] seen;
    axil_align();
    s_axil_awaddr = IDLE_LO;
    s_axil_wdata = 32'hA5A5_0F0F;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    do @(posedge reg_clk); while (s_axil_awready !== 1'b1);
    @(negedge clk);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_araddr = IDLE_LO;
    s_axil_arvalid = 1;
    repeat (3) @(posedge reg_clk);
    repeat (10) begin
      @(posedge reg_clk);
      checks++;
      if (s_axil_bvalid !== 1'b1)
        fail("bvalid fell before bready");
      if (s_axil_arready === 1'b1)
        fail("a read was accepted while a write response waited");
    end
    @(negedge clk);
    s_axil_bready = 1;
    @(posedge reg_clk);
    @(negedge clk);
    s_axil_bready = 0;
    apply_write(IDLE_LO, 32'hA5A5_0F0F, 4'hF);
    do @(posedge reg_clk); while (s_axil_arready !== 1'b1);
    @(negedge clk);
    s_axil_arvalid = 0;
    do @(posedge reg_clk); while (s_axil_rvalid !== 1'b1);
    seen = s_axil_rdata;
    repeat (6) begin
      @(posedge reg_clk);
      checks++;
      if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== seen)
        fail("read data changed or withdrawn before rready");
    end
    @(negedge clk);
    s_axil_rready = 1;
    @(posedge reg_clk);
    @(negedge clk);
    s_axil_rready = 0;
    expect_equal("held read", seen, reg_value(IDLE_LO));
  endtask

  function automatic bit mapped(logic [15:0] addr);
    logic [15:0] a;
    a = {addr[15:2], 2'b00};
    return a <= IDLE_HI || (a >= REF_BASE && a <= LOST) || (a >= IDX_NEAR && a < IDX_FAR + 16'h1000);
  endfunction

  // writes and reads one address bit away from each register
  task automatic alias_accesses();
    logic [15:0] registers [$];
    logic [15:0] words [$];
    registers = '{CTRL, ID, E1_ENABLE_LO, E1_ENABLE_HI, IDLE_LO, IDLE_HI, TX_PACKETS, RX_PACKETS, RX_DROPS,
                  SLIP_DELETE, SLIP_REPEAT, OVERRUN, SHORT, LOST};
    for (int k = 0; k < 8; k++)
      registers.push_back(REF_BASE + 16'(4 * k));
    foreach (registers[i])
      if (registers[i] != ID && registers[i] < TX_PACKETS)
        axil_write(registers[i], 32'(rand64()));
    for (int b = 2; b < 16; b++) begin
      int written;
      written = 0;
      foreach (registers[i]) begin
        logic [15:0] a;
        a = registers[i] ^ (16'h1 << b);
        if (!mapped(a)) begin
          axil_write(a, ~reg_value(registers[i]), 4'hF, 0);
          check_reg(a);
          written++;
        end
      end
      if (written > 0)
        foreach (registers[i])
          check_reg(registers[i]);
    end
    // index words, into unmapped 0x3000 to 0xFFFF
    words = '{IDX_NEAR + 16'h8, IDX_NEAR + 16'hFBC, IDX_FAR + 16'h7D4, IDX_FAR + 16'hFF8};
    foreach (words[i])
      for (int b = 12; b < 16; b++) begin
        logic [15:0] a;
        a = words[i] ^ (16'h1 << b);
        if (!mapped(a)) begin
          axil_write(a, ~reg_value(words[i]), 4'hF, 0);
          check_reg(a);
        end
      end
    foreach (words[i])
      check_reg(words[i]);
    axil_write(CTRL, 32'h0);
  endtask

  task automatic test_config();
    logic [15:0] addresses [$];
    logic [31:0] data;
    logic [62:0] enables;
    int          reached;
    watchdog_cycles = 150000;
    sink_mode = SINK_LOOP;
    source_mode = SOURCE_LOOP;
    model.loopback_equal = 1;
    start_up();

    // reset values
    addresses = '{CTRL, ID, E1_ENABLE_LO, E1_ENABLE_HI, IDLE_LO, IDLE_HI, TX_PACKETS, RX_PACKETS, RX_DROPS,
                  SLIP_DELETE, SLIP_REPEAT, OVERRUN, SHORT, LOST};
    for (int k = 0; k < 8; k++)
      addresses.push_back(REF_BASE + 16'(4 * k));
    foreach (addresses[i])
      check_reg(addresses[i]);

    // read-write registers with byte strobes
    for (int i = 0; i < 24; i++) begin
      logic [15:0] a;
      case (below(5))
        0: a = E1_ENABLE_LO;
        1: a = E1_ENABLE_HI;
        2: a = IDLE_LO;
        3: a = IDLE_HI;
        default: a = REF_BASE + 16'(4 * below(8));
      endcase
      data = 32'(rand64());
      axil_write(a, data, 4'(below(16)));
      check_reg(a);
    end
    axil_write(CTRL, 32'h3);
    check_reg(CTRL, 32'h3);
    axil_write(CTRL, 32'h0, 4'h0);
    check_reg(CTRL, 32'h3);
    axil_write(CTRL, 32'h0);
    check_reg(CTRL, 32'h3);

    // read-only and unmapped addresses, and two counters loaded
    axil_write(ID, 32'hFFFF_FFFF, 4'hF, 0);
    axil_write(TX_PACKETS, 32'h1234_5678);
    axil_write(LOST, 32'h1234_5678);
    axil_write(16'h0018, 32'hFFFF_FFFF, 4'hF, 0);
    axil_write(16'h0060, 32'hFFFF_FFFF, 4'hF, 0);
    foreach (addresses[i])
      check_reg(addresses[i]);
    addresses = '{16'h0018, 16'h001C, 16'h0060, 16'h0FFC, 16'h3000, 16'h8000, 16'hFFFC};
    foreach (addresses[i])
      check_reg(addresses[i]);
    axil_write(REF_BASE + 16'h3, 32'hCAFE_F00D);
    check_reg(REF_BASE + 16'h1);
    check_reg(ID + 16'h3);

    // index table words
    for (int i = 0; i < 5; i++) begin
      int words [5];
      words = '{0, 1, 250, 503, 511};
      for (int t = 0; t < 2; t++) begin
        logic [15:0] base;
        base = (t ? IDX_FAR : IDX_NEAR) + 16'(8 * words[i]);
        axil_write(base, 32'(rand64()));
        axil_write(base + 16'h4, 32'(rand64()));
        axil_write(base + 16'h4, 32'(rand64()), 4'b0101);
        axil_write(base, 32'(rand64()), 4'b1000);
        check_reg(base);
        check_reg(base + 16'h4);
      end
    end

    alias_accesses();

    // access order
    write_and_read(IDLE_HI, 32'h1357_9BDF);
    write_and_read(IDX_NEAR + 16'h8, 32'h0246_8ACE);
    held_responses();

    // traffic
    full_pool_traffic(4, enables);

    // tx_enable cleared mid-drain
    tick();
    interval_words();
    wait_m_words(m_words + 20);
    axil_write(CTRL, 32'h2);
    interval_finish();
    tick();
    interval_words();
    axil_write(CTRL, 32'h3);
    interval_finish();
    run_interval();

    // rx_enable cleared between packets
    between_drains();
    axil_write(CTRL, 32'h1);
    interval_finish();
    between_drains();
    axil_write(CTRL, 32'h3);
    interval_finish();
    run_interval();

    // E1_ENABLE during a drain
    tick();
    interval_words();
    while (m_header_e1 < pool[3] || m_header_e1 == 63)
      tick();
    reached = m_header_e1;
    enables[pool[1]] = 0;
    enables[pool[10]] = 0;
    enables[pool[9]] ^= 1;
    axil_write(E1_ENABLE_LO, enables[31:0], 4'hF, 0);
    model.enable_change({model.e1_enable[62:32], enables[31:0]}, m_header_e1);
    axil_write(E1_ENABLE_HI, {1'b0, enables[62:32]}, 4'hF, 0);
    model.enable_change(enables, m_header_e1);
    $display("enables changed while the drain was at E1 %0d, then %0d", reached, m_header_e1);
    interval_finish();
    run_interval();
    between_drains();
    enables[pool[1]] = 1;
    enables[pool[10]] = 1;
    enables[pool[9]] = 1;
    set_enables(enables);
    interval_finish();
    run_interval();

    // references and indices between drains
    between_drains();
    set_enables('0);
    interval_finish();
    between_drains();
    for (int k = 0; k < 8; k++)
      axil_write(REF_BASE + 16'(4 * k), 32'(rand64()));
    foreach (pool[i])
      if (i % 3 == 0)
        begin
          logic [63:0] value;
          value = rand64();
          write_index(0, pool[i] * 8 + 5, value);
          write_index(1, pool[i] * 8 + 5, value);
        end
    set_enables(enables);
    interval_finish();
    for (int i = 0; i < 4; i++)
      run_interval();

    // idle word halves
    wait_mapper();
    axil_write(IDLE_LO, 32'h0BAD_CAFE);
    play_idle();
    axil_write(IDLE_HI, 32'hFEED_BEEF);
    play_idle();

    wait_outbound_done();
    tick(20);
    check_counters();
  endtask

  // quiet point between drains
  task automatic between_drains();
    tick();
    interval_words();
    wait_outbound_done();
  endtask

  task automatic play_idle();
    tick();
    pl_push(0, 63, 3);
    pl_push(0, 63, 17);
    wait_mapper();
  endtask

  // overruns with tready high or random

  task automatic overrun_at(int k, int total);
    longint base;
    tick();
    push_interval(-1, -1, 0);
    base = m_words;
    strobe_push(0);
    while (rx_queue.size() > 0)
      tick();
    tick(4);
    if (k < total)
      wait_m_words(base + k);
    else
      wait_outbound_done();
    strobe_push(0);
    wait_mapper();
    wait_outbound_done();
  endtask

  task automatic test_overrun_ready();
    int total;
    int cut;
    longint base;
    watchdog_cycles = edge_no + 200000;
    sink_mode = SINK_SET;
    sink_level = 1;
    source_mode = SOURCE_QUEUE;
    start_up();

    pool = '{0, 1, 2, 5, 62};
    active_percent[0] = 100;
    active_percent[1] = 0;
    active_percent[2] = 1001;
    active_percent[5] = 1004;
    active_percent[62] = 1000 + 125;
    setup_pool(63'h4000_0000_0000_0027);
    axil_write(CTRL, 32'h1);

    // one whole drain gives the stream length
    tick();
    strobe_push(0);
    push_interval(-1, -1, 0);
    base = m_words;
    strobe_push(0);
    wait_mapper();
    wait_outbound_done();
    total = int'(m_words - base);
    $display("a drain of this pool is %0d words", total);

    // tready high, a strobe after every word of the drain
    for (int k = 0; k <= total; k++)
      overrun_at(k, total);
    cut = model.closings;
    $display("tready high: %0d overruns, %0d closing words", model.overrun, cut);

    // tready at random
    sink_mode = SINK_FIFO;
    ready_percent = 50;
    for (int i = 0; i < 24; i++)
      overrun_at(below(total), total);
    sink_mode = SINK_SET;
    $display("tready at random: %0d overruns in all, %0d closing words", model.overrun, model.closings - cut);

    tick(20);
    check_counters();
  endtask

  // LOST grows by up to 255 a packet, so its bits above 15 are reached in a short run

  task automatic test_counter_carry();
    int seq [63];
    watchdog_cycles = edge_no + 120000;
    sink_mode = SINK_SET;
    sink_level = 1;
    source_mode = SOURCE_QUEUE;
    start_up();
    axil_write(CTRL, 32'h2);
    tick();
    source_queue.push_back('{data: 64'h3F, keep: 8'hFF, last: 1'b1, user: 1'b1});
    far_wait();
    expect_inbound("discarded after reset");

    // four packets to every E1, each sequence 5 below the one before, so each after the first loses 250
    for (int e = 0; e < 63; e++)
      seq[e] = below(65536);
    for (int r = 0; r < 4; r++)
      for (int e = 0; e < 63; e++) begin
        far_send(e, seq[e]);
        seq[e] = (seq[e] - 5) & 16'hFFFF;
      end
    far_wait();

    // start every E1 and free two slots, away from any commit
    for (int r = 0; r < 3; r++) begin
      tick();
      for (int e = 0; e < 63; e++)
        pl_push(1, e, 31);
      wait_mapper();
    end
    tick(RACE_CYCLES + 8);
    for (int r = 0; r < 2; r++)
      for (int e = 0; e < 63; e++) begin
        far_send(e, seq[e]);
        seq[e] = (seq[e] - 5) & 16'hFFFF;
      end
    far_wait();

    tick(20);
    check_counters();
    checks++;
    if (model.lost < 32'h1_0000 || model.slip_delete != 0)
      fail($sformatf("LOST expected past 65535 with no slip by deletion, model at %0d and %0d", model.lost, model.slip_delete));
    $display("LOST reached %0d", model.lost);
  endtask

  // configuration writes in mid-drain, in loopback

  task automatic mid_drain_start();
    logic [62:0] enables;
    sink_mode = SINK_LOOP;
    source_mode = SOURCE_LOOP;
    model.loopback_equal = 1;
    start_up();
    full_pool_traffic(3, enables);
  endtask

  // the interval's words are queued, then the bench waits for a header at or past pool[j] and a few cycles more
  task automatic into_drain(int j, int delay);
    int waited;
    tick();
    interval_words();
    waited = 0;
    while ((m_header_e1 < pool[j] || m_header_e1 == 63) && waited < 4000) begin
      tick();
      waited++;
    end
    tick(delay);
  endtask

  task automatic test_enable_near_drain();
    logic [62:0] enables;
    watchdog_cycles = edge_no + 150000;
    mid_drain_start();
    for (int t = 0; t < 24; t++) begin
      int j;
      int flip;
      j = below(pool.size() - 2);
      flip = pool[j + 1 + below(pool.size() - j - 1 < 8 ? pool.size() - j - 1 : 8)];
      into_drain(j, below(30));
      enables = model.e1_enable;
      enables[flip] = !enables[flip];
      watch_writes = 1;
      if (flip < 32)
        axil_write(E1_ENABLE_LO, enables[31:0], 4'hF, 0);
      else
        axil_write(E1_ENABLE_HI, {1'b0, enables[62:32]}, 4'hF, 0);
      watch_writes = 0;
      interval_finish();
    end
    $display("E1_ENABLE near the drain: %0d changes beyond the fourth enabled E1", model.changes_beyond);
    for (int a = 1; a <= 4; a++)
      $display("E1_ENABLE near the drain: enabled E1 %0d after the last header, new bit taken %0d times, old %0d",
               a, model.new_ahead[a], model.old_ahead[a]);
    enables = '0;
    foreach (pool[i])
      enables[pool[i]] = 1;
    between_drains();
    set_enables(enables);
    interval_finish();
    run_interval();
    wait_outbound_done();
    tick(20);
    check_counters();
  endtask

  task automatic test_index_during_load();
    watchdog_cycles = edge_no + 150000;
    mid_drain_start();
    for (int t = 0; t < 16; t++) begin
      int j;
      int word;
      logic [15:0] offset;
      logic [31:0] value;
      bit          far_first;
      j = below(pool.size() - 3);
      word = pool[j + 1 + below(3)] * 8 + below(8);
      offset = 16'(8 * word + 4 * below(2));
      value = 32'(rand64());
      // a far word is written as its E1's header comes in, to meet the rebuild's load
      far_first = chance(50);
      if (far_first)
        into_drain(pool.find_first_index(e) with (e == word / 8)[0], 0);
      else
        into_drain(j, below(30));
      watch_writes = 1;
      axil_write((far_first ? IDX_FAR : IDX_NEAR) + offset, value, 4'hF, 0);
      axil_write((far_first ? IDX_NEAR : IDX_FAR) + offset, value, 4'hF, 0);
      watch_writes = 0;
      interval_finish();
    end
    $display("index words written in mid-drain: %0d packets took the old near word, %0d played words the old far word",
             model.others_taken, model.others_played);
    run_interval();
    wait_outbound_done();
    tick(20);
    check_counters();
  endtask

  task automatic test_ref_change();
    watchdog_cycles = edge_no + 150000;
    mid_drain_start();
    for (int t = 0; t < 20; t++) begin
      int j;
      int k;
      j = below(pool.size() - 2);
      k = below(8);
      into_drain(j, below(45));
      watch_writes = 1;
      axil_write(REF_BASE + 16'(4 * k), 32'(rand64()), 4'hF, 0);
      watch_writes = 0;
      interval_finish();
    end
    $display("references written in mid-drain: %0d packets took old values, %0d of them a mix, and %0d played words",
             model.others_taken, model.mixes_taken, model.others_played);
    run_interval();
    wait_outbound_done();
    tick(20);
    check_counters();
  endtask

  // counter writes

  function automatic logic [15:0] counter_address(int k);
    return TX_PACKETS + 16'(4 * k);
  endfunction

  function automatic string counter_name(int k);
    string names [8];
    names = '{"TX_PACKETS", "RX_PACKETS", "RX_DROPS", "SLIP_DELETE", "SLIP_REPEAT", "OVERRUN", "SHORT", "LOST"};
    return names[k];
  endfunction

  function automatic logic [31:0] replaced(logic [31:0] value, logic [31:0] data, logic [3:0] strb);
    return (value & ~strobe_mask(strb)) | (data & strobe_mask(strb));
  endfunction

  task automatic check_counter(int k, string what);
    logic [31:0] data;
    axil_read(counter_address(k), data);
    expect_equal($sformatf("%s, %s", what, counter_name(k)), data, model.counter(k));
  endtask

  task automatic wait_edge(longint e);
    while (edge_no < e)
      tick();
  endtask

  // reg_clk rises with the odd clk edges
  function automatic longint reg_edge(longint e);
    return (e % 2 == 1) ? e : e + 1;
  endfunction

  // a comma list keeps the bench's settings from one test to the next
  task automatic counter_test_start();
    loopback_fifo = 0;
    source_reset_with_dut = 0;
    header_open = 1;
    hold_last = 0;
    last_release = -1;
    hold_inbound = 0;
    gap_percent = 0;
    allow_short = 0;
    skip_w31_percent = 0;
    inbound_log.delete();
  endtask

  // accesses presented after reg_clk edge at; accepted is the edge of the handshake, or -1
  task automatic timed_write(longint at, logic [15:0] addr, logic [31:0] data, logic [3:0] strb,
                             output longint accepted, output bit responded, input int limit = 64);
    accepted = -1;
    responded = 0;
    if (edge_no >= at)
      fail($sformatf("write planned after edge %0d, which has passed", at));
    while (edge_no < at)
      @(posedge clk);
    if (reg_clk !== 1'b1)
      fail($sformatf("edge %0d is not a reg_clk edge", at));
    @(negedge clk);
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    for (int waited = 0; waited < limit && accepted < 0; waited++) begin
      @(posedge reg_clk);
      if (s_axil_awready === 1'b1 || s_axil_wready === 1'b1) begin
        if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1)
          fail("awready and wready are not high together");
        accepted = edge_no;
      end
    end
    @(negedge clk);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    if (accepted < 0)
      return;
    s_axil_bready = 1;
    for (int waited = 0; waited < 64 && !responded && reg_rst_n === 1'b1; waited++) begin
      @(posedge reg_clk);
      responded = s_axil_bvalid === 1'b1 && reg_rst_n === 1'b1;
    end
    if (responded && s_axil_bresp !== 2'b00)
      fail($sformatf("write response %b, expected OKAY", s_axil_bresp));
    @(negedge clk);
    s_axil_bready = 0;
  endtask

  task automatic timed_read(longint at, logic [15:0] addr, output logic [31:0] data, output longint accepted);
    accepted = -1;
    data = 'x;
    if (edge_no >= at)
      fail($sformatf("read planned after edge %0d, which has passed", at));
    while (edge_no < at)
      @(posedge clk);
    if (reg_clk !== 1'b1)
      fail($sformatf("edge %0d is not a reg_clk edge", at));
    @(negedge clk);
    s_axil_araddr = addr;
    s_axil_arvalid = 1;
    for (int waited = 0; waited < 64 && accepted < 0; waited++) begin
      @(posedge reg_clk);
      if (s_axil_arready === 1'b1)
        accepted = edge_no;
    end
    @(negedge clk);
    s_axil_arvalid = 0;
    if (accepted < 0) begin
      fail($sformatf("read of %04h not accepted", addr));
      return;
    end
    s_axil_rready = 1;
    for (int waited = 0; waited < 64; waited++) begin
      @(posedge reg_clk);
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        break;
      end
    end
    @(negedge clk);
    s_axil_rready = 0;
    if ($isunknown(data))
      fail($sformatf("no read data from %04h", addr));
  endtask

  int write_delay;
  int read_delay;

  // edges from the presentation of an access to its handshake, on an idle port
  task automatic measure_access();
    longint      at;
    longint      accepted;
    bit          responded;
    logic [31:0] data;
    at = reg_edge(edge_no + 4);
    timed_write(at, IDLE_LO, model.idle[31:0], 4'hF, accepted, responded);
    write_delay = int'(accepted - at);
    at = reg_edge(edge_no + 4);
    timed_read(at, ID, data, accepted);
    read_delay = int'(accepted - at);
    expect_equal("ID", data, ID_VALUE);
    if (!responded || write_delay <= 0 || read_delay <= 0)
      fail($sformatf("access delays not measured: write %0d, read %0d", write_delay, read_delay));
    $display("an access presented after reg_clk edge n is accepted at edge n+%0d (write) and n+%0d (read)",
             write_delay, read_delay);
  endtask

  // events whose port edge the bench sets: the last word of an outbound packet at the gated sink (of a short
  // interval for EVENT_SHORT), a word-31 request of an E1 that repeats its interval, the header of a fully active
  // inbound packet that commits, the header of an E1 63 packet and of a full E1's packet, and a strobe while the
  // drain holds its last word
  typedef enum {EVENT_TX, EVENT_W31, EVENT_COMMIT, EVENT_SHORT, EVENT_DROP, EVENT_SLIP, EVENT_OVERRUN} event_e;

  // edges from the port edge to the counting edge; the interface gives 2 for TX_PACKETS, the others are measured
  int latency [8];
  int slip_e1;
  int commit_e1;
  int commit_uses [63];
  int commit_seq [63];
  int outcome_calibrated;
  int outcome_other;
  int full_e1;

  function automatic int event_step(event_e kind, int k, int lost_step);
    case (kind)
      EVENT_TX:      return k == 0 ? 1 : 0;
      EVENT_W31:     return k == 4 ? 1 : 0;
      EVENT_SHORT:   return (k == 0 || k == 6) ? 1 : 0;
      EVENT_DROP:    return k == 2 ? 1 : 0;
      EVENT_SLIP:    return k == 3 ? 1 : 0;
      EVENT_OVERRUN: return k == 5 ? 1 : 0;
      default:       return k == 1 ? 1 : (k == 7 ? lost_step : 0);
    endcase
  endfunction

  function automatic bit last_waiting();
    return m_axis_tvalid === 1'b1 && model.old_queue.size() == 0 && model.tx_queue.size() > 0 &&
           model.tx_pos == model.tx_queue[0].beats.size() - 1;
  endfunction

  task automatic event_ready(event_e kind);
    int waited;
    if (kind inside {EVENT_TX, EVENT_SHORT, EVENT_OVERRUN}) begin
      if (!last_waiting() && model.tx_idle()) begin
        tick();
        push_interval(kind == EVENT_SHORT ? pool[0] : -1, -1, 0);
        strobe_push(0);
        wait_mapper();
      end
      waited = 0;
      while (!last_waiting()) begin
        tick();
        if (++waited > 5000) begin
          fail("no last word came to the gated sink");
          return;
        end
      end
      if (kind == EVENT_SHORT && !model.tx_queue[0].short_interval)
        fail("the last word at the gated sink is not of a short interval");

      // words of the interval that the timed strobe ends, while the drain holds its last word
      if (kind == EVENT_OVERRUN) begin
        tick();
        push_interval(-1, -1, 0);
        wait_mapper();
      end
    end else if (kind == EVENT_COMMIT) begin
      while (commit_e1 < 60 && (commit_uses[commit_e1] >= 3 || commit_e1 == slip_e1))
        commit_e1++;
      if (commit_e1 >= 60)
        fail("no E1 left with room for a commit");
    end
  endtask

  // the event's port edge is at
  task automatic fire(event_e kind, longint at, int lost_step);
    if (edge_no >= at - 1)
      fail($sformatf("event planned for edge %0d at edge %0d", at, edge_no));
    case (kind)
      EVENT_TX, EVENT_SHORT: begin
        last_release = at;
        wait_edge(at);
        last_release = -1;
        if (m_last_edge != at)
          fail($sformatf("last word planned for edge %0d, last taken at %0d", at, m_last_edge));
      end
      EVENT_W31: begin
        wait_edge(at - 1);
        if (pl_queue.size() != 0 || pl_gap != 0)
          fail("playout queue busy at a timed request");
        pl_push(0, slip_e1, 31);
        wait_edge(at);
        if (model.w31_edge[slip_e1] != at)
          fail($sformatf("word-31 request planned for edge %0d, sampled at %0d", at, model.w31_edge[slip_e1]));
      end
      EVENT_DROP, EVENT_SLIP: begin
        wait_edge(at - 1);
        if (source_queue.size() != 0 || s_axis_tvalid === 1'b1)
          fail("inbound busy at a timed header");
        if (kind == EVENT_DROP)
          source_queue.push_back(header_beat(63, 0, 0, 1, 0));
        else
          source_queue.push_back(header_beat(full_e1, model.expect_seq[full_e1], 0, 1, 0));
        wait_edge(at);
        if (s_header_edge != at)
          fail($sformatf("inbound header planned for edge %0d, last taken at %0d", at, s_header_edge));
      end
      EVENT_OVERRUN: begin
        wait_edge(at - 1);
        if (rx_queue.size() != 0 || rx_gap != 0)
          fail("mapper queue busy at a timed strobe");

        // the held last word goes at edge at+3, the first at which the drain counts as cut
        hold_old = 1;
        strobe_push(0);
        wait_edge(at);
        if (last_strobe_edge != at)
          fail($sformatf("strobe planned for edge %0d, sampled at %0d", at, last_strobe_edge));
        wait_edge(at + 2);
        hold_old = 0;
      end
      default: begin
        wait_edge(at - 1);
        if (source_queue.size() != 0 || s_axis_tvalid === 1'b1)
          fail("inbound busy at a timed packet");
        commit_seq[commit_e1] = (commit_seq[commit_e1] + 1 + lost_step) & 16'hFFFF;
        far_send(commit_e1, commit_seq[commit_e1]);
        commit_uses[commit_e1]++;
        wait_edge(at);
        if (s_header_edge != at)
          fail($sformatf("inbound header planned for edge %0d, last taken at %0d", at, s_header_edge));
      end
    endcase
  endtask

  task automatic settle(event_e kind);
    if (kind inside {EVENT_COMMIT, EVENT_DROP, EVENT_SLIP})
      far_wait();
    tick(RACE_CYCLES + 64);
    inbound_log.delete();
  endtask

  // a read of counter k handshaken d edges after the event's port edge; seen when it holds the event
  task automatic probe(event_e kind, int k, int d, output bit seen);
    longint      at;
    longint      accepted;
    logic [31:0] previous;
    logic [31:0] data;
    int          step;
    event_ready(kind);
    step = event_step(kind, k, 7);
    previous = model.counter(k);
    at = reg_edge(edge_no + 6 + (d > read_delay ? d - read_delay : 0));
    fork
      timed_read(at, counter_address(k), data, accepted);
      fire(kind, at + read_delay - d, 7);
    join
    settle(kind);
    seen = data === previous + 32'(step);
    if (accepted != at + read_delay)
      fail($sformatf("read planned for edge %0d, accepted at %0d", at + read_delay, accepted));
    else if (data !== previous && !seen)
      fail($sformatf("%s read %0d edges after its event: %0h, expected %0h or %0h", counter_name(k), d, data,
                     previous, previous + 32'(step)));
  endtask

  // a read accepted at edge R holds the events counted up to R-1, so the first read that sees the event gives its edge
  task automatic calibrate(event_e kind, int k);
    int  first;
    bit  seen;
    first = -1;
    for (int d = 0; d <= 160 && first < 0; d += 8) begin
      probe(kind, k, d, seen);
      if (seen)
        first = d;
    end
    if (first <= 0) begin
      fail($sformatf("%s: no read saw its event in the window, or one saw it at the event's own edge", counter_name(k)));
      latency[k] = 0;
      return;
    end
    for (int d = first - 7; d < first; d++) begin
      probe(kind, k, d, seen);
      if (seen) begin
        first = d;
        break;
      end
    end
    $display("%s counted its event at the port edge plus %0d: reads accepted %0d edges after the port edge saw it, %0d after did not",
             counter_name(k), first - 1, first, first - 1);
    if (kind == EVENT_TX)
      expect_equal("TX_PACKETS counting edge after the last word", first - 1, 2);
    else if (kind == EVENT_SHORT)
      expect_equal("SHORT counting edge after the last word", first - 1, 2);
    else
      latency[k] = first - 1;
  endtask

  // counter k written so that the event counter's counting edge is the write's edge plus offset; the outcome is
  // exact for TX_PACKETS, and either side of the write for an event with no port edge in the interface
  task automatic edge_trial(event_e kind, int event_k, int k, int offset, logic [31:0] old, logic [31:0] data,
                            logic [3:0] strb, int lost_step = 0);
    logic [31:0] counted_before;
    logic [31:0] counted_after;
    logic [31:0] want;
    logic [31:0] seen;
    int          step;
    longint      at;
    longint      accepted;
    bit          responded;
    string       what;
    step = event_step(kind, k, lost_step);
    axil_write(counter_address(k), old);
    event_ready(kind);
    at = reg_edge(edge_no + 6 + (latency[event_k] - write_delay - offset > 0 ? latency[event_k] - write_delay - offset : 0));
    fork
      timed_write(at, counter_address(k), data, strb, accepted, responded);
      fire(kind, at + write_delay + offset - latency[event_k], lost_step);
    join
    settle(kind);
    if (accepted != at + write_delay || !responded)
      fail($sformatf("write planned for edge %0d, accepted at %0d, response %b", at + write_delay, accepted, responded));
    counted_before = replaced(old + 32'(step), data, strb);
    counted_after = replaced(old, data, strb) + 32'(step);
    want = offset < 0 ? counted_before : counted_after;
    axil_read(counter_address(k), seen);
    what = $sformatf("%s at %08h written with %08h under strobes %b, %s counting at the write's edge %s%0d",
                     counter_name(k), old, data, strb, counter_name(event_k), offset < 0 ? "" : "+", offset);
    if (kind inside {EVENT_TX, EVENT_SHORT} || counted_before == counted_after)
      expect_equal(what, seen, want);
    else begin
      checks++;
      if (seen !== counted_before && seen !== counted_after)
        fail($sformatf("%s: expected %0h (counted before) or %0h (after), seen %0h", what, counted_before, counted_after, seen));
      else if (seen === want)
        outcome_calibrated++;
      else begin
        outcome_other++;
        $display("%s: %08h, the other side of the write from the measured counting edge", what, seen);
      end
      want = seen;
    end
    if (offset >= -2 && offset <= 0)
      $display("write at edge %0d, %s counting at %s%0d: %s %08h, %08h under %b gives %08h", accepted,
               counter_name(event_k), offset < 0 ? "" : "+", offset, counter_name(k), old, data, strb, seen);
    model.write_counter(k, want);
    for (int c = 0; c < 8; c++)
      if (c != k)
        check_counter(c, $sformatf("not written, after a write to %s", counter_name(k)));
  endtask

  // measurements and trials run in one process, so their code is compiled once
  typedef enum {JOB_MEASURE, JOB_CALIBRATE, JOB_TRIAL} counter_job_e;

  typedef struct {
    counter_job_e job;
    event_e       kind;
    int           event_k;
    int           k;
    int           offset;
    logic [31:0]  old;
    logic [31:0]  data;
    logic [3:0]   strb;
    int           lost_step;
  } counter_job_t;

  counter_job_t counter_jobs [$];
  int           counter_jobs_done;

  initial begin
    counter_jobs_done = 0;
    forever begin
      counter_job_t job;
      while (counter_jobs.size() == 0) begin
        @(negedge clk);
        #0.1;
      end
      job = counter_jobs[0];
      case (job.job)
        JOB_MEASURE:   measure_access();
        JOB_CALIBRATE: calibrate(job.kind, job.k);
        default:       edge_trial(job.kind, job.event_k, job.k, job.offset, job.old, job.data, job.strb, job.lost_step);
      endcase
      void'(counter_jobs.pop_front());
      counter_jobs_done++;
    end
  end

  task automatic counter_job(counter_job_e job, event_e kind = EVENT_TX, int event_k = 0, int k = 0, int offset = 0,
                             logic [31:0] old = '0, logic [31:0] data = '0, logic [3:0] strb = '0, int lost_step = 0);
    int id;
    counter_jobs.push_back('{job: job, kind: kind, event_k: event_k, k: k, offset: offset, old: old, data: data,
                             strb: strb, lost_step: lost_step});
    id = counter_jobs_done + counter_jobs.size();
    while (counter_jobs_done < id) begin
      @(negedge clk);
      #0.2;
    end
  endtask

  task automatic trial(event_e kind, int event_k, int k, int offset, logic [31:0] old, logic [31:0] data,
                       logic [3:0] strb, int lost_step = 0);
    counter_job(JOB_TRIAL, kind, event_k, k, offset, old, data, strb, lost_step);
  endtask

  // E1 62 started at count 1, so each word-31 request repeats its interval; E1s 10 to 59 take commits
  task automatic write_event_start();
    logic [62:0] enables;
    sink_mode = SINK_GATED;
    source_mode = SOURCE_QUEUE;
    start_up();
    tick(12);
    hold_last = 1;
    outcome_calibrated = 0;
    outcome_other = 0;
    latency[0] = 2;
    latency[6] = 2;

    pick_pool(8);
    enables = '0;
    foreach (pool[i]) begin
      enables[pool[i]] = 1;
      active_percent[pool[i]] = 100;
    end
    setup_pool(enables);
    tick();
    strobe_push(0);
    wait_mapper();
    source_queue.push_back('{data: 64'h3F, keep: 8'hFF, last: 1'b1, user: 1'b1});
    far_wait();
    expect_inbound("discarded after reset");

    slip_e1 = 62;
    far_send(slip_e1, 0);
    far_send(slip_e1, 1);
    commit_e1 = 10;
    for (int e = 10; e < 60; e++) begin
      commit_uses[e] = 0;
      commit_seq[e] = 16'(rand64());
      far_send(e, commit_seq[e]);
    end
    far_wait();
    inbound_log.delete();
    tick(RACE_CYCLES + 8);
    play(slip_e1, 31, 31);
    play(slip_e1, 31, 31);
    checks++;
    if (!model.play[slip_e1][0].started || model.play[slip_e1][0].count != 1)
      fail("E1 62 is not started at count 1");

    counter_job(JOB_MEASURE);
    counter_job(JOB_CALIBRATE, EVENT_TX, 0, 0);
    counter_job(JOB_CALIBRATE, EVENT_W31, 0, 4);
    counter_job(JOB_CALIBRATE, EVENT_COMMIT, 0, 1);
    counter_job(JOB_CALIBRATE, EVENT_COMMIT, 0, 7);
  endtask

  task automatic write_event_end();
    $display("events with no port edge: %0d outcomes on the side of the measured counting edge, %0d on the other",
             outcome_calibrated, outcome_other);
    hold_last = 0;
    wait_outbound_done();
    tick(20);
    check_counters();
  endtask

  task automatic test_counter_write_event();
    watchdog_cycles = edge_no + 300000;
    counter_test_start();
    write_event_start();

    // 0 with all strobes at each edge from n-2 to n+6 around a last word at edge n, counted at n+2
    for (int n = -2; n <= 6; n++)
      trial(EVENT_TX, 0, 0, 2 - n, 32'h0000_0005, 32'h0, 4'hF);
    // and around a commit that adds 250
    for (int offset = -4; offset <= 4; offset++)
      trial(EVENT_COMMIT, 7, 7, offset, 32'(rand64()), 32'h0, 4'hF, 250);
    for (int offset = -2; offset <= 1; offset++) begin
      trial(EVENT_W31, 4, 4, offset, 32'(rand64()), 32'h0, 4'hF);
      trial(EVENT_COMMIT, 1, 1, offset, 32'(rand64()), 32'h0, 4'hF, 3);
    end

    // another counter counts at the write's edge
    for (int offset = -1; offset <= 0; offset++) begin
      trial(EVENT_TX, 0, 6, offset, 32'(rand64()), 32'(rand64()), 4'hF);
      trial(EVENT_W31, 4, 0, offset, 32'(rand64()), 32'(rand64()), 4'hF);
      trial(EVENT_COMMIT, 7, 2, offset, 32'(rand64()), 32'(rand64()), 4'hF, 5);
    end
    write_event_end();
  endtask

  task automatic test_counter_write_partial();
    watchdog_cycles = edge_no + 300000;
    counter_test_start();
    write_event_start();

    // 0x0000_00FF written with 0 under strobe 0001, the event at the edge before, the middle edge, the write's edge
    for (int offset = -2; offset <= 1; offset++)
      trial(EVENT_TX, 0, 0, offset, 32'h0000_00FF, 32'h0, 4'b0001);

    // carries into and out of the written bytes, and a middle pair
    for (int offset = -2; offset <= 1; offset++) begin
      int steps [3];
      steps = '{251, 1, 200};
      trial(EVENT_TX, 0, 0, offset, 32'h00FF_FFFF, {8'hAB, 24'(rand64())}, 4'b1000);
      trial(EVENT_TX, 0, 0, offset, {16'(rand64()), 16'h0010}, {24'(rand64()), 8'hFF}, 4'b0001);
      trial(EVENT_TX, 0, 0, offset, 32'(rand64()), 32'(rand64()), 4'b0110);
      trial(EVENT_W31, 4, 4, offset, 32'h00FF_FFFF, {8'hAB, 24'(rand64())}, 4'b1000);
      trial(EVENT_W31, 4, 4, offset, {16'(rand64()), 16'h0010}, {24'(rand64()), 8'hFF}, 4'b0001);
      trial(EVENT_COMMIT, 7, 7, offset, 32'h0100_0000 - 32'(steps[0]), {8'hAB, 24'(rand64())}, 4'b1000, steps[0]);
      trial(EVENT_COMMIT, 7, 7, offset, {16'(rand64()), 16'h0010}, {24'(rand64()), 8'hFF}, 4'b0001, steps[2]);
      trial(EVENT_COMMIT, 7, 7, offset, 32'(rand64()), 32'(rand64()), 4'b0110, steps[1]);
      trial(EVENT_COMMIT, 1, 1, offset, 32'h00FF_FFFF, {8'hAB, 24'(rand64())}, 4'b1000, 3);
    end
    write_event_end();
  endtask

  task automatic test_counter_write_idle();
    logic [15:0] others [$];
    watchdog_cycles = edge_no + 80000;
    counter_test_start();
    sink_mode = SINK_SET;
    sink_level = 1;
    source_mode = SOURCE_QUEUE;
    start_up();
    tick(12);

    // other registers away from their reset values
    others = '{CTRL, ID, E1_ENABLE_LO, E1_ENABLE_HI, IDLE_LO, IDLE_HI};
    for (int k = 0; k < 8; k++)
      others.push_back(REF_BASE + 16'(4 * k));
    foreach (others[i])
      if (others[i] != ID && others[i] != CTRL)
        axil_write(others[i], 32'(rand64()));

    // every strobe pattern on every counter, all eight read back each time
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 16; s++) begin
        logic [3:0] strb;
        strb = 4'((s + 5 * k) % 16);
        axil_write(counter_address(k), 32'(rand64()), strb);
        for (int c = 0; c < 8; c++)
          check_counter(c, $sformatf("after a write to %s under strobes %b", counter_name(k), strb));
      end
    foreach (others[i])
      check_reg(others[i]);
    check_counters();
  endtask

  // no outbound word and no inbound packet near the writes, so every event falls clearly before or after them
  task automatic quiet_window();
    int waited;
    header_open = 0;
    hold_inbound = 1;
    waited = 0;
    while (edge_no - last_m_edge < 32 || !s_at_header || s_axis_tvalid === 1'b1 ||
           edge_no - last_s_edge < RACE_CYCLES + 32) begin
      tick();
      if (++waited > 5000) begin
        fail("no quiet point for the counter writes");
        return;
      end
    end
  endtask

  task automatic test_counter_clear();
    logic [62:0] enables;
    watchdog_cycles = edge_no + 250000;
    counter_test_start();
    sink_mode = SINK_GATED;
    source_mode = SOURCE_QUEUE;
    loopback_fifo = 1;
    source_reset_with_dut = 1;
    model.loopback_equal = 1;
    gap_percent = 10;
    start_up();
    full_pool_traffic(3, enables);

    for (int w = 0; w < 3; w++) begin
      allow_short = 1;
      skip_w31_percent = 25;
      into_drain(2 + 3 * w, below(20));
      quiet_window();
      $display("counter writes in the drain after the header of E1 %0d", m_header_e1);
      for (int k = 0; k < 8; k++)
        if (w == 1)
          axil_write(counter_address(k), 32'(rand64()), 4'(below(16)));
        else
          axil_write(counter_address(k), 32'h0);
      for (int k = 0; k < 8; k++)
        check_counter(k, w == 1 ? "preset in traffic" : "cleared in traffic");
      header_open = 1;
      hold_inbound = 0;
      interval_finish();
      run_interval();
      run_interval();
    end
    allow_short = 0;
    skip_w31_percent = 0;
    run_interval();
    wait_outbound_done();
    tick(20);
    check_counters();
  endtask

  task automatic test_counter_wrap();
    logic [62:0] enables;
    logic [31:0] presets [8];
    logic [31:0] data;
    longint      base;
    watchdog_cycles = edge_no + 150000;
    counter_test_start();
    sink_mode = SINK_SET;
    sink_level = 1;
    source_mode = SOURCE_QUEUE;
    start_up();
    tick(12);
    presets = '{32'hFFFF_FFF0, 32'hFFFF_FFF0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFF0, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                32'hFFFF_FFF0};
    for (int k = 0; k < 8; k++) begin
      axil_write(counter_address(k), presets[k]);
      check_counter(k, "preset");
    end

    // 24 packets, two of them short, and an overrun
    pick_pool(12);
    enables = '0;
    foreach (pool[i]) begin
      enables[pool[i]] = 1;
      active_percent[pool[i]] = pick_percent();
    end
    setup_pool(enables);
    tick();
    strobe_push(0);
    for (int i = 0; i < 2; i++) begin
      tick();
      push_interval(-1, pool[i], 0);
      strobe_push(0);
      wait_mapper();
      wait_outbound_done();
    end
    tick();
    push_interval(-1, -1, 0);
    base = m_words;
    strobe_push(0);
    wait_m_words(base + 10);
    sink_level = 0;
    wait_mapper();
    tick(30);
    push_interval(-1, -1, 0);
    wait_mapper();
    strobe_push(0);
    tick(24);
    sink_level = 1;
    wait_outbound_done();

    // LOST across the wrap by steps of 251, the largest that is not a late packet, and of 1
    source_queue.push_back('{data: 64'h3F, keep: 8'hFF, last: 1'b1, user: 1'b1});
    far_wait();
    expect_inbound("discarded after reset");
    far_send(0, 100);
    far_send(0, 96);
    far_wait();
    axil_read(LOST, data);
    expect_equal("LOST from FFFFFFF0 after a step of 251", data, 32'h0000_00EB);
    axil_write(LOST, 32'hFFFF_FF05);
    far_send(1, 7);
    far_send(1, 3);
    far_wait();
    axil_read(LOST, data);
    expect_equal("LOST from FFFFFF05 after a step of 251", data, 32'h0000_0000);
    axil_write(LOST, 32'hFFFF_FFFF);
    far_send(2, 0);
    far_send(2, 2);
    far_wait();
    axil_read(LOST, data);
    expect_equal("LOST from FFFFFFFF after a step of 1", data, 32'h0000_0000);

    // RX_PACKETS past 16 commits, a slip by deletion, a drop
    for (int e = 3; e < 13; e++)
      far_send(e, 0);
    for (int s = 1; s <= 4; s++)
      far_send(3, s);
    source_queue.push_back('{data: 64'h3F, keep: 8'hFF, last: 1'b1, user: 1'b0});
    far_wait();
    inbound_log.delete();

    // 17 intervals played again
    tick(RACE_CYCLES + 8);
    play(2, 31, 31);
    play(2, 31, 31);
    for (int i = 0; i < 17; i++)
      play(2, 31, 31);

    tick(20);
    check_counters();
    for (int k = 0; k < 8; k++) begin
      checks++;
      if (model.counter(k) >= presets[k])
        fail($sformatf("%s did not wrap: model at %08h from %08h", counter_name(k), model.counter(k), presets[k]));
    end
  endtask

  task automatic test_counter_write_reset();
    logic [62:0] enables;
    logic [31:0] data;
    longint      at;
    longint      accepted;
    longint      first_low;
    bit          responded;
    watchdog_cycles = edge_no + 100000;
    counter_test_start();
    sink_mode = SINK_GATED;
    hold_last = 1;
    source_mode = SOURCE_QUEUE;
    start_up();
    counter_job(JOB_MEASURE);

    // the write's edge from m-6 to m+5, with rst_n last sampled low at edge m; the counters count again from m+3
    for (int offset = -6; offset <= 5; offset++) begin
      int          k;
      logic [31:0] value;
      longint      last_low;
      k = (offset + 6) % 8;
      value = 32'(rand64()) | 32'h1;
      at = reg_edge(edge_no + 40);
      last_low = at + write_delay - offset;
      fork
        timed_write(at, counter_address(k), value, 4'hF, accepted, responded);
        begin
          wait_edge(last_low - 20);
          @(negedge clk);
          rst_n = 0;
          wait_edge(last_low);
          @(negedge clk);
          rst_n = 1;
        end
      join
      tick(4);
      checks++;
      if (accepted != at + write_delay || !responded)
        fail($sformatf("write in rst_n planned for edge %0d, accepted at %0d, response %b", at + write_delay, accepted, responded));
      if (accepted >= last_low + 3)
        model.write_counter(k, value);
      axil_read(counter_address(k), data);
      expect_equal($sformatf("%s written at edge m%s%0d", counter_name(k), offset < 0 ? "" : "+", offset),
                   data, model.counter(k));
    end

    // the write's edge from one reg_clk edge before reg_rst_n is first sampled low to three after it
    for (int q = -1; q <= 3; q++) begin
      int          k;
      logic [31:0] value;
      bit          taken;
      k = (q + 3) % 8;
      axil_write(counter_address(k), 32'(rand64()));
      value = 32'(rand64());
      at = reg_edge(edge_no + 24);
      first_low = at + write_delay - 2 * q;
      fork
        timed_write(at, counter_address(k), value, 4'hF, accepted, responded, write_delay / 2 + 3);
        begin
          wait_edge(first_low - 2);
          @(negedge clk);
          reg_rst_n = 0;
          repeat (8) @(posedge reg_clk);
          @(negedge clk);
          reg_rst_n = 1;
        end
      join
      after_reg_reset();
      taken = accepted >= 0 && accepted < first_low + 4;
      if (accepted >= 0)
        $display("reg_rst_n sampled low from edge %0d: write to %s accepted %0d edges after, %s", first_low,
                 counter_name(k), accepted - first_low, taken ? "taken" : "discarded");
      else
        $display("reg_rst_n sampled low from edge %0d: write to %s not accepted", first_low, counter_name(k));
      if (taken)
        model.write_counter(k, value);
      axil_read(counter_address(k), data);
      expect_equal($sformatf("%s written with reg_rst_n sampled low from edge %0d", counter_name(k), first_low),
                   data, model.counter(k));
    end

    // a write at the edge at which reg_rst_n takes effect, with a TX_PACKETS event at that edge
    last_release = edge_no + 2;
    tick(4);
    last_release = -1;
    pick_pool(1);
    enables = '0;
    enables[pool[0]] = 1;
    active_percent[pool[0]] = 100;
    setup_pool(enables);
    tick();
    strobe_push(0);
    event_ready(EVENT_TX);
    axil_write(TX_PACKETS, 32'h0000_0007);
    event_ready(EVENT_TX);
    at = reg_edge(edge_no + 24);
    first_low = at + write_delay - 4;
    fork
      timed_write(at, TX_PACKETS, 32'h0, 4'hF, accepted, responded, write_delay / 2 + 3);
      fire(EVENT_TX, at + write_delay - 2, 0);
      begin
        wait_edge(first_low - 2);
        @(negedge clk);
        reg_rst_n = 0;
        repeat (8) @(posedge reg_clk);
        @(negedge clk);
        reg_rst_n = 1;
      end
    join
    after_reg_reset();
    checks++;
    if (accepted != first_low + 4 || responded)
      fail($sformatf("write planned at the edge of reg_rst_n's effect %0d: accepted at %0d, response %b", first_low + 4,
                     accepted, responded));
    axil_read(TX_PACKETS, data);
    expect_equal("TX_PACKETS written with 0 at the edge of reg_rst_n's effect, with an event there", data, 32'h0000_0008);

    hold_last = 0;
    wait_outbound_done();
    tick(20);
    check_counters();
  endtask

  // rx_enable and RX_DROPS

  function automatic string signed_text(longint n);
    return n < 0 ? $sformatf("%0d", n) : $sformatf("+%0d", n);
  endfunction

  function automatic string pick(bit condition, string yes, string no);
    if (condition)
      return yes;
    return no;
  endfunction

  // words for a far-end packet of E1 e1, fully active unless active is given
  function automatic void far_beats(int e1, int seq, ref beat_t beats [$], input logic [127:0] active = '1);
    packet_t packet;
    packet = far_packet(e1, seq, active);
    foreach (packet.beats[i])
      beats.push_back(packet.beats[i]);
  endfunction

  // an E1 63 packet of three words, so that its own second word closes its window
  function automatic void e1_63_beats(ref beat_t beats [$]);
    beats.push_back(header_beat(63, 0, 0, 0, 0));
    beats.push_back('{data: rand64(), keep: 8'hFF, last: 1'b0, user: 1'b0});
    beats.push_back('{data: rand64(), keep: 8'hFF, last: 1'b1, user: 1'b0});
  endfunction

  task automatic wait_inbound_idle(int edges);
    while (edge_no - model.inbound_busy < edges || source_queue.size() > 0 || s_axis_tvalid === 1'b1)
      tick();
  endtask

  // the first beat is transferred at edge at, and playout requests of words 0 to 30 of E1 play_e1 start with it
  task automatic send_at(longint at, beat_t beats [$], int play_e1 = -1);
    if (edge_no >= at - 1)
      fail($sformatf("inbound words planned for edge %0d at edge %0d", at, edge_no));
    wait_edge(at - 1);
    if (source_queue.size() != 0 || s_axis_tvalid === 1'b1 || s_axis_tready !== 1'b1)
      fail("inbound port busy at a timed packet");
    if (play_e1 >= 0 && (pl_queue.size() != 0 || pl_gap != 0))
      fail("playout queue busy at a timed packet");
    foreach (beats[i])
      source_queue.push_back(beats[i]);
    if (play_e1 >= 0)
      for (int k = 0; k < 31; k++)
        pl_push(k == 0 ? 0 : 1, play_e1, k);
    wait_edge(at);
    if (s_edges.size() == 0 || s_edges[0] != at)
      fail($sformatf("inbound packet planned for edge %0d, first word taken at %0d", at,
                     s_edges.size() > 0 ? s_edges[0] : -1));
  endtask

  // a CTRL write accepted at edge w and packets whose first word is transferred at edge at
  // a CTRL write accepted at edge w, after one that clears it at clear_at, and packets whose first word is transferred at at
  task automatic ctrl_trial(longint w, longint at, logic [31:0] ctrl, beat_t beats [$], int play_e1 = -1,
                            longint clear_at = -1);
    longint accepted [2];
    bit     responded [2];
    s_edges.delete();
    record_inbound = 1;
    accepted[0] = clear_at;
    responded[0] = 1;
    fork
      begin
        if (clear_at >= 0)
          timed_write(clear_at - write_delay, CTRL, 32'h0, 4'hF, accepted[0], responded[0]);
        timed_write(w - write_delay, CTRL, ctrl, 4'hF, accepted[1], responded[1]);
      end
      send_at(at, beats, play_e1);
    join
    far_wait();
    wait_mapper();
    record_inbound = 0;
    if (accepted[0] != clear_at || accepted[1] != w || !responded[0] || !responded[1])
      fail($sformatf("CTRL writes planned for edges %0d and %0d, accepted at %0d and %0d", clear_at, w, accepted[0],
                     accepted[1]));
  endtask

  // 1: a write accepted at w decides the header transferred at t, 0: only later headers, 2: either
  function automatic int window_rule(longint w, longint t, longint u, bit exact);
    if (w <= t)
      return 1;
    if (exact || w >= u - 1)
      return 0;
    return 2;
  endfunction

  // RX_DROPS read and held to the rule for the E1 63 header judged with old or with new rx_enable; outcomes counts
  // headers judged with the old and the new value, outside the window and inside it
  task automatic check_drop(string what, logic [31:0] base, int rule, bit old_value, bit new_value, ref int outcomes [4]);
    logic [31:0] seen;
    bit          judged;
    string       result;
    axil_read(RX_DROPS, seen);
    checks++;
    if (rule == 2 && old_value != new_value) begin
      if (seen !== base && seen !== base + 1)
        fail($sformatf("%s: RX_DROPS %0h or %0h expected, seen %0h", what, base, base + 1, seen));
      outcomes[seen === base + 32'(new_value) ? 3 : 2]++;
      if (model.either[2] != 1)
        fail($sformatf("%s: the model has %0d undecided drops, 1 expected", what, model.either[2]));
    end else begin
      judged = rule == 1 ? new_value : old_value;
      if (seen !== base + 32'(judged))
        fail($sformatf("%s: RX_DROPS %0h expected, seen %0h", what, base + 32'(judged), seen));
      if (old_value != new_value)
        outcomes[rule == 1 ? 1 : 0]++;
      if (model.either[2] != 0)
        fail($sformatf("%s: the model has %0d undecided drops, none expected", what, model.either[2]));
    end
    result = model.settle_either(2, seen);
    if (result != "")
      fail($sformatf("%s: model %s", what, result));
  endtask

  // a counter read, held to the model's range where a header lay in a window
  task automatic settle_counter(int k, string what);
    logic [31:0] seen;
    string       result;
    axil_read(counter_address(k), seen);
    checks++;
    result = model.settle_either(k, seen);
    if (result != "")
      fail($sformatf("%s, %s: %s", what, counter_name(k), result));
  endtask

  // E1 5 started at count 2 for playout requests, E1 20 full and not started
  task automatic rx_start();
    counter_test_start();
    sink_mode = SINK_SET;
    sink_level = 1;
    source_mode = SOURCE_QUEUE;
    start_up();
    tick(12);
    axil_write(CTRL, 32'h2);
    tick();
    source_queue.push_back('{data: 64'h3F, keep: 8'hFF, last: 1'b1, user: 1'b1});
    far_wait();
    expect_inbound("discarded after reset");
    full_e1 = 20;
    for (int s = 0; s < 4; s++)
      far_send(full_e1, s);
    far_send(5, 0);
    far_send(5, 1);
    far_wait();
    tick(RACE_CYCLES + 8);
    play(5, 31, 31);
    checks++;
    if (model.play[full_e1][0].count != 4 || !model.play[5][0].started)
      fail("E1 20 is not full, or E1 5 is not started");
    inbound_log.delete();
    counter_job(JOB_MEASURE);
  endtask

  task automatic test_rx_enable_edges();
    int     outcomes [4];
    int     commit_use;
    int     commit_seq [63];
    longint offset_of [2];
    longint second_word;
    string  backlog [2];
    watchdog_cycles = edge_no + 80000;
    rx_start();
    outcomes = '{default: 0};

    // idle queue: a write accepted at t decides the header transferred at t, one at t+1 does not
    for (int dir = 0; dir < 2; dir++)
      for (int d = -2; d <= 3; d++) begin
        bit          old_value;
        longint      w;
        longint      t;
        logic [31:0] base;
        beat_t       beats [$];
        old_value = dir == 0;
        axil_write(CTRL, {30'b0, old_value, 1'b0});
        wait_inbound_idle(70);
        base = model.counter(2);
        w = reg_edge(edge_no + write_delay + 8);
        t = w - d;
        beats.push_back(header_beat(63, 0, 0, 1, 0));
        ctrl_trial(w, t, {30'b0, !old_value, 1'b0}, beats);
        check_drop($sformatf("idle queue, header at t, CTRL write at t%s setting rx_enable to %0b", signed_text(d),
                             !old_value), base, window_rule(w, t, t, 1), old_value, !old_value, outcomes);
      end
    $display("rx_enable on an idle queue: %0d headers judged with the old value and %0d with the new", outcomes[0],
             outcomes[1]);

    // writes from t-2 to t+3 behind a one-word packet of the full E1 (SLIP_DELETE), and to t+5 behind a fully
    // active packet and such a one-word packet, whose check waits for the frame lines of the first, with playout
    // requests running; the first trial of each, whose write keeps rx_enable, places the header. Where the write
    // sets rx_enable, a write after the second word of the good packet has cleared it
    backlog = '{"behind a one-word packet", "behind a fully active and a one-word packet with playout"};
    commit_use = 0;
    for (int e = 0; e < 63; e++)
      commit_seq[e] = below(65536);
    for (int kind = 0; kind < 2; kind++) begin
      int writes;
      writes = kind == 0 ? 6 : 8;
      outcomes = '{default: 0};
      for (int trial = -1; trial < 2 * writes; trial++) begin
        bit          old_value;
        bit          new_value;
        int          d;
        longint      w;
        longint      t;
        longint      start;
        longint      u;
        longint      clear_at;
        logic [31:0] base;
        logic [31:0] slips;
        beat_t       beats [$];
        old_value = trial < writes;
        new_value = trial < 0 ? old_value : !old_value;
        d = trial < 0 ? 0 : trial % writes - 2;
        axil_write(CTRL, {30'b0, old_value || kind == 1, 1'b0});
        wait_inbound_idle(70);
        base = model.counter(2);
        slips = model.counter(3);
        if (kind == 1) begin
          int e1;
          e1 = 30 + commit_use / 3;
          far_beats(e1, commit_seq[e1], beats);
          commit_seq[e1]++;
          commit_use++;
        end
        beats.push_back(header_beat(full_e1, model.expect_seq[full_e1], 0, 1, 0));
        e1_63_beats(beats);
        w = reg_edge(edge_no + write_delay + 8 + (trial < 0 ? 0 : offset_of[kind] + 2));
        start = trial < 0 ? w + 2 : w - d - offset_of[kind];
        clear_at = kind == 1 && !old_value ? reg_edge(start + second_word + 4) : -1;
        ctrl_trial(w, start, {30'b0, new_value, 1'b0}, beats, kind == 1 ? 5 : -1, clear_at);
        t = s_edges[beats.size() - 3];
        u = s_edges[beats.size() - 1];
        if (trial < 0) begin
          offset_of[kind] = t - start;
          if (kind == 1)
            second_word = s_edges[2] - start;
          $display("%s: the E1 63 header is transferred %0d edges after the first word, and its window is t+1 to t+%0d",
                   backlog[kind], offset_of[kind], u - 2 - t);
        end else if (w - t != d)
          $display("header placed at t, write at t%s where t%s was planned", signed_text(w - t), signed_text(d));
        if (clear_at >= 0 && clear_at < s_edges[2] - 1)
          fail($sformatf("rx_enable cleared at edge %0d, inside the window of the packet before", clear_at));
        check_drop($sformatf("%s, header at t, transfer of the second word after it at t+%0d, CTRL write at t%s setting rx_enable to %0b",
                             backlog[kind], u - t, signed_text(w - t), new_value), base, window_rule(w, t, u, 0), old_value,
                   new_value, outcomes);
        if (kind == 0)
          expect_equal($sformatf("model's SLIP_DELETE after a one-word packet at edge %0d, CTRL write at %0d", s_edges[0], w),
                       model.counter(3), slips + 32'(window_rule(w, s_edges[0], s_edges[0], 1) == 1 ? new_value : old_value));
        settle_counter(3, "after a header behind a backlog");
        check_counter(1, "after a header behind a backlog");
      end
      $display("rx_enable %s: %0d headers judged with the old value and %0d with the new outside the window, %0d and %0d in it",
               backlog[kind], outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    end
    tick(20);
    check_counters();
  endtask

  task automatic test_rx_drops_write();
    int          outcomes [3];
    int          commit_use;
    int          commit_seq [63];
    longint      offset_of;
    longint      write_gap;
    logic [31:0] value;
    logic [31:0] seen;
    watchdog_cycles = edge_no + 80000;
    rx_start();

    // RX_DROPS written at each edge from t-6 to t+12 around a packet refused with rx_enable clear
    axil_write(CTRL, 32'h0);
    for (int d = -6; d <= 12; d++) begin
      longint accepted;
      longint t;
      longint w;
      bit     responded;
      beat_t  beats [$];
      string  kind;
      case ((d + 6) % 7)
        0: begin kind = "E1 63"; beats.push_back(header_beat(63, 0, 0, 1, 0)); end
        1: begin kind = "E1 200"; e1_63_beats(beats); beats[0].data[7:0] = 8'd200; end
        2: begin kind = "late"; far_beats(5, 1, beats); end
        3: begin kind = "full buffer"; beats.push_back(header_beat(full_e1, model.expect_seq[full_e1], 0, 1, 0)); end
        4: begin kind = "tuser on the header"; far_beats(6, 0, beats); beats[0].user = 1; end
        5: begin kind = "one word"; beats.push_back(header_beat(6, 0, 0, 1, 0)); end
        default: begin kind = "good"; far_beats(6, 0, beats); end
      endcase
      wait_inbound_idle(70);
      value = 32'(rand64());
      w = reg_edge(edge_no + write_delay + 8);
      t = w - d;
      s_edges.delete();
      record_inbound = 1;
      fork
        timed_write(w - write_delay, RX_DROPS, value, 4'hF, accepted, responded);
        send_at(t, beats);
      join
      far_wait();
      record_inbound = 0;
      if (accepted != w || !responded)
        fail($sformatf("RX_DROPS write planned for edge %0d, accepted at %0d, response %b", w, accepted, responded));
      model.write_counter(2, value);
      axil_read(RX_DROPS, seen);
      expect_equal($sformatf("RX_DROPS written at t%s around a %s packet refused with rx_enable clear", signed_text(d),
                             kind), seen, value);
      inbound_log.delete();
    end
    check_counter(1, "after packets refused with rx_enable clear");
    check_counter(3, "after packets refused with rx_enable clear");

    // RX_DROPS at 0xFF written with 0 under 0001 near the drop of an E1 63 header behind a fully active packet and
    // a one-word packet of the full E1, just after or just before a CTRL write that clears rx_enable at each edge
    // from t-1 to t+14, or from t+2 to t+25; the first trial, whose write keeps rx_enable, places the header
    outcomes = '{default: 0};
    commit_use = 0;
    for (int e = 0; e < 63; e++)
      commit_seq[e] = below(65536);
    for (int trial = -1; trial < 40; trial++) begin
      bit          drops_first;
      int          delta;
      longint      w;
      longint      start;
      longint      t;
      longint      u;
      longint      accepted [2];
      bit          responded [2];
      logic [31:0] counted_before;
      logic [31:0] counted_after;
      int          rule;
      int          commit_e1;
      beat_t       beats [$];
      string       what;
      drops_first = trial >= 16;
      delta = drops_first ? trial - 14 : trial - 1;
      axil_write(CTRL, 32'h2);
      axil_write(RX_DROPS, 32'h0000_00FF);
      wait_inbound_idle(70);
      commit_e1 = 30 + commit_use / 3;
      far_beats(commit_e1, commit_seq[commit_e1], beats);
      commit_seq[commit_e1]++;
      commit_use++;
      beats.push_back(header_beat(full_e1, model.expect_seq[full_e1], 0, 1, 0));
      e1_63_beats(beats);
      if (trial < 0) begin
        w = reg_edge(edge_no + write_delay + 8);
        start = w + 2;
      end else begin
        w = reg_edge(edge_no + write_delay + write_gap + offset_of + 30);
        start = w - delta - offset_of;
      end
      s_edges.delete();
      record_inbound = 1;
      fork
        if (drops_first) begin
          timed_write(w - write_gap - write_delay, RX_DROPS, 32'h0, 4'b0001, accepted[1], responded[1]);
          timed_write(reg_edge(edge_no + 1), CTRL, 32'h0, 4'hF, accepted[0], responded[0]);
        end else begin
          timed_write(w - write_delay, CTRL, trial < 0 ? 32'h2 : 32'h0, 4'hF, accepted[0], responded[0]);
          timed_write(reg_edge(edge_no + 1), RX_DROPS, 32'h0, 4'b0001, accepted[1], responded[1]);
        end
        send_at(start, beats, 5);
      join
      far_wait();
      wait_mapper();
      record_inbound = 0;
      t = s_edges[beats.size() - 3];
      u = s_edges[beats.size() - 1];
      if (trial < 0) begin
        offset_of = t - start;
        write_gap = accepted[1] - accepted[0];
      end
      if (accepted[0] != w || !responded[0] || accepted[1] < 0 || !responded[1])
        fail($sformatf("CTRL write planned for edge %0d, accepted at %0d, RX_DROPS at %0d", w, accepted[0], accepted[1]));
      rule = trial < 0 ? 0 : window_rule(accepted[0], t, u, 0);
      if (trial >= 0 && (rule == 2) != (model.either[2] == 1))
        fail($sformatf("CTRL write at t%s, second word after the header at t+%0d: the model has %0d undecided drops",
                       signed_text(w - t), u - t, model.either[2]));
      counted_before = 32'h0000_0100;
      counted_after = 32'h0000_0001;
      axil_read(RX_DROPS, seen);
      what = $sformatf("header at t, its second word after at t+%0d, CTRL %s at t%s, RX_DROPS written at t%s",
                       u - t, pick(trial < 0, "kept", "cleared"), signed_text(w - t), signed_text(accepted[1] - t));
      checks++;
      if (trial < 0)
        ;
      else if (seen === 32'h0)
        outcomes[2]++;
      else if (seen === counted_before)
        outcomes[0]++;
      else if (seen === counted_after)
        outcomes[1]++;
      if (rule == 1 && seen !== 32'h0)
        fail($sformatf("%s: RX_DROPS 0 expected, seen %0h", what, seen));
      else if (rule == 0 && seen !== counted_before && seen !== counted_after)
        fail($sformatf("%s: RX_DROPS %0h (counted before) or %0h (after) expected, seen %0h", what, counted_before,
                       counted_after, seen));
      else if (rule == 2 && seen !== counted_before && seen !== counted_after && seen !== 32'h0)
        fail($sformatf("%s: RX_DROPS %0h, %0h or 0 expected, seen %0h", what, counted_before, counted_after, seen));
      $display("%s: %08h", what, seen);
      model.either[2] = 0;
      model.write_counter(2, seen);
      settle_counter(3, "after a header behind a fully active and a one-word packet");
      check_counter(1, "after a header behind a fully active and a one-word packet");
    end
    $display("RX_DROPS at 0xFF written with 0 under 0001: %0d counted before the write, %0d after, %0d with no drop",
             outcomes[0], outcomes[1], outcomes[2]);
    axil_write(CTRL, 32'h2);
    tick(20);
    check_counters();
  endtask

  task automatic test_refuse_two_reasons();
    string kinds [6];
    watchdog_cycles = edge_no + 40000;
    rx_start();
    kinds = '{"tuser header", "one word", "count", "tuser payload", "tlast and tuser", "late"};

    // at a full E1 every packet with a correct sequence is a slip by deletion, and a late one a drop
    for (int enable = 1; enable >= 0; enable--) begin
      axil_write(CTRL, {30'b0, enable[0], 1'b0});
      foreach (kinds[i]) begin
        int seq;
        seq = kinds[i] == "late" ? 2 : 4;
        tick();
        if (kinds[i] == "tlast and tuser")
          source_queue.push_back(header_beat(full_e1, seq, 0, 1, 1));
        else if (kinds[i] == "late")
          far_send(full_e1, seq);
        else
          far_send_bad(full_e1, seq, kinds[i]);
        far_wait();
        expect_inbound(pick(!enable, "dropped, rx_enable clear", pick(kinds[i] == "late", "dropped, late or repeated",
                                                                      "dropped, buffer full")));
        check_counter(2, $sformatf("%s at a full E1 with rx_enable %0b", kinds[i], enable[0]));
        check_counter(3, $sformatf("%s at a full E1 with rx_enable %0b", kinds[i], enable[0]));
      end
    end

    // the other header checks with rx_enable clear
    for (int i = 0; i < 6; i++) begin
      tick();
      case (i)
        0: far_send_bad(7, 0, "e1 63");
        1: far_send_bad(7, 0, "e1 200");
        2: far_send(5, 1);
        3: far_send_bad(7, 0, "tuser header");
        4: far_send_bad(7, 0, "one word");
        default: far_send(7, 0);
      endcase
      far_wait();
      expect_inbound("dropped, rx_enable clear");
      check_counter(2, "a packet refused with rx_enable clear");
      check_counter(1, "a packet refused with rx_enable clear");
    end

    // and with rx_enable set, where E1 63, E1 200 and a late packet count
    axil_write(CTRL, 32'h2);
    for (int i = 0; i < 3; i++) begin
      tick();
      case (i)
        0: far_send_bad(7, 0, "e1 63");
        1: far_send_bad(7, 0, "e1 200");
        default: far_send(5, 1);
      endcase
      far_wait();
      expect_inbound(pick(i < 2, "dropped, E1 63 or more", "dropped, late or repeated"));
      check_counter(2, "a packet refused with rx_enable set");
    end
    tick(20);
    check_counters();
  endtask

  // reg_rst_n first sampled low at edge c, held for eight reg_clk cycles
  task automatic reg_pulse(longint c);
    wait_edge(c - 2);
    @(negedge clk);
    reg_rst_n = 0;
    repeat (8) @(posedge reg_clk);
    @(negedge clk);
    reg_rst_n = 1;
  endtask

  task automatic test_rx_enable_reset();
    logic [31:0] base;
    logic [31:0] seen;
    beat_t       beats [$];
    watchdog_cycles = edge_no + 40000;
    rx_start();

    // E1 63 headers on an idle queue sampled at c to c+6, reg_rst_n first sampled low at c: CTRL clears at c+4
    for (int k = -1; k <= 5; k++) begin
      longint c;
      longint t;
      axil_write(CTRL, 32'h2);
      wait_inbound_idle(70);
      base = model.counter(2);
      c = reg_edge(edge_no + 12);
      t = c + k;
      beats.delete();
      beats.push_back(header_beat(63, 0, 0, 1, 0));
      s_edges.delete();
      record_inbound = 1;
      fork
        reg_pulse(c);
        send_at(t, beats);
      join
      record_inbound = 0;
      after_reg_reset();
      axil_read(RX_DROPS, seen);
      expect_equal($sformatf("RX_DROPS after an E1 63 header sampled at c%s, reg_rst_n first sampled low at c",
                             signed_text(k + 1)), seen, base + 32'(t + 1 <= c + 4));
      check_counter(2, "model, after an E1 63 header near reg_rst_n");
    end
    inbound_log.delete();

    // packets sampled before c+4 and ended after it: tuser on the last word is a drop, a good packet commits
    for (int good = 0; good < 2; good++) begin
      longint c;
      axil_write(CTRL, 32'h2);
      wait_inbound_idle(70);
      beats.delete();
      far_beats(7, 40 + good, beats);
      beats[beats.size() - 1].user = !good;
      for (int i = 0; i < beats.size() - 1; i++)
        source_queue.push_back(beats[i]);
      while (source_queue.size() > 0 || s_axis_tvalid === 1'b1)
        tick();
      c = reg_edge(edge_no + 6);
      reg_pulse(c);
      tick(8);
      source_queue.push_back(beats[beats.size() - 1]);
      far_wait();
      expect_inbound(pick(good, "committed", "bad, tuser"));
      after_reg_reset();
      check_counter(2, $sformatf("%s packet across reg_rst_n", pick(good, "good", "tuser on the last word of a")));
      check_counter(1, $sformatf("%s packet across reg_rst_n", pick(good, "good", "tuser on the last word of a")));
    end

    // and after it, with CTRL still clear, a packet is refused
    far_send(7, 42);
    far_wait();
    expect_inbound("dropped, rx_enable clear");
    tick(20);
    check_counters();
  endtask

  task automatic test_rx_enable_in_flight();
    beat_t beats [$];
    watchdog_cycles = edge_no + 40000;
    rx_start();
    set_tables(8, 0, 1, 1);

    // CTRL cleared and RX_DROPS written with 0 after the third word of a packet, which then ends
    for (int kind = 0; kind < 3; kind++) begin
      string what;
      what = pick(kind == 0, "tuser on the last word", pick(kind == 1, "good, first", "good, three lost"));
      axil_write(CTRL, 32'h2);
      beats.delete();
      far_beats(8, kind == 0 ? 9 : (kind == 1 ? 10 : 14), beats, first_groups(8));
      if (kind == 0)
        beats[beats.size() - 1].user = 1;
      for (int i = 0; i < 3; i++)
        source_queue.push_back(beats[i]);
      while (source_queue.size() > 0 || s_axis_tvalid === 1'b1)
        tick();
      axil_write(CTRL, 32'h0);
      axil_write(RX_DROPS, 32'h0);
      check_counter(2, $sformatf("written with 0 in a packet (%s) after rx_enable was cleared", what));
      for (int i = 3; i < beats.size(); i++)
        source_queue.push_back(beats[i]);
      far_wait();
      expect_inbound(pick(kind == 0, "bad, tuser", "committed"));
      check_counter(2, $sformatf("after the end of a packet (%s) whose header was sampled with rx_enable set", what));
      check_counter(1, $sformatf("after the end of a packet (%s) whose header was sampled with rx_enable set", what));
      check_counter(7, $sformatf("after the end of a packet (%s) whose header was sampled with rx_enable set", what));
    end

    // the next header is refused, and the sequence after it commits with nothing lost
    far_send(8, 15, first_groups(8));
    far_wait();
    expect_inbound("dropped, rx_enable clear");
    axil_write(CTRL, 32'h2);
    far_send(8, 15, first_groups(8));
    far_wait();
    expect_inbound("committed");
    tick(20);
    check_counters();
  endtask

  // counter writes at the events of SHORT, RX_DROPS, SLIP_DELETE and OVERRUN

  // one E1 in the drain, with the gated sink holding each last word
  task automatic write_rare_start(int activity);
    logic [62:0] enables;
    sink_mode = SINK_GATED;
    source_mode = SOURCE_QUEUE;
    start_up();
    tick(12);
    outcome_calibrated = 0;
    outcome_other = 0;
    latency[0] = 2;
    latency[6] = 2;
    pick_pool(1);
    active_percent[pool[0]] = activity;
    enables = '0;
    enables[pool[0]] = 1;
    setup_pool(enables);
    tick();
    strobe_push(0);

    // both halves written whole, so that a short interval drains a word of the one before
    hold_last = 0;
    for (int i = 0; i < 2; i++) begin
      tick();
      push_interval(-1, -1, 0);
      strobe_push(0);
      wait_mapper();
    end
    wait_outbound_done();
    hold_last = 1;
    source_queue.push_back('{data: 64'h3F, keep: 8'hFF, last: 1'b1, user: 1'b1});
    far_wait();
    expect_inbound("discarded after reset");
    counter_job(JOB_MEASURE);
  endtask

  task automatic test_counter_write_short();
    watchdog_cycles = edge_no + 80000;
    counter_test_start();
    write_rare_start(1004);
    counter_job(JOB_CALIBRATE, EVENT_SHORT, 0, 6);

    // 0 with all strobes at each edge from n-2 to n+6 around the last word of a short packet at edge n
    for (int n = -2; n <= 6; n++)
      trial(EVENT_SHORT, 6, 6, 2 - n, 32'h0000_0005, 32'h0, 4'hF);

    // a carry out of the written byte, and TX_PACKETS counting the same packet
    for (int offset = -2; offset <= 1; offset++) begin
      trial(EVENT_SHORT, 6, 6, offset, 32'h0000_00FF, 32'h0, 4'b0001);
      trial(EVENT_SHORT, 6, 0, offset, 32'(rand64()), 32'(rand64()), 4'hF);
    end
    write_event_end();
  endtask

  task automatic test_counter_write_drop();
    watchdog_cycles = edge_no + 80000;
    counter_test_start();
    write_rare_start(1004);
    full_e1 = pool[0] == 20 ? 21 : 20;
    for (int s = 0; s < 4; s++)
      far_send(full_e1, s);
    far_wait();
    inbound_log.delete();
    counter_job(JOB_CALIBRATE, EVENT_DROP, 0, 2);
    counter_job(JOB_CALIBRATE, EVENT_SLIP, 0, 3);

    // either side of the write, each event counted once
    for (int offset = -4; offset <= 4; offset++) begin
      trial(EVENT_DROP, 2, 2, offset, 32'(rand64()), 32'h0, 4'hF);
      trial(EVENT_SLIP, 3, 3, offset, 32'(rand64()), 32'h0, 4'hF);
    end
    for (int offset = -2; offset <= 1; offset++) begin
      trial(EVENT_DROP, 2, 2, offset, 32'h0000_00FF, 32'h0, 4'b0001);
      trial(EVENT_SLIP, 3, 3, offset, 32'h00FF_FFFF, {8'hAB, 24'(rand64())}, 4'b1000);
    end
    write_event_end();
  endtask

  task automatic test_counter_write_overrun();
    watchdog_cycles = edge_no + 80000;
    counter_test_start();
    write_rare_start(1004);
    counter_job(JOB_CALIBRATE, EVENT_OVERRUN, 0, 5);
    for (int offset = -4; offset <= 4; offset++)
      trial(EVENT_OVERRUN, 5, 5, offset, 32'(rand64()), 32'h0, 4'hF);
    for (int offset = -2; offset <= 1; offset++)
      trial(EVENT_OVERRUN, 5, 5, offset, 32'h0000_00FF, 32'h0, 4'b0001);
    write_event_end();
  endtask

  // macro BIST

  logic [63:0] bist_data [int];
  logic [63:0] bist_known [int];

  function automatic int bist_depth(int sel);
    return sel < 4 ? 1024 : (sel < 8 ? 2048 : 512);
  endfunction

  task automatic bist_write(int sel, int addr, logic [63:0] data, logic [63:0] mask = '1);
    int key;
    @(negedge clk);
    mbist_sel = 4'(sel);
    mbist_addr = 11'(addr);
    mbist_wdata = data;
    mbist_bm = mask;
    mbist_men = 1;
    mbist_wen = 1;
    mbist_ren = 0;
    if (sel < 10) begin
      key = sel * 4096 + addr % bist_depth(sel);
      if (!bist_data.exists(key)) begin
        bist_data[key] = '0;
        bist_known[key] = '0;
      end
      bist_data[key] = (bist_data[key] & ~mask) | (data & mask);
      bist_known[key] |= mask;
    end
  endtask

  task automatic bist_read(int sel, int addr);
    int key;
    @(negedge clk);
    mbist_sel = 4'(sel);
    mbist_addr = 11'(addr);
    mbist_men = 1;
    mbist_wen = 0;
    mbist_ren = 1;
    key = sel * 4096 + addr % bist_depth(sel);
    bist_reads.push_back('{at_edge: edge_no + 6,
                           want: bist_data.exists(key) ? bist_data[key] : '0,
                           known: bist_data.exists(key) ? bist_known[key] : '0});
  endtask

  task automatic bist_idle();
    @(negedge clk);
    mbist_men = 0;
    mbist_wen = 0;
    mbist_ren = 0;
  endtask

  task automatic test_bist();
    logic [63:0] kept;
    logic [31:0] data;
    bit          pending_ok;
    bit          pending_done;
    watchdog_cycles = 80000;
    sink_mode = SINK_SET;
    sink_level = 1;
    source_mode = SOURCE_QUEUE;
    source_reset_with_dut = 1;
    start_up();
    kept = rand64();
    write_index(0, 5, kept);
    bist_data[8 * 4096 + 5] = kept;
    bist_known[8 * 4096 + 5] = '1;

    // entry inside rst_n
    @(negedge clk);
    rst_n = 0;
    cycles(5);
    mbist_en = 1;
    cycles(12);
    rst_n = 1;
    cycles(6);

    // word written before bist
    bist_read(8, 5);

    // every macro
    for (int sel = 0; sel < 10; sel++) begin
      int addresses [4];
      addresses[0] = 0;
      addresses[1] = bist_depth(sel) - 1;
      addresses[2] = 1 + below(bist_depth(sel) - 2);
      addresses[3] = 1 + below(bist_depth(sel) - 2);
      foreach (addresses[i])
        bist_write(sel, addresses[i], rand64());
      begin
        logic [63:0] data;
        data = rand64();
        bist_write(sel, addresses[2], data, rand64());
      end
      foreach (addresses[i])
        bist_read(sel, addresses[i]);
    end

    // select change between accesses
    for (int sel = 0; sel < 9; sel++) begin
      bist_read(sel, bist_depth(sel) - 1);
      bist_write(sel + 1, 0, rand64());
      bist_read(sel, 0);
      bist_read(sel + 1, 0);
    end

    // selects 10 to 15 reach no macro
    bist_write(12, 0, '1);
    bist_write(15, 1, '1);
    for (int sel = 0; sel < 10; sel++)
      bist_read(sel, 0);
    bist_idle();
    cycles(8);

    // writes to every macro after a read, 0 to 3 cycles behind it
    for (int sel = 0; sel < 10; sel++)
      for (int gap = 0; gap < 4; gap++) begin
        int          addr;
        logic [63:0] word;
        addr = below(bist_depth(sel));
        word = rand64();
        bist_write(sel, addr, word);
        bist_read(sel, addr);
        if (gap > 0) begin
          bist_idle();
          cycles(gap - 1);
        end
        bist_write(sel, addr, ~word);
        for (int other = 1; other < 10; other++)
          bist_write((sel + other) % 10, below(bist_depth((sel + other) % 10)), rand64());
        bist_idle();
        cycles(8);
      end

    // functional ports during bist
    for (int h = 0; h < 2; h++)
      for (int f = 0; f < 8; f++)
        bist_write(0, h * 512 + 5 * 8 + f, rand64());
    bist_idle();
    tick();
    for (int f = 0; f < 8; f++)
      rx_push(0, 5, f * 4, rand64());
    strobe_push(0);
    for (int f = 0; f < 8; f++)
      rx_push(0, 5, f * 4, rand64());
    for (int k = 0; k < 32; k++)
      pl_push(0, 7, k);
    source_queue.push_back('{data: 64'h0005_0000_0000_0105, keep: 8'hFF, last: 1'b0, user: 1'b0});
    source_queue.push_back('{data: 64'h0, keep: 8'hFF, last: 1'b0, user: 1'b0});
    wait_mapper();
    bist_write(8, 7, 64'h0123_4567_89AB_CDEF);
    bist_idle();
    pending_done = 0;
    fork
      begin
        axil_write_raw(IDX_NEAR + 16'h38, 32'h5555_AAAA, 4'hF, pending_ok, 0);
        pending_done = 1;
      end
    join_none
    cycles(200);
    checks++;
    if (pending_done)
      fail("an index-table write completed while mbist_en was high");
    for (int h = 0; h < 2; h++)
      for (int f = 0; f < 8; f++)
        bist_read(0, h * 512 + 5 * 8 + f);
    bist_read(8, 7);
    bist_idle();
    cycles(10);

    // exit inside rst_n
    @(negedge clk);
    rst_n = 0;
    cycles(5);
    mbist_en = 0;
    cycles(12);
    rst_n = 1;
    bist_last_valid = 0;
    for (int w = 0; w < 512; w++) begin
      model.forget_index(0, w);
      model.forget_index(1, w);
    end
    while (!pending_done)
      tick();
    checks++;
    if (!pending_ok)
      fail("the index-table write held over bist was lost");
    apply_write(IDX_NEAR + 16'h38, 32'h5555_AAAA, 4'hF);
    axil_read(IDX_NEAR + 16'h38, data);
    expect_equal("index write held over bist", data, 32'h5555_AAAA);

    // traffic after bist
    loopback_queue();
    ready_percent = 80;
    gap_percent = 10;
    pick_pool(6);
    requested = pool;
    foreach (pool[i])
      active_percent[pool[i]] = pick_percent();
    setup_pool('0);
    begin
      logic [62:0] enables;
      enables = '0;
      foreach (pool[i])
        enables[pool[i]] = 1;
      set_enables(enables);
    end
    tick();
    strobe_push(0);
    for (int i = 0; i < 5; i++)
      run_interval();
    wait_outbound_done();
    tick(20);
    check_counters();
  endtask

  // resets in mid-traffic

  // first accesses after rst_n
  task automatic first_accesses_after_clk_reset();
    tick();
    rx_queue.delete();
    pl_queue.delete();
    rx_gap = 0;
    pl_gap = 0;
    strobe_push(1);
    pl_push(1, requested[0], 0);
    rx_push(0, requested[0], 0, rand64());
    wait_mapper();
  endtask

  task automatic test_reset_alone();
    logic [62:0] enables;
    logic [31:0] data;
    longint      base;
    watchdog_cycles = 150000;
    loopback_queue();
    ready_percent = 90;
    gap_percent = 5;
    start_up();
    pick_pool(6);
    requested = pool;
    enables = '0;
    foreach (pool[i]) begin
      enables[pool[i]] = 1;
      active_percent[pool[i]] = pick_percent();
    end
    setup_pool(enables);
    tick();
    strobe_push(0);
    for (int i = 0; i < 4; i++)
      run_interval();

    // rst_n alone in mid-drain
    tick();
    interval_words();
    base = m_words;
    wait_m_words(base + 40);
    fork
      clk_reset(60);
      begin
        cycles(8);
        axil_read(TX_PACKETS, data);
        expect_equal("TX_PACKETS while rst_n is low", data, 0);
      end
    join
    first_accesses_after_clk_reset();
    for (int i = 0; i < 4; i++)
      run_interval();

    // reg_rst_n alone, tables kept, counters at distinct values kept
    tick();
    interval_words();
    wait_outbound_done();
    for (int k = 0; k < 8; k++)
      axil_write(TX_PACKETS + 16'(4 * k), 32'h1111_1111 * (k + 1));
    reg_reset(8);
    after_reg_reset();
    check_reg(CTRL);
    check_reg(E1_ENABLE_LO);
    check_reg(IDLE_HI);
    for (int k = 0; k < 8; k++)
      check_reg(TX_PACKETS + 16'(4 * k));
    interval_finish();
    between_drains();
    begin
      logic [15:0] refs [16];
      for (int i = 0; i < 16; i++)
        refs[i] = 16'(rand64());
      set_refs(refs);
    end
    set_enables(enables);
    axil_write(CTRL, 32'h3);
    interval_finish();
    for (int i = 0; i < 4; i++)
      run_interval();

    // both together in mid-drain
    tick();
    interval_words();
    base = m_words;
    wait_m_words(base + 25);
    both_resets();
    fork
      first_accesses_after_clk_reset();
      begin
        check_reg(CTRL);
      end
    join
    set_enables(enables);
    axil_write(CTRL, 32'h3);
    for (int i = 0; i < 5; i++)
      run_interval();
    wait_outbound_done();
    tick(20);
    check_counters();

    // a read of LOST accepted at each edge from j to m+4, with rst_n first and last sampled low at edges j and m
    counter_job(JOB_MEASURE);
    for (int r = 0; r <= 19; r++) begin
      longint      at;
      longint      accepted;
      longint      first_low;
      logic [31:0] value;
      value = 32'h0BAD_0000 + 32'(r);
      axil_write(LOST, value);
      at = reg_edge(edge_no + 30);
      first_low = at + read_delay - r;
      fork
        timed_read(at, LOST, data, accepted);
        begin
          wait_edge(first_low - 1);
          @(negedge clk);
          rst_n = 0;
          wait_edge(first_low + 15);
          @(negedge clk);
          rst_n = 1;
        end
      join
      checks++;
      if (accepted != at + read_delay)
        fail($sformatf("read planned for edge %0d, accepted at %0d", at + read_delay, accepted));
      expect_equal($sformatf("LOST read at edge j+%0d of rst_n", r), data, r <= 2 ? value : 32'h0);
      tick(4);
    end
    check_counters();
  endtask

  // reset in each access cycle

  // reset d cycles into an access
  task automatic reset_during_access(int kind, int d);
    while (s_axil_awvalid !== 1'b1 && s_axil_arvalid !== 1'b1)
      @(negedge clk);
    repeat (d) @(negedge clk);
    case (kind)
      0: clk_reset(16);
      1: reg_reset(8);
      default: both_resets();
    endcase
  endtask

  task automatic test_reset_transfer();
    logic [31:0] sentinel [4];
    logic [31:0] data;
    int          word;
    int          span;
    string       kinds [3];
    watchdog_cycles = 120000;
    kinds = '{"rst_n", "reg_rst_n", "both resets"};
    sink_mode = SINK_SET;
    sink_level = 1;
    source_mode = SOURCE_QUEUE;
    start_up();

    for (int i = 0; i < 4; i++)
      sentinel[i] = 32'(rand64()) | 32'h1;
    axil_write(IDX_NEAR, sentinel[0]);
    axil_write(IDX_NEAR + 16'h4, sentinel[1]);
    axil_write(IDX_FAR, sentinel[2]);
    axil_write(IDX_FAR + 16'h4, sentinel[3]);
    axil_write(IDX_NEAR + 16'h10, 32'h1);
    span = write_latency + 8;
    $display("index-table write takes %0d cycles from address to response", write_latency);

    word = 2;
    for (int kind = 0; kind < 3; kind++)
      for (int is_read = 0; is_read < 2; is_read++)
        for (int d = 0; d <= span; d++) begin
          logic [15:0] addr;
          logic [31:0] old;
          logic [31:0] value;
          bit          ok;
          word = word % 500 + 1;
          addr = (d % 2 ? IDX_FAR : IDX_NEAR) + 16'(8 * word) + 16'(4 * (d % 3 == 0));
          axil_write(addr, 32'(rand64()));
          old = reg_value(addr);
          value = 32'(rand64());
          fork
            if (is_read)
              axil_read_raw(addr, data, ok);
            else
              axil_write_raw(addr, value, 4'hF, ok, 0);
            reset_during_access(kind, d);
          join
          if (kind != 0)
            after_reg_reset();

          // reg_rst_n may discard an access, but only as a whole
          if (kind == 0 && !ok)
            fail($sformatf("%s at cycle %0d of an index-table %s lost it", kinds[kind], d, is_read ? "read" : "write"));
          if (is_read && ok)
            expect_equal($sformatf("read with %s at cycle %0d", kinds[kind], d), data, old);
          axil_read(addr, data);
          checks++;
          if (!is_read && ok) begin
            apply_write(addr, value, 4'hF);
            if (data !== value)
              fail($sformatf("write with %s at cycle %0d: read back %08h, expected %08h", kinds[kind], d, data, value));
          end else if (!is_read && data !== old && data !== value)
            fail($sformatf("write cut by %s at cycle %0d: read back %08h, expected %08h or %08h", kinds[kind], d, data, old, value));
          else if (!is_read)
            apply_write(addr, data, 4'hF);
          else if (data !== old)
            fail($sformatf("read with %s at cycle %0d changed the word to %08h", kinds[kind], d, data));
          if (kind != 0) begin
            check_reg(IDX_NEAR);
            check_reg(IDX_NEAR + 16'h4);
            check_reg(IDX_FAR);
            check_reg(IDX_FAR + 16'h4);
          end
        end

    // reset between two accesses
    for (int kind = 0; kind < 3; kind++) begin
      axil_write(IDX_NEAR + 16'h20, 32'(rand64()));
      case (kind)
        0: clk_reset(16);
        1: reg_reset(8);
        default: both_resets();
      endcase
      if (kind != 0)
        after_reg_reset();
      axil_write(IDX_NEAR + 16'h24, 32'(rand64()));
      check_reg(IDX_NEAR + 16'h20);
      check_reg(IDX_NEAR + 16'h24);
      axil_write(IDX_FAR + 16'h20, 32'(rand64()));
      check_reg(IDX_FAR + 16'h20);
    end
    tick(20);
    check_counters();
  endtask


  // each run is its own process, which keeps the compiled code of each one small
  bit started;
  bit test_done;

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  // a comma list runs its tests in turn, each from both resets
  string run_list [$];

  // the counter-write tests run in processes of their own
  int apart;

  task automatic run_apart(int test);
    apart = test;
    wait (apart == 0);
  endtask

  initial
    apart = 0;

  initial
    forever begin
      wait (apart == 1);
      test_counter_write_idle();
      apart = 0;
    end

  initial
    forever begin
      wait (apart == 2);
      test_counter_write_event();
      apart = 0;
    end

  initial
    forever begin
      wait (apart == 3);
      test_counter_write_partial();
      apart = 0;
    end

  initial
    forever begin
      wait (apart == 4);
      test_counter_write_reset();
      apart = 0;
    end

  initial
    forever begin
      wait (apart == 5);
      test_counter_clear();
      apart = 0;
    end

  initial
    forever begin
      wait (apart == 6);
      test_counter_wrap();
      apart = 0;
    end

  initial
    forever begin
      wait (apart == 7);
      test_rx_enable_edges();
      apart = 0;
    end

  initial
    forever begin
      wait (apart == 8);
      test_rx_drops_write();
      apart = 0;
    end

  initial
    forever begin
      wait (apart == 9);
      test_refuse_two_reasons();
      apart = 0;
    end

  initial
    forever begin
      wait (apart == 10);
      test_rx_enable_reset();
      apart = 0;
    end

  initial
    forever begin
      wait (apart == 11);
      test_rx_enable_in_flight();
      apart = 0;
    end

  initial
    forever begin
      wait (apart == 12);
      test_counter_write_short();
      apart = 0;
    end

  initial
    forever begin
      wait (apart == 13);
      test_counter_write_drop();
      apart = 0;
    end

  initial
    forever begin
      wait (apart == 14);
      test_counter_write_overrun();
      apart = 0;
    end

  initial begin
    wait (started);
    if (run_list.size() > 0) begin
      foreach (run_list[i]) begin
        model = new();
        source_queue.delete();
        case (run_list[i])
          "overrun_ready":     test_overrun_ready();
          "counter_carry":     test_counter_carry();
          "enable_near_drain": test_enable_near_drain();
          "index_during_load": test_index_during_load();
          "ref_change":        test_ref_change();
          "counter_write_idle":    run_apart(1);
          "counter_write_event":   run_apart(2);
          "counter_write_partial": run_apart(3);
          "counter_write_reset":   run_apart(4);
          "counter_clear":         run_apart(5);
          "counter_wrap":          run_apart(6);
          "rx_enable_edges":       run_apart(7);
          "rx_drops_write":        run_apart(8);
          "refuse_two_reasons":    run_apart(9);
          "rx_enable_reset":       run_apart(10);
          "rx_enable_in_flight":   run_apart(11);
          "counter_write_short":   run_apart(12);
          "counter_write_drop":    run_apart(13);
          "counter_write_overrun": run_apart(14);
          default: ;
        endcase
      end
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "outbound") begin
      test_outbound();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "inbound_errors") begin
      test_inbound_errors();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "slips") begin
      test_slips();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "config") begin
      test_config();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist") begin
      test_bist();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_alone") begin
      test_reset_alone();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_transfer") begin
      test_reset_transfer();
      test_done = 1;
    end
  end

  initial begin
    errors = 0;
    checks = 0;
    started = 0;
    test_done = 0;
    finished = 0;
    watchdog_cycles = 0;
    rst_n = 0;
    reg_rst_n = 0;
    tdm_rx_valid = 0;
    tdm_rx_ivl = 0;
    tdm_rx_e1 = 0;
    tdm_rx_widx = 0;
    tdm_rx_data = 0;
    tdm_pl_req = 0;
    tdm_pl_e1 = 0;
    tdm_pl_widx = 0;
    m_axis_tready = 0;
    s_axis_tvalid = 0;
    s_axis_tdata = 0;
    s_axis_tkeep = 0;
    s_axis_tlast = 0;
    s_axis_tuser = 0;
    s_axil_awvalid = 0;
    s_axil_awaddr = 0;
    s_axil_wvalid = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_araddr = 0;
    s_axil_rready = 0;
    scan_en = 0;
    scan_in = 0;
    mbist_en = 0;
    mbist_sel = 0;
    mbist_addr = 0;
    mbist_wdata = 0;
    mbist_bm = 0;
    mbist_men = 0;
    mbist_wen = 0;
    mbist_ren = 0;
    sink_mode = SINK_SET;
    source_mode = SOURCE_QUEUE;
    sink_level = 1;
    ready_percent = 100;
    gap_percent = 0;
    s_taken = 0;
    watch_writes = 0;
    loopback_fifo = 0;
    source_reset_with_dut = 0;
    header_open = 1;
    hold_last = 0;
    last_release = -1;
    hold_inbound = 0;
    hold_old = 0;
    s_at_header = 1;
    m_last_edge = -1;
    s_header_edge = -1;
    m_words = 0;
    s_words = 0;
    m_header_e1 = -1;
    rx_gap = 0;
    pl_gap = 0;
    rst_low_run = 0;
    after_rst = 1000000;
    rst_first = 0;
    bist_since = 1000000;
    reg_low_run = 0;
    reg_after_rst = 1000000;
    m_held = 0;
    playout_worst = 0;
    played_started = 0;
    last_s_edge = 0;
    last_m_edge = 0;
    last_strobe_edge = 0;
    strobes_seen = 0;
    reg_low_edges = 0;
    ctrl_edge = -1;
    record_inbound = 0;
    bist_last_valid = 0;
    bist_last = 0;
    write_latency = 0;
    bready_delay = 0;
    allow_short = 0;
    skip_w31_percent = 0;
    word_gap = 1;
    for (int e = 0; e < 63; e++)
      active_percent[e] = 100;
    model = new();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(rand64());

    begin
      string rest;
      rest = test_name;
      while (rest != "") begin
        int cut;
        cut = rest.len();
        for (int i = 0; i < rest.len(); i++)
          if (rest[i] == ",") begin
            cut = i;
            break;
          end
        if (rest.substr(0, cut - 1) inside {"overrun_ready", "counter_carry", "enable_near_drain", "index_during_load",
                                            "ref_change", "counter_write_idle", "counter_write_event",
                                            "counter_write_partial", "counter_write_reset", "counter_clear",
                                            "counter_wrap", "rx_enable_edges", "rx_drops_write", "refuse_two_reasons",
                                            "rx_enable_reset", "rx_enable_in_flight", "counter_write_short",
                                            "counter_write_drop", "counter_write_overrun"})
          run_list.push_back(rest.substr(0, cut - 1));
        else if (cut < rest.len() || run_list.size() > 0)
          run_list.push_back("unknown");
        rest = (cut + 1 < rest.len()) ? rest.substr(cut + 1, rest.len() - 1) : "";
      end
    end
    if (run_list.size() == 0 && !(test_name inside {"workload", "random", "outbound", "inbound_errors", "slips", "config",
                                                    "bist", "reset_alone", "reset_transfer"})
        || "unknown" inside {run_list}) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1;
    end
    started = 1;
    wait (test_done);
    cycles(20);
    finish_run();
  end

endmodule
