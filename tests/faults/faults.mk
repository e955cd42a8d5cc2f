# faults that need the layout tool, read with the top Makefile for the flow's settings:
# make -f Makefile -f tests/faults/faults.mk fault-clock-buffer FAULT_CELL=CELL
FAULT_CELL ?=

.PHONY: fault-clock-buffer
fault-clock-buffer:
	@test -n "$(FAULT_CELL)" || { echo "fault-clock-buffer: FAULT_CELL names no cell"; exit 1; }
	@mkdir -p build/faults
	FAULT_CELL=$(FAULT_CELL) $(PNR) tests/faults/swap_clock_buffer.tcl 2>&1 | tee build/faults/clock_buffer.log
