module scc_reset (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  output logic rst,
  output logic reg_rst
);

  logic rst_n_pin;
  logic reg_rst_n_pin;

  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
    rst       <= ~rst_n_pin;
  end

  always_ff @(posedge reg_clk) begin
    reg_rst_n_pin <= reg_rst_n;
    reg_rst       <= ~reg_rst_n_pin;
  end

endmodule
