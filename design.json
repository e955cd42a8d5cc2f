{
  "top": "cording_scc",
  "files": [
    "rtl/scc_clock_gate.sv",
    "rtl/scc_hold_latch.sv",
    "rtl/scc_sram_512x64.sv",
    "rtl/scc_sram_1024x64.sv",
    "rtl/scc_sram_2048x64.sv",
    "rtl/scc_reset.sv",
    "rtl/scc_rx.sv",
    "rtl/scc_match.sv",
    "rtl/scc_compact.sv",
    "rtl/scc_pack.sv",
    "rtl/scc_drain.sv",
    "rtl/scc_outbound.sv",
    "rtl/scc_rebuild.sv",
    "rtl/scc_unpack.sv",
    "rtl/scc_expand.sv",
    "rtl/scc_fill.sv",
    "rtl/scc_jitter_ctrl.sv",
    "rtl/scc_playout.sv",
    "rtl/scc_inbound.sv",
    "rtl/scc_regs.sv",
    "rtl/scc_counters.sv",
    "rtl/scc_idx_access.sv",
    "rtl/scc_mbist.sv",
    "rtl/cording_scc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 11.625, "target_ns": 11.625},
    {"port": "reg_clk", "period_ns": 23.25, "target_ns": 23.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "tb_cording_scc",
    "files": ["tb/scc_model.sv", "tb/tb_cording_scc.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=outbound", "+test=inbound_errors", "+test=slips", "+test=config", "+test=bist", "+test=reset_alone", "+test=reset_transfer", "+test=overrun_ready,counter_carry,counter_write_idle,counter_write_event,counter_write_partial,counter_write_short,counter_write_drop,counter_write_overrun", "+test=enable_near_drain,index_during_load,ref_change,counter_write_reset,counter_clear,counter_wrap,rx_enable_edges,rx_drops_write,refuse_two_reasons,rx_enable_reset,rx_enable_in_flight"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/scc_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_2048x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/cording_scc.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
