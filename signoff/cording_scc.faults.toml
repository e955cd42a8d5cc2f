# faults planted in a copy of the project, each caught by one of the own checks on the first
# chip's layout in build/flow

[[fault]]
name = "clock_wire_on_metal3"
build = "python3 tests/faults/clock_wire_on_metal3.py build/flow"
command = "make check-clock-nets TOOL_THREADS=1 BLOCK=cording_scc"
says = "on Metal3, outside Metal4/Metal5"
needs = ["build/flow/final.def"]

[[fault]]
name = "small_clock_buffer"
build = "make -f Makefile -f tests/faults/faults.mk fault-clock-buffer FAULT_CELL=sg13g2_buf_1 TOOL_THREADS=1 BLOCK=cording_scc"
command = "make check-clock-slew TOOL_THREADS=1 BLOCK=cording_scc"
says = "MISS  func slow_1p08V_125C: "
needs = ["build/flow/final.odb", "build/flow/final.def", "build/grade/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[fault]]
name = "late_clock_branch"
build = "make -f Makefile -f tests/faults/faults.mk fault-clock-buffer FAULT_CELL=sg13g2_dlygate4sd3_1 TOOL_THREADS=1 BLOCK=cording_scc"
command = "make check-clock-tree TOOL_THREADS=1 BLOCK=cording_scc"
says = "ns over 0.6 ns"
needs = ["build/flow/final.odb", "build/flow/final.def", "build/grade/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[fault]]
name = "cut_scan_chain"
build = "python3 tests/faults/cut_scan_chain.py build/flow"
command = "make check-scan-shift TOOL_THREADS=1 BLOCK=cording_scc"
says = "into a net with no scan input"
needs = ["build/flow/final.v"]

# a copy holds nothing of a sign-off run folder but its report, so the currents are fetched
# from the running one, which make signoff names in SCC_SIGNOFF_RUN
[[fault]]
name = "hot_grid_current"
build = "make -f Makefile -f tests/faults/faults.mk fault-grid-current BLOCK=cording_scc"
command = "make -f Makefile -f tests/faults/faults.mk check-grid-em-kept BLOCK=cording_scc"
says = "times the limit of"
needs = ["build/flow/final.def"]

[[fault]]
name = "topmetal2_strap"
build = "python3 tests/faults/topmetal2_strap.py build/flow"
command = "make check-no-topmetal2 BLOCK=cording_scc"
says = "shapes on TopMetal2 ("
needs = ["build/flow/final.gds", "build/flow/final.def"]

[[fault]]
name = "gated_hold_latch"
build = "python3 tests/faults/gated_hold_latch.py build/flow"
command = "make check-latch-clocks TOOL_THREADS=1 BLOCK=cording_scc"
says = "reaches clock gate"
needs = ["build/flow/final.v"]
