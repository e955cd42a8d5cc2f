# own sign-off checks, beside the sign-off command; tools come from tools/tools.mk
CHECK_PNR ?= $(PNR)
CHECK_SIM ?= $(SIM)
CHECK_PYTHON ?= python3
CHECK_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_OUT_DIR ?= build/checks
CHECK_NAMES := clock-slew clock-nets clock-tree clock-window scan-shift latch-clocks reset-x grid-em no-topmetal2
CHECK_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# kit views
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2
CHECK_TECH_LEF ?= $(CHECK_KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CHECK_LEF_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHECK_LAYER_MAP ?= $(CHECK_KIT)/libs.tech/klayout/tech/sg13g2.map
CHECK_CELL_LIB ?= $(CHECK_KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_CELL_MODELS ?= $(CHECK_KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(CHECK_KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
CHECK_MACRO_MODELS ?= $(foreach size,1024x64 2048x64 512x64,$(CHECK_KIT)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
	$(CHECK_KIT)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The final layout is taken when it exists, else the newest stage, on which every check fails.
# All of these are read when a recipe runs, after the flow has written its files.
CHECK_FLOW ?= $(OUT)
CHECK_SIGNOFF_OUT ?= $(SIGNOFF_OUT)
CHECK_DEF ?= $(or $(wildcard $(CHECK_FLOW)/final.def),$(lastword $(sort $(wildcard $(CHECK_FLOW)/[0-9]_*.def))),$(CHECK_FLOW)/final.def)
CHECK_DEF_PARTIAL ?= $(if $(filter $(CHECK_FLOW)/final.def,$(CHECK_DEF)),,$(notdir $(CHECK_DEF)) is not the final layout)
CHECK_NETLIST ?= $(or $(wildcard $(CHECK_FLOW)/final.v),$(lastword $(sort $(wildcard $(CHECK_FLOW)/[0-9]_*.v))),$(CHECK_FLOW)/final.v)
CHECK_NETLIST_PARTIAL ?= $(if $(filter $(CHECK_FLOW)/final.v,$(CHECK_NETLIST)),,$(notdir $(CHECK_NETLIST)) is not the final netlist)
CHECK_RESET_NETLIST ?= $(wildcard $(CHECK_FLOW)/final.v)
CHECK_GDS ?= $(CHECK_FLOW)/final.gds
CHECK_SPEF_DIR ?= $(CHECK_SIGNOFF_OUT)/parasitics
CHECK_SIGNOFF_REPORT ?= $(CHECK_SIGNOFF_OUT)/report.json
CHECK_CURRENTS ?= VDD=$(CHECK_SIGNOFF_OUT)/ir/VDD.current.csv VSS=$(CHECK_SIGNOFF_OUT)/ir/VSS.current.csv
CHECK_SIGNOFF_CONFIG ?= signoff/$(SIGNOFF_NAME).toml
CHECK_DESIGN_JSON ?= design.json
CHECK_RTL ?=

# the block's clock_window stands unless a window is given here
CHECK_CLOCK_WINDOW ?=

# a check's output goes to its log as well as to the screen, and its exit status is kept
define run_check
	@mkdir -p $(CHECK_OUT_DIR)/$(1)
	@$(2) > $(CHECK_OUT_DIR)/$(1)/check.log 2>&1 && status=0 || status=$$?; cat $(CHECK_OUT_DIR)/$(1)/check.log; exit $$status
endef

.PHONY: checks checks-selftest $(addprefix check-,$(CHECK_NAMES))

check-clock-slew:
	$(call run_check,clock_slew,CHECK_DEF="$(CHECK_DEF)" CHECK_PARTIAL="$(CHECK_DEF_PARTIAL)" \
		CHECK_SPEF_DIR="$(CHECK_SPEF_DIR)" CHECK_SIGNOFF_REPORT="$(CHECK_SIGNOFF_REPORT)" \
		CHECK_SIGNOFF_CONFIG="$(CHECK_SIGNOFF_CONFIG)" CHECK_PNR="$(CHECK_PNR)" CHECK_OUT="$(CHECK_OUT_DIR)/clock_slew" $(CHECK_PYTHON) scripts/check_clock_slew.py)

check-clock-tree:
	$(call run_check,clock_tree,CHECK_DEF="$(CHECK_DEF)" CHECK_PARTIAL="$(CHECK_DEF_PARTIAL)" \
		CHECK_SPEF_DIR="$(CHECK_SPEF_DIR)" CHECK_SIGNOFF_REPORT="$(CHECK_SIGNOFF_REPORT)" \
		CHECK_SIGNOFF_CONFIG="$(CHECK_SIGNOFF_CONFIG)" CHECK_PNR="$(CHECK_PNR)" CHECK_OUT="$(CHECK_OUT_DIR)/clock_tree" $(CHECK_PYTHON) scripts/check_clock_tree.py)

check-clock-window:
	$(call run_check,clock_window,CHECK_DEF="$(CHECK_DEF)" CHECK_PARTIAL="$(CHECK_DEF_PARTIAL)" \
		CHECK_SPEF_DIR="$(CHECK_SPEF_DIR)" CHECK_SIGNOFF_REPORT="$(CHECK_SIGNOFF_REPORT)" \
		CHECK_SIGNOFF_CONFIG="$(CHECK_SIGNOFF_CONFIG)" CHECK_CLOCK_WINDOW="$(CHECK_CLOCK_WINDOW)" \
		CHECK_PNR="$(CHECK_PNR)" CHECK_OUT="$(CHECK_OUT_DIR)/clock_window" $(CHECK_PYTHON) scripts/check_clock_window.py)

check-clock-nets:
	$(call run_check,clock_nets,CHECK_DEF="$(CHECK_DEF)" CHECK_PARTIAL="$(CHECK_DEF_PARTIAL)" \
		CHECK_OUT="$(CHECK_OUT_DIR)/clock_nets" $(if $(CHECK_PNR),$(CHECK_PNR) scripts/check_clock_nets.tcl,\
		echo "check_clock_nets: FAIL (no layout tool: CHECK_PNR is empty and tools/tools.mk should set PNR)"; false))

check-scan-shift:
	$(call run_check,scan_shift,CHECK_NETLIST="$(CHECK_NETLIST)" CHECK_PARTIAL="$(CHECK_NETLIST_PARTIAL)" \
		CHECK_SIM="$(CHECK_SIM)" CHECK_CELL_MODELS="$(CHECK_CELL_MODELS)" CHECK_MACRO_MODELS="$(CHECK_MACRO_MODELS)" \
		CHECK_OUT="$(CHECK_OUT_DIR)/scan_shift" $(CHECK_PYTHON) scripts/check_scan_shift.py)

check-latch-clocks:
	$(call run_check,latch_clocks,CHECK_NETLIST="$(CHECK_NETLIST)" CHECK_PARTIAL="$(CHECK_NETLIST_PARTIAL)" \
		CHECK_CELL_LIB="$(CHECK_CELL_LIB)" CHECK_MACRO_MODELS="$(CHECK_MACRO_MODELS)" \
		CHECK_OUT="$(CHECK_OUT_DIR)/latch_clocks" $(CHECK_PYTHON) scripts/check_latch_clocks.py)

check-reset-x:
	$(call run_check,reset_x,CHECK_RTL="$(CHECK_RTL)" CHECK_DESIGN_JSON="$(CHECK_DESIGN_JSON)" \
		CHECK_NETLIST="$(CHECK_RESET_NETLIST)" CHECK_SIM="$(CHECK_SIM)" \
		CHECK_MODELS="$(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS)" \
		CHECK_OUT="$(CHECK_OUT_DIR)/reset_x" $(CHECK_PYTHON) scripts/check_reset_x.py)

check-grid-em:
	$(call run_check,grid_em,CHECK_DEF="$(CHECK_DEF)" CHECK_PARTIAL="$(CHECK_DEF_PARTIAL)" \
		CHECK_CURRENTS="$(CHECK_CURRENTS)" CHECK_TECH_LEF="$(CHECK_TECH_LEF)" CHECK_LEF_DIR="$(CHECK_LEF_DIR)" \
		CHECK_OUT="$(CHECK_OUT_DIR)/grid_em" $(CHECK_PYTHON) scripts/check_grid_em.py)

check-no-topmetal2:
	$(call run_check,no_topmetal2,CHECK_DEF="$(CHECK_DEF)" CHECK_PARTIAL="$(CHECK_DEF_PARTIAL)" CHECK_GDS="$(CHECK_GDS)" \
		CHECK_LAYER_MAP="$(CHECK_LAYER_MAP)" CHECK_TECH_LEF="$(CHECK_LEF_DIR)/sg13g2_tech.lef" \
		CHECK_OUT="$(CHECK_OUT_DIR)/no_topmetal2" $(CHECK_KLAYOUT_PYTHON) scripts/check_no_topmetal2.py)

# every check runs, so that all figures are printed, and the target fails if one did
checks:
	@failed=""; \
	for name in $(CHECK_NAMES); do \
		$(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# each check on made inputs: a bad case must fail with its expected lines, a good case must pass
checks-selftest:
	@rm -rf $(CHECK_OUT_DIR)/selftest
	$(CHECK_KLAYOUT_PYTHON) tests/cases/checks/make_cases.py $(CHECK_OUT_DIR)/selftest
	@wrong=0; \
	for folder in $(CHECK_OUT_DIR)/selftest/*/*/; do \
		name=$$(cat $$folder/check); \
		( set -a; . $$folder/vars; set +a; $(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory check-$$name ) \
			> $$folder/run.log 2>&1 && status=0 || status=$$?; \
		if [ ! -s $$folder/expect ]; then \
			if [ $$status -eq 0 ]; then echo "selftest: $$folder passes as it must"; \
			else echo "selftest: $$folder failed, see $$folder/run.log"; wrong=1; fi; \
			continue; \
		fi; \
		if [ $$status -eq 0 ]; then echo "selftest: $$folder passed the check"; wrong=1; continue; fi; \
		missing=""; \
		while IFS= read -r line; do \
			grep -qF -- "$$line" $$folder/run.log || missing="$$missing [$$line]"; \
		done < $$folder/expect; \
		if [ -n "$$missing" ]; then echo "selftest: $$folder failed without$$missing, see $$folder/run.log"; wrong=1; \
		else echo "selftest: $$folder fails as it must"; fi; \
	done; \
	exit $$wrong
