# Parula-TSF checks beside sign-off: scan shift, reset simulation and the targets that sign-off does not measure

ifeq ($(filter tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif
ifeq ($(filter tools/sim.mk,$(MAKEFILE_LIST)),)
include tools/sim.mk
endif

SHELL := /bin/bash
, := ,
CHECK_THREADS := 2
CHECK_LEVELS := tsf_slice tsf_aligner parula_tsf
CELL_MODELS := build/scan-sim/cells
SCAN_OUT ?= build/scan-sim

# Released top
# The final checks, flat timing and the hand-off read the top of the release and its own sign-off run.
RELEASE_TOP ?= build/parula_tsf
RELEASE_DESIGN ?= design.json
RELEASE_SIGNOFF ?= signoff/$(subst -,_,$(notdir $(RELEASE_TOP))).toml

# Netlists with chains: the final netlist of each level once it is built, before that each partition's
# stitched netlist and the top's placed one, the first that the top flow writes after stitching.
# Once the base top is routed, the top's netlist is the released one, which must then exist.
CHECK_NETLIST_tsf_slice ?= $(firstword $(wildcard build/tsf_slice/9_final.v) build/tsf_slice/6_stitch.v)
CHECK_NETLIST_tsf_aligner ?= $(firstword $(wildcard build/tsf_aligner/9_final.v) build/tsf_aligner/6_stitch.v)
CHECK_NETLIST_parula_tsf ?= $(firstword $(wildcard build/parula_tsf/9_final.v) build/parula_tsf/7_detail_place.v)
CHECK_CHAINS_tsf_slice ?= build/tsf_slice/scan_chains.txt
CHECK_CHAINS_tsf_aligner ?= build/tsf_aligner/scan_chains.txt
CHECK_CHAINS_parula_tsf ?= build/parula_tsf/scan_chains.txt
MACRO_MODELS := macros/fakeram_256x128.sv macros/fakeregfile_64x64.sv

.PHONY: phases checks-all checks-ci check-scan check-reset check-reset-rtl check-reset-netlist check-cases \
  check-targets check-targets-placed print-release \
  $(foreach level,$(CHECK_LEVELS),check-scan-$(level))

# Every check, going on past a failure; the CI's part works on the placed databases
CHECK_MAKE = $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST))
checks-all:
	@status=0; for target in check-scan check-reset check-targets check-cases mask-sweep; do \
	  echo "== $$target"; $(CHECK_MAKE) $$target || status=1; done; exit $$status
checks-ci:
	@status=0; for target in check-targets-placed check-reset-rtl; do \
	  echo "== $$target"; $(CHECK_MAKE) $$target || status=1; done; \
	echo "== check-cases"; $(CHECK_MAKE) check-cases || status=1; exit $$status

# Cell models of the kit, with wrappers for the LVT and SLVT names
$(CELL_MODELS)/cells.f: scripts/cell_models.py
	@python3 scripts/cell_models.py $(CELL_MODELS)

# Scan shift through every chain of one level
# $(1) level, $(2) more options of the testbench writer
define scan_rules
check-scan-$(1): $(CELL_MODELS)/cells.f
	@rm -rf $$(SCAN_OUT)/$(1)/sim.log
	@for file in $$(CHECK_NETLIST_$(1)) $$(CHECK_CHAINS_$(1)); do \
	  [ -f $$$$file ] || { echo "FAIL scan $(1): missing $$$$file"; exit 1; }; done
	@python3 scripts/scan_sim.py prepare --level $(1) --netlist $$(CHECK_NETLIST_$(1)) \
	  --chains $$(CHECK_CHAINS_$(1)) --out $$(SCAN_OUT)/$(1) --cells $(CELL_MODELS) $(2)
	@status=0; $$(call CHECK_SIM,$$(SCAN_OUT)/$(1)/files.f,scan_shift_tb,$$(SCAN_OUT)/$(1),$(CHECK_THREADS)) \
	  > $$(SCAN_OUT)/$(1)/sim.log 2>&1 || status=$$$$?; \
	echo "simulator exit $$$$status, log $$(SCAN_OUT)/$(1)/sim.log"; \
	python3 scripts/scan_sim.py judge --out $$(SCAN_OUT)/$(1) --log $$(SCAN_OUT)/$(1)/sim.log \
	  > $$(SCAN_OUT)/$(1)/result.txt || true; \
	grep -v '^PASS chain/' $$(SCAN_OUT)/$(1)/result.txt; \
	[ $$$$status -eq 0 ] && python3 scripts/pending_gate.py scan/$(1)=$$(SCAN_OUT)/$(1)/result.txt
endef
$(eval $(call scan_rules,tsf_slice,--model macros/fakeram_256x128.sv))
$(eval $(call scan_rules,tsf_aligner,--model macros/fakeregfile_64x64.sv))
# The top's run holds the partitions' netlists, so it shifts every chain of the block from its pins.
$(eval $(call scan_rules,parula_tsf,$(addprefix --model ,$(MACRO_MODELS)) \
  --partition u_aligner$(,)tsf_aligner$(,)$$(CHECK_NETLIST_tsf_aligner)$(,)$$(CHECK_CHAINS_tsf_aligner) \
  $(foreach k,0 1 2 3,--partition u_slice$(k)$(,)tsf_slice$(,)$$(CHECK_NETLIST_tsf_slice)$(,)$$(CHECK_CHAINS_tsf_slice))))

