tests/unit/infra/scc_counters_tb.sv
rtl/scc_counters.sv
rtl/scc_clock_gate.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
