module scc_expand #(
  parameter int COMPACT_GROUPS = 128
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          go,

  input  logic [127:0]                  active,

  input  logic                          unit_valid,
  input  logic                          unit_half,
  input  logic [2:0]                    unit_frame,
  input  logic [2*COMPACT_GROUPS-1:0]   unit_data,

  output logic                          line_valid,
  output logic                          line_half,
  output logic [2:0]                    line_frame,
  output logic [2*COMPACT_GROUPS-1:0]   line_data
);

  localparam int QUARTERS = COMPACT_GROUPS / 32;

  logic [COMPACT_GROUPS-1:0]   unit_active;
  logic [2*COMPACT_GROUPS-1:0] spread;
  logic                        line_clk;

  // The two widest splits of each quarter take their counts from registers.
  // The bitmap is loaded well before the first frame line and then holds for
  // the whole packet, so the one-cycle lag is never seen.
  logic [4:0] count_16 [4];
  logic [3:0] count_8  [8];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      count_16[q] <= 5'($countones(active[32*q +: 16]));
    end
    for (int b = 0; b < 8; b++) begin
      count_8[b] <= 4'($countones(active[16*b +: 8]));
    end
  end

  // bitmap of this unit
  if (COMPACT_GROUPS == 128) begin : g_full
    assign unit_active = active;
  end else begin : g_half
    assign unit_active = unit_half ? active[127:64] : active[63:0];
  end

  // Each 64-bit lane of unit_data holds one quarter's active groups, packed
  // from the lane's low end. A quarter is spread by a halving network: a
  // block of n groups keeps its first n/2 packed groups in its lower half and
  // shifts the rest down by the number of active groups in that lower half.
  for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
    // the top group of each block of eight moves no other group
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] mask;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [4:0]  low_16;
    logic [3:0]  low_8 [2];
    logic [63:0] level [6];

    assign mask = unit_active[32*q +: 32];
    assign level[0] = unit_data[64*q +: 64];

    if (COMPACT_GROUPS == 128) begin : g_counts_full
      assign low_16   = count_16[q];
      assign low_8[0] = count_8[2*q];
      assign low_8[1] = count_8[2*q+1];
    end else begin : g_counts_half
      assign low_16   = unit_half ? count_16[q+2] : count_16[q];
      assign low_8[0] = unit_half ? count_8[2*q+4] : count_8[2*q];
      assign low_8[1] = unit_half ? count_8[2*q+5] : count_8[2*q+1];
    end

    // split of 32
    assign level[1][31:0]  = level[0][31:0];
    assign level[1][63:32] = 32'(level[0] >> {low_16, 1'b0});

    // split of 16
    for (genvar b = 0; b < 2; b++) begin : g_split_16
      assign level[2][32*b +: 16]      = level[1][32*b +: 16];
      assign level[2][32*b + 16 +: 16] = 16'(level[1][32*b +: 32] >> {low_8[b], 1'b0});
    end

    // splits of 8, 4 and 2
    for (genvar l = 3; l < 6; l++) begin : g_level
      localparam int SIZE = 64 >> l;
      localparam int HALF = SIZE / 2;

      for (genvar b = 0; b < 32 / SIZE; b++) begin : g_block
        logic [$clog2(HALF):0] low;

        assign low = ($clog2(HALF) + 1)'($countones(mask[SIZE*b +: HALF]));
        assign level[l][2*SIZE*b +: SIZE]        = level[l-1][2*SIZE*b +: SIZE];
        assign level[l][2*SIZE*b + SIZE +: SIZE] = SIZE'(level[l-1][2*SIZE*b +: 2*SIZE] >> {low, 1'b0});
      end
    end

    assign spread[64*q +: 64] = level[5];
  end

  // line register
  scc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (go & unit_valid),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data  <= spread;
    line_half  <= unit_half;
    line_frame <= unit_frame;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else if (go) begin
      line_valid <= unit_valid;
    end
  end

endmodule
