# unit benches of tests/unit, each run under the simulator command of tools/tools.mk
UNIT_DIR := build/unit
UNIT_TIMEOUT_S ?= 120
UNIT_PLUSARGS ?=

# file list, top and parameters of each run, at both compaction widths that the RTL
# allows (64, the block's, and 128)
UNIT_RUN.scc_expand_64 := inbound/scc_expand.f scc_expand_tb COMPACT_GROUPS=64
UNIT_RUN.scc_expand_128 := inbound/scc_expand.f scc_expand_tb COMPACT_GROUPS=128
UNIT_RUN.scc_unpack_64 := inbound/scc_unpack.f scc_unpack_tb COMPACT_GROUPS=64
UNIT_RUN.scc_unpack_128 := inbound/scc_unpack.f scc_unpack_tb COMPACT_GROUPS=128
UNIT_RUN.scc_jitter_ctrl := inbound/scc_jitter_ctrl.f scc_jitter_ctrl_tb
UNIT_RUN.scc_inbound_64 := inbound/scc_inbound.f scc_inbound_tb COMPACT_GROUPS=64
UNIT_RUN.scc_inbound_128 := inbound/scc_inbound.f scc_inbound_tb COMPACT_GROUPS=128
UNIT_RUN.compact_64 := outbound/compact.f compact_tb COMPACT_GROUPS=64
UNIT_RUN.compact_128 := outbound/compact.f compact_tb COMPACT_GROUPS=128
UNIT_RUN.pack_64 := outbound/pack.f pack_tb COMPACT_GROUPS=64
UNIT_RUN.pack_128 := outbound/pack.f pack_tb COMPACT_GROUPS=128
UNIT_RUN.outbound_64 := outbound/outbound.f outbound_tb COMPACT_GROUPS=64 MODE=0
UNIT_RUN.outbound_128 := outbound/outbound.f outbound_tb COMPACT_GROUPS=128 MODE=0
UNIT_RUN.outbound_random_64 := outbound/outbound.f outbound_tb COMPACT_GROUPS=64 MODE=1
UNIT_RUN.outbound_random_128 := outbound/outbound.f outbound_tb COMPACT_GROUPS=128 MODE=1
UNIT_RUN.overrun_64 := outbound/overrun_tb.f overrun_tb COMPACT_GROUPS=64
UNIT_RUN.overrun_128 := outbound/overrun_tb.f overrun_tb COMPACT_GROUPS=128
UNIT_RUN.scc_counters := infra/scc_counters_tb.f scc_counters_tb
UNIT_RUN.scc_regs := infra/scc_regs_tb.f scc_regs_tb
UNIT_RUN.scc_idx_access := infra/scc_idx_access_tb.f scc_idx_access_tb
UNIT_RUN.scc_sram := infra/scc_sram_tb.f scc_sram_tb
UNIT_RUN.cording_scc_smoke_64 := infra/cording_scc_smoke_tb.f cording_scc_smoke_tb COMPACT_GROUPS=64
UNIT_RUN.cording_scc_smoke_128 := infra/cording_scc_smoke_tb.f cording_scc_smoke_tb COMPACT_GROUPS=128

UNIT_RUNS := $(sort $(patsubst UNIT_RUN.%,%,$(filter UNIT_RUN.%,$(.VARIABLES))))

# every bench file must have a run, and its module is named after the file
UNIT_BENCHES := $(basename $(notdir $(wildcard tests/unit/*/*_tb.sv)))
UNIT_UNRUN := $(filter-out $(foreach run,$(UNIT_RUNS),$(word 2,$(UNIT_RUN.$(run)))),$(UNIT_BENCHES))

.PHONY: unit
unit: $(addprefix $(UNIT_DIR)/,$(addsuffix .result,$(UNIT_RUNS)))
	@test -z "$(UNIT_UNRUN)" || { echo "unit: FAIL, no run of $(UNIT_UNRUN)"; exit 1; }
	@failed=0; for run in $(UNIT_RUNS); do \
	    grep -qx PASS $(UNIT_DIR)/$$run.result 2> /dev/null || failed=$$((failed + 1)); \
	done; \
	echo "unit: $$(( $(words $(UNIT_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# A run passes when the simulator exits cleanly and the log holds the bench's PASS line and
# no FAIL line. A compile error, a missing file and a time-out fail it like a failed check.
$(UNIT_DIR)/%.result: FORCE
	@mkdir -p $(UNIT_DIR)
	@rm -f $@
	@top=$(word 2,$(UNIT_RUN.$*)); log=$(UNIT_DIR)/$*.log; start=$$(date +%s); \
	timeout $(UNIT_TIMEOUT_S) $(call UNIT_SIM,tests/unit/$(word 1,$(UNIT_RUN.$*)),$(word 2,$(UNIT_RUN.$*)),$(wordlist 3,$(words $(UNIT_RUN.$*)),$(UNIT_RUN.$*)),$(UNIT_PLUSARGS)) \
	    > $$log 2>&1 && status=0 || status=$$?; \
	line=$$(grep -m1 -E "^$$top: (PASS|FAIL)" $$log || echo "no result line"); \
	if [ $$status -eq 0 ] && grep -q "^$$top: PASS" $$log && ! grep -q "^$$top: FAIL" $$log; then \
	    result=PASS; \
	elif [ $$status -eq 124 ]; then \
	    result="FAIL, timed out after $(UNIT_TIMEOUT_S) s"; \
	else \
	    result="FAIL, exit $$status, $$line"; \
	fi; \
	echo "$$result" > $@; \
	echo "unit: $* $$result ($$(( $$(date +%s) - start )) s, $$log)"
