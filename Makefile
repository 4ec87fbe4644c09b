# Parula-TSF build: the hardened partitions from RTL to GDS and their views, and the sign-off

include tools/tools.mk
-include flow/top/top.mk
-include scripts/checks.mk
ifeq ($(filter scripts/flat_timing.mk,$(MAKEFILE_LIST)),)
-include scripts/flat_timing.mk
endif
-include flow/handoff/handoff.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

.DEFAULT_GOAL := all

BUILD := build
LIB_DIR := $(BUILD)/lib
PLATFORM := $(FLOW_HOME)/platforms/asap7
LEVELS := tsf_slice tsf_aligner

# RTL of each level: the design description's files less the macro models
design_files = $(shell python3 -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("macros/")))' designs/$(1).json 2>/dev/null)
tsf_slice_RTL = $(or $(call design_files,tsf_slice),rtl/tsf_pkg.sv rtl/tsf_clock_gate.sv rtl/tsf_ram_mask.sv $(wildcard rtl/tsf_slice*.sv))
tsf_aligner_RTL = $(or $(call design_files,tsf_aligner),rtl/tsf_pkg.sv rtl/tsf_clock_gate.sv rtl/tsf_ram_map.sv $(wildcard rtl/tsf_aligner*.sv))

# Corners of the repair from the clock tree on: setup at SS, hold at FF
REPAIR_CORNERS := CORNERS="SS FF"

# Python with the klayout module, for the GDS merge
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Levels whose routed database goes through the ECO script before fill
# The aligner's hit input registers ended 0.6 ps short of setup at SS after routing, and
# the slice's map inputs 0.4 ps short of hold at FF in sign-off.
ECO_LEVELS ?= tsf_slice tsf_aligner

# Starting density of global placement, over the utilization of the floorplan
tsf_slice_DENSITY = 0.62
tsf_aligner_DENSITY = 0.66

# Content signatures
# A stage runs again when the bytes of its inputs or its settings change, not their
# dates: each stage's .sig file is rewritten only when its hash moves.
define signature
	@mkdir -p $(dir $(1))
	@{ cat $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FORCE:
.PHONY: FORCE all libs clean-level ci print-tools checks mutant-proof $(LEVELS)

all: $(LEVELS)

# Run-time copies of the kit's libraries, unzipped
LIB_SOURCES := $(filter-out %250407.lib.gz,$(foreach corner,SS TT FF,$(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE INVBUF AO OA SEQ,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_*.lib*)))))
libs: $(LIB_DIR)/.done
$(LIB_DIR)/.done:
	@mkdir -p $(LIB_DIR)
	@for file in $(LIB_SOURCES); do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) gunzip -c $$file > $(LIB_DIR)/$$name ;; *) cp $$file $(LIB_DIR)/$$name ;; esac; \
	done
	@touch $@

# Stages of one partition
# $(1) level
define level_rules

$(1)_ENV := LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) PLACE_DENSITY=$$($(1)_DENSITY)
$(1)_FLOW_COMMON := flow/common.tcl constraints/$(1).func.sdc

# synthesis
$(BUILD)/$(1)/synth.sig: FORCE
	$$(call signature,$$@,$$($(1)_RTL) $(SYNTH_SCRIPT) constraints/$(1).func.sdc tools/tools.mk,$(1) $$($(1)_RTL))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.sig | libs
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@printf '%s\n' $$($(1)_RTL) > $$(@D)/rtl_files.txt
	@echo "synthesis of $(1)"
	@$(SYNTH) $(SYNTH_SCRIPT) $(1) $$(@D)/synth $(LIB_DIR) constraints/$(1).func.sdc $$(@D)/rtl_files.txt \
	  > $$(@D)/logs/1_synth.log 2>&1 || { tail -20 $$(@D)/logs/1_synth.log; exit 1; }
	@cp $$(@D)/synth/synth.v $$@
	@python3 scripts/vt_share.py $$@ > $$(@D)/reports/1_vt_share.rpt
	@cat $$(@D)/reports/1_vt_share.rpt

