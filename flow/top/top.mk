# Parula-TSF top level: synthesis against the partitions' views, floorplan to detailed placement

TOP := parula_tsf
TOP_DIR := build/$(TOP)
TOP_PARTITIONS := tsf_slice tsf_aligner
TOP_RTL = rtl/tsf_pkg.sv rtl/tsf_clock_gate.sv $(wildcard rtl/tsf_top_*.sv) rtl/$(TOP).sv
# The partitions' views, taken together with their GDS into the top's build folder by
# 'make parula_tsf-views', so that the top, its GDS and its sign-off keep one hand-off while the
# partitions move on. Another folder of views can be named on the command line.
TOP_VIEW_DIRS ?= $(foreach level,$(TOP_PARTITIONS),$(TOP_DIR)/views/$(level))
TOP_VIEWS = $(join $(addsuffix /,$(TOP_VIEW_DIRS)),$(addsuffix .lef,$(TOP_PARTITIONS)))
TOP_DENSITY = 0.55
TOP_ENV = LEVEL=$(TOP) BUILD_DIR=$(TOP_DIR) LIB_DIR=build/lib THREADS=$(THREADS) \
  PARTITION_VIEWS="$(TOP_VIEW_DIRS)" PLACE_DENSITY=$(TOP_DENSITY)
TOP_COMMON := flow/common.tcl flow/top/read.tcl constraints/$(TOP).func.sdc

# $(1) script, $(2) database, $(3) more settings
define top_stage
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "$(notdir $(basename $(1))) of $(TOP)"
	@$(TOP_ENV) $(3) $(PNR) $(1) > $(TOP_DIR)/logs/$(2).log 2>&1 || { tail -20 $(TOP_DIR)/logs/$(2).log; exit 1; }
endef

# hand-off of the partitions: LEF, Liberty at SS, TT and FF, GDS, final netlist and parasitics
# of each, copied when the partition's own flow has written them anew
# $(1) partition
define top_view_rules
$(TOP_DIR)/views/$(1)/$(1).lef: build/$(1)/views/$(1).lef build/$(1)/9_final.gds
	@mkdir -p $$(@D)
	@cp build/$(1)/views/$(1).lef build/$(1)/views/$(1)_SS.lib build/$(1)/views/$(1)_TT.lib build/$(1)/views/$(1)_FF.lib $$(@D)/
	@cp build/$(1)/9_final.gds $$(@D)/$(1).gds
	@cp build/$(1)/9_final.v $$(@D)/$(1).v
	@cp build/$(1)/9_final.spef $$(@D)/$(1).spef
	@echo "hand-off of $(1) taken"
endef
$(foreach level,$(TOP_PARTITIONS),$(eval $(call top_view_rules,$(level))))
$(TOP)-views: $(foreach level,$(TOP_PARTITIONS),$(TOP_DIR)/views/$(level)/$(level).lef)
.PHONY: $(TOP)-views

# synthesis
# The partitions enter as cells of their slow timing views, so their RTL stays out.
TOP_SLOW_VIEWS = $(join $(addsuffix /,$(TOP_VIEW_DIRS)),$(addsuffix _SS.lib,$(TOP_PARTITIONS)))
$(TOP_DIR)/synth.sig: $(TOP_VIEWS) FORCE
	$(call signature,$@,$(TOP_RTL) $(TOP_SLOW_VIEWS) $(SYNTH_SCRIPT) constraints/$(TOP).func.sdc tools/tools.mk,$(TOP_RTL))
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.sig $(TOP_VIEWS) | libs
	@mkdir -p $(@D)/logs $(@D)/reports
	@printf '%s\n' $(TOP_RTL) > $(@D)/rtl_files.txt
	@echo "synthesis of $(TOP)"
	@EXTRA_LIBERTY="$(TOP_SLOW_VIEWS)" RESET_INPUTS="rst_n axi_rst_n" \
	  $(SYNTH) $(SYNTH_SCRIPT) $(TOP) $(@D)/synth build/lib constraints/$(TOP).func.sdc $(@D)/rtl_files.txt \
	  > $(@D)/logs/1_synth.log 2>&1 || { tail -20 $(@D)/logs/1_synth.log; exit 1; }
	@cp $(@D)/synth/synth.v $@
	@python3 scripts/vt_share.py $@ > $(@D)/reports/1_vt_share.rpt
	@cat $(@D)/reports/1_vt_share.rpt

