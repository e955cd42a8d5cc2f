module scc_inbound #(
  parameter int COMPACT_GROUPS = 128
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         mbist_active,

  input  logic         cfg_rx_enable,
  input  logic [255:0] cfg_ref,
  input  logic [63:0]  cfg_idle_word,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  input  logic         tdm_pl_req,
  input  logic [5:0]   tdm_pl_e1,
  input  logic [4:0]   tdm_pl_widx,
  output logic         tdm_pl_valid,
  output logic [63:0]  tdm_pl_data,

  output logic [3:0]   jtb_a_req,
  output logic [10:0]  jtb_a_addr,
  input  logic [255:0] jtb_rdata,

  output logic         jtb_b_req,
  output logic [10:0]  jtb_b_addr,
  output logic [255:0] jtb_b_wdata,

  output logic         idx_far_a_req,
  output logic [8:0]   idx_far_a_addr,
  input  logic [63:0]  idx_far_rdata,

  output logic         ev_rx_packet,
  output logic         ev_rx_drop,
  output logic         ev_slip_delete,
  output logic         ev_slip_repeat,
  output logic         ev_lost,
  output logic [7:0]   lost_count
);

  localparam int WIDTH = 2 * COMPACT_GROUPS;

  logic             request_valid;
  logic [5:0]       request_e1;
  logic             request_last;
  logic [1:0]       read_slot;
  logic             started;
  logic [5:0]       alloc_e1;
  logic [1:0]       alloc_slot;
  logic             alloc_full;
  logic             commit;
  logic [5:0]       commit_e1;

  logic             go;
  logic [127:0]     active;
  logic [511:0]     index;
  logic [23:0]      quarter_count;
  logic             unpack_start;
  logic             unpack_cancel;
  logic             emit_ready;
  logic             word_valid;
  logic [63:0]      word_data;
  logic             word_pop;
  logic             unpack_busy;
  logic             pipe_busy;

  logic             unit_valid;
  logic             unit_half;
  logic [2:0]       unit_frame;
  logic [WIDTH-1:0] unit_data;
  logic             line_valid;
  logic             line_half;
  logic [2:0]       line_frame;
  logic [WIDTH-1:0] line_data;
  logic             write_valid;
  logic [2:0]       write_frame;

  // tkeep is not checked
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]       unused_keep;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_keep = s_axis_tkeep;

  // A playout request takes the jitter buffer in the cycle after its edge 0,
  // so the whole rebuild pipeline holds in that cycle.
  assign go        = ~request_valid;
  assign pipe_busy = unpack_busy | line_valid | write_valid;

  scc_playout u_playout (
    .clk           (clk),
    .rst           (rst),
    .mbist_active  (mbist_active),
    .tdm_pl_req    (tdm_pl_req),
    .tdm_pl_e1     (tdm_pl_e1),
    .tdm_pl_widx   (tdm_pl_widx),
    .tdm_pl_valid  (tdm_pl_valid),
    .tdm_pl_data   (tdm_pl_data),
    .idle_word     (cfg_idle_word),
    .request_valid (request_valid),
    .request_e1    (request_e1),
    .request_last  (request_last),
    .read_slot     (read_slot),
    .started       (started),
    .jtb_a_req     (jtb_a_req),
    .jtb_a_addr    (jtb_a_addr),
    .jtb_rdata     (jtb_rdata)
  );

  scc_jitter_ctrl u_jitter_ctrl (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .request_valid  (request_valid),
    .request_e1     (request_e1),
    .request_last   (request_last),
    .read_slot      (read_slot),
    .started        (started),
    .alloc_e1       (alloc_e1),
    .alloc_slot     (alloc_slot),
    .alloc_full     (alloc_full),
    .commit         (commit),
    .commit_e1      (commit_e1),
    .ev_slip_repeat (ev_slip_repeat)
  );

  scc_rebuild u_rebuild (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .mbist_active   (mbist_active),
    .cfg_rx_enable  (cfg_rx_enable),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .alloc_e1       (alloc_e1),
    .alloc_slot     (alloc_slot),
    .alloc_full     (alloc_full),
    .commit         (commit),
    .commit_e1      (commit_e1),
    .idx_far_a_req  (idx_far_a_req),
    .idx_far_a_addr (idx_far_a_addr),
    .idx_far_rdata  (idx_far_rdata),
    .go             (go),
    .active         (active),
    .index          (index),
    .quarter_count  (quarter_count),
    .unpack_start   (unpack_start),
    .unpack_cancel  (unpack_cancel),
    .emit_ready     (emit_ready),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_pop       (word_pop),
    .pipe_busy      (pipe_busy),
    .write_valid    (write_valid),
    .write_frame    (write_frame),
    .jtb_b_req      (jtb_b_req),
    .jtb_b_addr     (jtb_b_addr),
    .ev_rx_packet   (ev_rx_packet),
    .ev_rx_drop     (ev_rx_drop),
    .ev_slip_delete (ev_slip_delete),
    .ev_lost        (ev_lost),
    .lost_count     (lost_count)
  );

  scc_unpack #(
    .COMPACT_GROUPS (COMPACT_GROUPS)
  ) u_unpack (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .go            (go),
    .start         (unpack_start),
    .cancel        (unpack_cancel),
    .quarter_count (quarter_count),
    .emit_ready    (emit_ready),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_pop      (word_pop),
    .busy          (unpack_busy),
    .unit_valid    (unit_valid),
    .unit_half     (unit_half),
    .unit_frame    (unit_frame),
    .unit_data     (unit_data)
  );

  scc_expand #(
    .COMPACT_GROUPS (COMPACT_GROUPS)
  ) u_expand (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .go         (go),
    .active     (active),
    .unit_valid (unit_valid),
    .unit_half  (unit_half),
    .unit_frame (unit_frame),
    .unit_data  (unit_data),
    .line_valid (line_valid),
    .line_half  (line_half),
    .line_frame (line_frame),
    .line_data  (line_data)
  );

  scc_fill #(
    .COMPACT_GROUPS (COMPACT_GROUPS)
  ) u_fill (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .go          (go),
    .active      (active),
    .index       (index),
    .references  (cfg_ref),
    .line_valid  (line_valid),
    .line_half   (line_half),
    .line_frame  (line_frame),
    .line_data   (line_data),
    .write_valid (write_valid),
    .write_frame (write_frame),
    .write_data  (jtb_b_wdata)
  );

endmodule
