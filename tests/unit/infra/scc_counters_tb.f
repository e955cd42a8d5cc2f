tests/unit/infra/scc_counters_tb.sv
rtl/scc_counters.sv
