module scc_match (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [255:0] cfg_ref,
  input  logic         index_valid,
  input  logic [2:0]   index_word,
  input  logic [63:0]  index_data,
  input  logic         frame_next_valid,
  input  logic [2:0]   frame_next,
  input  logic         line_valid,
  input  logic         line_first,
  input  logic [255:0] line,
  output logic [127:0] active
);

  // index register, one gated word each
  logic [511:0] index;

  for (genvar w = 0; w < 8; w++) begin : index_words
    logic        word_clk;
    logic [63:0] word;

    scc_clock_gate u_gate (
      .clk         (clk),
      .enable      (index_valid && index_word == 3'(w)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk)
      word <= index_data;

    assign index[64*w +: 64] = word;
  end

  // reference column of the frame that arrives next
  logic [31:0] column;
  logic        column_clk;

  scc_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (frame_next_valid),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  for (genvar i = 0; i < 16; i++) begin : references
    always_ff @(posedge column_clk)
      column[2*i +: 2] <= cfg_ref[16*i + 2*frame_next +: 2];
  end

  // the read data stay in the wrappers' capture registers for a second cycle, so
  // groups 0 to 63 are matched in the cycle the line arrives and 64 to 127 in the next
  logic         upper_valid;
  logic         upper_first;
  logic [255:0] half_index;
  logic [127:0] half_line;
  logic         half_first;
  logic [63:0]  differs;

  always_ff @(posedge clk) begin
    if (rst)
      upper_valid <= 1'b0;
    else
      upper_valid <= line_valid;
  end

  always_ff @(posedge clk)
    upper_first <= line_first;

  assign half_index = upper_valid ? index[511:256] : index[255:0];
  assign half_line = upper_valid ? line[255:128] : line[127:0];
  assign half_first = upper_valid ? upper_first : line_first;

  for (genvar g = 0; g < 64; g++) begin : groups
    logic [3:0] selected;

    assign selected = half_index[4*g +: 4];
    assign differs[g] = half_line[2*g +: 2] != column[2*selected +: 2];
  end

  for (genvar h = 0; h < 2; h++) begin : halves
    logic        half_clk;
    logic [63:0] bits;

    scc_clock_gate u_gate (
      .clk         (clk),
      .enable      (h == 0 ? line_valid : upper_valid),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk)
      bits <= differs | (bits & {64{!half_first}});

    assign active[64*h +: 64] = bits;
  end

endmodule
