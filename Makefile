# ==============================================================================
# Makefile : synthesis, layout, views and sign-off of fescue_dfm
# ==============================================================================

DESIGN   := fescue_dfm
THREADS  ?= 8
BUILD    ?= build/$(DESIGN)
LOGS     := $(BUILD)/logs
REPORTS  := $(BUILD)/reports
SIGNOFF  := signoff/$(DESIGN).toml

FUNC_SDC  := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include flow/config.mk
include tools/tools.mk

# The layout scripts read their settings from the environment.
export DESIGN_NAME=$(DESIGN)
export RESULTS_DIR=$(BUILD)
export REPORTS_DIR=$(REPORTS)
export PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES TYP_LIB_FILES
export DONT_USE_CELLS MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER
export LINE_BUFFER_MACROS BASELINE_MACRO TILE_SUM_MACROS
export SDC_FILE=$(FUNC_SDC)
export SHIFT_SDC_FILE=$(SHIFT_SDC)
export NETLIST=$(BUILD)/1_synth.v

STAMP := scripts/stamp

.PHONY: all synth floorplan place cts route final gds views signoff ci early equiv check-floorplan \
        check-floorplan-bad check-stage picture clean FORCE
all: place

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(BUILD)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(LOGS) $(BUILD)/synth
	printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/files.f
	$(call run_synth,$(BUILD)/synth,$(BUILD)/synth/files.f,$(LOGS)/1_synth.log)
	cp $(BUILD)/synth/$(DESIGN).v $@

synth: $(BUILD)/1_synth.v

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# Each stage rebuilds when the content of its database, scripts or constraints
# changes, and saves a database and a DEF.
STAGE_COMMON := flow/setup.tcl flow/config.mk $(FUNC_SDC)

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $(BUILD)/1_synth.v flow/floorplan.tcl flow/scan.tcl $(STAGE_COMMON)
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run_pnr,flow/floorplan.tcl,$(LOGS)/2_floorplan.log)

$(BUILD)/pdn.stamp: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/2_floorplan.odb flow/pdn.tcl $(STAGE_COMMON)
$(BUILD)/3_pdn.odb: $(BUILD)/pdn.stamp
	$(call run_pnr,flow/pdn.tcl,$(LOGS)/3_pdn.log)

$(BUILD)/place.stamp: $(BUILD)/3_pdn.odb FORCE
	@$(STAMP) $@ $(BUILD)/3_pdn.odb flow/place.tcl flow/scan.tcl $(STAGE_COMMON)
$(BUILD)/4_place.odb: $(BUILD)/place.stamp
	$(call run_pnr,flow/place.tcl,$(LOGS)/4_place.log)

$(BUILD)/cts.stamp: $(BUILD)/4_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/4_place.odb flow/cts.tcl $(STAGE_COMMON)
$(BUILD)/5_cts.odb: $(BUILD)/cts.stamp
	$(call run_pnr,flow/cts.tcl,$(LOGS)/5_cts.log)

$(BUILD)/route.stamp: $(BUILD)/5_cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_cts.odb flow/route.tcl $(STAGE_COMMON)
$(BUILD)/6_route.odb: $(BUILD)/route.stamp
	$(call run_pnr,flow/route.tcl,$(LOGS)/6_route.log)

$(BUILD)/final.stamp: $(BUILD)/6_route.odb FORCE
	@$(STAMP) $@ $(BUILD)/6_route.odb flow/eco.tcl $(STAGE_COMMON)
$(BUILD)/7_final.odb: $(BUILD)/final.stamp
	$(call run_pnr,flow/eco.tcl,$(LOGS)/7_final.log)

floorplan: $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb
cts:       $(BUILD)/5_cts.odb
route:     $(BUILD)/6_route.odb
final:     $(BUILD)/7_final.odb

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

$(BUILD)/$(DESIGN).gds: $(BUILD)/7_final.odb scripts/def2gds.py
	python3 scripts/def2gds.py --def $(BUILD)/7_final.def --tech-lef $(TECH_LEF) \
	    --lef $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) \
	    --layer-map $(PLATFORM_DIR)/sg13g2.map --out $@ > $(LOGS)/8_gds.log 2>&1

gds: $(BUILD)/$(DESIGN).gds

# Each Liberty corner is written in a session of its own, so that no corner's
# clock-to-output leaks into another.
views: $(BUILD)/7_final.odb gds
	VIEW=netlist $(call run_pnr,flow/views.tcl,$(LOGS)/9_views_netlist.log)
	VIEW=slow    $(call run_pnr,flow/views.tcl,$(LOGS)/9_views_slow.log)
	VIEW=fast    $(call run_pnr,flow/views.tcl,$(LOGS)/9_views_fast.log)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The most advanced database that exists, for the checks that follow the flow.
LAST_STAGE = $(lastword $(wildcard $(BUILD)/4_place.def $(BUILD)/5_cts.def $(BUILD)/6_route.def $(BUILD)/7_final.def))

check-floorplan:
	python3 scripts/check_floorplan.py --def $(LAST_STAGE) --floorplan-report $(REPORTS)/floorplan.rpt \
	    --scan-report $(REPORTS)/scan_chains.rpt --makefile flow/config.mk --lef $(SC_LEF) $(ADDITIONAL_LEFS)

# The deliberately bad layout must be refused.
check-floorplan-bad:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/bad.def \
	    --floorplan-report tests/cases/floorplan_bad/floorplan.rpt \
	    --scan-report tests/cases/floorplan_bad/scan_chains.rpt --makefile tests/cases/floorplan_bad/settings.mk \
	    --lef $(SC_LEF) $(ADDITIONAL_LEFS)

# The placed DEF where the flow got that far, else the synthesized netlist.
EARLY_INPUT = $(or $(LAST_STAGE),$(wildcard $(BUILD)/1_synth.v))

early:
	signoff run $(SIGNOFF) --early $(EARLY_INPUT) --out build/signoff-ci-early

equiv:
	@mkdir -p $(BUILD)/equiv/in $(LOGS)
	rm -rf $(BUILD)/equiv/in/stages
	$(call run_reference,$(BUILD)/equiv/in/ref.v,$(LOGS)/equiv_reference.log)
	VIEW=equiv $(call run_pnr,flow/views.tcl,$(LOGS)/equiv_netlist.log)
	python3 scripts/remove_ports.py --port scan_out $(BUILD)/equiv/netlist.v $(BUILD)/equiv/in/net.v
	cp -r $(BUILD)/synth/stages $(BUILD)/equiv/in/stages
	$(call write_equiv_job,$(BUILD)/equiv/in/job.yaml)
	$(call run_equiv,$(realpath $(BUILD))/equiv,$(realpath $(LOGS))/equiv.log)

picture:
	python3 scripts/placement_png.py --def $(LAST_STAGE) --lef $(SC_LEF) $(ADDITIONAL_LEFS) --out runs/placement.png

# ------------------------------------------------------------------------------
# Sign-off and CI
# ------------------------------------------------------------------------------

signoff: views
	signoff run $(SIGNOFF)

check-stage:
	python3 scripts/check_stage.py --reports $(REPORTS) --pending signoff/pending --design $(DESIGN)

# The layout goes as far as it can; the checks after it judge what it reached.
ci:
	signoff run $(SIGNOFF) --only lock,design,bench --out build/signoff-ci-bench
	-$(MAKE) final
	$(MAKE) early
	$(MAKE) equiv
	$(MAKE) check-stage
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad

clean:
	rm -rf $(BUILD)

FORCE:
