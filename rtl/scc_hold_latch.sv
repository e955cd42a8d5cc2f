module scc_hold_latch #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // open while clk is low, so q changes half a period after the rising edge
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_dllrq_1 u_latch (
      .D       (d[i]),
      .GATE_N  (clk),
      .RESET_B (1'b1),
      .Q       (q[i])
    );
  end

endmodule
