tests/unit/outbound/clock_gate_model.sv
rtl/scc_compact.sv
tests/unit/outbound/compact_tb.sv
