tests/unit/infra/scc_regs_tb.sv
rtl/scc_regs.sv