# floorplan
$(BUILD)/$(1)/floorplan.sig: $(BUILD)/$(1)/synth.sig FORCE
	$$(call signature,$$@,$$< $$($(1)_FLOW_COMMON) flow/floorplan.tcl flow/$(1)/floorplan.tcl,)
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.sig $(BUILD)/$(1)/1_synth.v
	$$(call run_stage,$(1),floorplan,2_floorplan)

# power grid
$(BUILD)/$(1)/pdn.sig: $(BUILD)/$(1)/floorplan.sig FORCE
	$$(call signature,$$@,$$< $$($(1)_FLOW_COMMON) flow/pdn.tcl,)
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/pdn.sig $(BUILD)/$(1)/2_floorplan.odb
	$$(call run_stage,$(1),pdn,3_pdn)

# scan flops
$(BUILD)/$(1)/scan_swap.sig: $(BUILD)/$(1)/pdn.sig FORCE
	$$(call signature,$$@,$$< $$($(1)_FLOW_COMMON) flow/scan_swap.tcl,)
$(BUILD)/$(1)/4_scan_swap.odb: $(BUILD)/$(1)/scan_swap.sig $(BUILD)/$(1)/3_pdn.odb
	$$(call run_stage,$(1),scan_swap,4_scan_swap)

# global placement, behind the strict gate on constraints, macros and supplies
$(BUILD)/$(1)/global_place.sig: $(BUILD)/$(1)/scan_swap.sig FORCE
	$$(call signature,$$@,$$< $$($(1)_FLOW_COMMON) flow/check_placeable.tcl flow/global_place.tcl,$$($(1)_DENSITY))
$(BUILD)/$(1)/5_global_place.odb: $(BUILD)/$(1)/global_place.sig $(BUILD)/$(1)/4_scan_swap.odb
	@echo "placement gate of $(1)"
	@$$($(1)_ENV) $(call PNR_STRICT,flow/check_placeable.tcl) > $$(@D)/logs/5_check_placeable.log 2>&1 \
	  || { tail -20 $$(@D)/logs/5_check_placeable.log; exit 1; }
	$$(call run_stage,$(1),global_place,5_global_place)

# scan chains
$(BUILD)/$(1)/stitch.sig: $(BUILD)/$(1)/global_place.sig FORCE
	$$(call signature,$$@,$$< $$($(1)_FLOW_COMMON) flow/scan_stitch.tcl,)
$(BUILD)/$(1)/6_stitch.odb: $(BUILD)/$(1)/stitch.sig $(BUILD)/$(1)/5_global_place.odb
	$$(call run_stage,$(1),scan_stitch,6_stitch)
	@cat $$(@D)/reports/scan_chains.rpt

# detailed placement, timing and picture
$(BUILD)/$(1)/detail_place.sig: $(BUILD)/$(1)/stitch.sig FORCE
	$$(call signature,$$@,$$< $$($(1)_FLOW_COMMON) flow/detail_place.tcl flow/spares.tcl flow/picture.tcl,)
$(BUILD)/$(1)/7_detail_place.odb: $(BUILD)/$(1)/detail_place.sig $(BUILD)/$(1)/6_stitch.odb
	$$(call run_stage,$(1),detail_place,7_detail_place)
	@python3 scripts/vt_share.py $$(@D)/7_detail_place.v > $$(@D)/reports/7_vt_share.rpt
	@cat $$(@D)/reports/7_summary.rpt $$(@D)/reports/7_vt_share.rpt
	@DEF=$$(@D)/7_detail_place.def IMAGE=$$(@D)/7_detail_place.png $(VIEW) flow/picture.tcl \
	  > $$(@D)/logs/7_picture.log 2>&1 || { tail -20 $$(@D)/logs/7_picture.log; exit 1; }

# clock tree, and repair at SS and FF on it
$(BUILD)/$(1)/cts.sig: $(BUILD)/$(1)/detail_place.sig FORCE
	$$(call signature,$$@,$$< $$($(1)_FLOW_COMMON) flow/clock_tree.tcl,)
