module scc_pack #(
  parameter int COMPACT_GROUPS = 128
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        mbist_active,
  input  logic                        flush,
  input  logic                        packet_valid,
  input  logic [5:0]                  packet_e1,
  input  logic                        packet_short,
  input  logic [15:0]                 packet_sequence,
  input  logic [7:0]                  packet_count,
  input  logic [127:0]                packet_bitmap,
  output logic                        packet_taken,
  input  logic                        line_valid,
  input  logic                        line_last,
  input  logic [$clog2(COMPACT_GROUPS):0] line_count,
  input  logic [2*COMPACT_GROUPS-1:0] line_data,
  output logic                        line_take,
  output logic                        busy,
  output logic                        m_axis_tvalid,
  input  logic                        m_axis_tready,
  output logic [63:0]                 m_axis_tdata,
  output logic [7:0]                  m_axis_tkeep,
  output logic                        m_axis_tlast,
  output logic                        m_axis_tuser,
  output logic                        ev_tx_packet,
  output logic                        ev_short
);

  localparam int PIECES = COMPACT_GROUPS / 32;
  localparam int PIECE_BITS = $clog2(PIECES);

  typedef enum logic [2:0] {
    IDLE,
    BITMAP_LOW,
    BITMAP_HIGH,
    PAYLOAD,
    TAIL
  } state_t;

  state_t                state;
  logic                  marker_pending;
  logic                  close_pending;
  logic                  packet_open;
  logic                  short_current;
  logic [1:0]            tail_groups;
  logic [63:0]           carry;
  logic                  space;
  logic                  push;
  logic                  header_push;
  logic [63:0]           push_data;
  logic [7:0]            push_keep;
  logic                  push_last;
  logic                  push_user;
  logic                  push_short;
  logic                  push_own;

  // piece selection
  logic                  select_enable;
  logic [PIECE_BITS-1:0] piece;
  logic [5:0]            fill;
  logic [PIECE_BITS:0]   last_index;
  logic                  last_piece;
  logic [6:0]            length;
  logic [63:0]           word;
  logic [127:0]          shifted;
  logic [6:0]            sum;
  logic                  select_step;
  logic                  stage_ready;
  logic                  stage_clk;

  // merge stage
  logic                  stage_valid;
  logic [63:0]           stage_low;
  logic [63:0]           stage_high;
  logic                  stage_wrap;
  logic                  stage_last;
  logic                  stage_tail;
  logic                  merge_step;
  logic                  carry_clk;

  assign last_index = line_count[5 +: PIECE_BITS+1] - {{PIECE_BITS{1'b0}}, line_count[4:0] == 5'd0};
  assign last_piece = {1'b0, piece} == last_index;
  assign length = !last_piece ? 7'd64 : line_count[4:0] == 5'd0 ? 7'd64 : {1'b0, line_count[4:0], 1'b0};
  assign word = line_data[64*piece +: 64];
  assign shifted = {64'd0, word} << fill;
  assign sum = {1'b0, fill} + length;

  assign merge_step = stage_valid && state == PAYLOAD && (!stage_wrap || space);
  assign stage_ready = !stage_valid || merge_step;
  assign select_step = select_enable && line_valid && stage_ready;
  assign line_take = select_step && last_piece;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      select_enable <= 1'b0;
      piece <= '0;
      fill <= '0;
    end else if (header_push) begin
      select_enable <= packet_count != 8'd0;
      piece <= '0;
      fill <= '0;
    end else if (select_step) begin
      piece <= last_piece ? '0 : piece + 1'b1;
      fill <= sum[5:0];
      if (line_last && last_piece)
        select_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      stage_valid <= 1'b0;
    else
      stage_valid <= select_step || (stage_valid && !merge_step);
  end

  scc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (select_step),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_low <= shifted[63:0];
    stage_high <= shifted[127:64];
    stage_wrap <= sum[6];
    stage_last <= line_last && last_piece;
    stage_tail <= sum[5:0] != 6'd0;
  end

  // carry of bits below a full word
  scc_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (merge_step || header_push),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    if (header_push)
      carry <= 64'd0;
    else if (stage_wrap)
      carry <= stage_high;
    else
      carry <= carry | stage_low;
  end

  // word source
  always_comb begin
    push = 1'b0;
    header_push = 1'b0;
    packet_taken = 1'b0;
    push_data = carry | stage_low;
    push_keep = 8'hff;
    push_last = 1'b0;
    push_user = short_current;
    push_short = short_current;
    push_own = 1'b1;
    case (state)
      IDLE: begin
        if (marker_pending && !mbist_active) begin
          push = space;
          push_data = {48'd0, 8'd0, 8'd63};
          push_last = 1'b1;
          push_user = 1'b1;
          push_short = 1'b0;
          push_own = 1'b0;
        end else if (close_pending) begin
          // a word already at the pins goes out unchanged, so the closing word follows it
          push = space;
          push_data = 64'd0;
          push_last = 1'b1;
          push_user = 1'b1;
          push_own = 1'b0;
        end else if (packet_valid) begin
          push = space;
          header_push = space && !flush;
          push_data = {32'd0, packet_sequence, packet_count, 2'b00, packet_e1};
          push_user = packet_short;
          push_short = packet_short;
        end
      end
      BITMAP_LOW: begin
        push = space;
        push_data = packet_bitmap[63:0];
      end
      BITMAP_HIGH: begin
        push = space;
        packet_taken = space && !flush;
        push_data = packet_bitmap[127:64];
        push_last = packet_count == 8'd0;
      end
      PAYLOAD: begin
        push = merge_step && stage_wrap;
        push_last = stage_last && !stage_tail;
      end
      TAIL: begin
        push = space;
        push_data = carry;
        case (tail_groups)
          2'd1: push_keep = 8'h03;
          2'd2: push_keep = 8'h0f;
          default: push_keep = 8'h3f;
        endcase
        push_last = 1'b1;
      end
      default: begin
      end
    endcase
    if (flush)
      push = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      marker_pending <= 1'b1;
      close_pending <= 1'b0;
    end else if (flush) begin
      state <= IDLE;
      close_pending <= packet_open;
    end else begin
      case (state)
        IDLE: begin
          if (marker_pending && !mbist_active) begin
            if (space)
              marker_pending <= 1'b0;
          end else if (close_pending) begin
            if (space)
              close_pending <= 1'b0;
          end else if (header_push) begin
            state <= BITMAP_LOW;
          end
        end
        BITMAP_LOW: begin
          if (space)
            state <= BITMAP_HIGH;
        end
        BITMAP_HIGH: begin
          if (space)
            state <= packet_count == 8'd0 ? IDLE : PAYLOAD;
        end
        PAYLOAD: begin
          if (merge_step && stage_last)
            state <= stage_tail ? TAIL : IDLE;
        end
        TAIL: begin
          if (space)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (header_push) begin
      short_current <= packet_short;
      tail_groups <= packet_count[1:0];
    end
  end

  // output skid: tready from the pin only enables the registers at the pins, because a
  // transfer must be known at its own edge. the packer sees the registered space flag,
  // so a stall reaches it one cycle late and the skid word takes the word pushed then
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_last;
  logic        skid_user;
  logic        skid_short;
  logic        skid_own;
  logic        out_short;
  logic        out_own;
  logic        load_output;
  logic        load_skid;

  assign space = !skid_valid;
  assign load_output = !m_axis_tvalid || m_axis_tready;

  // an overrun drops the skid word, which was never presented, so the closing word
  // follows the word at the pins
  assign load_skid = load_output && skid_valid && !flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (flush) begin
      if (load_output)
        m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load_output) begin
      m_axis_tvalid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // open packet: the last word loaded at the pins did not carry tlast
  always_ff @(posedge clk) begin
    if (rst)
      packet_open <= 1'b0;
    else if (load_skid)
      packet_open <= !skid_last;
    else if (load_output && push)
      packet_open <= !push_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tkeep <= 8'h00;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else if (load_skid) begin
      m_axis_tkeep <= skid_keep;
      m_axis_tlast <= skid_last;
      m_axis_tuser <= skid_user;
    end else if (load_output && push) begin
      m_axis_tkeep <= push_keep;
      m_axis_tlast <= push_last;
      m_axis_tuser <= push_user;
    end
  end

  always_ff @(posedge clk) begin
    if (load_skid) begin
      m_axis_tdata <= skid_data;
      out_short <= skid_short;
    end else if (load_output && push) begin
      m_axis_tdata <= push_data;
      out_short <= push_short;
    end
  end

  always_ff @(posedge clk) begin
    if (!load_output && push) begin
      skid_data <= push_data;
      skid_keep <= push_keep;
      skid_last <= push_last;
      skid_user <= push_user;
      skid_short <= push_short;
    end
  end

  // a word of the drain under way, not the marker, a closing word or a word held from a drain
  // already cut
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_own <= 1'b0;
      skid_own <= 1'b0;
    end else begin
      if (load_skid)
        out_own <= skid_own;
      else if (load_output && push)
        out_own <= push_own;
      if (!load_output && push)
        skid_own <= push_own;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_tx_packet <= 1'b0;
      ev_short <= 1'b0;
    end else begin
      ev_tx_packet <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
      ev_short <= m_axis_tvalid && m_axis_tready && m_axis_tlast && out_short;
    end
  end

  // busy with the drain under way: the marker, a closing word and a word held from a drain
  // already cut are not its own
  assign busy = state != IDLE || stage_valid || select_enable || (m_axis_tvalid && out_own) || (skid_valid && skid_own);

endmodule
