PDK_ROOT ?= /opt/pdk
export PDK_ROOT
TOOL_THREADS ?= 4
DESIGN_JSON ?= design.json
GRADE_DIR ?= build/grade

KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist
SLOW_LIBS = $(GRADE_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(SRAM_MASTERS),$(GRADE_DIR)/lib/$(m)_slow_1p08V_125C.lib)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')

# synthesis
SYNTH ?= gatesyn --no-guess --allow GUESS-203,GUESS-223
SYNTH_PARAMS ?=
SYNTH_DIR ?= build/synth
SYNTH_MODE ?= func

# the graded constraints and Liberty copies are made first, since synthesis reads both
$(SYNTH_DIR)/cording_scc.v: tools/synth.tcl constraints/cording_scc.sdc scripts/grade.tcl $(DESIGN_JSON) $(RTL_FILES)
	mkdir -p $(GRADE_DIR)
	tclsh scripts/grade.tcl $(GRADE_DIR) > $(GRADE_DIR).log
	mkdir -p $(SYNTH_DIR)
	SCC_MODE=$(SYNTH_MODE) $(SYNTH) tools/synth.tcl out $(SYNTH_DIR) grade $(GRADE_DIR) \
	    params "$(SYNTH_PARAMS)" files "$(RTL_FILES)" > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { grep -E "ERROR|Warning" $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_DIR)/cording_scc.v

# layout
PNR ?= laypnr -threads $(TOOL_THREADS) -no_splash -exit
FLOW_ROUTE_HOOKS ?= tools/hooks/clock_net_layers.tcl
export FLOW_ROUTE_HOOKS

# simulation
SIM ?= poppy sim --threads $(TOOL_THREADS)
SIM_MODELS = $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach m,$(SRAM_MASTERS),$(KIT_SRAM)/verilog/$(m).v) \
    $(KIT_CELLS)/verilog/sg13g2_udp.v $(KIT_CELLS)/verilog/sg13g2_stdcell.v
SIM_SEED ?= 1
SIM_ARGS ?=

.PHONY: sim
sim: $(RTL_FILES) $(BENCH_FILES)
	$(SIM) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SIM_SEED) $(SIM_ARGS)

# one run of a unit bench: $(call UNIT_SIM,file list,top,parameters as NAME=VALUE,plusargs)
UNIT_SIM ?= $(SIM) -f $(1) --top $(2) $(addprefix -G,$(3)) $(4)

# equivalence
EQUIV ?= tools/equiv.sh

EQ_NETLIST ?= $(SYNTH_DIR)/cording_scc.v
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_DIR ?= build/eqcheck
EQ_REMOVE_PORTS ?= scan_out
EQ_WALL_S ?= 1800
export EQ_STAGES EQ_DIR EQ_REMOVE_PORTS EQ_WALL_S TOOL_THREADS SLOW_LIBS RTL_FILES SYNTH_PARAMS

.PHONY: eqcheck
eqcheck: $(EQ_NETLIST)
	$(EQUIV) $(EQ_NETLIST)
