-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/scc_clock_gate.sv
rtl/scc_jitter_ctrl.sv
tests/unit/inbound/scc_jitter_ctrl_tb.sv
