module scc_outbound #(
  parameter int COMPACT_GROUPS = 128
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         mbist_active,
  input  logic         cfg_tx_enable,
  input  logic [62:0]  cfg_e1_enable,
  input  logic [255:0] cfg_ref,
  input  logic         tdm_rx_valid,
  input  logic         tdm_rx_ivl,
  input  logic [5:0]   tdm_rx_e1,
  input  logic [4:0]   tdm_rx_widx,
  input  logic [63:0]  tdm_rx_data,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  output logic [3:0]   ivb_a_req,
  output logic [9:0]   ivb_a_addr,
  output logic [63:0]  ivb_a_wdata,
  output logic         ivb_b_req,
  output logic [9:0]   ivb_b_addr,
  input  logic [255:0] ivb_rdata,
  output logic         idx_near_a_req,
  output logic [8:0]   idx_near_a_addr,
  input  logic [63:0]  idx_near_rdata,
  output logic         ev_tx_packet,
  output logic         ev_overrun,
  output logic         ev_short
);

  logic        writing;
  logic        interval_end;
  logic        read_half;
  logic [62:0] short_interval;

  scc_rx u_rx (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .mbist_active   (mbist_active),
    .tdm_rx_valid   (tdm_rx_valid),
    .tdm_rx_ivl     (tdm_rx_ivl),
    .tdm_rx_e1      (tdm_rx_e1),
    .tdm_rx_widx    (tdm_rx_widx),
    .tdm_rx_data    (tdm_rx_data),
    .ivb_a_req      (ivb_a_req),
    .ivb_a_addr     (ivb_a_addr),
    .ivb_a_wdata    (ivb_a_wdata),
    .writing        (writing),
    .interval_end   (interval_end),
    .read_half      (read_half),
    .short_interval (short_interval)
  );

  scc_drain #(
    .COMPACT_GROUPS (COMPACT_GROUPS)
  ) u_drain (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .mbist_active    (mbist_active),
    .cfg_tx_enable   (cfg_tx_enable),
    .cfg_e1_enable   (cfg_e1_enable),
    .cfg_ref         (cfg_ref),
    .interval_end    (interval_end),
    .read_half       (read_half),
    .short_interval  (short_interval),
    .rx_writing      (writing),
    .ivb_b_req       (ivb_b_req),
    .ivb_b_addr      (ivb_b_addr),
    .ivb_rdata       (ivb_rdata),
    .idx_near_a_req  (idx_near_a_req),
    .idx_near_a_addr (idx_near_a_addr),
    .idx_near_rdata  (idx_near_rdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .ev_tx_packet    (ev_tx_packet),
    .ev_overrun      (ev_overrun),
    .ev_short        (ev_short)
  );

endmodule
