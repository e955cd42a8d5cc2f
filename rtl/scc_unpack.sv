module scc_unpack #(
  parameter int COMPACT_GROUPS = 128
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        go,

  input  logic                        start,
  input  logic                        cancel,
  input  logic [23:0]                 quarter_count,
  input  logic                        emit_ready,

  input  logic                        word_valid,
  input  logic [63:0]                 word_data,
  output logic                        word_pop,

  output logic                        busy,
  output logic                        unit_valid,
  output logic                        unit_half,
  output logic [2:0]                  unit_frame,
  output logic [2*COMPACT_GROUPS-1:0] unit_data
);

  localparam int LANES = COMPACT_GROUPS / 32;

  logic        running;
  logic        complete;
  logic [1:0]  quarter;
  logic [2:0]  frame;
  logic [63:0] low;
  logic        low_valid;
  logic [4:0]  offset;

  logic [3:0]  nonzero;
  logic        half;
  logic [3:0]  in_unit;
  logic [1:0]  unit_end;
  logic [3:0]  candidates;
  logic        found;
  logic [1:0]  select;
  logic        more;
  logic [5:0]  need;
  logic [5:0]  span;
  logic        needs_word;
  logic        step;
  logic        chunk;
  logic        finish;
  logic        frame_done;
  logic        last_unit;
  logic [1:0]  lane;
  logic [63:0] piece;
  logic        low_clk;

  // quarters left in this unit
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      nonzero[q] = quarter_count[6*q +: 6] != 6'd0;
    end
  end

  if (COMPACT_GROUPS == 128) begin : g_frame_units
    assign half       = 1'b0;
    assign in_unit    = 4'b1111;
    assign unit_end   = 2'd3;
    assign frame_done = 1'b1;
    assign lane       = select;
  end else begin : g_half_units
    assign half       = quarter[1];
    assign in_unit    = quarter[1] ? 4'b1100 : 4'b0011;
    assign unit_end   = {quarter[1], 1'b1};
    assign frame_done = quarter[1];
    assign lane       = {1'b0, select[0]};
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      candidates[q] = nonzero[q] & in_unit[q] & (2'(q) >= quarter);
    end
  end

  always_comb begin
    select = 2'd3;
    for (int q = 3; q >= 0; q--) begin
      if (candidates[q]) begin
        select = 2'(q);
      end
    end
  end

  assign found = |candidates;
  assign more  = |(candidates & ~(4'b0001 << select));

  // one quarter a cycle
  assign need       = quarter_count[6*select +: 6];
  assign span       = {1'b0, offset} + need;
  assign needs_word = ~low_valid | (span > 6'd32);
  assign step       = running & go & (~complete | emit_ready) & (~found | ~needs_word | word_valid);
  assign chunk      = step & found;
  assign finish     = step & (~found | ~more);
  assign last_unit  = (frame == 3'd7) & frame_done;
  assign word_pop   = chunk & needs_word;

  // The window is the partly used word and the next one. With no partly used
  // word the offset is zero and the next word alone is taken.
  always_comb begin
    logic [127:0] window;
    window = {word_data, low_valid ? low : word_data};
    piece  = 64'(window >> {offset, 1'b0});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running  <= 1'b0;
      complete <= 1'b0;
    end else if (start) begin
      running  <= 1'b1;
      complete <= 1'b0;
    end else if (cancel) begin
      running  <= 1'b0;
      complete <= 1'b0;
    end else begin
      complete <= finish | (complete & ~(go & emit_ready));
      if (finish & last_unit) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      quarter   <= 2'd0;
      frame     <= 3'd0;
      low_valid <= 1'b0;
      offset    <= 5'd0;
    end else begin
      if (chunk) begin
        offset    <= span[4:0];
        low_valid <= |span[4:0];
      end
      if (finish) begin
        quarter <= unit_end + 2'd1;
        frame   <= frame + 3'(frame_done);
      end else if (chunk) begin
        quarter <= select + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      unit_frame <= frame;
      unit_half  <= half;
    end
  end

  // partly used word
  scc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (word_pop & (|span[4:0])),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low <= word_data;
  end

  // unit lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        lane_clk;
    logic [63:0] lane_data;

    scc_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (chunk & (lane == 2'(l))),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= piece;
    end

    assign unit_data[64*l +: 64] = lane_data;
  end

  assign busy       = running | complete;
  assign unit_valid = complete & emit_ready;

endmodule
