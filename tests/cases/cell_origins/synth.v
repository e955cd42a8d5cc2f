module cording_scc(clk, d, q);
  input clk;
  input d;
  output q;
  wire _0_;
  sg13g2_inv_1 _1_ (
    .Y(_0_),
    .A(d)
  );
  sg13g2_dfrbpq_1 \u_regs.q$_DFF_P_  (
    .CLK(clk),
    .D(_0_),
    .RESET_B(1'b1),
    .Q(q)
  );
endmodule
