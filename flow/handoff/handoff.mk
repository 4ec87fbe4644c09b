# Parula-TSF hand-off for chip integration: GDS, LEF, Liberty, netlist, SPEF and SDC of the routed block
# The views are made from the released top's final database (RELEASE_TOP, from scripts/checks.mk)
# and the partitions' files that the base top was built on (make parula_tsf-views), as they stand:
# the hand-off builds neither. An ECO of the top keeps the base top's partitions.
# Each group of views is made again when the bytes of its inputs or scripts change.

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports
HANDOFF_SOURCE ?= $(RELEASE_TOP)
HANDOFF_VIEWS ?= $(TOP_DIR)/views
HANDOFF_PARTITIONS := tsf_slice tsf_aligner
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_STA ?= sta -no_init -no_splash -threads 1

HANDOFF_TOP_GDS ?= $(HANDOFF_SOURCE)/9_final.gds
HANDOFF_TOP_DEF ?= $(HANDOFF_SOURCE)/9_final.def
HANDOFF_TOP_NETLIST ?= $(HANDOFF_SOURCE)/9_final.v
HANDOFF_TOP_SPEF ?= $(HANDOFF_SOURCE)/9_final.spef
$(foreach level,$(HANDOFF_PARTITIONS),$(eval HANDOFF_NETLIST_$(level) ?= $(HANDOFF_VIEWS)/$(level)/$(level).v))
$(foreach level,$(HANDOFF_PARTITIONS),$(eval HANDOFF_SPEF_$(level) ?= $(HANDOFF_VIEWS)/$(level)/$(level).spef))
$(foreach level,$(HANDOFF_PARTITIONS),$(eval HANDOFF_GDS_$(level) ?= $(HANDOFF_VIEWS)/$(level)/$(level).gds))
HANDOFF_PARTITION_NETLISTS = $(foreach level,$(HANDOFF_PARTITIONS),$(HANDOFF_NETLIST_$(level)))
HANDOFF_PARTITION_SPEFS = $(foreach level,$(HANDOFF_PARTITIONS),$(HANDOFF_SPEF_$(level)))
HANDOFF_PARTITION_GDS = $(foreach level,$(HANDOFF_PARTITIONS),$(HANDOFF_GDS_$(level)))
HANDOFF_INPUTS = $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP_SPEF) \
  $(HANDOFF_PARTITION_NETLISTS) $(HANDOFF_PARTITION_SPEFS) $(HANDOFF_PARTITION_GDS)

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP).$(mode).sdc)
HANDOFF_SPEFS := $(HANDOFF_DIR)/$(TOP).spef $(foreach level,$(HANDOFF_PARTITIONS),$(HANDOFF_DIR)/$(level)/$(level).spef)
HANDOFF_VIEW_FILES := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/$(TOP).v \
  $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

# The timing model is compared with flat timing at every port but the clocks and the scan ports.
HANDOFF_COMPARE_PORTS := all
HANDOFF_COMPARE_CORNERS := SS FF
HANDOFF_COMPARE_DRIVES := cell ideal

# The views come first, and the target fails last if the Liberty strays from flat timing.
handoff: $(HANDOFF_DIR)/SHA256SUMS $(HANDOFF_WORK)/compare.pass

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEW_FILES)
	@cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEW_FILES)) > SHA256SUMS
	@sha256sum $(HANDOFF_INPUTS) > $(HANDOFF_REPORTS)/inputs.sha256
	@echo "hand-off in $(HANDOFF_DIR):"; awk '{print "  " $$2}' $@
.PHONY: handoff handoff-inputs handoff-flat

# A missing input stops the hand-off with the list of what is missing.
handoff-inputs:
	@missing=$$(for file in $(HANDOFF_INPUTS); do [ -f $$file ] || echo $$file; done); \
	if [ -n "$$missing" ]; then echo "hand-off inputs missing (the released top in $(HANDOFF_SOURCE), the partitions in $(HANDOFF_VIEWS)):" $$missing; exit 1; fi
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_REPORTS) $(foreach level,$(HANDOFF_PARTITIONS),$(HANDOFF_DIR)/$(level))

# GDS: the top's merged GDS, as sign-off checks it, once it is seen to hold both partitions
$(HANDOFF_WORK)/gds.sig: FORCE | handoff-inputs
	$(call signature,$@,$(HANDOFF_TOP_GDS) $(HANDOFF_TOP_DEF) $(HANDOFF_PARTITION_GDS) flow/handoff/gds_check.py,)
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_WORK)/gds.sig
	@echo "hand-off GDS"
	@$(HANDOFF_PYTHON) flow/handoff/gds_check.py $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_DEF) $(HANDOFF_PARTITION_GDS) \
	  > $(HANDOFF_REPORTS)/gds.rpt 2>&1 || { cat $(HANDOFF_REPORTS)/gds.rpt; exit 1; }
	@cp $(HANDOFF_TOP_GDS) $@

