-DFUNCTIONAL
tests/unit/outbound/overrun_tb.sv
rtl/scc_clock_gate.sv
rtl/scc_hold_latch.sv
rtl/scc_sram_512x64.sv
rtl/scc_sram_1024x64.sv
rtl/scc_sram_2048x64.sv
rtl/scc_reset.sv
rtl/scc_rx.sv
rtl/scc_match.sv
rtl/scc_compact.sv
rtl/scc_pack.sv
rtl/scc_drain.sv
rtl/scc_outbound.sv
rtl/scc_rebuild.sv
rtl/scc_unpack.sv
rtl/scc_expand.sv
rtl/scc_fill.sv
rtl/scc_jitter_ctrl.sv
rtl/scc_playout.sv
rtl/scc_inbound.sv
rtl/scc_regs.sv
rtl/scc_counters.sv
rtl/scc_idx_access.sv
rtl/scc_mbist.sv
rtl/cording_scc.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