# floorplan: outline from the partitions' abstracts, channels, keep-outs, pins
$(TOP_DIR)/floorplan.sig: $(TOP_DIR)/synth.sig FORCE
	$(call signature,$@,$< $(TOP_COMMON) flow/top/floorplan.tcl $(TOP_VIEWS),)
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.sig $(TOP_DIR)/1_synth.v $(TOP_VIEWS)
	$(call top_stage,flow/top/floorplan.tcl,2_floorplan)

# supply grid and the M7 reservation
$(TOP_DIR)/pdn.sig: $(TOP_DIR)/floorplan.sig FORCE
	$(call signature,$@,$< $(TOP_COMMON) flow/top/pdn.tcl,)
$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/pdn.sig $(TOP_DIR)/2_floorplan.odb
	$(call top_stage,flow/top/pdn.tcl,3_pdn)

# scan flops, by the partition flow's script
$(TOP_DIR)/scan_swap.sig: $(TOP_DIR)/pdn.sig FORCE
	$(call signature,$@,$< $(TOP_COMMON) flow/scan_swap.tcl,)
$(TOP_DIR)/4_scan_swap.odb: $(TOP_DIR)/scan_swap.sig $(TOP_DIR)/3_pdn.odb
	$(call top_stage,flow/scan_swap.tcl,4_scan_swap)

# global placement
$(TOP_DIR)/global_place.sig: $(TOP_DIR)/scan_swap.sig FORCE
	$(call signature,$@,$< $(TOP_COMMON) flow/top/global_place.tcl,$(TOP_DENSITY))
$(TOP_DIR)/5_global_place.odb: $(TOP_DIR)/global_place.sig $(TOP_DIR)/4_scan_swap.odb
	$(call top_stage,flow/top/global_place.tcl,5_global_place)

# the top's own scan chains
$(TOP_DIR)/stitch.sig: $(TOP_DIR)/global_place.sig FORCE
	$(call signature,$@,$< $(TOP_COMMON) flow/top/scan_stitch.tcl,)
$(TOP_DIR)/6_stitch.odb: $(TOP_DIR)/stitch.sig $(TOP_DIR)/5_global_place.odb
	$(call top_stage,flow/top/scan_stitch.tcl,6_stitch)
	@cat $(TOP_DIR)/reports/scan_chains.rpt

# detailed placement, placed timing at SS and the picture
# The budget table is made here from the integration notes, as for the ECO stage below, since
# the stage sizes cells for the partition budgets too.
$(TOP_DIR)/detail_place.sig: $(TOP_DIR)/stitch.sig FORCE
	@mkdir -p $(TOP_DIR)
	@python3 scripts/budget_table.py doc/integration.rst > $(TOP_DIR)/budgets.txt
	$(call signature,$@,$< $(TOP_COMMON) flow/top/detail_place.tcl flow/top/budget_sizing.tcl flow/spares.tcl flow/top/image.tcl $(TOP_DIR)/budgets.txt,)
$(TOP_DIR)/7_detail_place.odb: $(TOP_DIR)/detail_place.sig $(TOP_DIR)/6_stitch.odb
	$(call top_stage,flow/top/detail_place.tcl,7_detail_place,BUDGETS=$(TOP_DIR)/budgets.txt)
	@cat $(TOP_DIR)/reports/7_budget_sizing.rpt
	@python3 scripts/vt_share.py $(TOP_DIR)/7_detail_place.v > $(TOP_DIR)/reports/7_vt_share.rpt
	@cat $(TOP_DIR)/reports/7_summary.rpt $(TOP_DIR)/reports/7_vt_share.rpt
	@PARTITION_LEFS="$(TOP_VIEWS)" IMAGE_DEF=$(TOP_DIR)/7_detail_place.def IMAGE=$(TOP_DIR)/7_detail_place.png \
	  $(VIEW) flow/top/image.tcl > $(TOP_DIR)/logs/7_picture.log 2>&1 || { tail -20 $(TOP_DIR)/logs/7_picture.log; exit 1; }

