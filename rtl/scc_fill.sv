module scc_fill #(
  parameter int COMPACT_GROUPS = 128
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        go,

  input  logic [127:0]                active,
  input  logic [511:0]                index,
  input  logic [255:0]                references,

  input  logic                        line_valid,
  input  logic                        line_half,
  input  logic [2:0]                  line_frame,
  input  logic [2*COMPACT_GROUPS-1:0] line_data,

  output logic                        write_valid,
  output logic [2:0]                  write_frame,
  output logic [255:0]                write_data
);

  logic [31:0]                 column;
  logic [COMPACT_GROUPS-1:0]   unit_active;
  logic [4*COMPACT_GROUPS-1:0] unit_index;
  logic [2*COMPACT_GROUPS-1:0] filled;
  logic                        line_done;

  // bits of this frame in each reference
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      column[2*i +: 2] = references[16*i + 2*line_frame +: 2];
    end
  end

  if (COMPACT_GROUPS == 128) begin : g_full
    assign unit_active = active;
    assign unit_index  = index;
    assign line_done   = 1'b1;
  end else begin : g_half
    assign unit_active = line_half ? active[127:64] : active[63:0];
    assign unit_index  = line_half ? index[511:256] : index[255:0];
    assign line_done   = line_half;
  end

  always_comb begin
    for (int g = 0; g < COMPACT_GROUPS; g++) begin
      filled[2*g +: 2] = unit_active[g] ? line_data[2*g +: 2] : column[2*unit_index[4*g +: 4] +: 2];
    end
  end

  // frame line register, written a unit at a time
  for (genvar u = 0; u < 128 / COMPACT_GROUPS; u++) begin : g_unit
    logic                        unit_clk;
    logic [2*COMPACT_GROUPS-1:0] unit_line;

    scc_clock_gate u_unit_gate (
      .clk         (clk),
      .enable      (go & line_valid & (line_half == 1'(u))),
      .test_enable (scan_en),
      .gated_clk   (unit_clk)
    );

    always_ff @(posedge unit_clk) begin
      unit_line <= filled;
    end

    assign write_data[2*COMPACT_GROUPS*u +: 2*COMPACT_GROUPS] = unit_line;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else if (go) begin
      write_valid <= line_valid & line_done;
    end
  end

  always_ff @(posedge clk) begin
    if (go & line_valid & line_done) begin
      write_frame <= line_frame;
    end
  end

endmodule
