-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/scc_clock_gate.sv
rtl/scc_rx.sv
rtl/scc_match.sv
rtl/scc_compact.sv
rtl/scc_pack.sv
rtl/scc_drain.sv
rtl/scc_outbound.sv
tests/unit/outbound/outbound_tb.sv