check-scan:
	@status=0; for level in $(CHECK_LEVELS); do \
	  echo "== scan shift of $$level"; $(CHECK_MAKE) check-scan-$$level || status=1; \
	done; exit $$status

# Four-state reset simulation of the top, on the released RTL and on the netlists
# A design description that is missing stands in the file lists itself, so that the check
# names it as missing.
RESET_SIM ?= build/reset-sim
RESET_RTL_FILES ?= $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(RELEASE_DESIGN) 2>/dev/null)
RESET_PACKAGE ?= $(or $(filter %/tsf_pkg.sv,$(RESET_RTL_FILES)),$(RELEASE_DESIGN))

$(RESET_SIM)/rtl/files.f: FORCE_CHECK $(CELL_MODELS)/cells.f
	@mkdir -p $(@D)
	@printf '%s\n' "-f $(CELL_MODELS)/cells.f" $(or $(RESET_RTL_FILES),$(RELEASE_DESIGN)) $(MACRO_MODELS) scripts/reset_check_tb.sv > $@

$(RESET_SIM)/netlist/files.f: FORCE_CHECK $(CELL_MODELS)/cells.f
	@mkdir -p $(@D)
	@printf '%s\n' "-f $(CELL_MODELS)/cells.f" $(RESET_PACKAGE) $(CHECK_NETLIST_parula_tsf) $(CHECK_NETLIST_tsf_aligner) \
	  $(CHECK_NETLIST_tsf_slice) $(MACRO_MODELS) scripts/reset_check_tb.sv > $@

# $(1) rtl or netlist
define reset_rules
check-reset-$(1): $(RESET_SIM)/$(1)/files.f
	@rm -f $(RESET_SIM)/$(1)/sim.log
	@for file in $$$$(grep -v '^-f' $$<); do [ -f $$$$file ] || { echo "FAIL reset $(1): missing $$$$file"; exit 1; }; done
	@echo "reset simulation of the $(1) of parula_tsf, files in $$<"
	@status=0; $$(call CHECK_SIM,$$<,reset_check_tb,$(RESET_SIM)/$(1),$(CHECK_THREADS)) \
	  > $(RESET_SIM)/$(1)/sim.log 2>&1 || status=$$$$?; \
	echo "simulator exit $$$$status, log $(RESET_SIM)/$(1)/sim.log"; \
	grep -E '^(RESET|PASS|FAIL|PASSED|FAILED)' $(RESET_SIM)/$(1)/sim.log || true; \
	[ $$$$status -eq 0 ] && python3 scripts/pending_gate.py reset/$(1)=$(RESET_SIM)/$(1)/sim.log
endef
$(eval $(call reset_rules,rtl))
$(eval $(call reset_rules,netlist))

check-reset:
	@status=0; for part in rtl netlist; do \
	  $(CHECK_MAKE) check-reset-$$part || status=1; \
	done; exit $$status

FORCE_CHECK:
.PHONY: FORCE_CHECK


# Targets that sign-off does not measure, on the placed databases and on the final ones, against
# the pending list; the CI runs the placed part
check-targets check-targets-placed: THREADS = $(CHECK_THREADS)
check-targets:
	@PNR="$(PNR)" VIEW_BATCH="$(VIEW_BATCH)" THREADS=$(CHECK_THREADS) RELEASE_TOP=$(RELEASE_TOP) RELEASE_SIGNOFF=$(RELEASE_SIGNOFF) \
	  bash scripts/target_checks.sh 7_detail_place 9_final
check-targets-placed:
	@PNR="$(PNR)" VIEW_BATCH="$(VIEW_BATCH)" THREADS=$(CHECK_THREADS) CHECK_LOG=build/checks/placed PLACED_ONLY=1 \
	  bash scripts/target_checks.sh 7_detail_place

# Bad inputs that each check must catch; a case passes when its check fails as it must
CHECK_CASES := scan_joined_chains scan_missing_lockup reset_lost_response targets_top_faults targets_spare_faults latency_extra_stage budgets_tight_maps \
  slvt_swapped clock_late_partition ir_over_share gate_unfinished_log budget_table_unread eco_base_layers scan_enable_weak_tree

# a budget miss that the top's ECO stage cannot size away, on the routed top
CHECK_CASES += budgets_eco_unmendable

# the map bit proof of the aligner's survivor 13 on a bit that a window reads
CHECK_CASES += map_bit_proof_read_bit

check-cases:
	@status=0; for name in $(CHECK_CASES); do bash tests/cases/$$name.sh || status=1; done; exit $$status

check-case-%:
	@bash tests/cases/$*.sh

# The released top, as shell assignments for the cases on final databases
print-release:
	@echo "RELEASE_TOP='$(RELEASE_TOP)'"
	@echo "RELEASE_DESIGN='$(RELEASE_DESIGN)'"
	@echo "RELEASE_SIGNOFF='$(RELEASE_SIGNOFF)'"

# The testbench at six and at nine phases, outside sign-off; tb/phases_misses lists the known misses
phases:
	@status=0; for count in 6 9; do bash tb/run_phases.sh $$count ghosts directed queue resets_units mask_reset || status=1; done; exit $$status

# The mask_reset run's held window over a whole hold, at the released eight phases, outside sign-off
mask-sweep:
	@bash tb/run_phases.sh 8 mask_reset_sweep
.PHONY: mask-sweep