# clock trees and timing repair, setup at SS and hold at FF
$(TOP_DIR)/cts.sig: $(TOP_DIR)/detail_place.sig FORCE
	$(call signature,$@,$< $(TOP_COMMON) flow/top/cts.tcl flow/top/scan_enable.tcl,)
$(TOP_DIR)/8_cts.odb: $(TOP_DIR)/cts.sig $(TOP_DIR)/7_detail_place.odb
	$(call top_stage,flow/top/cts.tcl,8_cts,FAST_CORNER=FF)
	@cat $(TOP_DIR)/reports/8_clock_latency.rpt $(TOP_DIR)/reports/8_summary.rpt

# global route and repair on it
$(TOP_DIR)/global_route.sig: $(TOP_DIR)/cts.sig FORCE
	$(call signature,$@,$< $(TOP_COMMON) flow/top/global_route.tcl,)
$(TOP_DIR)/9_1_global_route.odb: $(TOP_DIR)/global_route.sig $(TOP_DIR)/8_cts.odb
	$(call top_stage,flow/top/global_route.tcl,9_1_global_route,FAST_CORNER=FF)
	@grep -E 'GRT-0(096|101|103)|overflow' $(TOP_DIR)/logs/9_1_global_route.log | tail -4; cat $(TOP_DIR)/reports/9_1_summary.rpt

# figures of the floorplan on the global routes, and a picture of the router's congestion report
$(TOP)-floorplan-figures: $(TOP_DIR)/9_1_global_route.odb
	@$(TOP_ENV) FAST_CORNER=FF $(PNR) flow/top/floorplan_figures.tcl > $(TOP_DIR)/logs/floorplan_figures.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/floorplan_figures.log; exit 1; }
	@python3 scripts/congestion_map.py $(TOP_DIR)/7_detail_place.def $(TOP_DIR)/reports/9_1_congestion.rpt \
	  $(TOP_DIR)/reports/9_1_congestion.png $(TOP_VIEWS)
	@cat $(TOP_DIR)/reports/floorplan_figures.rpt
.PHONY: $(TOP)-floorplan-figures

# fill and detailed route
$(TOP_DIR)/detail_route.sig: $(TOP_DIR)/global_route.sig FORCE
	$(call signature,$@,$< $(TOP_COMMON) flow/top/detail_route.tcl,)
$(TOP_DIR)/9_2_detail_route.odb: $(TOP_DIR)/detail_route.sig $(TOP_DIR)/9_1_global_route.odb
	$(call top_stage,flow/top/detail_route.tcl,9_2_detail_route)
	@grep 'router violations' $(TOP_DIR)/logs/9_2_detail_route.log

# ECO on the routed database for the partition pins at or over their budgets
# The budget table is made here from the integration notes, as the checks make it, so that
# the stage runs again when a budget moves.
$(TOP_DIR)/eco.sig: $(TOP_DIR)/detail_route.sig FORCE
	@mkdir -p $(TOP_DIR)
	@python3 scripts/budget_table.py doc/integration.rst > $(TOP_DIR)/budgets.txt
	$(call signature,$@,$< $(TOP_COMMON) flow/top/eco.tcl flow/top/budget_sizing.tcl $(TOP_DIR)/budgets.txt,)
$(TOP_DIR)/9_3_eco.odb: $(TOP_DIR)/eco.sig $(TOP_DIR)/9_2_detail_route.odb
	$(call top_stage,flow/top/eco.tcl,9_3_eco,BUDGETS=$(TOP_DIR)/budgets.txt)
	@cat $(TOP_DIR)/reports/9_3_budget_eco.rpt

# final database, DEF, netlist and parasitics
$(TOP_DIR)/final.sig: $(TOP_DIR)/eco.sig FORCE
	$(call signature,$@,$< $(TOP_COMMON) flow/top/final.tcl,)
$(TOP_DIR)/9_final.odb: $(TOP_DIR)/final.sig $(TOP_DIR)/9_3_eco.odb
	$(call top_stage,flow/top/final.tcl,9_final,FAST_CORNER=FF)
	@cat $(TOP_DIR)/reports/9_final_summary.rpt

