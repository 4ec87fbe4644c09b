# Parula-TSF release 1.2: the mask write ECO of the routed top
# The RTL, constraints and flow of release 1.1 stay as they are and still build build/parula_tsf.
# The ECO patches a copy of the sources, synthesizes the patched top, compares its cones with
# the routed netlist, and rewires spare cells of the routed top by metal alone.

ECO_DIR := build/parula_tsf-eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_SOURCES = design.json $(wildcard designs/*.json) $(wildcard rtl/*.sv) $(wildcard tb/*) $(wildcard model/*)

# Patched copy of the sources
# Files that the patches leave alone keep their paths in the copy's design description, so that
# the partitions' RTL is the same file at every level.
$(ECO_DIR)/src.sig: FORCE
	$(call signature,$@,$(ECO_PATCHES) $(ECO_SOURCES) eco/design.py,)
$(ECO_SRC)/design.json: $(ECO_DIR)/src.sig
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model designs design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@python3 eco/design.py design.json $(ECO_SRC) > $@.new && mv $@.new $@
	@echo "sources of the ECO patched in $(ECO_SRC)"
eco-src: $(ECO_SRC)/design.json

# Synthesis of the patched top, the same script and views as the base
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
$(ECO_DIR)/synth.sig: $(ECO_SRC)/design.json $(TOP_VIEWS) FORCE
	$(call signature,$@,$(ECO_RTL) $(TOP_SLOW_VIEWS) $(SYNTH_SCRIPT) constraints/$(TOP).func.sdc tools/tools.mk,$(TOP_RTL))
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth.sig | libs
	@mkdir -p $(@D)/logs $(@D)/reports
	@printf '%s\n' $(ECO_RTL) > $(@D)/rtl_files.txt
	@echo "synthesis of the patched $(TOP)"
	@EXTRA_LIBERTY="$(TOP_SLOW_VIEWS)" RESET_INPUTS="rst_n axi_rst_n" \
	  $(SYNTH) $(SYNTH_SCRIPT) $(TOP) $(@D)/synth build/lib constraints/$(TOP).func.sdc $(@D)/rtl_files.txt \
	  > $(@D)/logs/1_synth.log 2>&1 || { tail -20 $(@D)/logs/1_synth.log; exit 1; }
	@cp $(@D)/synth/synth.v $@

# Cones of the patched synthesis against the routed base
# The registers whose next state the patch changes must be exactly the four waiting bits.
ECO_CHANGED := u_mask_writer.waiting[0] u_mask_writer.waiting[1] u_mask_writer.waiting[2] u_mask_writer.waiting[3]
ECO_CONE_LIBS = $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SS_*.lib) $(TOP_SLOW_VIEWS)
$(ECO_DIR)/reports/cones.rpt: $(ECO_DIR)/1_synth.v $(TOP_DIR)/9_final.v eco/cones.py
	@mkdir -p $(@D)
	@python3 eco/cones.py --before $(TOP_DIR)/9_final.v --after $(ECO_DIR)/1_synth.v \
	  --lib $(ECO_CONE_LIBS) --expect "$(ECO_CHANGED)" > $@.new || { tail -30 $@.new; exit 1; }
	@mv $@.new $@
	@head -20 $@

# ECO stage on a copy of the routed top
# The router's result can follow its thread count, so the stage runs on four threads whatever
# the rest of the build uses.
$(ECO_DIR)/9_3_eco.odb $(ECO_DIR)/9_final.odb: THREADS = 4
ECO_ENV = LEVEL=$(TOP) BUILD_DIR=$(ECO_DIR) LIB_DIR=build/lib THREADS=$(THREADS) FAST_CORNER=FF \
  PARTITION_VIEWS="$(TOP_VIEW_DIRS)"
$(ECO_DIR)/eco.sig: $(TOP_DIR)/final.sig FORCE
	$(call signature,$@,$< $(TOP_COMMON) eco/mask_write.tcl flow/top/final.tcl,)
$(ECO_DIR)/9_3_eco.odb: $(ECO_DIR)/eco.sig $(TOP_DIR)/9_final.odb $(ECO_DIR)/reports/cones.rpt
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "mask write ECO of $(TOP)"
	@$(ECO_ENV) ECO_BASE=$(TOP_DIR) $(PNR) eco/mask_write.tcl > $(@D)/logs/9_3_mask_eco.log 2>&1 \
	  || { tail -20 $(@D)/logs/9_3_mask_eco.log; exit 1; }
	@cat $(@D)/reports/mask_eco.rpt

# Final database, DEF, netlist and parasitics by the base's own final stage, then the cones of
# the ECO'd netlist against the patched synthesis
$(ECO_DIR)/9_final.odb: $(ECO_DIR)/9_3_eco.odb
	@echo "final of the ECO'd $(TOP)"
	@$(ECO_ENV) $(PNR) flow/top/final.tcl > $(@D)/logs/9_final.log 2>&1 || { rm -f $@; tail -20 $(@D)/logs/9_final.log; exit 1; }
	@cat $(@D)/reports/9_final_summary.rpt
	@python3 eco/cones.py --before $(TOP_DIR)/9_final.v --after $(ECO_DIR)/1_synth.v --eco $(ECO_DIR)/9_final.v \
	  --lib $(ECO_CONE_LIBS) --expect "$(ECO_CHANGED)" > $(@D)/reports/cones_eco.rpt \
	  || { rm -f $@; tail -30 $(@D)/reports/cones_eco.rpt; exit 1; }
	@grep -iE '^(eco|PASS|FAIL)' $(@D)/reports/cones_eco.rpt || true

# GDS from the ECO'd DEF and the partitions' GDS that the base was built on
$(ECO_DIR)/9_final.gds: $(ECO_DIR)/9_final.odb flow/top/gds.py flow/top/gds_image.py
	@echo "gds of the ECO'd $(TOP)"
	@PARTITION_LEFS="$(TOP_VIEWS)" PARTITION_GDS="$(TOP_PARTITION_GDS)" \
	  $(TOP_PYTHON) flow/top/gds.py $(ECO_DIR)/9_final.def $@ > $(ECO_DIR)/logs/9_gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_DIR)/logs/9_gds.log; exit 1; }
	@cat $(ECO_DIR)/logs/9_gds.log
	@$(TOP_PYTHON) flow/top/gds_image.py $@ $(ECO_DIR)/9_final.png > $(ECO_DIR)/logs/9_picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/9_picture.log; exit 1; }

# Sign-off of the ECO'd top
signoff-eco: $(ECO_DIR)/9_final.gds $(ECO_SRC)/design.json signoff/$(TOP).power.toml
	@mkdir -p $(dir $(SIGNOFF_LOCK))
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run -j $(THREADS) signoff/$(TOP)_eco.toml --out build/signoff-$(TOP)_eco $(TOP_SIGNOFF_ARGS)

eco-synth: $(ECO_DIR)/1_synth.v
eco-cones: $(ECO_DIR)/reports/cones.rpt
eco-final: $(ECO_DIR)/9_final.odb
eco-gds: $(ECO_DIR)/9_final.gds
.PHONY: eco-src eco-synth eco-cones eco-final eco-gds signoff-eco
