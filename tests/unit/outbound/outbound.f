tests/unit/outbound/clock_gate_model.sv
rtl/scc_rx.sv
rtl/scc_match.sv
rtl/scc_compact.sv
rtl/scc_pack.sv
rtl/scc_drain.sv
rtl/scc_outbound.sv
tests/unit/outbound/outbound_tb.sv