# GDS of the assembled block, from the partitions' own GDS, and its picture
# The partitions' GDS are read as they stand, since their own flow makes them, and the
# merge stops if one is missing.
TOP_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_PARTITION_GDS ?= $(join $(addsuffix /,$(TOP_VIEW_DIRS)),$(addsuffix .gds,$(TOP_PARTITIONS)))
$(TOP_DIR)/9_final.gds: $(TOP_DIR)/9_final.odb flow/top/gds.py flow/top/gds_image.py
	@echo "gds of $(TOP)"
	@PARTITION_LEFS="$(TOP_VIEWS)" PARTITION_GDS="$(TOP_PARTITION_GDS)" \
	  $(TOP_PYTHON) flow/top/gds.py $(TOP_DIR)/9_final.def $@ > $(TOP_DIR)/logs/9_gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_DIR)/logs/9_gds.log; exit 1; }
	@cat $(TOP_DIR)/logs/9_gds.log
	@$(TOP_PYTHON) flow/top/gds_image.py $@ $(TOP_DIR)/9_final.png > $(TOP_DIR)/logs/9_picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/9_picture.log; exit 1; }

# feed points of the IR analysis on the final straps, a generated file that is committed
signoff/$(TOP).power.toml: $(TOP_DIR)/9_final.odb flow/top/bumps.py
	python3 flow/top/bumps.py $(TOP_DIR)/9_final.def $@

# the whole sign-off of the top, one run at a time across the team
SIGNOFF_LOCK ?= /var/cache/parula-tsf/signoff.lock
signoff-top: $(TOP_DIR)/9_final.gds signoff/$(TOP).power.toml
	@mkdir -p $(dir $(SIGNOFF_LOCK))
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run -j $(THREADS) signoff/$(TOP).toml --out build/signoff-$(TOP) $(TOP_SIGNOFF_ARGS)

# early sign-off of the top on its placed DEF
signoff-early-top: $(TOP_DIR)/7_detail_place.odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_DIR)/7_detail_place.def --out build/signoff-early-top

# The top's static drop with every memory at its Liberty power, an estimate beside the sign-off
# figure, which counts the specification's memory power. The sign-off's ir check runs alone on
# the final layout, with a copy of the top's configuration whose IR load is rewritten from the
# partitions' own runs. A drop over the share is reported, not failed.
IR_LIBERTY_DIR ?= build/ir-liberty
ir-liberty:
	@for file in $(TOP_DIR)/9_final.def signoff/$(TOP).power.toml \
	  $(foreach level,$(TOP_PARTITIONS),build/signoff-$(level)/report.json build/signoff-$(level)/power/instances.tsv); do \
	  [ -f $$file ] || { echo "FAIL ir-liberty: missing $$file"; exit 1; }; done
	@mkdir -p $(IR_LIBERTY_DIR) $(dir $(SIGNOFF_LOCK))
	@cp signoff/$(TOP).toml $(IR_LIBERTY_DIR)/$(TOP).toml
	@python3 scripts/partition_power.py --memory liberty --config $(IR_LIBERTY_DIR)/$(TOP).toml
	@echo "ir check of $(TOP) with the memories' Liberty power, log $(IR_LIBERTY_DIR)/run.log"
	@flock -s $(SIGNOFF_LOCK) $(SIGNOFF) run -j $(THREADS) $(IR_LIBERTY_DIR)/$(TOP).toml --only ir \
	  --out $(IR_LIBERTY_DIR)/run > $(IR_LIBERTY_DIR)/run.log 2>&1 || true
	@grep -E '^ *(PASS|FAIL|ERROR|SIGNOFF)' $(IR_LIBERTY_DIR)/run.log || tail -5 $(IR_LIBERTY_DIR)/run.log
	@python3 scripts/ir_rails.py $(IR_LIBERTY_DIR)/run/report.json --label ir-liberty
.PHONY: ir-liberty

