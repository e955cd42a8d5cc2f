rtl/scc_jitter_ctrl.sv
tests/unit/inbound/scc_jitter_ctrl_tb.sv