$(BUILD)/$(1)/8_cts.odb: $(BUILD)/$(1)/cts.sig $(BUILD)/$(1)/7_detail_place.odb
	$$(call run_stage,$(1),clock_tree,8_cts,$(REPAIR_CORNERS))
	@cat $$(@D)/reports/8_summary.rpt

# global route, and repair on it
$(BUILD)/$(1)/global_route.sig: $(BUILD)/$(1)/cts.sig FORCE
	$$(call signature,$$@,$$< $$($(1)_FLOW_COMMON) flow/global_route.tcl,)
$(BUILD)/$(1)/9_1_global_route.odb: $(BUILD)/$(1)/global_route.sig $(BUILD)/$(1)/8_cts.odb
	$$(call run_stage,$(1),global_route,9_1_global_route,$(REPAIR_CORNERS))
	@cat $$(@D)/reports/9_1_summary.rpt

# detailed route
$(BUILD)/$(1)/detail_route.sig: $(BUILD)/$(1)/global_route.sig FORCE
	$$(call signature,$$@,$$< $$($(1)_FLOW_COMMON) flow/detail_route.tcl,)
$(BUILD)/$(1)/9_2_detail_route.odb: $(BUILD)/$(1)/detail_route.sig $(BUILD)/$(1)/9_1_global_route.odb
	$$(call run_stage,$(1),detail_route,9_2_detail_route,$(REPAIR_CORNERS))
	@grep -h 'violations = ' $$(@D)/logs/9_2_detail_route.log | tail -1

# ECO on the routed database, for the levels that list it in ECO_LEVELS
$(BUILD)/$(1)/eco.sig: $(BUILD)/$(1)/detail_route.sig FORCE
	$$(call signature,$$@,$$< $$($(1)_FLOW_COMMON) flow/eco.tcl,)
$(BUILD)/$(1)/9_3_eco.odb: $(BUILD)/$(1)/eco.sig $(BUILD)/$(1)/9_2_detail_route.odb
	$$(call run_stage,$(1),eco,9_3_eco,$(REPAIR_CORNERS))
	@cat $$(@D)/reports/9_3_summary.rpt
$(1)_ROUTED := $(if $(filter $(1),$(ECO_LEVELS)),9_3_eco,9_2_detail_route)
$(1)_ROUTED_SIG := $(if $(filter $(1),$(ECO_LEVELS)),eco,detail_route)

# fill, final database, DEF, netlist and parasitics, with the routed timing
$(BUILD)/$(1)/final.sig: $(BUILD)/$(1)/$$($(1)_ROUTED_SIG).sig FORCE
	$$(call signature,$$@,$$< $$($(1)_FLOW_COMMON) flow/final.tcl,$$($(1)_ROUTED))
$(BUILD)/$(1)/9_final.odb: $(BUILD)/$(1)/final.sig $(BUILD)/$(1)/$$($(1)_ROUTED).odb
	$$(call run_stage,$(1),final,9_final,$(REPAIR_CORNERS) ROUTED_STAGE=$$($(1)_ROUTED))
	@cat $$(@D)/reports/9_final_summary.rpt

# GDS, merged from the DEF and the kit's cell layouts, and the picture
$(BUILD)/$(1)/gds.sig: $(BUILD)/$(1)/final.sig FORCE
	$$(call signature,$$@,$$< flow/gds.py flow/picture.tcl,)
$(BUILD)/$(1)/9_final.gds: $(BUILD)/$(1)/gds.sig $(BUILD)/$(1)/9_final.odb
	@echo "GDS of $(1)"
	@$(KLAYOUT_PYTHON) flow/gds.py $$(@D)/9_final.def $$(@D)/9_final.part.gds > $$(@D)/logs/9_gds.log 2>&1 \
	  || { tail -20 $$(@D)/logs/9_gds.log; exit 1; }
	@mv $$(@D)/9_final.part.gds $$@
	@DEF=$$(@D)/9_final.def IMAGE=$$(@D)/9_final.png $(VIEW) flow/picture.tcl \
	  > $$(@D)/logs/9_picture.log 2>&1 || { tail -20 $$(@D)/logs/9_picture.log; exit 1; }