# Metal-only ECO on a copy of the routed top: one spare buffer wired in as a repeater, the
# incremental route, the GDS from the same partitions' GDS, and the comparison of instances and
# base layers with the routed top. The routed top must hold spares (SPARE_PATTERN, buffers).
# Another routed top can be named by SPARE_ECO_BASE, a folder with its 9_final files and views/.
SPARE_ECO_BASE ?= $(TOP_DIR)
SPARE_ECO_DIR ?= build/$(TOP)-spare-eco
SPARE_PATTERN ?= spare_*
SPARE_ECO_VIEWS = $(foreach level,$(TOP_PARTITIONS),$(SPARE_ECO_BASE)/views/$(level))
spare-eco: $(SPARE_ECO_BASE)/9_final.odb $(SPARE_ECO_BASE)/9_final.gds
	@rm -rf $(SPARE_ECO_DIR)
	@mkdir -p $(SPARE_ECO_DIR)/logs $(SPARE_ECO_DIR)/reports
	@echo "spare ECO of $(TOP) on $(SPARE_ECO_BASE)"
	@start=$$(date +%s); \
	LEVEL=$(TOP) BUILD_DIR=$(SPARE_ECO_DIR) LIB_DIR=build/lib THREADS=$(THREADS) FAST_CORNER=FF \
	  PARTITION_VIEWS="$(SPARE_ECO_VIEWS)" ECO_BASE=$(SPARE_ECO_BASE) SPARE_PATTERN='$(SPARE_PATTERN)' \
	  $(PNR) flow/top/spare_eco.tcl > $(SPARE_ECO_DIR)/logs/spare_eco.log 2>&1 \
	  || { tail -20 $(SPARE_ECO_DIR)/logs/spare_eco.log; exit 1; }; \
	cat $(SPARE_ECO_DIR)/reports/spare_eco.rpt; \
	PARTITION_LEFS="$(join $(addsuffix /,$(SPARE_ECO_VIEWS)),$(addsuffix .lef,$(TOP_PARTITIONS)))" \
	  PARTITION_GDS="$(join $(addsuffix /,$(SPARE_ECO_VIEWS)),$(addsuffix .gds,$(TOP_PARTITIONS)))" \
	  $(TOP_PYTHON) flow/top/gds.py $(SPARE_ECO_DIR)/9_final.def $(SPARE_ECO_DIR)/9_final.gds \
	  > $(SPARE_ECO_DIR)/logs/9_gds.log 2>&1 || { rm -f $(SPARE_ECO_DIR)/9_final.gds; tail -20 $(SPARE_ECO_DIR)/logs/9_gds.log; exit 1; }; \
	status=0; $(TOP_PYTHON) scripts/eco_base_compare.py \
	  --before-def $(SPARE_ECO_BASE)/9_final.def --after-def $(SPARE_ECO_DIR)/9_final.def \
	  --before-gds $(SPARE_ECO_BASE)/9_final.gds --after-gds $(SPARE_ECO_DIR)/9_final.gds \
	  > $(SPARE_ECO_DIR)/reports/base_compare.rpt 2>&1 || status=$$?; \
	cat $(SPARE_ECO_DIR)/reports/base_compare.rpt; \
	echo "spare ECO and comparison took $$(( $$(date +%s) - start )) s"; \
	exit $$status
.PHONY: spare-eco

$(TOP)-synth: $(TOP_DIR)/1_synth.v
$(TOP)-floorplan: $(TOP_DIR)/2_floorplan.odb
$(TOP)-pdn: $(TOP_DIR)/3_pdn.odb
$(TOP)-global-place: $(TOP_DIR)/5_global_place.odb
$(TOP)-stitch: $(TOP_DIR)/6_stitch.odb
$(TOP)-detail-place: $(TOP_DIR)/7_detail_place.odb
$(TOP)-cts: $(TOP_DIR)/8_cts.odb
$(TOP)-global-route: $(TOP_DIR)/9_1_global_route.odb
$(TOP)-detail-route: $(TOP_DIR)/9_2_detail_route.odb
$(TOP)-eco: $(TOP_DIR)/9_3_eco.odb
$(TOP)-final: $(TOP_DIR)/9_final.odb
$(TOP)-gds: $(TOP_DIR)/9_final.gds
$(TOP): $(TOP)-final
.PHONY: $(TOP)-synth $(TOP)-floorplan $(TOP)-pdn $(TOP)-global-place $(TOP)-stitch $(TOP)-detail-place $(TOP)-cts $(TOP)-global-route $(TOP)-detail-route $(TOP)-eco $(TOP)-final $(TOP)-gds $(TOP) signoff-top signoff-early-top