# LEF: pins, M7 reservation and bump pins from the final DEF, checked against the drawn M7
$(HANDOFF_WORK)/lef.sig: FORCE | handoff-inputs
	$(call signature,$@,$(HANDOFF_TOP_DEF) $(HANDOFF_TOP_GDS) flow/top/bumps.py flow/handoff/lef.py,)
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_WORK)/lef.sig
	@echo "hand-off LEF"
	@$(HANDOFF_PYTHON) flow/handoff/lef.py $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_GDS) flow/top/bumps.py $@.part \
	  > $(HANDOFF_REPORTS)/lef.rpt 2>&1 || { cat $(HANDOFF_REPORTS)/lef.rpt; exit 1; }
	@mv $@.part $@

# netlist: every level in one file, linked from the kit's and the memories' Liberty alone
$(HANDOFF_WORK)/netlist.sig: FORCE | handoff-inputs
	$(call signature,$@,$(HANDOFF_TOP_NETLIST) $(HANDOFF_PARTITION_NETLISTS) flow/handoff/netlist.py flow/handoff/check_netlist.tcl,)
$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_WORK)/netlist.sig | libs
	@echo "hand-off netlist"
	@$(HANDOFF_PYTHON) flow/handoff/netlist.py $@.part $(HANDOFF_TOP_NETLIST) $(HANDOFF_PARTITION_NETLISTS) > $(HANDOFF_REPORTS)/netlist.rpt
	@NETLIST=$@.part LIB_DIR=$(LIB_DIR) $(HANDOFF_STA) -exit flow/handoff/check_netlist.tcl > $(HANDOFF_WORK)/check_netlist.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(HANDOFF_WORK)/check_netlist.log; exit 1; }
	@grep -E '^PASS' $(HANDOFF_WORK)/check_netlist.log | tee -a $(HANDOFF_REPORTS)/netlist.rpt
	@mv $@.part $@

# parasitics, under the names that the flat timing script takes
$(HANDOFF_WORK)/spef.sig: FORCE | handoff-inputs
	$(call signature,$@,$(HANDOFF_TOP_SPEF) $(HANDOFF_PARTITION_SPEFS),)
$(HANDOFF_DIR)/$(TOP).spef: $(HANDOFF_WORK)/spef.sig
	@cp $(HANDOFF_TOP_SPEF) $@
$(foreach level,$(HANDOFF_PARTITIONS),$(eval $(HANDOFF_DIR)/$(level)/$(level).spef: $(HANDOFF_WORK)/spef.sig ; @cp $(HANDOFF_SPEF_$(level)) $$@))

# timing models, flat from the hand-off netlist and parasitics, one session a corner and mode, one after another
HANDOFF_MODEL_ENV = THREADS=$(THREADS) LIB_DIR=$(LIB_DIR) NETLIST=$(HANDOFF_DIR)/$(TOP).v MODEL_HOOK=$(MODEL_HOOK) \
  TOP_SPEF=$(HANDOFF_TOP_SPEF) $(foreach level,$(HANDOFF_PARTITIONS),SPEF_$(level)=$(HANDOFF_SPEF_$(level)))
$(HANDOFF_WORK)/models.sig: $(HANDOFF_WORK)/netlist.sig $(HANDOFF_WORK)/spef.sig FORCE
	$(call signature,$@,$(HANDOFF_WORK)/netlist.sig $(HANDOFF_WORK)/spef.sig $(foreach mode,$(HANDOFF_MODES),constraints/$(TOP).$(mode).sdc) \
	  flow/handoff/liberty.tcl tools/tools.mk $(MODEL_HOOK),$(HANDOFF_CORNERS) $(HANDOFF_MODES))