# views for the top from the final database: LEF, and Liberty at each corner in a session of its own
$(BUILD)/$(1)/abstract.sig: $(BUILD)/$(1)/final.sig FORCE
	$$(call signature,$$@,$$< $$($(1)_FLOW_COMMON) flow/abstract.tcl,)
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/abstract.sig $(BUILD)/$(1)/9_final.odb
	@mkdir -p $$(@D)
	@grep -v 'set_driving_cell' constraints/$(1).func.sdc > $$(@D)/$(1).views.sdc
	@for corner in SS TT FF; do \
	  echo "views of $(1) at $$$$corner"; \
	  $$($(1)_ENV) CORNER=$$$$corner VIEW_SDC=$$(@D)/$(1).views.sdc $(PNR) flow/abstract.tcl \
	    > $$(@D)/../logs/8_abstract_$$$$corner.log 2>&1 || { tail -20 $$(@D)/../logs/8_abstract_$$$$corner.log; exit 1; }; \
	done

# equivalence of the stitched netlist with the RTL
$(1)-equiv: $(BUILD)/$(1)/6_stitch.odb
	@echo "equivalence of $(1)"
	@$(EQUIV) $(1) $(BUILD)/$(1)/6_stitch.v $(BUILD)/ci/equiv-$(1) $$($(1)_RTL)

$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/3_pdn.odb
$(1)-scan-swap: $(BUILD)/$(1)/4_scan_swap.odb
$(1)-global-place: $(BUILD)/$(1)/5_global_place.odb
$(1)-stitch: $(BUILD)/$(1)/6_stitch.odb
$(1)-detail-place: $(BUILD)/$(1)/7_detail_place.odb
$(1)-cts: $(BUILD)/$(1)/8_cts.odb
$(1)-global-route: $(BUILD)/$(1)/9_1_global_route.odb
$(1)-detail-route: $(BUILD)/$(1)/9_2_detail_route.odb
$(1)-eco: $(BUILD)/$(1)/9_3_eco.odb
$(1)-final: $(BUILD)/$(1)/9_final.odb
$(1)-gds: $(BUILD)/$(1)/9_final.gds
$(1)-abstract: $(BUILD)/$(1)/views/$(1).lef
$(1): $(1)-gds
.PHONY: $(1)-equiv $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan-swap $(1)-global-place $(1)-stitch $(1)-detail-place
.PHONY: $(1)-cts $(1)-global-route $(1)-detail-route $(1)-eco $(1)-final $(1)-gds $(1)-abstract

endef

# $(1) level, $(2) script, $(3) database, $(4) more settings
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(2) of $(1)"
	@$($(1)_ENV) $(4) $(PNR) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

abstract: $(foreach level,$(LEVELS),$(level)-abstract)
.PHONY: abstract

# Floorplan and scan targets of every placed partition
checks: $(foreach level,$(LEVELS),$(BUILD)/$(level)/7_detail_place.odb)
	@for level in $(LEVELS); do \
	  LEVEL=$$level FLOORPLAN_DEF=$(BUILD)/$$level/2_floorplan.def PLACED_DEF=$(BUILD)/$$level/7_detail_place.def \
	    $(VIEW_BATCH) flow/checks/targets.tcl > $(BUILD)/$$level/reports/targets.rpt 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL)' $(BUILD)/$$level/reports/targets.rpt; \
	done; exit $${failed:-0}

# Early sign-off of each partition on its placed DEF
signoff-early: $(foreach level,$(LEVELS),$(BUILD)/$(level)/7_detail_place.odb)
	$(SIGNOFF) run -j $(THREADS) signoff/tsf_slice.toml --early $(BUILD)/tsf_slice/7_detail_place.def --out $(BUILD)/signoff-early-slice
	$(SIGNOFF) run -j $(THREADS) signoff/tsf_aligner.toml --early $(BUILD)/tsf_aligner/7_detail_place.def --out $(BUILD)/signoff-early-aligner
.PHONY: signoff-early

