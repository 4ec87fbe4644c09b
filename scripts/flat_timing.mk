# Flat timing of the block: the released top and both partitions from their final netlists and
# parasitics, at SS and FF in func and shift. Included by the Makefile after scripts/checks.mk,
# which names the released top.

FLAT_DIR ?= build/flat
FLAT_TOP_NETLIST ?= $(RELEASE_TOP)/9_final.v
FLAT_TOP_SPEF ?= $(RELEASE_TOP)/9_final.spef
# The partitions as handed to the base top (make parula_tsf-views), so that every level is the
# one that the top was built on. An ECO of the top keeps them.
FLAT_HANDOFF ?= build/parula_tsf/views
FLAT_SLICE_NETLIST ?= $(FLAT_HANDOFF)/tsf_slice/tsf_slice.v
FLAT_SLICE_SPEF ?= $(FLAT_HANDOFF)/tsf_slice/tsf_slice.spef
FLAT_ALIGNER_NETLIST ?= $(FLAT_HANDOFF)/tsf_aligner/tsf_aligner.v
FLAT_ALIGNER_SPEF ?= $(FLAT_HANDOFF)/tsf_aligner/tsf_aligner.spef
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,$(mode)_$(corner)))
STA ?= sta -no_init -no_splash -threads 1

# Each corner and mode runs in a session of its own, all four side by side on one thread each.
# A run that fails still writes its summary, and the target fails once all four have ended.
# The func runs wait for the hold figures of all four, which set the clock window for their
# crossing setup.
flat-timing: | libs
	@for file in $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) \
	  $(FLAT_ALIGNER_NETLIST) $(FLAT_ALIGNER_SPEF); do \
	  [ -f $$file ] || { echo "FAIL flat timing: missing $$file"; exit 1; }; done
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.summary $(FLAT_DIR)/*.window.rpt
	@for run in $(FLAT_RUNS); do \
	  MODE=$${run%_*} CORNER=$${run#*_} OUT_DIR=$(FLAT_DIR) LIB_DIR=$(LIB_DIR) \
	  WINDOW_RUNS="$(FLAT_RUNS)" \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  NETLIST_tsf_slice=$(FLAT_SLICE_NETLIST) SPEF_tsf_slice=$(FLAT_SLICE_SPEF) \
	  NETLIST_tsf_aligner=$(FLAT_ALIGNER_NETLIST) SPEF_tsf_aligner=$(FLAT_ALIGNER_SPEF) \
	    $(STA) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$run.log 2>&1 & \
	done; wait; \
	status=0; \
	for run in $(FLAT_RUNS); do \
	  grep -E '^(PASS|FAIL) flat timing' $(FLAT_DIR)/$$run.log || { echo "FAIL flat timing $$run: no verdict, see $(FLAT_DIR)/$$run.log"; status=1; }; \
	  grep -q '^PASS flat timing' $(FLAT_DIR)/$$run.log || status=1; \
	done; \
	cat $(FLAT_DIR)/*.summary $(FLAT_DIR)/*.window.rpt 2>/dev/null; exit $$status

# The same check on a case that must fail
flat-timing-case:
	@bash tests/cases/flat_timing_cases.sh

.PHONY: flat-timing flat-timing-case