$(HANDOFF_WORK)/models.done: $(HANDOFF_WORK)/models.sig $(HANDOFF_DIR)/$(TOP).v | libs
	@for mode in $(HANDOFF_MODES); do \
	  sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' constraints/$(TOP).$$mode.sdc > $(HANDOFF_WORK)/view.$$mode.sdc; \
	  grep -q 'all_inputs -no_clocks' $(HANDOFF_WORK)/view.$$mode.sdc || { echo "no driving cell line to edit in constraints/$(TOP).$$mode.sdc"; exit 1; }; \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "timing model of $(TOP), $$mode at $$corner"; \
	    $(HANDOFF_MODEL_ENV) CORNER=$$corner MODE=$$mode VIEW_SDC=$(HANDOFF_WORK)/view.$$mode.sdc \
	      OUT=$(HANDOFF_WORK)/$${mode}_$$corner.lib ARRIVALS=$(HANDOFF_WORK)/$${mode}_$$corner.arrivals \
	      $(PNR) flow/handoff/liberty.tcl > $(HANDOFF_WORK)/$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(HANDOFF_WORK)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	@touch $@

# Liberty of each corner: the functional model with the scan ports' arcs of the shift model
$(HANDOFF_WORK)/lib.sig: $(HANDOFF_WORK)/models.sig FORCE
	$(call signature,$@,$< flow/handoff/merge_liberty.py,)
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_WORK)/lib.sig $(HANDOFF_WORK)/models.done
	@$(HANDOFF_PYTHON) flow/handoff/merge_liberty.py $@.part $(HANDOFF_WORK)/func_$*.lib $(HANDOFF_WORK)/shift_$*.lib $(TOP)_$* \
	  | tee $(HANDOFF_REPORTS)/liberty_$*.rpt
	@mv $@.part $@

# SDC of each mode, with the reference registers from the models' clock arrivals
$(HANDOFF_WORK)/sdc.sig: $(HANDOFF_WORK)/models.sig FORCE
	$(call signature,$@,$< flow/handoff/sdc.py,)
$(HANDOFF_DIR)/$(TOP).%.sdc: $(HANDOFF_WORK)/sdc.sig $(HANDOFF_WORK)/models.done
	@$(HANDOFF_PYTHON) flow/handoff/sdc.py $@.part constraints/$(TOP).$*.sdc $* \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$*_$(corner).arrivals) | tee $(HANDOFF_REPORTS)/sdc_$*.rpt
	@mv $@.part $@

# port timing of the Liberty against flat timing, at SS and FF
$(HANDOFF_WORK)/compare.sig: $(HANDOFF_WORK)/lib.sig FORCE
	$(call signature,$@,$< flow/handoff/compare.tcl flow/handoff/compare_table.py,$(HANDOFF_COMPARE_PORTS) $(HANDOFF_COMPARE_CORNERS) $(HANDOFF_COMPARE_DRIVES))
$(HANDOFF_WORK)/compare.pass: $(HANDOFF_WORK)/compare.sig $(HANDOFF_LIBS) $(HANDOFF_DIR)/$(TOP).v
	@for corner in $(HANDOFF_COMPARE_CORNERS); do \
	  for drive in $(HANDOFF_COMPARE_DRIVES); do \
	    for side in flat model; do \
	      run=$${side}_$${corner}_$$drive; \
	      echo "port timing at $$corner, $$side, $$drive drive"; \
	      $(HANDOFF_MODEL_ENV) CORNER=$$corner SIDE=$$side DRIVE=$$drive MODEL=$(HANDOFF_DIR)/$(TOP)_$$corner.lib \
	        PORTS='$(HANDOFF_COMPARE_PORTS)' OUT=$(HANDOFF_WORK)/compare_$$run.txt \
	        $(PNR) flow/handoff/compare.tcl > $(HANDOFF_WORK)/compare_$$run.log 2>&1 \
	        || { tail -20 $(HANDOFF_WORK)/compare_$$run.log; exit 1; }; \
	    done; \
	  done; \
	done
	@$(HANDOFF_PYTHON) flow/handoff/compare_table.py $(HANDOFF_WORK) $(HANDOFF_COMPARE_CORNERS) > $(HANDOFF_REPORTS)/compare.rpt
	@cat $(HANDOFF_REPORTS)/compare.rpt
	@grep -q '^PASS compare' $(HANDOFF_REPORTS)/compare.rpt
	@touch $@

# The hand-off's netlist and parasitics through the project's flat timing script, both modes at SS and FF
handoff-flat: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEFS)
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(HANDOFF_REPORTS)/flat \
	  FLAT_TOP_NETLIST=$(HANDOFF_DIR)/$(TOP).v FLAT_TOP_SPEF=$(HANDOFF_DIR)/$(TOP).spef FLAT_HANDOFF=$(HANDOFF_DIR) \
	  FLAT_SLICE_NETLIST=$(HANDOFF_DIR)/$(TOP).v FLAT_ALIGNER_NETLIST=$(HANDOFF_DIR)/$(TOP).v