# Whole sign-off, outside CI: every level rebuilt to GDS (ECOs included), the sign-off
# command at each level, partitions first since the top's levels check reads their runs,
# then the project's own checks and the spare cell ECO on the routed top. The two partitions
# build and sign off side by side, each on PART_THREADS, and the top on TOP_THREADS. A full run can take over 10 GB, so runs from
# different checkouts queue on one lock file. Every step runs, and the target fails if any
# did. Each step's start and end go to build/signoff-times.txt.
SIGNOFF_LOCK ?= /var/cache/parula-tsf/signoff.lock
SIGNOFF_CHECKS ?= checks checks-all flat-timing spare-eco
PART_THREADS ?= 7
# more options of every whole run, such as --record or --release, and of the top's alone
SIGNOFF_ARGS ?=
TOP_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
TOP_THREADS ?= 14
SIGNOFF_TIMES := $(BUILD)/signoff-times.txt
stamp = echo "$$(date -u +%FT%TZ) $(1)" >> $(SIGNOFF_TIMES)
signoff: | libs
	@mkdir -p $(dir $(SIGNOFF_LOCK)) $(BUILD)
	@echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . || echo ' with local changes')" > $(SIGNOFF_TIMES)
	@status=0; \
	$(call stamp,start partitions layout); \
	$(MAKE) --no-print-directory -j 3 THREADS=$(PART_THREADS) \
	  $(foreach level,$(LEVELS),$(level)-gds $(level)-abstract) || status=1; \
	$(call stamp,end partitions layout); \
	$(call stamp,start $(TOP) layout); \
	$(MAKE) --no-print-directory THREADS=$(TOP_THREADS) $(TOP)-gds || status=1; \
	$(call stamp,end $(TOP) layout); \
	$(call stamp,start partitions sign-off); \
	for level in $(LEVELS); do \
	  ( echo "sign-off of $$level"; \
	    flock -s $(SIGNOFF_LOCK) $(SIGNOFF) run -j $(PART_THREADS) signoff/$$level.toml --out $(BUILD)/signoff-$$level $(SIGNOFF_ARGS) \
	      > $(BUILD)/signoff-$$level.log 2>&1; code=$$?; tail -3 $(BUILD)/signoff-$$level.log; \
	    $(call stamp,end sign-off of $$level); exit $$code ) & \
	done; \
	for level in $(LEVELS); do wait -n || status=1; done; \
	$(call stamp,start $(TOP) sign-off); \
	$(MAKE) --no-print-directory THREADS=$(TOP_THREADS) signoff-top || status=1; \
	$(call stamp,end $(TOP) sign-off); \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "project check $$check"; \
	  $(MAKE) --no-print-directory THREADS=$(TOP_THREADS) $$check || status=1; \
	  $(call stamp,end project check $$check); \
	done; \
	cat $(SIGNOFF_TIMES); \
	exit $$status
.PHONY: signoff

ci:
	@bash .ci/checks.sh

# Proofs that survivors change no output: 92 of the top's mutant check at the slice's outputs,
# and 13 of the aligner's at the outputs of slice 2's map repeater, the only reader of its bit
mutant-proof: libs
	@$(MUTANT_PROOF) 1 $(BUILD)/mutant-proof
	@$(MAP_BIT_PROOF) 18 $(BUILD)/map-bit-proof 2

# tool commands for the test scripts, as shell assignments
print-tools:
	@echo "THREADS='$(THREADS)'"
	@echo "TOOL_PROGRAMS='$(TOOL_PROGRAMS)'"
	@echo "PNR='$(PNR)'"
	@echo "PNR_GATE='$(call PNR_STRICT,flow/check_placeable.tcl)'"
	@echo "VIEW_BATCH='$(VIEW_BATCH)'"
	@echo "SIGNOFF='$(SIGNOFF)'"
	@echo "MUTANT_PROOF='$(MUTANT_PROOF)'"
	@echo "MAP_BIT_PROOF='$(MAP_BIT_PROOF)'"

clean-level:
	rm -rf $(BUILD)/$(LEVEL)
