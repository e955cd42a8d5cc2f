-DFUNCTIONAL
tests/unit/infra/scc_idx_access_tb.sv
rtl/scc_regs.sv
rtl/scc_idx_access.sv
rtl/scc_sram_512x64.sv
rtl/scc_clock_gate.sv
rtl/scc_hold_latch.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
