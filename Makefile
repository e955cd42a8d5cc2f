SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all
DESIGN := cording_scc
OUT := build/flow
LOGS := $(OUT)/logs
NETLIST := build/synth/$(DESIGN).v
FLOW_SDC ?= constraints/$(DESIGN).sdc
OPENROAD ?= openroad
PYTHON ?= python3
SIGNOFF ?= signoff

# tool commands come from tools/: PNR runs a layout script, EQUIV proves a netlist equal
# to the RTL, and the rule for the synthesized netlist is there too
-include tools/tools.mk
-include scripts/checks.mk
PNR ?= $(error PNR is not set, tools/tools.mk gives the command that runs a layout script)
EQUIV ?= $(error EQUIV is not set, tools/tools.mk gives the command that proves a netlist equal to the RTL)
THREADS := 8

export FLOW_OUT := $(OUT)
export FLOW_NETLIST := $(NETLIST)
export FLOW_SDC
export FLOW_LIBS := $(SLOW_LIBS)

# the fast corner takes the macros' m55C views, the only fast ones that the kit ships
FAST_LIBS = $(GRADE_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(SRAM_MASTERS),$(GRADE_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export FLOW_FAST_LIBS := $(FAST_LIBS)
export FLOW_GRADE_DIR := $(GRADE_DIR)

# GDS merge: the platform's technology and LEF files in place, the cells' and macros' GDS from the kit
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_TECH := $(PLATFORM_DIR)/sg13g2.lyt
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach m,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/gds/$(m).gds)

# the hand-over views read the parasitics of the sign-off run
SIGNOFF_OUT := build/signoff/$(DESIGN)
export FLOW_SIGNOFF_OUT := $(SIGNOFF_OUT)

FLOW_COMMON := flow/settings.tcl flow/common.tcl

# Release 1.3 is a metal-only change on the signed-off release 1.2 layout: that layout is
# built from its own commit in build/start, and the metal stages take it from there into
# $(OUT). LAYOUT_BUILD=full runs the whole flow on the current RTL instead (OUT=build/full,
# say).
LAYOUT_BUILD ?= metal
ifeq ($(LAYOUT_BUILD),metal)
FINAL_DONE := $(OUT)/metal.done
else ifeq ($(LAYOUT_BUILD),full)
FINAL_DONE := $(OUT)/eco.done
else
$(error LAYOUT_BUILD is metal or full, not $(LAYOUT_BUILD))
endif

.PHONY: model metal-selftest masks-selftest ci-metal-selftest check-abstract-pins ci-bench ci-place ci-check-floorplan ci-check-floorplan-selftest ci-check-feed-points ci-feed-points-selftest ci-hold-report-selftest ci-flow-selftest ci-checks-selftest ci-early ci-equivalence
.PHONY: all synth floorplan pins pdn place picture check-floorplan check-floorplan-selftest \
	flow-selftest congestion grid-report early equivalence ci signoff handover clean FORCE \
	feed-points check-feed-points feed-points-selftest \
	cts global route finish eco gds final layout-picture start metal-plan metal-edit metal-route metal masks

all: place

synth: $(NETLIST)

# a stage reruns when the hash of its inputs changes, not their dates
define stage_inputs
	@mkdir -p $(@D)
	@{ echo "sdc $(FLOW_SDC)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(OUT)/floorplan.inputs: $(NETLIST) FORCE
	$(call stage_inputs,$(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl $(NETLIST) $(FLOW_LIBS))

$(OUT)/pins.inputs: $(OUT)/1_floorplan.odb FORCE
	$(call stage_inputs,$(FLOW_COMMON) flow/pins.tcl $<)

$(OUT)/pdn.inputs: $(OUT)/2_pins.odb FORCE
	$(call stage_inputs,$(FLOW_COMMON) flow/pdn.tcl $<)

$(OUT)/place.inputs: $(OUT)/3_pdn.odb FORCE
	$(call stage_inputs,$(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/clusters.tcl \
	    flow/tie_share.tcl flow/scan_enable_tree.tcl $(FLOW_SDC) $(GRADE_DIR)/grade_aged.sdc $(FLOW_LIBS) $<)

$(OUT)/cts.inputs: $(OUT)/4_place.odb FORCE
	$(call stage_inputs,$(FLOW_COMMON) flow/cts.tcl flow/scan_restitch.tcl $(FLOW_SDC) $(GRADE_DIR)/grade_aged.sdc $(GRADE_DIR)/clock_rule.tcl $(FLOW_LIBS) $(FAST_LIBS) $<)

$(OUT)/global.inputs: $(OUT)/5_cts.odb FORCE
	$(call stage_inputs,$(FLOW_COMMON) flow/global_route.tcl $(GRADE_DIR)/clock_rule.tcl $(FLOW_ROUTE_HOOKS) $<)

$(OUT)/route.inputs: $(OUT)/6_global.odb FORCE
	$(call stage_inputs,$(FLOW_COMMON) flow/route.tcl $<)

$(OUT)/finish.inputs: $(OUT)/7_route.odb FORCE
	$(call stage_inputs,$(FLOW_COMMON) flow/finish.tcl $<)

$(OUT)/eco.inputs: $(OUT)/8_finish.odb FORCE
	$(call stage_inputs,$(FLOW_COMMON) flow/eco.tcl $(FLOW_ROUTE_HOOKS) $<)

$(OUT)/gds.inputs: $(FINAL_DONE) FORCE
	$(call stage_inputs,flow/gds.py $(OUT)/final.def $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS))

$(OUT)/layout_picture.inputs: $(FINAL_DONE) FORCE
	$(call stage_inputs,flow/settings.tcl flow/picture.tcl $(OUT)/final.def)

$(OUT)/picture.inputs: $(OUT)/4_place.def FORCE
	$(call stage_inputs,flow/settings.tcl flow/picture.tcl $<)

$(OUT)/1_floorplan.odb: $(OUT)/floorplan.inputs
	@mkdir -p $(LOGS)
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(LOGS)/1_floorplan.log

$(OUT)/2_pins.odb: $(OUT)/pins.inputs
	@mkdir -p $(LOGS)
	$(PNR) flow/pins.tcl 2>&1 | tee $(LOGS)/2_pins.log

$(OUT)/3_pdn.odb: $(OUT)/pdn.inputs
	@mkdir -p $(LOGS)
	$(PNR) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(OUT)/4_place.odb: $(OUT)/place.inputs
	@mkdir -p $(LOGS)
	$(PNR) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log

$(OUT)/4_place.def $(OUT)/4_place.v: $(OUT)/4_place.odb
	@test -s $@

# every stage behind the placement loads both corners, and timing follows the built tree
$(OUT)/5_cts.odb: $(OUT)/cts.inputs
	@mkdir -p $(LOGS)
	$(PNR) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log

$(OUT)/6_global.odb: $(OUT)/global.inputs
	@mkdir -p $(LOGS)
	$(PNR) flow/global_route.tcl 2>&1 | tee $(LOGS)/6_global.log

$(OUT)/7_route.odb: $(OUT)/route.inputs
	@mkdir -p $(LOGS)
	$(PNR) flow/route.tcl 2>&1 | tee $(LOGS)/7_route.log

# the ECO round starts from the finish every time and writes the final files, edited or not
$(OUT)/8_finish.odb: $(OUT)/finish.inputs
	@mkdir -p $(LOGS)
	$(PNR) flow/finish.tcl 2>&1 | tee $(LOGS)/8_finish.log

$(OUT)/eco.done: $(OUT)/eco.inputs
	@mkdir -p $(LOGS)
	$(PNR) flow/eco.tcl 2>&1 | tee $(LOGS)/9_eco.log
	@touch $@

$(OUT)/final.gds: $(OUT)/gds.inputs
	@mkdir -p $(LOGS)
	$(KLAYOUT_PYTHON) flow/gds.py --def $(OUT)/final.def --out $@ --tech $(GDS_TECH) \
		--lef $(GDS_LEFS) --gds $(GDS_CELLS) 2>&1 | tee $(LOGS)/gds.log

# the start of the change: release 1.2's layout, built from its own commit by its own Makefile
# in a clean environment, and judged to be it by the md5 of its DEF. Release 1.2 is itself a
# change on release 1.1, whose layout is built the same way from its commit in build/start11
# and put in place for it, since the archive of a commit is no repository to take 1.1 from.
START_ENV := env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 PDK_ROOT="$(PDK_ROOT)" FLOW_HOME="$(FLOW_HOME)" \
	PYTHON_EXE="$(PYTHON_EXE)" TMPDIR=/tmp
START11_COMMIT := 660b5b3b5b46777972295013b670ad7d59303f35
START11_DEF_MD5 := 5094451fc046d9ee6000eadfb3ad3d17
START11 := build/start11
START_COMMIT := d0c10da301ab46dcffddb6dd2b7d85c4f2b02c53
START_DEF_MD5 := ef742ca3b8eaac643d592976f44cf655
START := build/start

$(START11)/start.inputs $(START)/start.inputs: FORCE
	@mkdir -p $(@D)
	@echo "$(if $(findstring start11,$@),$(START11_COMMIT) $(START11_DEF_MD5),$(START_COMMIT) $(START_DEF_MD5))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(START11)/final.def: $(START11)/start.inputs
	rm -rf $(START11)/src && mkdir -p $(START11)/src
	git archive $(START11_COMMIT) | tar -x -C $(START11)/src
	(cd $(START11)/src && $(START_ENV) make final TOOL_THREADS=$(TOOL_THREADS)) > $(START11)/build.log 2>&1 \
		|| { tail -20 $(START11)/build.log; exit 1; }
	echo "$(START11_DEF_MD5)  $(START11)/src/build/flow/final.def" | md5sum -c --quiet \
		|| { echo "start: the layout built from $(START11_COMMIT) is not release 1.1's"; exit 1; }
	cp $(START11)/src/build/flow/final.odb $(START11)/final.odb
	cp $(START11)/src/build/flow/final.v $(START11)/final.v
	cp $(START11)/src/build/synth/cording_scc.v $(START11)/synth.v
	cp $(START11)/src/build/flow/final.def $@

# release 1.2's Makefile finds release 1.1 in its build/start, the inputs record first so that
# the layout is newer than it
$(START)/final.def: $(START)/start.inputs $(START11)/final.def
	rm -rf $(START)/src && mkdir -p $(START)/src/build/start
	git archive $(START_COMMIT) | tar -x -C $(START)/src
	cp $(START11)/start.inputs $(START)/src/build/start/start.inputs
	cp $(START11)/final.odb $(START11)/final.v $(START11)/synth.v $(START)/src/build/start/
	cp $(START11)/final.def $(START)/src/build/start/final.def
	(cd $(START)/src && $(START_ENV) make final TOOL_THREADS=$(TOOL_THREADS)) > $(START)/build.log 2>&1 \
		|| { tail -20 $(START)/build.log; exit 1; }
	echo "$(START_DEF_MD5)  $(START)/src/build/flow/final.def" | md5sum -c --quiet \
		|| { echo "start: the layout built from $(START_COMMIT) is not release 1.2's"; exit 1; }
	cp $(START)/src/build/flow/final.odb $(START)/final.odb
	cp $(START)/src/build/flow/final.v $(START)/final.v
	cp $(START)/src/build/flow/final.gds $(START)/final.gds
	cp $(START)/src/build/change/synth/cording_scc.v $(START)/synth.v
	cp $(START)/src/build/flow/final.def $@

start: $(START)/final.def

# the netlist of the RTL: the flow's synthesis script with the constraints' change mode, as
# release 1.2's netlist was made, so that the two compare cone by cone
CHANGE := build/change
CHANGE_SYNTH_DIR := $(CHANGE)/synth
CHANGE_NETLIST := $(CHANGE_SYNTH_DIR)/cording_scc.v

# (the synthesis rule of tools/tools.mk builds it in the inner make, whose SYNTH_DIR is this folder)
ifneq ($(SYNTH_DIR),$(CHANGE_SYNTH_DIR))
$(CHANGE_NETLIST): tools/synth.tcl constraints/cording_scc.sdc scripts/grade.tcl $(DESIGN_JSON) $(RTL_FILES)
	$(MAKE) --no-print-directory $(CHANGE_NETLIST) SYNTH_MODE=change SYNTH_DIR=$(CHANGE_SYNTH_DIR)
endif

# the sinks whose cones differ in function: cones that differ in structure, those of them that
# the checker finds to differ, by register and pin
METAL := build/metal
export FLOW_METAL_PATCH := flow/metal_patch.tsv
export FLOW_METAL_DIFFER := $(METAL)/differ_sinks.txt

$(METAL)/plan.inputs: $(START)/final.def $(CHANGE_NETLIST) FORCE
	$(call stage_inputs,flow/change_plan.py tools/cone_diff.py $(START)/synth.v $(CHANGE_NETLIST) $(START)/final.v $(SLOW_LIBS))

$(METAL)/differ_sinks.txt: $(METAL)/plan.inputs
	$(PYTHON) flow/change_plan.py --old $(START)/synth.v --new $(CHANGE_NETLIST) --layout $(START)/final.v \
		--lib $(SLOW_LIBS) --out $(METAL) 2>&1 | tee $(METAL)/plan.log
	$(CONE_DIFF) --old $(METAL)/old_cones.v --new $(METAL)/new_cones.v --lib $(firstword $(SLOW_LIBS)) \
		--work $(METAL)/cone_diff --out $(METAL)/differ.txt 2>&1 | tee -a $(METAL)/plan.log
	{ echo "# generated by the Makefile from differ.txt and cones.tsv: sinks whose cones differ in function"; \
	  awk -F'\t' 'NR == FNR { if ($$0 !~ /^#/ && $$0 != "") differ[$$1] = 1; next } \
	      $$0 !~ /^#/ && ($$1 in differ) { print $$2 "/" $$3 }' $(METAL)/differ.txt $(METAL)/cones.tsv; } > $@.new
	test $$(grep -vc '^#' $@.new) -eq $$(grep -vc '^#' $(METAL)/differ.txt)
	mv $@.new $@

metal-plan: $(METAL)/differ_sinks.txt

# the metal-only change: spare gates wired by the patch, the changed nets routed with every
# other wire held, the checks and final files, and a proof that the layout's netlist is the RTL
$(OUT)/m0_start.odb: $(START)/final.def
	@mkdir -p $(@D)
	cp $(START)/final.odb $@

$(OUT)/metal_edit.inputs: $(OUT)/m0_start.odb $(METAL)/differ_sinks.txt FORCE
	$(call stage_inputs,$(FLOW_COMMON) flow/metal_edit.tcl flow/change_common.tcl flow/metal_patch.tsv \
	    $(METAL)/differ_sinks.txt $(FLOW_LIBS) $<)

$(OUT)/metal_route.inputs: $(OUT)/m1_edit.odb FORCE
	$(call stage_inputs,$(FLOW_COMMON) flow/metal_route.tcl flow/change_common.tcl flow/metal_splice.py \
	    $(FLOW_SDC) $(FLOW_LIBS) $(FAST_LIBS) $<)

$(OUT)/metal_finish.inputs: $(OUT)/m2_route.def FORCE
	$(call stage_inputs,$(FLOW_COMMON) flow/metal_finish.tcl flow/change_common.tcl scripts/check_metal_change.py \
	    tools/equiv.sh $(FLOW_SDC) $(FLOW_LIBS) $(FAST_LIBS) $(RTL_FILES) $<)

$(OUT)/m1_edit.odb: $(OUT)/metal_edit.inputs
	@mkdir -p $(LOGS)
	$(PNR) flow/metal_edit.tcl 2>&1 | tee $(LOGS)/m1_edit.log

$(OUT)/m2_route.def: $(OUT)/metal_route.inputs
	@mkdir -p $(LOGS)
	$(PNR) flow/metal_route.tcl 2>&1 | tee $(LOGS)/m2_route.log
	$(PYTHON) flow/metal_splice.py --edit $(OUT)/m1_edit.def --routed $(OUT)/m2_scratch.def \
		--nets $(OUT)/m1_touched.txt --held $(OUT)/m2_held.txt --out $@ 2>&1 | tee -a $(LOGS)/m2_route.log

$(OUT)/metal.done: $(OUT)/metal_finish.inputs
	@mkdir -p $(LOGS)
	$(PNR) flow/metal_finish.tcl 2>&1 | tee $(LOGS)/m3_finish.log
	$(PYTHON) scripts/check_metal_change.py --start $(START)/final.def --final $(OUT)/final.def \
		--nets $(OUT)/m1_touched.txt --report $(OUT)/metal_nets.tsv 2>&1 | tee $(LOGS)/metal_check.log
	EQ_STAGES=$(CHANGE_SYNTH_DIR)/stages EQ_DIR=$(METAL)/equivalence $(EQUIV) $(OUT)/final.v 2>&1 \
		| tail -3 | tee $(LOGS)/metal_equiv.log
	@touch $@

metal-edit: $(OUT)/m1_edit.odb
metal-route: $(OUT)/m2_route.def
metal: $(OUT)/metal.done

# the masks that the change needs: the GDS layers that differ from the start's; any layer
# other than metal and via that differs fails
MASK_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
$(OUT)/masks.txt: $(OUT)/final.gds $(START)/final.def
	$(KLAYOUT_PYTHON) scripts/mask_diff.py --old $(START)/final.gds --new $(OUT)/final.gds --layers $(MASK_LAYERS) \
		--out $@.new 2>&1 | tee $(LOGS)/masks.log
	mv $@.new $@

masks: $(OUT)/masks.txt

# the mask list on a copy of the final GDS with one cell moved by a site must fail
masks-selftest: $(OUT)/final.gds
	@mkdir -p build/metal_selftest
	$(KLAYOUT_PYTHON) tests/cases/metal/move_one_cell.py $(OUT)/final.gds build/metal_selftest/moved.gds
	@if $(KLAYOUT_PYTHON) scripts/mask_diff.py --old $(OUT)/final.gds --new build/metal_selftest/moved.gds \
	    --layers $(MASK_LAYERS) --out build/metal_selftest/moved_masks.txt > build/metal_selftest/moved.log 2>&1; \
	    then cat build/metal_selftest/moved.log; echo "masks-selftest: the layout with a moved cell passed"; exit 1; fi
	@grep "layers other than metal and via differ" build/metal_selftest/moved.log
	@echo "masks-selftest: PASS, the mask list fails on the layout with a moved cell"

# both checks of the metal change on small layouts written by the test: good cases pass and
# damaged ones (a moved cell, a net outside the change, a new contact) fail
metal-selftest:
	$(KLAYOUT_PYTHON) tests/cases/metal/selftest.py build/metal_selftest $(MASK_LAYERS)

cts: $(OUT)/5_cts.odb
global: $(OUT)/6_global.odb
route: $(OUT)/7_route.odb
finish: $(OUT)/8_finish.odb
eco: $(OUT)/eco.done
gds: $(OUT)/final.gds
ifeq ($(LAYOUT_BUILD),metal)
final: gds masks
else
final: gds
endif

floorplan: $(OUT)/1_floorplan.odb
pins: $(OUT)/2_pins.odb
pdn: $(OUT)/3_pdn.odb
place: $(OUT)/4_place.def

# picture of the placed design, kept small for the documents
doc/figures/placed.png: $(OUT)/picture.inputs
	@mkdir -p $(@D) $(LOGS)
	PICTURE_VIEW=density PICTURE_DEF=$(OUT)/4_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		timeout 300 $(OPENROAD) -gui -no_splash flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log
	@test -s $@

picture: doc/figures/placed.png

# picture of the routed layout
doc/figures/layout.png: $(OUT)/layout_picture.inputs
	@mkdir -p $(@D) $(LOGS)
	PICTURE_VIEW=wires PICTURE_DEF=$(OUT)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		timeout 300 $(OPENROAD) -gui -no_splash flow/picture.tcl 2>&1 | tee $(LOGS)/layout_picture.log
	@test -s $@

layout-picture: doc/figures/layout.png

check-floorplan: $(OUT)/4_place.def
	@mkdir -p $(LOGS)
	CHECK_DEF=$< $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# the check must fail on each damaged copy of the placed design
check-floorplan-selftest: $(OUT)/4_place.def
	@mkdir -p $(OUT)/selftest
	$(PYTHON) tests/cases/damage_floorplan.py $< $(OUT)/selftest
	@for case in $(OUT)/selftest/*.def; do \
		expect=$$(cat $${case%.def}.expect); \
		if CHECK_DEF=$$case $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $${case%.def}.log 2>&1; then \
			echo "selftest: $$case passed the check"; exit 1; \
		fi; \
		if ! grep -q "^MISS  $$expect" $${case%.def}.log; then \
			echo "selftest: $$case failed without 'MISS  $$expect'"; exit 1; \
		fi; \
		echo "selftest: $$case fails on $$expect as it must"; \
	done

# global route of the placement, for its overflow figure
congestion: $(OUT)/4_place.odb
	@mkdir -p $(LOGS)
	$(PNR) flow/congestion.tcl 2>&1 | tee $(LOGS)/congestion.log

# supply drop and currents at the placement, fed where the chip's TopMetal2 crosses
grid-report: $(OUT)/4_place.odb
	@mkdir -p $(LOGS)
	$(PNR) flow/grid_report.tcl 2>&1 | tee $(LOGS)/grid_report.log

# placed cells of the final layout by origin; a cell of no known origin fails the target,
# and the damaged cases under tests/cases must fail it too. The metal-only layout has release
# 1.2's cells: those of release 1.1 by their stage in its own flow, release 1.2's change apart,
# and the spares in use or not as the final layout wires them.
CELL_ORIGINS_OUT := build/cell_origins
CELL_ORIGINS_CASES := tests/cases/cell_origins
ifeq ($(LAYOUT_BUILD),metal)
CELL_ORIGINS_ARGS = --flow $(START11)/src/build/flow --netlist $(START11)/synth.v --change $(START)/src/build/flow \
	--final $(OUT)/final.odb
else
CELL_ORIGINS_ARGS = --flow $(OUT) --netlist $(NETLIST)
endif

cell-origins: $(OUT)/final.odb
	@mkdir -p $(CELL_ORIGINS_OUT)
	CELL_ORIGINS_PNR="$(PNR)" $(PYTHON) scripts/cell_origins.py $(CELL_ORIGINS_ARGS) --out $(CELL_ORIGINS_OUT)
	@if $(PYTHON) scripts/cell_origins.py --dumps $(CELL_ORIGINS_CASES) --netlist $(CELL_ORIGINS_CASES)/synth.v \
	    --out $(CELL_ORIGINS_OUT)/bad_case > $(CELL_ORIGINS_OUT)/bad_case.log 2>&1; then \
	    echo "cell origins: the case with a cell of no known origin passed"; exit 1; fi
	@grep "^unclassified: spare42 " $(CELL_ORIGINS_OUT)/bad_case.log
	@if $(PYTHON) scripts/cell_origins.py --dumps $(CELL_ORIGINS_CASES)/change --change $(CELL_ORIGINS_CASES)/change \
	    --netlist $(CELL_ORIGINS_CASES)/synth.v --out $(CELL_ORIGINS_OUT)/bad_change > $(CELL_ORIGINS_OUT)/bad_change.log 2>&1; \
	    then echo "cell origins: the change case with a cell of no known origin passed"; exit 1; fi
	@grep "^unclassified: stray_9 " $(CELL_ORIGINS_OUT)/bad_change.log

# worst hold by endpoint class, aged and unaged at slow and fast, on sign-off's parasitics
HOLD_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
.PHONY: hold-report new-logic-paths

hold-report: $(OUT)/final.odb
	@mkdir -p $(LOGS)
	@for view in func:slow func:fast func_unaged:slow func_unaged:fast; do \
		log=$(LOGS)/hold_$${view/:/_}.log; \
		if HOLD_VIEW=$$view HOLD_ODB=$< HOLD_SPEF_DIR=$(HOLD_SPEF_DIR) $(PNR) scripts/hold_classes.tcl > $$log 2>&1; \
		then grep '^hold ' $$log; else tail -3 $$log; exit 1; fi; \
	done

# setup and hold through each gate that the metal change wired, per mode and corner, on
# sign-off's parasitics
new-logic-paths: $(OUT)/final.odb
	@mkdir -p $(LOGS)
	@for view in func:slow func:fast func_unaged:slow func_unaged:fast; do \
		log=$(LOGS)/new_logic_$${view/:/_}.log; \
		if PATHS_VIEW=$$view PATHS_ODB=$< PATHS_SPEF_DIR=$(HOLD_SPEF_DIR) $(PNR) scripts/new_logic_paths.tcl > $$log 2>&1; \
		then grep '^new logic ' $$log; else tail -3 $$log; exit 1; fi; \
	done

# the report must stop on each broken input of tests/cases/hold, and run to its end on the
# placed layout with the placement's wire estimate, whose figures (no clock tree yet) are not read
HOLD_SELFTEST := $(OUT)/selftest_hold
.PHONY: hold-report-selftest

hold-report-selftest: $(OUT)/4_place.odb
	@rm -rf $(HOLD_SELFTEST) && mkdir -p $(HOLD_SELFTEST)
	@HOLD_ODB=$< HOLD_SPEF_DIR=$(HOLD_SELFTEST)/placed $(PNR) tests/cases/hold/placed_parasitics.tcl \
		> $(HOLD_SELFTEST)/placed.log 2>&1 || { tail -3 $(HOLD_SELFTEST)/placed.log; exit 1; }
	@for view in func:slow func:fast; do \
		log=$(HOLD_SELFTEST)/placed_$${view/:/_}.log; \
		HOLD_VIEW=$$view HOLD_ODB=$< HOLD_SPEF_DIR=$(HOLD_SELFTEST)/placed $(PNR) scripts/hold_classes.tcl > $$log 2>&1 \
			|| { echo "hold selftest: the placed layout failed $$view, see $$log"; exit 1; }; \
		grep -q '^hold .* all ' $$log || { echo "hold selftest: $$view ended without its closing line, see $$log"; exit 1; }; \
		echo "hold selftest: the placed layout runs through $$view as it must"; \
	done
	@while read -r view dir expect; do \
		log=$(HOLD_SELFTEST)/$$(basename $$dir)_$${view/:/_}.log; \
		if HOLD_VIEW=$$view HOLD_ODB=$< HOLD_SPEF_DIR=$$dir $(PNR) scripts/hold_classes.tcl > $$log 2>&1; then \
			echo "hold selftest: $$dir passed $$view"; exit 1; \
		fi; \
		grep -q "^HOLD-FAIL: .*$$expect" $$log || { echo "hold selftest: $$dir failed $$view without '$$expect', see $$log"; exit 1; }; \
		echo "hold selftest: $$dir fails $$view on '$$expect' as it must"; \
	done < tests/cases/hold/cases.txt

# each stage must stop on a damaged input: a constraint that matches nothing, an
# unconstrained endpoint, overlapping macros, a macro supply left off the grid and a
# chain list that does not match the settings
flow-selftest: $(OUT)/4_place.odb
	@while read -r name stage expect; do \
		dir=$(OUT)/selftest_flow/$${name%.*}; \
		rm -rf $$dir; mkdir -p $$dir; cp $(OUT)/[0-9]_*.odb $(OUT)/scan_chains.txt $$dir/; \
		sdc=$(FLOW_SDC); settings=flow/settings.tcl; \
		if [ "$${name##*.}" = sdc ]; then sdc=tests/cases/flow/$$name; \
		else cat flow/settings.tcl tests/cases/flow/$$name > $$dir/settings.tcl; settings=$$dir/settings.tcl; fi; \
		if FLOW_OUT=$$dir FLOW_SDC=$$sdc FLOW_SETTINGS=$$settings $(PNR) flow/$$stage.tcl > $$dir/run.log 2>&1; then \
			echo "flow selftest: $$name passed the $$stage stage"; exit 1; \
		fi; \
		if ! grep -q "^FLOW-FAIL: .*$$expect" $$dir/run.log; then \
			echo "flow selftest: $$name stopped the $$stage stage without '$$expect', see $$dir/run.log"; exit 1; \
		fi; \
		echo "flow selftest: $$name stops the $$stage stage: $$(grep '^FLOW-FAIL' $$dir/run.log)"; \
	done < tests/cases/flow/cases.txt

# feed points of the chip's TopMetal2 supply, for sign-off's drop check: written from the
# layout's straps, and checked against them before sign-off and in CI (the placed DEF has
# the same straps); the selftest moves one strap and must see the check fail
FEED_POINTS := signoff/$(DESIGN).feed.toml

feed-points: $(OUT)/4_place.def
	$(PYTHON) scripts/feed_points.py $< $(FEED_POINTS)

check-feed-points: $(OUT)/4_place.def
	$(PYTHON) scripts/feed_points.py $(or $(wildcard $(OUT)/final.def),$<) $(FEED_POINTS) --check

feed-points-selftest: $(OUT)/4_place.def
	@mkdir -p $(OUT)/selftest
	sed -E '/^SPECIALNETS/,/^END SPECIALNETS/ s/(TopMetal1 2200 \+ SHAPE STRIPE \( )23680 /\123200 /' $< > $(OUT)/selftest/moved_strap.def
	@if ! grep -q 'STRIPE ( 23200 ' $(OUT)/selftest/moved_strap.def; then echo "feed points selftest: no strap was moved"; exit 1; fi
	@if $(PYTHON) scripts/feed_points.py $(OUT)/selftest/moved_strap.def $(FEED_POINTS) --check > $(OUT)/selftest/moved_strap.log 2>&1; then \
		echo "feed points selftest: a moved strap passed the check"; exit 1; fi
	@grep -q "feed_points: FAIL" $(OUT)/selftest/moved_strap.log || { echo "feed points selftest: no FAIL line"; exit 1; }
	@echo "feed points selftest: a VDD strap with one end moved by 0.48 um fails the check as it must"

early: $(OUT)/4_place.def
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --early $< --out build/signoff_early

equivalence: EQ_DIR = $(OUT)/equivalence
equivalence: $(OUT)/4_place.v
	$(EQUIV) $<

# the checks of a landing, in order; each must pass
CI_STEPS := bench unit place check-floorplan check-floorplan-selftest check-feed-points feed-points-selftest hold-report-selftest flow-selftest checks-selftest metal-selftest early equivalence

ci:
	@for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		$(MAKE) --no-print-directory ci-$$step || { echo "ci: $$step failed"; exit 1; }; \
	done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

ci-bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_ci

# the unit benches of tests/unit
-include tests/unit/unit.mk

.PHONY: ci-unit
ci-unit:
	$(MAKE) --no-print-directory unit

ci-place ci-check-floorplan ci-check-floorplan-selftest ci-check-feed-points ci-feed-points-selftest ci-hold-report-selftest ci-flow-selftest ci-checks-selftest ci-metal-selftest ci-early ci-equivalence: ci-%:
	$(MAKE) --no-print-directory $*

signoff: final
	$(MAKE) --no-print-directory check-feed-points
	SCC_SIGNOFF_RUN=$(abspath $(SIGNOFF_OUT)) $(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --out $(SIGNOFF_OUT)
	$(MAKE) checks
	$(MAKE) handover

# hand-over set from the final layout and its sign-off run: GDS, netlists, abstract, timing
# models, SPEF, the graded constraints of every mode, sign-off's timing reports, the clock
# nets and a manifest; the views are written and checked in a work folder beside it
HANDOVER ?= build/handover
HANDOVER_WORK = $(HANDOVER)_work
HANDOVER_MODES := func func_unaged shift shift_unaged
HANDOVER_MODELS := slow:func typ:func fast:func slow:func_unaged typ:func_unaged fast:func_unaged \
	slow:shift fast:shift
HANDOVER_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TYP_LIBS = $(GRADE_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(SRAM_MASTERS),$(GRADE_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export FLOW_TYP_LIBS = $(TYP_LIBS)

.PHONY: check-abstract check-abstract-selftest check-models check-models-selftest handover-manifest

# Handover takes the layout as it stands and never rebuilds it. The source check fails where
# final.def or the GDS is not the one that the sign-off run read. A GDS streamed again differs
# in its dates alone, and passes only against a copy of the one that sign-off read.
HANDOVER_GDS ?= $(OUT)/final.gds
HANDOVER_GDS_REFERENCE ?=

handover:
	@test -s $(OUT)/final.odb && test -s $(HANDOVER_GDS) || { echo "handover: no final layout in $(OUT)"; exit 1; }
	@test -s $(SIGNOFF_OUT)/report.json || { echo "handover: no sign-off run in $(SIGNOFF_OUT)"; exit 1; }
	$(PYTHON) scripts/handover_manifest.py check-source --report $(SIGNOFF_OUT)/report.json \
	    $(if $(HANDOVER_GDS_REFERENCE),--gds-reference $(HANDOVER_GDS_REFERENCE)) \
	    $(OUT)/final.def $(HANDOVER_GDS)=$(OUT)/final.gds
	rm -rf $(HANDOVER) $(HANDOVER_WORK)
	mkdir -p $(HANDOVER)/timing $(HANDOVER)/parasitics $(HANDOVER_WORK)
	cp $(HANDOVER_GDS) $(HANDOVER)/$(DESIGN).gds
	$(if $(filter metal,$(LAYOUT_BUILD)),cp $(OUT)/masks.txt $(HANDOVER)/$(DESIGN)_masks.txt)
	for view in netlist:slow:func abstract:slow:func $(addprefix constraints:slow:,$(HANDOVER_MODES)) \
	    $(addprefix model:,$(HANDOVER_MODELS)); do \
	    IFS=: read kind corner mode <<< "$$view"; \
	    log=$(HANDOVER_WORK)/$${kind}_$${corner}_$$mode.log; \
	    FLOW_HANDOVER=$(HANDOVER) FLOW_HANDOVER_WORK=$(HANDOVER_WORK) FLOW_VIEW=$$kind \
	        FLOW_VIEW_CORNER=$$corner FLOW_VIEW_MODE=$$mode \
	        $(PNR) flow/handover.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	done
	for corner in $(HANDOVER_CORNERS); do \
	    cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $(HANDOVER)/parasitics/$(DESIGN)_$$corner.spef; \
	done
	for mode in $(HANDOVER_MODES); do for corner in $(HANDOVER_CORNERS); do for side in setup hold; do \
	    cp $(SIGNOFF_OUT)/timing/$$mode/$$corner/$$side.rpt $(HANDOVER)/timing/$${mode}_$${corner}_$$side.rpt; \
	done; done; done
	$(MAKE) --no-print-directory check-clock-nets CHECK_OUT_DIR=$(HANDOVER_WORK)/checks
	cp $(HANDOVER_WORK)/checks/clock_nets/clock_nets.csv $(HANDOVER)/$(DESIGN)_clock_nets.csv
	mkdir -p $(HANDOVER)/checks/models

	# a failed check leaves the set complete, with its log and manifest, and fails at the end
	status=0; \
	$(MAKE) --no-print-directory check-abstract || status=1; \
	$(if $(filter metal,$(LAYOUT_BUILD)),$(MAKE) --no-print-directory check-abstract-pins \
	    > $(HANDOVER_WORK)/check_abstract_pins.log 2>&1 || status=1; cat $(HANDOVER_WORK)/check_abstract_pins.log; \
	    cp $(HANDOVER_WORK)/check_abstract_pins.log $(HANDOVER)/checks/;) \
	$(MAKE) --no-print-directory check-models || status=1; \
	cp $(HANDOVER_WORK)/check_abstract.log $(HANDOVER_WORK)/check_models.log $(HANDOVER)/checks/; \
	cp $(HANDOVER_WORK)/check_models/summary.tsv $(HANDOVER)/checks/check_models_summary.tsv; \
	for model in $(subst :,_,$(HANDOVER_MODELS)); do \
	    cp $(HANDOVER_WORK)/check_models/$$model/compare.tsv $(HANDOVER)/checks/models/$$model.tsv; \
	done; \
	$(MAKE) --no-print-directory handover-manifest; \
	exit $$status

# the abstract as the chip's router reads it: pins on their edges and layers, the used
# layers blocked, supply pins on TopMetal1, nothing on TopMetal2
check-abstract:
	CHECK_ABSTRACT_LEF=$(HANDOVER)/$(DESIGN).lef $(PNR) scripts/check_abstract.tcl 2>&1 | tee $(HANDOVER_WORK)/check_abstract.log
	@grep -q "^check_abstract: PASS" $(HANDOVER_WORK)/check_abstract.log

# a metal-only change leaves the ports' nets alone, so its abstract's pins, shapes and antenna
# figures are the start's: that abstract is written from the start's layout the same way, and
# PIN blocks of both, taken by pin name in any order, must be the same text
ABSTRACT_PINS_REFERENCE ?= $(HANDOVER_WORK)/start/$(DESIGN).lef
# each PIN block of a LEF on one line, led by the pin's name
PIN_BLOCKS = awk '$$1 == "PIN" { pin = $$2; block = "" } pin != "" { block = block $$0 "|" } \
    pin != "" && $$1 == "END" && $$2 == pin { print pin "\t" block; pin = "" }'
check-abstract-pins:
	@mkdir -p $(HANDOVER_WORK)/start
	$(if $(filter $(HANDOVER_WORK)/start/%,$(ABSTRACT_PINS_REFERENCE)),FLOW_OUT=$(START) FLOW_HANDOVER=$(HANDOVER_WORK)/start \
	    FLOW_HANDOVER_WORK=$(HANDOVER_WORK)/start FLOW_VIEW=abstract FLOW_VIEW_CORNER=slow FLOW_VIEW_MODE=func \
	    $(PNR) flow/handover.tcl > $(HANDOVER_WORK)/start/abstract.log 2>&1 || { tail -5 $(HANDOVER_WORK)/start/abstract.log; exit 1; })
	$(PIN_BLOCKS) $(ABSTRACT_PINS_REFERENCE) | sort > $(HANDOVER_WORK)/pins_start.txt
	$(PIN_BLOCKS) $(HANDOVER)/$(DESIGN).lef | sort > $(HANDOVER_WORK)/pins_final.txt
	@test -s $(HANDOVER_WORK)/pins_final.txt || { echo "check_abstract_pins: FAIL no PIN blocks read"; exit 1; }
	@diff -q $(HANDOVER_WORK)/pins_start.txt $(HANDOVER_WORK)/pins_final.txt > /dev/null \
	    && echo "check_abstract_pins: PASS, $$(wc -l < $(HANDOVER_WORK)/pins_final.txt) pins the same as the start's" \
	    || { diff $(HANDOVER_WORK)/pins_start.txt $(HANDOVER_WORK)/pins_final.txt | cut -c1-300 | head -20 || true; \
	         echo "check_abstract_pins: FAIL the abstract's pins differ from the start's"; exit 1; }

# each timing model against the block's flat timing, both in a wrapper with a register at every port
check-models:
	$(PYTHON) scripts/check_models.py --handover $(HANDOVER) --work $(HANDOVER_WORK)/check_models \
	    --pnr "$(PNR)" --models "$(HANDOVER_MODELS)" --grade $(GRADE_DIR) 2>&1 | tee $(HANDOVER_WORK)/check_models.log

# each check must fail on its damaged inputs: an abstract with TopMetal1 open, a pin off its
# edge or a supply on TopMetal2, and a model with one arc edited, a model whose reg_clk least
# period is over the clock's period, one whose clk least period is under flat timing's, a model
# missing, a flat table with a garbled line and one with a port left out
check-abstract-selftest:
	$(PYTHON) tests/cases/models/damage_abstract.py $(HANDOVER)/$(DESIGN).lef $(HANDOVER_WORK)/selftest_abstract
	@for case in $(HANDOVER_WORK)/selftest_abstract/*.lef; do \
	    expect=$$(cat $${case%.lef}.expect); \
	    if CHECK_ABSTRACT_LEF=$$case $(PNR) scripts/check_abstract.tcl > $${case%.lef}.log 2>&1; then \
	        echo "abstract selftest: $$case passed the check"; exit 1; \
	    fi; \
	    grep -q "^MISS  $$expect" $${case%.lef}.log || { echo "abstract selftest: $$case failed without '$$expect'"; exit 1; }; \
	    echo "abstract selftest: $$(basename $$case) fails on '$$expect' as it must"; \
	done

check-models-selftest:
	$(PYTHON) tests/cases/models/make_cases.py $(HANDOVER) $(HANDOVER_WORK)/check_models $(HANDOVER_WORK)/selftest_models
	@for case in $(HANDOVER_WORK)/selftest_models/*/; do \
	    expect=$$(cat $$case/expect); \
	    if $(PYTHON) scripts/check_models.py --handover $$case/handover --flat-from $$case/flat --work $$case/work \
	        --pnr "$(PNR)" --models fast:func --grade $(GRADE_DIR) > $$case/check.log 2>&1; then \
	        echo "models selftest: $$case passed the check"; exit 1; \
	    fi; \
	    grep -q "$$expect" $$case/check.log || { echo "models selftest: $$case failed without '$$expect'"; exit 1; }; \
	    echo "models selftest: $$(basename $$case) fails on '$$expect' as it must"; \
	done

handover-manifest:
	$(PYTHON) scripts/handover_manifest.py write --report $(SIGNOFF_OUT)/report.json $(HANDOVER)

# protocol models of the sequence window and jitter slots, outside CI
model:
	MODEL_OUT=$(CURDIR)/build/model bash model/run.sh

clean:
	rm -rf $(OUT) build/signoff_ci build/signoff_early

FORCE:
