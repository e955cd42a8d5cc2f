SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all
DESIGN := cording_scc

# the block to lay out: the first chip's (cording_scc, release 1.4, in build/flow) or the compact
# derivative (cording_scc_compact, in build/flow_compact); each has its settings in flow/blocks,
# its sign-off configuration, feed points and faults in signoff/, and its own build folders
BLOCKS := cording_scc cording_scc_compact
BLOCK ?= cording_scc
ifeq ($(filter $(BLOCK),$(BLOCKS)),)
$(error BLOCK is $(BLOCK), not one of $(BLOCKS))
endif
BLOCK_SUFFIX := $(patsubst cording_scc%,%,$(BLOCK))
OUT := build/flow$(BLOCK_SUFFIX)
export FLOW_BLOCK := $(BLOCK)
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

# the hand-over views read the parasitics of the block's sign-off run
SIGNOFF_NAME := $(BLOCK)
SIGNOFF_OUT := build/signoff/$(SIGNOFF_NAME)
export FLOW_SIGNOFF_OUT := $(SIGNOFF_OUT)

FLOW_COMMON := flow/settings.tcl flow/blocks/$(BLOCK).tcl flow/common.tcl

FINAL_DONE := $(OUT)/eco.done

.PHONY: model ci-bench ci-place ci-check-floorplan ci-check-floorplan-selftest ci-check-pins ci-check-pins-selftest ci-check-feed-points ci-feed-points-selftest ci-hold-report-selftest ci-flow-selftest ci-checks-selftest ci-early ci-equivalence
.PHONY: all synth floorplan pins pdn place picture check-floorplan check-floorplan-selftest \
	flow-selftest congestion grid-report early equivalence ci signoff handover clean FORCE \
	feed-points check-feed-points feed-points-selftest check-pins check-pins-selftest \
	cts global route finish eco gds final layout-picture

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
	$(call stage_inputs,$(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/clusters.tcl flow/spares.tcl \
	    flow/tie_share.tcl flow/scan_enable_tree.tcl $(FLOW_SDC) $(GRADE_DIR)/grade_aged.sdc $(FLOW_LIBS) $<)

$(OUT)/cts.inputs: $(OUT)/4_place.odb FORCE
	$(call stage_inputs,$(FLOW_COMMON) flow/cts.tcl flow/scan_restitch.tcl $(FLOW_SDC) $(GRADE_DIR)/grade_aged.sdc $(GRADE_DIR)/clock_rule.tcl $(FLOW_LIBS) $(FAST_LIBS) $<)

$(OUT)/global.inputs: $(OUT)/5_cts.odb FORCE
	$(call stage_inputs,$(FLOW_COMMON) flow/global_route.tcl $(GRADE_DIR)/clock_rule.tcl $(FLOW_ROUTE_HOOKS) $<)

$(OUT)/route.inputs: $(OUT)/6_global.odb FORCE
	$(call stage_inputs,$(FLOW_COMMON) flow/route.tcl $<)

$(OUT)/finish.inputs: $(OUT)/7_route.odb FORCE
	$(call stage_inputs,$(FLOW_COMMON) flow/finish.tcl $<)

$(OUT)/eco.inputs: $(OUT)/8_finish.odb $(OUT)/antenna_pins.tsv FORCE
	$(call stage_inputs,$(FLOW_COMMON) flow/eco.tcl $(FLOW_ROUTE_HOOKS) $(OUT)/antenna_pins.tsv $<)

$(OUT)/gds.inputs: $(FINAL_DONE) FORCE
	$(call stage_inputs,flow/gds.py $(OUT)/final.def $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS))

$(OUT)/layout_picture.inputs: $(FINAL_DONE) FORCE
	$(call stage_inputs,flow/settings.tcl flow/blocks/$(BLOCK).tcl flow/picture.tcl $(OUT)/final.def)

$(OUT)/picture.inputs: $(OUT)/4_place.def FORCE
	$(call stage_inputs,flow/settings.tcl flow/blocks/$(BLOCK).tcl flow/picture.tcl $<)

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

# gate pins whose routed nets come within ANTENNA_MARGIN percent of the antenna limit as the
# open extractor counts it (the router's own check reads some of them far lower); the ECO
# round puts a diode beside each, and no net of the final layout may reach the limit
ANTENNA_MARGIN := 10
export FLOW_ANTENNA_PINS := $(OUT)/antenna_pins.tsv
define antenna_list
	FLOW_ANTENNA_DEF=$(1) FLOW_ANTENNA_REPORT=$(2).rpt $(OPENROAD) -threads $(TOOL_THREADS) -no_splash -exit \
		flow/antenna_report.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
	$(PYTHON) flow/antenna_pins.py --report $(2).rpt --margin $(ANTENNA_MARGIN) $(3) --out $(2).tsv
endef

$(OUT)/antenna_pins.tsv: $(OUT)/8_finish.odb flow/settings.tcl flow/blocks/$(BLOCK).tcl flow/antenna_report.tcl flow/antenna_pins.py
	@mkdir -p $(LOGS)
	$(call antenna_list,$(OUT)/8_finish.def,$(OUT)/antenna_pins)

$(OUT)/eco.done: $(OUT)/eco.inputs
	@mkdir -p $(LOGS)
	$(PNR) flow/eco.tcl 2>&1 | tee $(LOGS)/9_eco.log
	$(call antenna_list,$(OUT)/final.def,$(OUT)/antenna_final,--fail-at 1.0)
	@touch $@

$(OUT)/final.gds: $(OUT)/gds.inputs
	@mkdir -p $(LOGS)
	$(KLAYOUT_PYTHON) flow/gds.py --def $(OUT)/final.def --out $@ --tech $(GDS_TECH) \
		--lef $(GDS_LEFS) --gds $(GDS_CELLS) 2>&1 | tee $(LOGS)/gds.log

cts: $(OUT)/5_cts.odb
global: $(OUT)/6_global.odb
route: $(OUT)/7_route.odb
finish: $(OUT)/8_finish.odb
eco: $(OUT)/eco.done
gds: $(OUT)/final.gds
# the first chip's layout comes with release 1.3's, the start of sign-off's frozen check, and
# must keep its outline and pins; the layout's straps must meet the chip's feed points
final: gds $(if $(BLOCK_SUFFIX),,start)
	$(MAKE) --no-print-directory check-feed-points
	$(if $(BLOCK_SUFFIX),,$(MAKE) --no-print-directory check-pins)

# the start of release 1.4's frozen pins and outline: release 1.3's layout, built by its own
# Makefile from its commit in a clone of this repository, in a clean environment, and judged to
# be it by the md5 of its DEF. Release 1.3's make final builds releases 1.1 and 1.2 on its way.
# Every procedure that builds the first chip's layout builds it, since sign-off's frozen check
# reads it.
START_ENV := env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 PDK_ROOT="$(PDK_ROOT)" FLOW_HOME="$(FLOW_HOME)" \
	PYTHON_EXE="$(PYTHON_EXE)" TMPDIR=/tmp
START_COMMIT := 2efab96b19e9a24a0ae0c259908a0b60be069b4e
START_DEF_MD5 := 16d6dd6ee3260967267ee39e052e6729
START := build/start

$(START)/start.inputs: FORCE
	@mkdir -p $(@D)
	@echo "$(START_COMMIT) $(START_DEF_MD5)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(START)/final.def: $(START)/start.inputs
	@git cat-file -e $(START_COMMIT)^{commit} 2>/dev/null \
		|| { echo "start: commit $(START_COMMIT) of release 1.3 is not in this checkout (a full clone is needed)"; exit 1; }
	rm -rf $(START)/src
	git clone -q --no-local --no-checkout "$(CURDIR)" $(START)/src
	git -C $(START)/src checkout -q $(START_COMMIT)
	(cd $(START)/src && $(START_ENV) make final TOOL_THREADS=$(TOOL_THREADS)) > $(START)/build.log 2>&1 \
		|| { tail -20 $(START)/build.log; rm -rf $(START)/src; exit 1; }
	echo "$(START_DEF_MD5)  $(START)/src/build/flow/final.def" | md5sum -c --quiet \
		|| { echo "start: the layout built from $(START_COMMIT) is not release 1.3's"; rm -rf $(START)/src; exit 1; }
	cp $(START)/src/build/flow/final.odb $(START)/final.odb
	cp $(START)/src/build/flow/final.def $@.new
	rm -rf $(START)/src
	mv $@.new $@

.PHONY: start
start: $(START)/final.def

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
LAYOUT_PICTURE := doc/figures/layout$(if $(BLOCK_SUFFIX),-compact,).png

$(LAYOUT_PICTURE): $(OUT)/layout_picture.inputs
	@mkdir -p $(@D) $(LOGS)
	PICTURE_VIEW=wires PICTURE_DEF=$(OUT)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		timeout 300 $(OPENROAD) -gui -no_splash flow/picture.tcl 2>&1 | tee $(LOGS)/layout_picture.log
	@test -s $@

layout-picture: $(LAYOUT_PICTURE)

check-floorplan: $(OUT)/4_place.def
	@mkdir -p $(LOGS)
	CHECK_DEF=$< $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# the check must fail on each damaged copy of the placed design
check-floorplan-selftest: $(OUT)/4_place.def
	@rm -rf $(OUT)/selftest_floorplan && mkdir -p $(OUT)/selftest_floorplan
	$(PYTHON) tests/cases/damage_floorplan.py $< $(OUT)/selftest_floorplan $(BLOCK) \
		$(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
	@for case in $(OUT)/selftest_floorplan/*.def; do \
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
# and the damaged cases under tests/cases must fail it too
CELL_ORIGINS_OUT := build/cell_origins$(BLOCK_SUFFIX)
CELL_ORIGINS_CASES := tests/cases/cell_origins
CELL_ORIGINS_ARGS = --flow $(OUT) --netlist $(NETLIST)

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
.PHONY: hold-report

hold-report: $(OUT)/final.odb
	@mkdir -p $(LOGS)
	@for view in func:slow func:fast func_unaged:slow func_unaged:fast; do \
		log=$(LOGS)/hold_$${view/:/_}.log; \
		if HOLD_VIEW=$$view HOLD_ODB=$< HOLD_SPEF_DIR=$(HOLD_SPEF_DIR) $(PNR) scripts/hold_classes.tcl > $$log 2>&1; \
		then grep '^hold ' $$log; else tail -3 $$log; exit 1; fi; \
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
# unconstrained endpoint, overlapping macros, a macro supply left off the grid, a chain list
# that does not match the settings, and an outline outside the block's own bounds; each case
# names the block it is for, or * for both
flow-selftest: $(OUT)/4_place.odb
	@while read -r block name stage expect; do \
		case " $(BLOCKS) * " in *" $$block "*) ;; *) echo "flow selftest: $$name is for no block ($$block)"; exit 1;; esac; \
		if [ "$$block" != "*" ] && [ "$$block" != $(BLOCK) ]; then continue; fi; \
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
FEED_POINTS := signoff/$(SIGNOFF_NAME).feed.toml

# the first chip's feed points are release 1.3's, which the chip's grid was built to
feed-points: $(OUT)/4_place.def
	@test -n "$(BLOCK_SUFFIX)" || { echo "feed-points: the first chip keeps release 1.3's feed points, $(FEED_POINTS)"; exit 1; }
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

# the first chip's outline and PINS section against release 1.3's, whose ports, pin shapes and
# pin order the chip is wired to; sign-off's frozen check compares them again with release
# 1.3's own layout. The status of a pin (FIXED or PLACED) is not compared, its place is. The
# nets of the output pins are compared in the final DEF only, because the placement ties each
# scan output to the net of its chain's last flop.
PINS_FIXTURE := tests/fixtures/release13_pins.def
PINS_DEF = $(if $(wildcard $(OUT)/final.def),$(OUT)/final.def,$(OUT)/4_place.def --placed)

ifeq ($(BLOCK_SUFFIX),)
check-pins: $(OUT)/4_place.def
	$(PYTHON) scripts/check_pins.py $(PINS_DEF) $(PINS_FIXTURE)

# the check must pass on the DEF and fail on each damaged copy of it: clk moved by one track,
# the third and fourth pins swapped, the first VDD strap removed, the die one site (0.48 um)
# wider, and no PINS section, no DIEAREA and a pin statement that the check does not read
check-pins-selftest: $(OUT)/4_place.def
	@rm -f $(OUT)/selftest/pins_* && mkdir -p $(OUT)/selftest
	@source=$(word 1,$(PINS_DEF)); placed="$(word 2,$(PINS_DEF))"; \
	$(PYTHON) scripts/check_pins.py $$source $(PINS_FIXTURE) $$placed > $(OUT)/selftest/pins_source.log 2>&1 \
		|| { cat $(OUT)/selftest/pins_source.log; echo "pins selftest: $$source fails the check undamaged"; exit 1; }; \
	for damage in moved swapped strap die no_pins no_die unread; do \
		copy=$(OUT)/selftest/pins_$$damage.def; \
		case $$damage in \
		moved) expect="MISS  pin clk: placement"; \
			awk '/^PINS /{s=1} /^END PINS/{s=0} s && $$1=="-"{pin=$$2} s && pin=="clk" && /\+ (FIXED|PLACED) \(/{$$4+=480} 1' $$source > $$copy;; \
		swapped) expect="MISS  pin order"; \
			awk '/^END PINS/{s=0; for (i=1; i<=n; i++) printf "%s", block[i==3 ? 4 : i==4 ? 3 : i]} \
				s{if ($$1=="-") n++; block[n]=block[n] $$0 "\n"; next} /^PINS /{s=1} 1' $$source > $$copy;; \
		strap) expect="MISS  pin VDD: shapes lack LAYER TopMetal1"; \
			awk '/^PINS /{s=1} /^END PINS/{s=0} s && $$1=="-"{pin=$$2} s && pin=="VDD" && !done && /LAYER TopMetal1/{done=1; next} 1' $$source > $$copy;; \
		die) expect="MISS  die area"; \
			awk '/^DIEAREA /{$$7+=480} 1' $$source > $$copy;; \
		no_pins) expect="check_pins: FAIL, cannot read .*: no PINS section"; \
			awk '/^PINS /{s=1} !s; /^END PINS/{s=0}' $$source > $$copy;; \
		no_die) expect="check_pins: FAIL, cannot read .*: no DIEAREA"; \
			awk '!/^DIEAREA /' $$source > $$copy;; \
		unread) expect="check_pins: FAIL, cannot read .*: pin clk: unparsed statement"; \
			awk '/^PINS /{s=1} /^END PINS/{s=0} s && $$1=="-" && $$2=="clk"{$$0=$$0 " + ANTENNAPINDIFFAREA 1000"} 1' $$source > $$copy;; \
		esac; \
		if cmp -s $$source $$copy; then echo "pins selftest: $$damage left the DEF as it was"; exit 1; fi; \
		if $(PYTHON) scripts/check_pins.py $$copy $(PINS_FIXTURE) $$placed > $${copy%.def}.log 2>&1; then \
			echo "pins selftest: $$copy passed the check"; exit 1; \
		fi; \
		grep -q "^$$expect" $${copy%.def}.log || { echo "pins selftest: $$copy failed without '$$expect'"; exit 1; }; \
		echo "pins selftest: $$damage fails as it must: $$(grep -m1 "^$$expect" $${copy%.def}.log)"; \
		rm $$copy; \
	done
else
check-pins check-pins-selftest:
	@echo "$@: $(BLOCK) has pins of its own, only cording_scc keeps release 1.3's"; exit 1
endif

early: $(OUT)/4_place.def
	$(SIGNOFF) run signoff/$(SIGNOFF_NAME).toml -j $(THREADS) --early $< --out build/signoff_early$(BLOCK_SUFFIX)

equivalence: EQ_DIR = $(OUT)/equivalence
equivalence: $(OUT)/4_place.v
	$(EQUIV) $<

# the checks of a landing, in order; each must pass
CI_STEPS := bench unit place check-floorplan check-floorplan-selftest check-pins check-pins-selftest check-feed-points feed-points-selftest hold-report-selftest flow-selftest checks-selftest early equivalence \
	compact-place compact-check-floorplan

ci:
	@for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		$(MAKE) --no-print-directory ci-$$step || { echo "ci: $$step failed"; exit 1; }; \
	done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

ci-bench:
	$(SIGNOFF) run signoff/$(SIGNOFF_NAME).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_ci

# the unit benches of tests/unit
-include tests/unit/unit.mk

.PHONY: ci-unit
ci-unit:
	$(MAKE) --no-print-directory unit

# the compact derivative is placed too, for its floorplan check
.PHONY: ci-compact-place ci-compact-check-floorplan
ci-compact-place ci-compact-check-floorplan: ci-compact-%:
	$(MAKE) --no-print-directory $* BLOCK=cording_scc_compact

ci-place ci-check-floorplan ci-check-floorplan-selftest ci-check-pins ci-check-pins-selftest ci-check-feed-points ci-feed-points-selftest ci-hold-report-selftest ci-flow-selftest ci-checks-selftest ci-early ci-equivalence: ci-%:
	$(MAKE) --no-print-directory $*

signoff: final
	SCC_SIGNOFF_RUN=$(abspath $(SIGNOFF_OUT)) $(SIGNOFF) run signoff/$(SIGNOFF_NAME).toml -j $(THREADS) --out $(SIGNOFF_OUT)
	$(MAKE) checks
	$(MAKE) handover

# hand-over set from the final layout and its sign-off run: GDS, netlists, abstract, timing
# models, SPEF, the graded constraints of every mode, sign-off's timing reports, the clock
# nets and a manifest; the views are written and checked in a work folder beside it
HANDOVER ?= build/handover$(BLOCK_SUFFIX)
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

# each timing model against the block's flat timing, both in a wrapper with a register at every port
check-models:
	$(PYTHON) scripts/check_models.py --handover $(HANDOVER) --work $(HANDOVER_WORK)/check_models \
	    --pnr "$(PNR)" --models "$(HANDOVER_MODELS)" --grade $(GRADE_DIR) \
	    --differences flow/model_differences/$(BLOCK).tsv 2>&1 | tee $(HANDOVER_WORK)/check_models.log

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

# each port's arcs in the timing models of two hand-over sets, for the top level closed on the older one
.PHONY: compare-models compare-models-selftest
MODELS_REFERENCE ?=
MODELS_COMPARED ?= $(HANDOVER)
MODELS_OUT ?= build/compare_models$(BLOCK_SUFFIX)

compare-models:
	@test -n "$(MODELS_REFERENCE)" || { echo "compare-models: set MODELS_REFERENCE to the hand-over set that the top level was closed on"; exit 1; }
	$(PYTHON) scripts/compare_models.py --reference $(MODELS_REFERENCE) --models $(MODELS_COMPARED) --out $(MODELS_OUT)

# the comparison must pass a set against itself and fail on a model missing, a table short of a
# row, a file cut inside a pin, a pin's direction without a value, a library without its cell
# and a model without timing groups
compare-models-selftest:
	$(PYTHON) tests/cases/models/damage_models.py $(MODELS_COMPARED) $(MODELS_OUT)/selftest
	$(PYTHON) scripts/compare_models.py --reference $(MODELS_COMPARED) --models $(MODELS_COMPARED) \
	    --out $(MODELS_OUT)/selftest/same > $(MODELS_OUT)/selftest/same.log 2>&1 \
	    || { cat $(MODELS_OUT)/selftest/same.log; echo "compare models selftest: the set fails against itself"; exit 1; }
	@test "$$(grep -c ' 0 only in the reference, 0 only in the new set, 0 direction and 0 capacitance changes, .* (0/0 on one side), 0 worse by over .*, no arc worse$$' $(MODELS_OUT)/selftest/same.log)" = 8 \
	    || { echo "compare models selftest: the set differs from itself, see $(MODELS_OUT)/selftest/same.log"; exit 1; }
	@for case in $(MODELS_OUT)/selftest/*/; do \
	    test -f $$case/expect || continue; \
	    expect=$$(cat $$case/expect); \
	    if $(PYTHON) scripts/compare_models.py --reference $$case/reference --models $$case/models --out $$case/out \
	        > $$case/compare.log 2>&1; then \
	        echo "compare models selftest: $$case passed the comparison"; exit 1; \
	    fi; \
	    grep -qF -- "$$expect" $$case/compare.log || { echo "compare models selftest: $$case failed without '$$expect'"; cat $$case/compare.log; exit 1; }; \
	    echo "compare models selftest: $$(basename $$case) fails as it must: $$(cat $$case/compare.log)"; \
	done

handover-manifest:
	$(PYTHON) scripts/handover_manifest.py write --report $(SIGNOFF_OUT)/report.json --layout $(OUT) $(HANDOVER)

# protocol models of the sequence window and jitter slots, outside CI
model:
	MODEL_OUT=$(CURDIR)/build/model bash model/run.sh

clean:
	rm -rf $(OUT) build/signoff_ci build/signoff_early$(BLOCK_SUFFIX)

FORCE:
