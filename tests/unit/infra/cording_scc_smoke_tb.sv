`timescale 1ns/1ps

module cording_scc_smoke_tb #(
  parameter int COMPACT_GROUPS = 128
);

  localparam real PERIOD = 11.625;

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

  // clk and reg_clk rise together on every second clk edge
  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk     = 1'b1;
      reg_clk = ~reg_clk;
      #(PERIOD / 2.0);
      clk     = 1'b0;
    end
  end

  cording_scc #(
    .COMPACT_GROUPS (COMPACT_GROUPS)
  ) dut (.*);

  int errors = 0;
  int checks = 0;

  // outbound packets loop back to the inbound port in the traffic phase
  bit loopback = 1'b0;

  always_comb begin
    m_axis_tready = loopback ? s_axis_tready : 1'b1;
    s_axis_tvalid = loopback & m_axis_tvalid;
    s_axis_tdata  = m_axis_tdata;
    s_axis_tkeep  = m_axis_tkeep;
    s_axis_tlast  = m_axis_tlast;
    s_axis_tuser  = m_axis_tuser;
  end

  // packets sent, and the playout latency while traffic runs
  int packets_sent = 0;
  int words_sent = 0;
  int playout_answers = 0;
  bit playout_check = 1'b0;
  int clk_cycle = 0;
  int playout_due [$];

  always @(posedge clk) begin
    clk_cycle++;
    if (m_axis_tvalid && m_axis_tready) begin
      words_sent++;
      if (m_axis_tlast) begin
        packets_sent++;
      end
    end
    if (playout_check) begin
      if (playout_due.size() > 0 && playout_due[0] == clk_cycle) begin
        void'(playout_due.pop_front());
        playout_answers++;
        if (tdm_pl_valid !== 1'b1) begin
          $error("cycle %0d: no playout answer five cycles after the request", clk_cycle);
          errors++;
        end
      end else if (tdm_pl_valid !== 1'b0) begin
        $error("cycle %0d: playout answer without a request", clk_cycle);
        errors++;
      end
      if (tdm_pl_req) begin
        playout_due.push_back(clk_cycle + 5);
      end
    end
  end

  task automatic check(bit condition, string what);
    checks++;
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // the groups' claims that port b of the buffers is never refused
  always @(posedge clk) begin
    if (dut.ivb_b_req && (dut.ivb_a_req != 4'd0)) begin
      $error("interval buffer read requested with a receive write");
      errors++;
    end
    if (dut.jtb_b_req && (dut.jtb_a_req != 4'd0)) begin
      $error("jitter buffer write requested with a playout read");
      errors++;
    end
  end

  // no control output unknown out of reset
  always @(posedge clk) begin
    if (rst_n && !dut.rst && $isunknown({m_axis_tvalid, s_axis_tready, tdm_pl_valid, s_axil_awready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
      $error("control output unknown");
      errors++;
    end
  end

  // outputs held while rst is in force
  logic rst_seen = 1'b0;

  always @(posedge clk) begin
    if (dut.rst && rst_seen) begin
      if (m_axis_tvalid !== 1'b0 || s_axis_tready !== 1'b0 || tdm_pl_valid !== 1'b0) begin
        $error("stream or playout output not low in rst");
        errors++;
      end
    end
    rst_seen = dut.rst;
  end

  // configuration port
  task automatic wait_reg(int cycles);
    repeat (cycles) begin
      @(posedge reg_clk);
      #1;
    end
  endtask

  task automatic axil_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    bit aw_done;
    bit b_done;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    s_axil_bready  = 1'b1;
    aw_done = 1'b0;
    b_done  = 1'b0;
    while (!b_done) begin
      @(posedge reg_clk);
      if (s_axil_awvalid && s_axil_awready) begin
        aw_done = 1'b1;
      end
      if (s_axil_bvalid) begin
        b_done = 1'b1;
      end
      #1;
      if (aw_done) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
      end
    end
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(logic [15:0] address, output logic [31:0] data);
    bit ar_done;
    bit r_done;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    s_axil_rready  = 1'b1;
    ar_done = 1'b0;
    r_done  = 1'b0;
    while (!r_done) begin
      @(posedge reg_clk);
      if (s_axil_arvalid && s_axil_arready) begin
        ar_done = 1'b1;
      end
      if (s_axil_rvalid) begin
        r_done = 1'b1;
        data   = s_axil_rdata;
      end
      #1;
      if (ar_done) begin
        s_axil_arvalid = 1'b0;
      end
    end
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected);
    logic [31:0] data;
    axil_read(address, data);
    check(data === expected, $sformatf("read %h: %h, expected %h", address, data, expected));
  endtask

  // macro test port: one access sampled at the next edge
  task automatic bist_access(int select, logic [10:0] address, bit write, bit read, logic [63:0] data, logic [63:0] mask);
    @(posedge clk);
    #1;
    mbist_sel   = 4'(select);
    mbist_addr  = address;
    mbist_wdata = data;
    mbist_bm    = mask;
    mbist_men   = 1'b1;
    mbist_wen   = write;
    mbist_ren   = read;
    @(posedge clk);
    #1;
    mbist_men = 1'b0;
    mbist_wen = 1'b0;
    mbist_ren = 1'b0;
  endtask

  // a read sampled at edge n is on mbist_rdata in the cycle after edge n+4
  task automatic bist_read_check(int select, logic [10:0] address, logic [63:0] expected);
    logic [63:0] early_data;
    @(posedge clk);
    #1;
    mbist_sel  = 4'(select);
    mbist_addr = address;
    mbist_men  = 1'b1;
    mbist_wen  = 1'b0;
    mbist_ren  = 1'b1;
    @(posedge clk);
    #1;
    mbist_men = 1'b0;
    mbist_ren = 1'b0;
    // the edges sampled here see the values after edges n+3 and n+4
    repeat (4) @(posedge clk);
    early_data = mbist_rdata;
    @(posedge clk);
    check(mbist_rdata === expected, $sformatf("BIST macro %0d word %h: %h, expected %h", select, address, mbist_rdata, expected));
    check(early_data !== expected, $sformatf("BIST macro %0d: read data one cycle early", select));
  endtask

  task automatic pulse_rst(int cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] data;
    logic [63:0] pattern [10];
    logic [31:0] tx_before;
    logic [31:0] tx_after;
    logic [31:0] counter_value [8];

    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_rready  = 1'b0;

    // both resets at their minimum length
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #1;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    wait_reg(2);

    check(scan_out === 8'd0, "scan_out not low");
    check(s_axil_bresp === 2'b00 && s_axil_rresp === 2'b00, "responses not OKAY");

    // registers
    expect_read(16'h0004, 32'h5CC0_0103);
    expect_read(16'h0010, 32'hFFFF_FFFF);
    expect_read(16'h0014, 32'hFFFF_FFFF);
    axil_write(16'h000C, 32'hFFFF_FFFF, 4'hF);
    expect_read(16'h000C, 32'h7FFF_FFFF);
    axil_write(16'h0008, 32'h1234_5678, 4'h5);
    expect_read(16'h0008, 32'h0034_0078);
    for (int k = 0; k < 8; k++) begin
      axil_write(16'(16'h0020 + 4 * k), 32'hA5A5_0000 + 32'(k), 4'hF);
    end
    for (int k = 0; k < 8; k++) begin
      expect_read(16'(16'h0020 + 4 * k), 32'hA5A5_0000 + 32'(k));
    end
    check(dut.cfg_ref[32*3 +: 32] === 32'hA5A5_0003, "REF_3 not on cfg_ref");
    check(dut.cfg_e1_enable === {31'h7FFF_FFFF, 32'h0034_0078}, "E1 enable not on cfg_e1_enable");
    expect_read(16'h0018, 32'h0);
    expect_read(16'h4000, 32'h0);
    // the marker packet after rst_n is the only one counted
    expect_read(16'h0040, 32'h1);
    for (int k = 1; k < 8; k++) begin
      expect_read(16'(16'h0040 + 4 * k), 32'h0);
    end

    // counter writes replace the strobed bytes
    axil_write(16'h0044, 32'hFFFF_FF00, 4'h6);
    expect_read(16'h0044, 32'h00FF_FF00);
    axil_write(16'h005C, 32'hFFFF_FFF0, 4'hF);
    expect_read(16'h005C, 32'hFFFF_FFF0);
    axil_write(16'h0040, 32'h0, 4'hF);
    axil_write(16'h0044, 32'h0, 4'hF);
    axil_write(16'h005C, 32'h0, 4'hF);
    for (int k = 0; k < 8; k++) begin
      expect_read(16'(16'h0040 + 4 * k), 32'h0);
    end
    axil_write(16'h000C, 32'h0, 4'hF);
    axil_write(16'h0008, 32'h0, 4'hF);

    // index tables
    axil_write(16'h1000 + 16'(8 * 9), 32'hDEAD_BEEF, 4'hF);
    axil_write(16'h1004 + 16'(8 * 9), 32'h0123_4567, 4'hF);
    axil_write(16'h2000 + 16'(8 * 500), 32'hCAFE_F00D, 4'hF);
    axil_write(16'h2004 + 16'(8 * 500), 32'h89AB_CDEF, 4'h3);
    expect_read(16'h1000 + 16'(8 * 9), 32'hDEAD_BEEF);
    expect_read(16'h1004 + 16'(8 * 9), 32'h0123_4567);
    expect_read(16'h2000 + 16'(8 * 500), 32'hCAFE_F00D);
    axil_write(16'h2004 + 16'(8 * 500), 32'h7654_3210, 4'hC);
    expect_read(16'h2004 + 16'(8 * 500), 32'h7654_CDEF);

    // rst_n alone during an index write: it is done after rst_n
    fork
      axil_write(16'h1000 + 16'(8 * 10), 32'h0BAD_CAFE, 4'hF);
      pulse_rst(16);
    join
    expect_read(16'h1000 + 16'(8 * 10), 32'h0BAD_CAFE);

    // BIST: enter in rst_n, one word written and read in every macro
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    mbist_en = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    for (int m = 0; m < 10; m++) begin
      pattern[m] = {$urandom, $urandom};
      bist_access(m, 11'h5A5, 1'b1, 1'b0, pattern[m], '1);
      bist_access(m, 11'h05A, 1'b1, 1'b0, ~pattern[m], '1);
    end
    for (int m = 0; m < 10; m++) begin
      bist_read_check(m, 11'h5A5, pattern[m]);
      bist_read_check(m, 11'h05A, ~pattern[m]);
    end
    bist_access(8, 11'h05A, 1'b1, 1'b0, '0, 64'h00FF_0000_0000_FF00);
    bist_read_check(8, 11'h05A, ~pattern[8] & ~64'h00FF_0000_0000_FF00);

    // an index access waits while mbist_en is high
    fork
      begin
        axil_read(16'h1000 + 16'(8 * 9), data);
        check(!mbist_en, "index read answered in BIST mode");
      end
      begin
        repeat (60) @(posedge clk);
        #1;
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        mbist_en = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
    join

    // index tables are written again after BIST
    axil_write(16'h1000 + 16'(8 * 9), 32'h1111_2222, 4'hF);
    expect_read(16'h1000 + 16'(8 * 9), 32'h1111_2222);

    // reg_rst_n alone clears the registers but not the counters
    axil_write(16'h0050, 32'h1234_5678, 4'hF);
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b0;
    wait_reg(8);
    reg_rst_n = 1'b1;
    wait_reg(2);
    expect_read(16'h0020, 32'h0);
    expect_read(16'h0010, 32'hFFFF_FFFF);
    expect_read(16'h0050, 32'h1234_5678);
    axil_write(16'h0050, 32'h0, 4'hF);

    // traffic: four E1 fully delivered for five intervals, packets looped
    // back, playout requests in a quarter of the cycles
    for (int w = 0; w < 32; w++) begin
      axil_write(16'h1000 + 16'(8 * w), 32'h0, 4'hF);
      axil_write(16'h1004 + 16'(8 * w), 32'h0, 4'hF);
      axil_write(16'h2000 + 16'(8 * w), 32'h0, 4'hF);
      axil_write(16'h2004 + 16'(8 * w), 32'h0, 4'hF);
    end
    axil_write(16'h0008, 32'h0000_000F, 4'hF);
    axil_write(16'h0000, 32'h0000_0003, 4'hF);
    axil_read(16'h0040, tx_before);
    packets_sent = 0;
    loopback = 1'b1;
    fork
      begin
        for (int interval = 0; interval < 5; interval++) begin
          for (int e1 = 0; e1 < 4; e1++) begin
            for (int w = 0; w < 32; w++) begin
              @(posedge clk);
              #1;
              tdm_rx_valid = 1'b1;
              tdm_rx_e1    = 6'(e1);
              tdm_rx_widx  = 5'(w);
              tdm_rx_data  = {$urandom, $urandom};
              @(posedge clk);
              #1;
              tdm_rx_valid = 1'b0;
            end
          end
          repeat (400) @(posedge clk);
          #1;
          tdm_rx_ivl = 1'b1;
          @(posedge clk);
          #1;
          tdm_rx_ivl = 1'b0;
        end
        repeat (1500) @(posedge clk);
      end
      begin
        playout_check = 1'b1;
        repeat (5 * 657) begin
          @(posedge clk);
          #1;
          tdm_pl_req  = ($urandom_range(0, 3) == 0);
          tdm_pl_e1   = 6'($urandom_range(0, 4));
          tdm_pl_widx = 5'($urandom);
        end
        tdm_pl_req = 1'b0;
        repeat (8) @(posedge clk);
        playout_check = 1'b0;
      end
    join
    loopback = 1'b0;
    axil_read(16'h0040, tx_after);
    check(packets_sent == 16, $sformatf("%0d packets sent, expected 16", packets_sent));
    check(tx_after - tx_before == 32'(packets_sent), $sformatf("TX_PACKETS moved by %0d for %0d packets", tx_after - tx_before, packets_sent));
    for (int k = 1; k < 8; k++) begin
      axil_read(16'(16'h0040 + 4 * k), counter_value[k]);
    end
    check(counter_value[5] == 0 && counter_value[6] == 0, $sformatf("OVERRUN %0d SHORT %0d", counter_value[5], counter_value[6]));
    // the first looped packet only ends the discard that follows rst_n
    check(counter_value[1] + counter_value[2] + counter_value[3] == 32'(packets_sent - 1), "inbound packets not all counted");
    $display("%0d packets of %0d words sent, %0d playout answers", packets_sent, words_sent, playout_answers);
    $display("RX_PACKETS %0d RX_DROPS %0d SLIP_DELETE %0d SLIP_REPEAT %0d LOST %0d",
             counter_value[1], counter_value[2], counter_value[3], counter_value[4], counter_value[7]);

    repeat (10) @(posedge clk);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("cording_scc_smoke_tb: PASS at %0d groups", COMPACT_GROUPS);
    end else begin
      $display("cording_scc_smoke_tb: FAIL, %0d errors at %0d groups", errors, COMPACT_GROUPS);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $display("cording_scc_smoke_tb: FAIL, watchdog");
    $finish;
  end

endmodule
