# faults that need the layout tool, read with the top Makefile for the flow's settings and the
# block's layout folder: make -f Makefile -f tests/faults/faults.mk fault-clock-buffer FAULT_CELL=CELL BLOCK=NAME
FAULT_CELL ?=

.PHONY: fault-clock-buffer grid-currents fault-grid-current check-grid-em-kept
fault-clock-buffer:
	@test -n "$(FAULT_CELL)" || { echo "fault-clock-buffer: FAULT_CELL names no cell"; exit 1; }
	@test -s $(OUT)/final.odb || { echo "fault-clock-buffer: no final layout of $(BLOCK) in $(OUT)"; exit 1; }
	@mkdir -p build/faults
	FAULT_CELL=$(FAULT_CELL) $(PNR) tests/faults/swap_clock_buffer.tcl 2>&1 | tee build/faults/clock_buffer.log

# A copy of the project holds none of the sign-off run's own files, so the grid currents
# come from the running sign-off folder, which make signoff names in SCC_SIGNOFF_RUN.
# A file already kept in the copy is not fetched again, so that the damaged one stays.
GRID_CURRENTS := build/grid_currents

grid-currents:
	@test -n "$(SCC_SIGNOFF_RUN)" || { echo "grid-currents: SCC_SIGNOFF_RUN names no sign-off run"; exit 1; }
	@mkdir -p $(GRID_CURRENTS)
	@for net in VDD VSS; do \
		test -s $(GRID_CURRENTS)/$$net.current.csv || cp $(SCC_SIGNOFF_RUN)/ir/$$net.current.csv $(GRID_CURRENTS)/; \
	done

fault-grid-current: grid-currents
	python3 tests/faults/raise_grid_current.py $(GRID_CURRENTS)/VDD.current.csv

check-grid-em-kept: grid-currents
	$(MAKE) -f Makefile --no-print-directory check-grid-em \
		CHECK_CURRENTS="VDD=$(GRID_CURRENTS)/VDD.current.csv VSS=$(GRID_CURRENTS)/VSS.current.csv"
