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
  logic [2:0]  frame;
  logic [1:0]  select;
  logic        found;
  logic        more;
  logic [5:0]  need;
  logic [63:0] low;
  logic        low_valid;
  logic [4:0]  offset;

  logic [3:0]  nonzero;
  logic [1:0]  unit_end;
  logic        frame_done;
  logic [1:0]  lane;
  logic [9:0]  scan_start;
  logic [9:0]  scan_unit;
  logic [9:0]  scan_next;
  logic [5:0]  span;
  logic        needs_word;
  logic        step;
  logic        chunk;
  logic        finish;
  logic        last_unit;
  logic [63:0] piece;
  logic        low_clk;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      nonzero[q] = quarter_count[6*q +: 6] != 6'd0;
    end
  end

  // Quarters with no active group are skipped. With none left in a unit,
  // select stays on the unit's first quarter so that the unit is known. The
  // three possible next quarters are found ahead of the step that picks one.
  function automatic logic [9:0] scan(logic [1:0] from, logic [3:0] present, logic [23:0] counts);
    logic [3:0] candidates;
    logic [1:0] first;
    for (int q = 0; q < 4; q++) begin
      candidates[q] = present[q] & (2'(q) >= from) & ((COMPACT_GROUPS == 128) | (q[1] == from[1]));
    end
    first = from;
    for (int q = 3; q >= 0; q--) begin
      if (candidates[q]) begin
        first = 2'(q);
      end
    end
    return {counts[6*first +: 6], |(candidates & ~(4'b0001 << first)), |candidates, first};
  endfunction

  if (COMPACT_GROUPS == 128) begin : g_frame_units
    assign unit_end   = 2'd3;
    assign frame_done = 1'b1;
    assign lane       = select;
  end else begin : g_half_units
    assign unit_end   = {select[1], 1'b1};
    assign frame_done = select[1];
    assign lane       = {1'b0, select[0]};
  end

  assign scan_start = scan(2'd0, nonzero, quarter_count);
  assign scan_unit  = scan(unit_end + 2'd1, nonzero, quarter_count);
  assign scan_next  = scan(select + 2'd1, nonzero, quarter_count);

  always_ff @(posedge clk) begin
    if (start) begin
      {need, more, found, select} <= scan_start;
    end else if (finish) begin
      {need, more, found, select} <= scan_unit;
    end else if (chunk) begin
      {need, more, found, select} <= scan_next;
    end
  end

  // one quarter a cycle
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
      frame     <= 3'd0;
      low_valid <= 1'b0;
      offset    <= 5'd0;
    end else begin
      if (chunk) begin
        offset    <= span[4:0];
        low_valid <= |span[4:0];
      end
      if (finish) begin
        frame <= frame + 3'(frame_done);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      unit_frame <= frame;
      unit_half  <= (COMPACT_GROUPS == 64) & select[1];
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
