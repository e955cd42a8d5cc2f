tests/unit/outbound/clock_gate_model.sv
rtl/scc_pack.sv
tests/unit/outbound/pack_tb.sv
