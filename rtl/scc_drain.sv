module scc_drain #(
  parameter int COMPACT_GROUPS = 128
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         mbist_active,
  input  logic         cfg_tx_enable,
  input  logic [62:0]  cfg_e1_enable,
  input  logic [255:0] cfg_ref,
  input  logic         interval_end,
  input  logic         read_half,
  input  logic [62:0]  short_interval,
  input  logic         rx_writing,
  output logic         ivb_b_req,
  output logic [9:0]   ivb_b_addr,
  input  logic [255:0] ivb_rdata,
  output logic         idx_near_a_req,
  output logic [8:0]   idx_near_a_addr,
  input  logic [63:0]  idx_near_rdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  output logic         ev_tx_packet,
  output logic         ev_overrun,
  output logic         ev_short
);

  localparam int STAGES = $clog2(COMPACT_GROUPS);

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_SCAN,
    FRONT_INDEX,
    FRONT_MATCH
  } front_t;

  // interval sequence
  logic        busy;
  logic        overrun;
  logic [15:0] sequence_number;
  logic        sequence_clk;

  assign overrun = interval_end && busy;

  scc_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (rst | interval_end),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (rst)
      sequence_number <= 16'hffff;
    else
      sequence_number <= sequence_number + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ev_overrun <= 1'b0;
    else
      ev_overrun <= overrun;
  end

  // front: E1 scan, index load and match reads
  front_t     front;
  logic [5:0] scan_e1;
  logic [5:0] front_e1;
  logic       front_short;
  logic [2:0] index_word;
  logic [2:0] match_frame;
  logic [5:0] match_e1;
  logic       match_short;
  logic       match_want;
  logic       match_grant;
  logic       match_hold;
  logic       scan_enabled;
  logic       scan_short;

  logic       scan_ahead;
  logic [62:0] scan_from;

  assign scan_enabled = cfg_e1_enable[scan_e1 < 6'd63 ? scan_e1 : 6'd0];
  assign scan_short = short_interval[scan_e1 < 6'd63 ? scan_e1 : 6'd0];

  // an enabled E1 at or above the scan position: without one the drain has nothing left to
  // read, and the front stops at once rather than stepping through the rest
  assign scan_from = {63{1'b1}} << scan_e1;
  assign scan_ahead = (cfg_e1_enable & scan_from) != 63'd0;

  // pack reads
  logic       switch_e1;
  logic [5:0] pack_e1;
  logic       pack_short;
  logic [3:0] pack_left;
  logic [2:0] pack_frame;
  logic [1:0] credits;
  logic       pack_want;
  logic       pack_grant;
  logic       read_block;

  assign read_block = rx_writing || match_hold;
  assign pack_want = pack_left != 4'd0 && credits != 2'd0;
  assign pack_grant = pack_want && !read_block;
  assign match_grant = match_want && !read_block && !pack_want && !switch_e1;

  assign ivb_b_req = pack_grant || match_grant;
  assign ivb_b_addr = pack_grant ? {read_half, pack_e1, pack_frame} : {read_half, front_e1, match_frame};
  assign idx_near_a_req = front == FRONT_INDEX;
  assign idx_near_a_addr = {front_e1, index_word};

  // read tags, three cycles to the wrappers' capture registers
  logic [2:0] read_valid;
  logic [2:0] read_pack;
  logic [2:0] read_frame [3];
  logic [2:0] index_valid;
  logic [2:0] index_tag [3];
  logic       match_last;
  logic       match_full;
  logic       result_valid;
  logic       match_flight;
  logic       pack_flight;

  always_ff @(posedge clk) begin
    if (rst || overrun) begin
      read_valid <= 3'd0;
      index_valid <= 3'd0;
      match_last <= 1'b0;
      match_hold <= 1'b0;
    end else begin
      read_valid <= {read_valid[1:0], ivb_b_req};
      index_valid <= {index_valid[1:0], idx_near_a_req};
      match_last <= read_valid[2] && !read_pack[2] && read_frame[2] == 3'd7;
      match_hold <= match_grant;
    end
  end

  always_ff @(posedge clk) begin
    read_pack <= {read_pack[1:0], pack_grant};
    read_frame[0] <= pack_grant ? pack_frame : match_frame;
    read_frame[1] <= read_frame[0];
    read_frame[2] <= read_frame[1];
    index_tag[0] <= index_word;
    index_tag[1] <= index_tag[0];
    index_tag[2] <= index_tag[1];
  end

  assign match_flight = (read_valid & ~read_pack) != 3'd0 || match_last;
  assign pack_flight = (read_valid & read_pack) != 3'd0;
  assign match_want = front == FRONT_MATCH && (match_frame != 3'd0 || (!match_full && !match_flight));

  always_ff @(posedge clk) begin
    if (rst) begin
      front <= FRONT_IDLE;
      scan_e1 <= 6'd0;
      index_word <= 3'd0;
      match_frame <= 3'd0;
    end else if (interval_end) begin
      front <= cfg_tx_enable ? FRONT_SCAN : FRONT_IDLE;
      scan_e1 <= 6'd0;
    end else begin
      case (front)
        FRONT_SCAN: begin
          if (!scan_ahead) begin
            front <= FRONT_IDLE;
          end else begin
            if (scan_enabled) begin
              front <= FRONT_INDEX;
              index_word <= 3'd0;
            end
            scan_e1 <= scan_e1 + 6'd1;
          end
        end
        FRONT_INDEX: begin
          index_word <= index_word + 3'd1;
          if (index_word == 3'd7) begin
            front <= FRONT_MATCH;
            match_frame <= 3'd0;
          end
        end
        FRONT_MATCH: begin
          if (match_grant) begin
            match_frame <= match_frame + 3'd1;
            if (match_frame == 3'd7)
              front <= FRONT_SCAN;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (front == FRONT_SCAN && scan_e1 != 6'd63 && scan_enabled) begin
      front_e1 <= scan_e1;
      front_short <= scan_short;
    end
    if (match_grant && match_frame == 3'd7) begin
      match_e1 <= front_e1;
      match_short <= front_short;
    end
  end

  // match
  logic [127:0] match_active;

  scc_match u_match (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cfg_ref          (cfg_ref),
    .index_valid      (index_valid[2]),
    .index_word       (index_tag[2]),
    .index_data       (idx_near_rdata),
    .frame_next_valid (read_valid[1] && !read_pack[1]),
    .frame_next       (read_frame[1]),
    .line_valid       (read_valid[2] && !read_pack[2]),
    .line_first       (read_frame[2] == 3'd0),
    .line             (ivb_rdata),
    .active           (match_active)
  );

  // the finished bitmap moves to a result register, so the next E1's match can start
  // while the pack pass still holds the one before
  logic         compact_loaded;
  logic         compact_empty;
  logic         line_done;
  logic         result_load;
  logic         result_clk;
  logic [127:0] result;
  logic [5:0]   result_e1;
  logic         result_short;
  logic [1:0]   count_wait;
  logic         packet_valid;
  logic         packet_taken;
  logic [127:0] mask;
  logic         mask_clk;
  logic         pack_busy;

  assign result_load = match_full && !result_valid;
  assign switch_e1 = result_valid && count_wait == 2'd0 && !packet_valid && pack_left == 4'd0
                     && !pack_flight && !compact_loaded && !overrun;

  always_ff @(posedge clk) begin
    if (rst || overrun) begin
      match_full <= 1'b0;
      result_valid <= 1'b0;
      count_wait <= 2'd0;
      packet_valid <= 1'b0;
      pack_left <= 4'd0;
      pack_frame <= 3'd0;
      credits <= 2'd2;
    end else begin
      if (match_last)
        match_full <= 1'b1;
      else if (result_load)
        match_full <= 1'b0;
      if (result_load)
        result_valid <= 1'b1;
      else if (switch_e1)
        result_valid <= 1'b0;
      count_wait <= {count_wait[0], switch_e1};
      if (count_wait[1])
        packet_valid <= 1'b1;
      else if (packet_taken)
        packet_valid <= 1'b0;
      if (switch_e1) begin
        pack_left <= result != 128'd0 ? 4'd8 : 4'd0;
        pack_frame <= 3'd0;
      end else if (pack_grant) begin
        pack_left <= pack_left - 4'd1;
        pack_frame <= pack_frame + 3'd1;
      end
      credits <= credits - 2'(pack_grant) + 2'(line_done);
    end
  end

  scc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= match_active;
    result_e1 <= match_e1;
    result_short <= match_short;
  end

  scc_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (switch_e1),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask <= result;
    pack_e1 <= result_e1;
    pack_short <= result_short;
  end

  // compaction and packing
  logic [7:0]                  active_count;
  logic                        out_valid;
  logic                        out_last;
  logic [STAGES:0]             out_count;
  logic [2*COMPACT_GROUPS-1:0] out_data;
  logic                        out_take;

  scc_compact #(
    .COMPACT_GROUPS (COMPACT_GROUPS)
  ) u_compact (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .flush        (overrun),
    .mask         (mask),
    .mask_load    (switch_e1),
    .active_count (active_count),
    .line_valid   (read_valid[2] && read_pack[2]),
    .line_last    (read_frame[2] == 3'd7),
    .line         (ivb_rdata),
    .line_done    (line_done),
    .loaded       (compact_loaded),
    .empty        (compact_empty),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_count    (out_count),
    .out_data     (out_data),
    .out_take     (out_take)
  );

  scc_pack #(
    .COMPACT_GROUPS (COMPACT_GROUPS)
  ) u_pack (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .mbist_active    (mbist_active),
    .flush           (overrun),
    .packet_valid    (packet_valid),
    .packet_e1       (pack_e1),
    .packet_short    (pack_short),
    .packet_sequence (sequence_number),
    .packet_count    (active_count),
    .packet_bitmap   (mask),
    .packet_taken    (packet_taken),
    .line_valid      (out_valid),
    .line_last       (out_last),
    .line_count      (out_count),
    .line_data       (out_data),
    .line_take       (out_take),
    .busy            (pack_busy),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .ev_tx_packet    (ev_tx_packet),
    .ev_short        (ev_short)
  );

  // at an interval end the drain is busy while a word of its own is still to be sent: an
  // enabled E1 ahead of the front, an E1 in its index load, match, result or pack stages, or
  // its word in the packer, the skid register or at the pins
  assign busy = (front == FRONT_SCAN && scan_ahead) || front == FRONT_INDEX || front == FRONT_MATCH || match_full || result_valid || match_flight || count_wait != 2'd0 || packet_valid
                || pack_left != 4'd0 || pack_flight || !compact_empty || pack_busy;

endmodule
