module scc_compact #(
  parameter int COMPACT_GROUPS = 128
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        flush,
  input  logic [127:0]                mask,
  input  logic                        mask_load,
  output logic [7:0]                  active_count,
  input  logic                        line_valid,
  input  logic                        line_last,
  input  logic [255:0]                line,
  output logic                        line_done,
  output logic                        loaded,
  output logic                        empty,
  output logic                        out_valid,
  output logic                        out_last,
  output logic [$clog2(COMPACT_GROUPS):0] out_count,
  output logic [2*COMPACT_GROUPS-1:0] out_data,
  input  logic                        out_take
);

  localparam int GROUPS = COMPACT_GROUPS;
  localparam int STAGES = $clog2(GROUPS);
  localparam int PARTS = 128 / GROUPS;
  localparam int WIDTH = 2 * GROUPS;

  function automatic int trailing_zeros(int value);
    for (int b = 0; b < 8; b++)
      if (value[b])
        return b;
    return 8;
  endfunction

  // control load strobes
  logic count_load;
  logic prefix_load;
  logic count_clk;
  logic prefix_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_load <= 1'b0;
      prefix_load <= 1'b0;
    end else begin
      count_load <= mask_load;
      prefix_load <= count_load;
    end
  end

  scc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  scc_clock_gate u_prefix_gate (
    .clk         (clk),
    .enable      (prefix_load),
    .test_enable (scan_en),
    .gated_clk   (prefix_clk)
  );

  // the network is an inverse butterfly: stage k swaps position i and i + 2^k inside
  // each block of 2^(k+1) groups, and the swap bits follow from the number of active
  // groups below each block's midpoint, modulo the block size. these prefix counts are
  // registered once per mask, in two steps (block counts, then prefix counts)
  for (genvar p = 0; p < PARTS; p++) begin : part
    logic [GROUPS-1:0] bits;
    logic [7:0] block_count [STAGES][GROUPS];
    logic [STAGES-1:0] upper_count_q;
    logic [STAGES:0] part_count;
    logic [STAGES:0] part_count_q;

    assign bits = mask[p*GROUPS +: GROUPS];

    // block counts
    always_comb begin
      for (int k = 0; k < STAGES; k++)
        for (int j = 0; j < GROUPS; j++)
          block_count[k][j] = 8'd0;
      for (int j = 0; j < GROUPS; j++)
        block_count[0][j] = {7'd0, bits[j]};
      for (int k = 1; k < STAGES; k++)
        for (int j = 0; j < (GROUPS >> k); j++)
          block_count[k][j] = block_count[k-1][2*j] + block_count[k-1][2*j+1];
    end

    always_ff @(posedge count_clk)
      upper_count_q <= block_count[STAGES-1][1][STAGES-1:0];

    // prefix counts at block midpoints
    for (genvar x = 1; x < GROUPS; x++) begin : point
      localparam int K = trailing_zeros(x);
      localparam int BASE = x - (1 << K);
      logic [K:0] lower;
      logic [K:0] prefix;
      logic [K:0] prefix_q;

      if (K == 0) begin : single
        assign lower = bits[BASE];
      end else begin : counted
        logic [K:0] lower_q;
        always_ff @(posedge count_clk)
          lower_q <= block_count[K][BASE >> K][K:0];
        assign lower = lower_q;
      end

      if (BASE == 0) begin : first
        assign prefix = lower;
      end else begin : chained
        assign prefix = point[BASE].prefix[K:0] + lower;
      end

      always_ff @(posedge prefix_clk)
        prefix_q <= prefix;
    end

    assign part_count = point[GROUPS/2].prefix + (STAGES+1)'(upper_count_q);

    always_ff @(posedge prefix_clk)
      part_count_q <= part_count;
  end

  if (PARTS == 1) begin : whole_count
    assign active_count = part[0].part_count_q;
  end else begin : split_count
    logic [7:0] total_q;
    always_ff @(posedge prefix_clk)
      total_q <= 8'(part[0].part_count) + 8'(part[1].part_count);
    assign active_count = total_q;
  end

  // line slots
  logic             in_valid;
  logic             in_last;
  logic [255:0]     in_line;
  logic             head_valid;
  logic             head_last;
  logic [255:0]     head_line;
  logic             head_step;
  logic             head_final;
  logic             head_free;
  logic             in_step;
  logic             in_clk;
  logic             head_clk;
  logic             head_room;
  logic             out_held;
  logic [STAGES:0]  head_count;
  logic [GROUPS-1:0] head_mask;
  logic [WIDTH-1:0] head_data;

  if (PARTS == 1) begin : whole
    assign head_final = 1'b1;
    assign head_count = active_count;
    assign head_mask = mask;
    assign head_data = head_line;
  end else begin : halves
    logic head_half;
    logic first_half;

    always_ff @(posedge clk) begin
      if (rst)
        head_half <= 1'b0;
      else if (in_step)
        head_half <= first_half;
      else if (head_step)
        head_half <= 1'b1;
    end

    assign head_final = head_half || part[1].part_count_q == '0;
    assign head_count = head_half ? part[1].part_count_q : part[0].part_count_q;
    assign head_mask = head_half ? mask[127:64] : mask[63:0];
    assign head_data = head_half ? head_line[255:128] : head_line[127:0];
    assign first_half = part[0].part_count_q == '0;
  end

  assign head_step = head_valid && head_room;
  assign head_free = !head_valid || (head_step && head_final);
  assign in_step = in_valid && head_free;
  assign line_done = head_step && head_final;
  assign loaded = in_valid || head_valid;
  assign empty = !in_valid && !head_valid && !out_held;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      in_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      in_valid <= line_valid || (in_valid && !in_step);
      head_valid <= in_step || (head_valid && !(head_step && head_final));
    end
  end

  scc_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (line_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  scc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (in_step),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge in_clk) begin
    in_line <= line;
    in_last <= line_last;
  end

  always_ff @(posedge head_clk) begin
    head_line <= in_line;
    head_last <= in_last;
  end

  // network
  logic [WIDTH-1:0] level [STAGES+1];

  for (genvar g = 0; g < GROUPS; g++) begin : zero
    assign level[0][2*g +: 2] = head_data[2*g +: 2] & {2{head_mask[g]}};
  end

  for (genvar x = 1; x < GROUPS; x++) begin : control
    localparam int K = trailing_zeros(x);
    logic [K:0] prefix;
    if (PARTS == 1) begin : one_part
      assign prefix = part[0].point[x].prefix_q;
    end else begin : two_parts
      assign prefix = halves.head_half ? part[1].point[x].prefix_q : part[0].point[x].prefix_q;
    end
  end

  for (genvar k = 0; k < STAGES; k++) begin : stage
    localparam int M = 1 << k;
    for (genvar b = 0; b < (GROUPS >> (k + 1)); b++) begin : block
      localparam int LOW = 2 * M * b;
      logic [k:0] middle;
      assign middle = control[LOW + M].prefix;
      for (genvar i = 0; i < M; i++) begin : switch
        logic swap;
        if (k == 0) begin : pair
          assign swap = !middle[0];
        end else begin : wide
          assign swap = middle[k] ^ (i >= middle[k-1:0]);
        end
        assign level[k+1][2*(LOW+i) +: 2] = swap ? level[k][2*(LOW+M+i) +: 2] : level[k][2*(LOW+i) +: 2];
        assign level[k+1][2*(LOW+M+i) +: 2] = swap ? level[k][2*(LOW+i) +: 2] : level[k][2*(LOW+M+i) +: 2];
      end
    end
  end

  // output slots
  if (PARTS == 1) begin : single_output
    logic out_clk;

    assign head_room = !out_valid || out_take;
    assign out_held = out_valid;

    always_ff @(posedge clk) begin
      if (rst || flush)
        out_valid <= 1'b0;
      else
        out_valid <= head_step || (out_valid && !out_take);
    end

    scc_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (head_step),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data <= level[STAGES];
      out_count <= head_count;
      out_last <= head_last && head_final;
    end
  end else begin : double_output
    // two half-line slots let both halves of an E1's last line leave the head together,
    // so the next mask loads as early as at 128 groups
    logic             second_valid;
    logic [WIDTH-1:0] second_data;
    logic [STAGES:0]  second_count;
    logic             second_last;
    logic             from_network;
    logic             from_second;
    logic             second_load;
    logic             out_clk;
    logic             second_clk;

    assign head_room = !second_valid || out_take;
    assign out_held = out_valid || second_valid;
    assign from_network = head_step && (!out_valid || (out_take && !second_valid));
    assign from_second = out_take && second_valid;
    assign second_load = head_step && out_valid && (second_valid || !out_take);

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        out_valid <= 1'b0;
        second_valid <= 1'b0;
      end else begin
        out_valid <= from_network || from_second || (out_valid && !out_take);
        second_valid <= second_load || (second_valid && !out_take);
      end
    end

    scc_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (from_network || from_second),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    scc_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_load),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_data <= level[STAGES];
      second_count <= head_count;
      second_last <= head_last && head_final;
    end

    always_ff @(posedge out_clk) begin
      if (from_second) begin
        out_data <= second_data;
        out_count <= second_count;
        out_last <= second_last;
      end else begin
        out_data <= level[STAGES];
        out_count <= head_count;
        out_last <= head_last && head_final;
      end
    end
  end

endmodule
