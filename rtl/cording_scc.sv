module cording_scc #(
  parameter int COMPACT_GROUPS = 64
) (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,

  input  logic        tdm_rx_valid,
  input  logic        tdm_rx_ivl,
  input  logic [5:0]  tdm_rx_e1,
  input  logic [4:0]  tdm_rx_widx,
  input  logic [63:0] tdm_rx_data,

  input  logic        tdm_pl_req,
  input  logic [5:0]  tdm_pl_e1,
  input  logic [4:0]  tdm_pl_widx,
  output logic        tdm_pl_valid,
  output logic [63:0] tdm_pl_data,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [15:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        mbist_en,
  input  logic [3:0]  mbist_sel,
  input  logic [10:0] mbist_addr,
  input  logic [63:0] mbist_wdata,
  input  logic [63:0] mbist_bm,
  input  logic        mbist_men,
  input  logic        mbist_wen,
  input  logic        mbist_ren,
  output logic [63:0] mbist_rdata
);

  logic         rst;
  logic         reg_rst;

  logic         cfg_tx_enable;
  logic         cfg_rx_enable;
  logic [62:0]  cfg_e1_enable;
  logic [255:0] cfg_ref;
  logic [63:0]  cfg_idle_word;
  logic [255:0] counters;

  logic         idx_req;
  logic         idx_write;
  logic         idx_table;
  logic [8:0]   idx_addr;
  logic         idx_upper;
  logic [31:0]  idx_wdata;
  logic [3:0]   idx_wstrb;
  logic         counter_write;
  logic [2:0]   counter_index;
  logic [31:0]  counter_wdata;
  logic [3:0]   counter_wstrb;
  logic         idx_ack;
  logic [31:0]  idx_rdata;

  logic         idx_near_b_req;
  logic         idx_far_b_req;
  logic         idx_b_write;
  logic [8:0]   idx_b_addr;
  logic [63:0]  idx_b_wdata;
  logic [63:0]  idx_b_mask;
  logic         idx_near_b_grant;
  logic         idx_far_b_grant;

  logic         mbist_active;
  logic [9:0]   bist_hit;
  logic         bist_write;
  logic         bist_read;
  logic [10:0]  bist_addr;
  logic [63:0]  bist_wdata;
  logic [63:0]  bist_mask;
  logic [140:0] bist_pins;
  logic [639:0] sram_rdata;

  logic [3:0]   ivb_a_req;
  logic [9:0]   ivb_a_addr;
  logic [63:0]  ivb_a_wdata;
  logic         ivb_b_req;
  logic [9:0]   ivb_b_addr;
  logic [255:0] ivb_rdata;

  logic [3:0]   jtb_a_req;
  logic [10:0]  jtb_a_addr;
  logic [255:0] jtb_rdata;
  logic         jtb_b_req;
  logic [10:0]  jtb_b_addr;
  logic [255:0] jtb_b_wdata;

  logic         idx_near_a_req;
  logic [8:0]   idx_near_a_addr;
  logic [63:0]  idx_near_rdata;
  logic         idx_far_a_req;
  logic [8:0]   idx_far_a_addr;
  logic [63:0]  idx_far_rdata;

  logic         ev_tx_packet;
  logic         ev_overrun;
  logic         ev_short;
  logic         ev_rx_packet;
  logic         ev_rx_drop;
  logic         ev_slip_delete;
  logic         ev_slip_repeat;
  logic         ev_lost;
  logic [7:0]   lost_count;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  scc_reset u_reset (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .rst       (rst),
    .reg_rst   (reg_rst)
  );

  // configuration
  scc_regs u_regs (
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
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
    .cfg_tx_enable  (cfg_tx_enable),
    .cfg_rx_enable  (cfg_rx_enable),
    .cfg_e1_enable  (cfg_e1_enable),
    .cfg_ref        (cfg_ref),
    .cfg_idle_word  (cfg_idle_word),
    .counters       (counters),
    .counter_write  (counter_write),
    .counter_index  (counter_index),
    .counter_wdata  (counter_wdata),
    .counter_wstrb  (counter_wstrb),
    .idx_req        (idx_req),
    .idx_write      (idx_write),
    .idx_table      (idx_table),
    .idx_addr       (idx_addr),
    .idx_upper      (idx_upper),
    .idx_wdata      (idx_wdata),
    .idx_wstrb      (idx_wstrb),
    .idx_ack        (idx_ack),
    .idx_rdata      (idx_rdata)
  );

  scc_counters u_counters (
    .clk            (clk),
    .rst            (rst),
    .reg_rst        (reg_rst),
    .scan_en        (scan_en),
    .ev_tx_packet   (ev_tx_packet),
    .ev_rx_packet   (ev_rx_packet),
    .ev_rx_drop     (ev_rx_drop),
    .ev_slip_delete (ev_slip_delete),
    .ev_slip_repeat (ev_slip_repeat),
    .ev_overrun     (ev_overrun),
    .ev_short       (ev_short),
    .ev_lost        (ev_lost),
    .lost_count     (lost_count),
    .counter_write  (counter_write),
    .counter_index  (counter_index),
    .counter_wdata  (counter_wdata),
    .counter_wstrb  (counter_wstrb),
    .counters       (counters)
  );

  scc_idx_access u_idx_access (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .mbist_active (mbist_active),
    .idx_req      (idx_req),
    .idx_write    (idx_write),
    .idx_table    (idx_table),
    .idx_addr     (idx_addr),
    .idx_upper    (idx_upper),
    .idx_wdata    (idx_wdata),
    .idx_wstrb    (idx_wstrb),
    .idx_ack      (idx_ack),
    .idx_rdata    (idx_rdata),
    .near_req     (idx_near_b_req),
    .far_req      (idx_far_b_req),
    .mem_write    (idx_b_write),
    .mem_addr     (idx_b_addr),
    .mem_wdata    (idx_b_wdata),
    .mem_mask     (idx_b_mask),
    .near_grant   (idx_near_b_grant),
    .far_grant    (idx_far_b_grant),
    .near_rdata   (idx_near_rdata),
    .far_rdata    (idx_far_rdata)
  );

  // macro test
  scc_mbist u_mbist (
    .clk          (clk),
    .mbist_en     (mbist_en),
    .mbist_sel    (mbist_sel),
    .mbist_addr   (mbist_addr),
    .mbist_wdata  (mbist_wdata),
    .mbist_bm     (mbist_bm),
    .mbist_men    (mbist_men),
    .mbist_wen    (mbist_wen),
    .mbist_ren    (mbist_ren),
    .mbist_rdata  (mbist_rdata),
    .mbist_active (mbist_active),
    .bist_hit     (bist_hit),
    .stage_write  (bist_write),
    .stage_read   (bist_read),
    .stage_addr   (bist_addr),
    .stage_wdata  (bist_wdata),
    .stage_mask   (bist_mask),
    .sram_rdata   (sram_rdata)
  );

  // bist pin latches, one set for all macros
  scc_hold_latch #(
    .WIDTH (141)
  ) u_bist_hold (
    .clk (clk),
    .d   ({bist_write, bist_read, bist_addr, bist_wdata, bist_mask}),
    .q   (bist_pins)
  );

  // outbound path
  scc_outbound #(
    .COMPACT_GROUPS (COMPACT_GROUPS)
  ) u_outbound (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .mbist_active    (mbist_active),
    .cfg_tx_enable   (cfg_tx_enable),
    .cfg_e1_enable   (cfg_e1_enable),
    .cfg_ref         (cfg_ref),
    .tdm_rx_valid    (tdm_rx_valid),
    .tdm_rx_ivl      (tdm_rx_ivl),
    .tdm_rx_e1       (tdm_rx_e1),
    .tdm_rx_widx     (tdm_rx_widx),
    .tdm_rx_data     (tdm_rx_data),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .ivb_a_req       (ivb_a_req),
    .ivb_a_addr      (ivb_a_addr),
    .ivb_a_wdata     (ivb_a_wdata),
    .ivb_b_req       (ivb_b_req),
    .ivb_b_addr      (ivb_b_addr),
    .ivb_rdata       (ivb_rdata),
    .idx_near_a_req  (idx_near_a_req),
    .idx_near_a_addr (idx_near_a_addr),
    .idx_near_rdata  (idx_near_rdata),
    .ev_tx_packet    (ev_tx_packet),
    .ev_overrun      (ev_overrun),
    .ev_short        (ev_short)
  );

  // inbound path
  scc_inbound #(
    .COMPACT_GROUPS (COMPACT_GROUPS)
  ) u_inbound (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .mbist_active   (mbist_active),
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

  // interval buffer
  // port b only reads, so it takes port a's write data and the data mux folds away
  scc_sram_1024x64 #(.BIT_MASK(1'b0)) u_ivb_q0 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .a_req      (ivb_a_req[0]),
    .a_write    (1'b1),
    .a_addr     (ivb_a_addr),
    .a_wdata    (ivb_a_wdata),
    .a_mask     ('1),
    .b_req      (ivb_b_req),
    .b_write    (1'b0),
    .b_addr     (ivb_b_addr),
    .b_wdata    (ivb_a_wdata),
    .b_mask     ('1),
    .b_grant    (),
    .bist_en    (mbist_active),
    .bist_hit       (bist_hit[0]),
    .bist_read      (bist_read),
    .bist_pin_write (bist_pins[140]),
    .bist_pin_read  (bist_pins[139]),
    .bist_pin_addr  (bist_pins[138:128]),
    .bist_pin_wdata (bist_pins[127:64]),
    .bist_pin_mask  (bist_pins[63:0]),
    .rdata      (ivb_rdata[63:0])
  );

  scc_sram_1024x64 #(.BIT_MASK(1'b0)) u_ivb_q1 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .a_req      (ivb_a_req[1]),
    .a_write    (1'b1),
    .a_addr     (ivb_a_addr),
    .a_wdata    (ivb_a_wdata),
    .a_mask     ('1),
    .b_req      (ivb_b_req),
    .b_write    (1'b0),
    .b_addr     (ivb_b_addr),
    .b_wdata    (ivb_a_wdata),
    .b_mask     ('1),
    .b_grant    (),
    .bist_en    (mbist_active),
    .bist_hit       (bist_hit[1]),
    .bist_read      (bist_read),
    .bist_pin_write (bist_pins[140]),
    .bist_pin_read  (bist_pins[139]),
    .bist_pin_addr  (bist_pins[138:128]),
    .bist_pin_wdata (bist_pins[127:64]),
    .bist_pin_mask  (bist_pins[63:0]),
    .rdata      (ivb_rdata[127:64])
  );

  scc_sram_1024x64 #(.BIT_MASK(1'b0)) u_ivb_q2 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .a_req      (ivb_a_req[2]),
    .a_write    (1'b1),
    .a_addr     (ivb_a_addr),
    .a_wdata    (ivb_a_wdata),
    .a_mask     ('1),
    .b_req      (ivb_b_req),
    .b_write    (1'b0),
    .b_addr     (ivb_b_addr),
    .b_wdata    (ivb_a_wdata),
    .b_mask     ('1),
    .b_grant    (),
    .bist_en    (mbist_active),
    .bist_hit       (bist_hit[2]),
    .bist_read      (bist_read),
    .bist_pin_write (bist_pins[140]),
    .bist_pin_read  (bist_pins[139]),
    .bist_pin_addr  (bist_pins[138:128]),
    .bist_pin_wdata (bist_pins[127:64]),
    .bist_pin_mask  (bist_pins[63:0]),
    .rdata      (ivb_rdata[191:128])
  );

  scc_sram_1024x64 #(.BIT_MASK(1'b0)) u_ivb_q3 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .a_req      (ivb_a_req[3]),
    .a_write    (1'b1),
    .a_addr     (ivb_a_addr),
    .a_wdata    (ivb_a_wdata),
    .a_mask     ('1),
    .b_req      (ivb_b_req),
    .b_write    (1'b0),
    .b_addr     (ivb_b_addr),
    .b_wdata    (ivb_a_wdata),
    .b_mask     ('1),
    .b_grant    (),
    .bist_en    (mbist_active),
    .bist_hit       (bist_hit[3]),
    .bist_read      (bist_read),
    .bist_pin_write (bist_pins[140]),
    .bist_pin_read  (bist_pins[139]),
    .bist_pin_addr  (bist_pins[138:128]),
    .bist_pin_wdata (bist_pins[127:64]),
    .bist_pin_mask  (bist_pins[63:0]),
    .rdata      (ivb_rdata[255:192])
  );

  // jitter buffer
  // port a only reads, so it takes port b's write data and the data mux folds away
  scc_sram_2048x64 #(.BIT_MASK(1'b0)) u_jtb_q0 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .a_req      (jtb_a_req[0]),
    .a_write    (1'b0),
    .a_addr     (jtb_a_addr),
    .a_wdata    (jtb_b_wdata[63:0]),
    .a_mask     ('1),
    .b_req      (jtb_b_req),
    .b_write    (1'b1),
    .b_addr     (jtb_b_addr),
    .b_wdata    (jtb_b_wdata[63:0]),
    .b_mask     ('1),
    .b_grant    (),
    .bist_en    (mbist_active),
    .bist_hit       (bist_hit[4]),
    .bist_read      (bist_read),
    .bist_pin_write (bist_pins[140]),
    .bist_pin_read  (bist_pins[139]),
    .bist_pin_addr  (bist_pins[138:128]),
    .bist_pin_wdata (bist_pins[127:64]),
    .bist_pin_mask  (bist_pins[63:0]),
    .rdata      (jtb_rdata[63:0])
  );

  scc_sram_2048x64 #(.BIT_MASK(1'b0)) u_jtb_q1 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .a_req      (jtb_a_req[1]),
    .a_write    (1'b0),
    .a_addr     (jtb_a_addr),
    .a_wdata    (jtb_b_wdata[127:64]),
    .a_mask     ('1),
    .b_req      (jtb_b_req),
    .b_write    (1'b1),
    .b_addr     (jtb_b_addr),
    .b_wdata    (jtb_b_wdata[127:64]),
    .b_mask     ('1),
    .b_grant    (),
    .bist_en    (mbist_active),
    .bist_hit       (bist_hit[5]),
    .bist_read      (bist_read),
    .bist_pin_write (bist_pins[140]),
    .bist_pin_read  (bist_pins[139]),
    .bist_pin_addr  (bist_pins[138:128]),
    .bist_pin_wdata (bist_pins[127:64]),
    .bist_pin_mask  (bist_pins[63:0]),
    .rdata      (jtb_rdata[127:64])
  );

  scc_sram_2048x64 #(.BIT_MASK(1'b0)) u_jtb_q2 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .a_req      (jtb_a_req[2]),
    .a_write    (1'b0),
    .a_addr     (jtb_a_addr),
    .a_wdata    (jtb_b_wdata[191:128]),
    .a_mask     ('1),
    .b_req      (jtb_b_req),
    .b_write    (1'b1),
    .b_addr     (jtb_b_addr),
    .b_wdata    (jtb_b_wdata[191:128]),
    .b_mask     ('1),
    .b_grant    (),
    .bist_en    (mbist_active),
    .bist_hit       (bist_hit[6]),
    .bist_read      (bist_read),
    .bist_pin_write (bist_pins[140]),
    .bist_pin_read  (bist_pins[139]),
    .bist_pin_addr  (bist_pins[138:128]),
    .bist_pin_wdata (bist_pins[127:64]),
    .bist_pin_mask  (bist_pins[63:0]),
    .rdata      (jtb_rdata[191:128])
  );

  scc_sram_2048x64 #(.BIT_MASK(1'b0)) u_jtb_q3 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .a_req      (jtb_a_req[3]),
    .a_write    (1'b0),
    .a_addr     (jtb_a_addr),
    .a_wdata    (jtb_b_wdata[255:192]),
    .a_mask     ('1),
    .b_req      (jtb_b_req),
    .b_write    (1'b1),
    .b_addr     (jtb_b_addr),
    .b_wdata    (jtb_b_wdata[255:192]),
    .b_mask     ('1),
    .b_grant    (),
    .bist_en    (mbist_active),
    .bist_hit       (bist_hit[7]),
    .bist_read      (bist_read),
    .bist_pin_write (bist_pins[140]),
    .bist_pin_read  (bist_pins[139]),
    .bist_pin_addr  (bist_pins[138:128]),
    .bist_pin_wdata (bist_pins[127:64]),
    .bist_pin_mask  (bist_pins[63:0]),
    .rdata      (jtb_rdata[255:192])
  );

  // index tables
  // port a only reads, so it takes port b's write data and mask
  scc_sram_512x64 u_idx_near (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .a_req      (idx_near_a_req),
    .a_write    (1'b0),
    .a_addr     (idx_near_a_addr),
    .a_wdata    (idx_b_wdata),
    .a_mask     (idx_b_mask),
    .b_req      (idx_near_b_req),
    .b_write    (idx_b_write),
    .b_addr     (idx_b_addr),
    .b_wdata    (idx_b_wdata),
    .b_mask     (idx_b_mask),
    .b_grant    (idx_near_b_grant),
    .bist_en    (mbist_active),
    .bist_hit       (bist_hit[8]),
    .bist_read      (bist_read),
    .bist_pin_write (bist_pins[140]),
    .bist_pin_read  (bist_pins[139]),
    .bist_pin_addr  (bist_pins[138:128]),
    .bist_pin_wdata (bist_pins[127:64]),
    .bist_pin_mask  (bist_pins[63:0]),
    .rdata      (idx_near_rdata)
  );

  scc_sram_512x64 u_idx_far (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .a_req      (idx_far_a_req),
    .a_write    (1'b0),
    .a_addr     (idx_far_a_addr),
    .a_wdata    (idx_b_wdata),
    .a_mask     (idx_b_mask),
    .b_req      (idx_far_b_req),
    .b_write    (idx_b_write),
    .b_addr     (idx_b_addr),
    .b_wdata    (idx_b_wdata),
    .b_mask     (idx_b_mask),
    .b_grant    (idx_far_b_grant),
    .bist_en    (mbist_active),
    .bist_hit       (bist_hit[9]),
    .bist_read      (bist_read),
    .bist_pin_write (bist_pins[140]),
    .bist_pin_read  (bist_pins[139]),
    .bist_pin_addr  (bist_pins[138:128]),
    .bist_pin_wdata (bist_pins[127:64]),
    .bist_pin_mask  (bist_pins[63:0]),
    .rdata      (idx_far_rdata)
  );

  // bist read data, in select order
  assign sram_rdata = {idx_far_rdata, idx_near_rdata, jtb_rdata, ivb_rdata};

endmodule
