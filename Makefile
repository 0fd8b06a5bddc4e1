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
CAPTURE_SDC := constraints/capture.sdc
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

.PHONY: all synth floorplan place cts route final gds views handoff check-handoff signoff ci early equiv equiv-registers check-floorplan \
        check-stage picture layout-picture layout-checks bad-cases correlation worst-paths records-excerpt clean FORCE
all: place

# A build whose final stage was made elsewhere (a revision's change of the
# base layout) is given FINAL_GIVEN=1: its stages are then taken as they are.
ifeq ($(FINAL_GIVEN),)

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
STAGE_COMMON := flow/setup.tcl flow/config.mk $(FUNC_SDC) $(PNR_HOOKS)

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $(BUILD)/1_synth.v flow/floorplan.tcl flow/scan.tcl constraints/pins.csv $(STAGE_COMMON)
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
	@$(STAMP) $@ $(BUILD)/4_place.odb flow/cts.tcl flow/corners.tcl $(STAGE_COMMON)
$(BUILD)/5_cts.odb: $(BUILD)/cts.stamp
	$(call run_pnr,flow/cts.tcl,$(LOGS)/5_cts.log)

$(BUILD)/route.stamp: $(BUILD)/5_cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_cts.odb flow/route.tcl flow/corners.tcl flow/spares.tcl scripts/spare_plan.py $(STAGE_COMMON)
$(BUILD)/6_route.odb: $(BUILD)/route.stamp
	$(call run_pnr,flow/route.tcl,$(LOGS)/6_route.log)

$(BUILD)/final.stamp: $(BUILD)/6_route.odb FORCE
	@$(STAMP) $@ $(BUILD)/6_route.odb flow/eco.tcl flow/corners.tcl flow/extract.tcl $(STAGE_COMMON)
$(BUILD)/7_final.odb: $(BUILD)/final.stamp
	$(call run_pnr,flow/eco.tcl,$(LOGS)/7_final.log)

endif

# The final layout is timed in each mode in a session of its own, on the
# corners' sign-off parasitics that the final stage wrote.
$(REPORTS)/7_final_%.endpoints.rpt: $(BUILD)/7_final.odb flow/timing.tcl constraints/%.sdc
	TIMING_MODE=$* TIMING_SDC=constraints/$*.sdc $(call run_pnr,flow/timing.tcl,$(LOGS)/timing_$*.log)

floorplan: $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb
cts:       $(BUILD)/5_cts.odb
route:     $(BUILD)/6_route.odb
final:     $(BUILD)/7_final.odb $(REPORTS)/7_final_func.endpoints.rpt $(REPORTS)/7_final_shift.endpoints.rpt \
           $(REPORTS)/7_final_capture.endpoints.rpt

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
VIEWS := $(BUILD)/views

$(VIEWS)/$(DESIGN).v: $(BUILD)/7_final.odb flow/views.tcl
	VIEW=netlist $(call run_pnr,flow/views.tcl,$(LOGS)/9_views_netlist.log)
	$(call strip_pnr_header,$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).lef)

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/7_final.odb flow/views.tcl scripts/liberty_insertion.py
	VIEW=$* CORNERS=$* $(call run_pnr,flow/views.tcl,$(LOGS)/9_views_$*.log)
	$(call strip_pnr_header,$@)

$(VIEWS)/$(DESIGN)_func.sdc: $(BUILD)/7_final.odb flow/views.tcl $(FUNC_SDC)
	VIEW=sdc_func VIEW_SDC=$(FUNC_SDC) $(call run_pnr,flow/views.tcl,$(LOGS)/9_views_sdc_func.log)
	$(call strip_pnr_header,$@)

$(VIEWS)/$(DESIGN)_shift.sdc: $(BUILD)/7_final.odb flow/views.tcl $(SHIFT_SDC)
	VIEW=sdc_shift VIEW_SDC=$(SHIFT_SDC) $(call run_pnr,flow/views.tcl,$(LOGS)/9_views_sdc_shift.log)
	$(call strip_pnr_header,$@)

$(VIEWS)/$(DESIGN)_capture.sdc: $(BUILD)/7_final.odb flow/views.tcl $(CAPTURE_SDC)
	VIEW=sdc_capture VIEW_SDC=$(CAPTURE_SDC) $(call run_pnr,flow/views.tcl,$(LOGS)/9_views_sdc_capture.log)
	$(call strip_pnr_header,$@)

$(VIEWS)/$(DESIGN)_pins.csv: $(BUILD)/7_final.odb scripts/pin_table.py
	python3 scripts/pin_table.py --def $(BUILD)/7_final.def --out $@

views: gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib \
       $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN)_capture.sdc \
       $(VIEWS)/$(DESIGN)_pins.csv $(VIEWS)/$(DESIGN)_spares.csv

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# The committed views equal the built ones (sign-off's rebuilt check); the
# netlist and the GDS stay uncommitted and are held to their checksums.
HANDOFF := handoff
HANDOFF_VIEWS := $(VIEWS)/$(DESIGN).lef:7_final:all:committed \
    $(VIEWS)/$(DESIGN)_slow.lib:7_final:slow:committed $(VIEWS)/$(DESIGN)_fast.lib:7_final:fast:committed \
    $(VIEWS)/$(DESIGN)_func.sdc:7_final:all:committed $(VIEWS)/$(DESIGN)_shift.sdc:7_final:all:committed \
    $(VIEWS)/$(DESIGN)_capture.sdc:7_final:all:committed $(VIEWS)/$(DESIGN)_pins.csv:7_final:all:committed \
    $(VIEWS)/$(DESIGN)_spares.csv:7_final:all:committed \
    $(VIEWS)/$(DESIGN).v:7_final:all:checksum $(BUILD)/$(DESIGN).gds:8_gds:all:checksum

handoff: views
	@mkdir -p $(HANDOFF)
	cp $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib \
	    $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN)_capture.sdc \
	    $(VIEWS)/$(DESIGN)_pins.csv $(VIEWS)/$(DESIGN)_spares.csv $(HANDOFF)/
	python3 scripts/manifest.py --view $(HANDOFF_VIEWS) --out $(HANDOFF)/MANIFEST

check-handoff: views
	python3 scripts/manifest.py --view $(HANDOFF_VIEWS) --check $(HANDOFF)/MANIFEST

# A manifest whose netlist checksum is wrong must be refused.
check-handoff-bad: views
	@mkdir -p $(BAD_OUT)
	sed -e 's/^\($(DESIGN)\.v  *\)[0-9a-f]\{64\}/\1$(shell printf '0%.0s' $$(seq 64))/' $(HANDOFF)/MANIFEST > $(BAD_OUT)/MANIFEST
	@$(call refused,python3 scripts/manifest.py --view $(HANDOFF_VIEWS) --check $(BAD_OUT)/MANIFEST,$(BAD_OUT)/manifest.log)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The most advanced database that exists, for the checks that follow the flow.
LAST_STAGE = $(lastword $(wildcard $(BUILD)/4_place.def $(BUILD)/5_cts.def $(BUILD)/6_route.def $(BUILD)/7_final.def))

check-floorplan:
	python3 scripts/check_floorplan.py --def $(LAST_STAGE) --floorplan-report $(REPORTS)/floorplan.rpt \
	    --scan-report $(REPORTS)/scan_chains.rpt --makefile flow/config.mk --lef $(SC_LEF) $(ADDITIONAL_LEFS)

# The placed DEF where the flow got that far, else the synthesized netlist.
EARLY_INPUT = $(or $(wildcard $(BUILD)/4_place.def),$(wildcard $(BUILD)/1_synth.v))

early:
	signoff run $(SIGNOFF) -D build=$(BUILD) --early $(EARLY_INPUT) --out build/signoff-ci-early

# The RTL against the synthesized netlist, then that netlist against the last
# layout netlist. The scan outputs leave both sides, and scan_en is held low.
EQUIV := $(BUILD)/equiv
equiv:
	@mkdir -p $(EQUIV)/rtl/in $(EQUIV)/layout/in $(LOGS)
	rm -rf $(EQUIV)/rtl/in/stages
	$(call run_reference,$(EQUIV)/rtl/in/ref.v,$(LOGS)/equiv_reference.log)
	python3 scripts/remove_ports.py --port scan_out $(BUILD)/1_synth.v $(EQUIV)/rtl/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV)/rtl/in/stages
	$(call write_equiv_job,$(EQUIV_RTL_JOB),$(EQUIV)/rtl/in/job.yaml)
	$(call run_equiv,$(realpath $(BUILD))/equiv/rtl,$(realpath $(LOGS))/equiv_rtl.log)
	VIEW=equiv $(call run_pnr,flow/views.tcl,$(LOGS)/equiv_netlist.log)
	python3 scripts/remove_ports.py --port scan_out $(EQUIV)/netlist.v $(EQUIV)/layout/in/net.v
	cp $(EQUIV)/rtl/in/net.v $(EQUIV)/layout/in/synth.v
	cp $(EQUIV)/rtl/in/ref.v.boxes $(EQUIV)/layout/in/ref.v.boxes
	$(call write_equiv_job,$(EQUIV_LAYOUT_JOB),$(EQUIV)/layout/in/job.yaml)
	$(call run_equiv,$(realpath $(BUILD))/equiv/layout,$(realpath $(LOGS))/equiv_layout.log)

# The RTL against the synthesized netlist register by register. It runs
# outside CI.
equiv-registers: $(BUILD)/1_synth.v
	@mkdir -p $(EQUIV)/registers/in $(LOGS)
	rm -rf $(EQUIV)/registers/in/stages
	$(call run_reference,$(EQUIV)/registers/in/ref.v,$(LOGS)/equiv_registers_reference.log)
	python3 scripts/remove_ports.py --port scan_out $(BUILD)/synth/words.v $(EQUIV)/registers/in/words.v
	python3 scripts/remove_ports.py --port scan_out $(BUILD)/1_synth.v $(EQUIV)/registers/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV)/registers/in/stages
	$(call write_equiv_job,$(EQUIV_REGISTER_JOB),$(EQUIV)/registers/in/job.yaml)
	$(call run_equiv,$(realpath $(BUILD))/equiv/registers,$(realpath $(LOGS))/equiv_registers.log)

picture:
	python3 scripts/placement_png.py --def $(LAST_STAGE) --lef $(SC_LEF) $(ADDITIONAL_LEFS) --out runs/placement.png

# The viewer draws standard cells only from about 1,400 pixels across, and
# its picture is then rewritten with a palette to stay small.
layout-picture: $(BUILD)/7_final.odb
	LAYOUT_DEF=$(BUILD)/7_final.def PICTURE=$(BUILD)/layout.png PICTURE_WIDTH=1400 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/layout_png.tcl > $(LOGS)/layout_png.log 2>&1
	python3 scripts/png_palette.py --input $(BUILD)/layout.png --output runs/layout.png

# The Liberty models, timed in a wrapper of one instance, against the sign-off
# slacks at the same ports. Both are read as they stand, so that the check never
# starts a rebuild of the layout.
LIBERTY_CHECK = python3 scripts/liberty_check.py --slow-libs $(SLOW_LIB_FILES) --fast-libs $(FAST_LIB_FILES) \
    --sdc $(FUNC_SDC) --signoff build/signoff-full --causes scripts/liberty_causes.txt

# LIBERTY_NOTE, where given, opens the record with the data that it was run on.
.PHONY: check-liberty check-liberty-bad check-insertion-bad
check-liberty:
	$(LIBERTY_CHECK) --slow-model $(VIEWS)/$(DESIGN)_slow.lib --fast-model $(VIEWS)/$(DESIGN)_fast.lib \
	    --work $(CHECKS)/liberty --out runs/liberty_check.rst $(if $(LIBERTY_NOTE),--note "$(LIBERTY_NOTE)")

# Both models with the setup and hold tables of pix_valid raised by 0.1 ns:
# both pix_valid rows must fail.
check-liberty-bad:
	@mkdir -p $(BAD_OUT)/liberty_bad
	for corner in slow fast; do \
	    python3 $(BAD)/liberty_bad/liberty_bad.py --model $(VIEWS)/$(DESIGN)_$$corner.lib \
	        --out $(BAD_OUT)/liberty_bad/$(DESIGN)_$$corner.lib || exit 1; done
	@$(call refused,$(LIBERTY_CHECK) --slow-model $(BAD_OUT)/liberty_bad/$(DESIGN)_slow.lib \
	    --fast-model $(BAD_OUT)/liberty_bad/$(DESIGN)_fast.lib --work $(BAD_OUT)/liberty_bad \
	    --out $(BAD_OUT)/liberty_check.rst,$(BAD_OUT)/liberty_check.log)
	@grep -q "^pix_valid  *slow  *setup .* FAIL$$" $(BAD_OUT)/liberty_check.log \
	    && grep -q "^pix_valid  *fast  *hold .* FAIL$$" $(BAD_OUT)/liberty_check.log

# Clock arrivals 0.1 ns after the latest sink of the committed slow model: the
# rewrite of the model's clock tree paths must refuse them.
check-insertion-bad:
	@mkdir -p $(BAD_OUT)/insertion_bad
	cp handoff/$(DESIGN)_slow.lib $(BAD_OUT)/insertion_bad/$(DESIGN)_slow.lib
	python3 $(BAD)/insertion_bad/late_register.py --model $(BAD_OUT)/insertion_bad/$(DESIGN)_slow.lib \
	    --out $(BAD_OUT)/insertion_bad/arrivals.tsv
	@if python3 scripts/liberty_insertion.py --model $(BAD_OUT)/insertion_bad/$(DESIGN)_slow.lib rewrite \
	    --table $(BAD_OUT)/insertion_bad/arrivals.tsv > $(BAD_OUT)/insertion_bad.log 2>&1; then \
	    cat $(BAD_OUT)/insertion_bad.log; echo "accepted a bad input"; false; fi
	@cat $(BAD_OUT)/insertion_bad.log
	@grep -q "u_late/CLK at .* lies outside the earliest and latest sink" $(BAD_OUT)/insertion_bad.log

# The pin table of the final layout is handed off with the views. Every case
# of bad pin tables names the fault that the check must report for it.
PIN_TABLE := handoff/$(DESIGN)_pins.csv
PIN_CASES := tests/cases/pins_bad
PIN_FAULT_CASES := swap moved missing extra middle
.PHONY: pin-table check-pins check-pins-bad

pin-table: $(BUILD)/7_final.def
	python3 scripts/pin_table.py --def $(BUILD)/7_final.def --out $(PIN_TABLE)

check-pins:
	python3 $(PIN_CASES)/make_cases.py --table $(PIN_TABLE) --out $(PIN_CASES)
	python3 scripts/check_pins.py --table $(PIN_TABLE) --doc doc/interface.rst

check-pins-bad:
	@missed=0; for case in $(PIN_FAULT_CASES); do \
	    log=$(BAD_OUT)/pins_$$case.log; fault=$$(sed -n 's/^# expected fault: //p' $(PIN_CASES)/$$case.csv); \
	    if ( $(call refused,python3 scripts/check_pins.py --table $(PIN_CASES)/$$case.csv --doc doc/interface.rst,$$log) ) \
	        && [ -n "$$fault" ] && grep -qF -- "$$fault" $$log; then echo "pins $$case: refused"; \
	    else echo "pins $$case: not refused with $$fault"; missed=$$((missed + 1)); fi; \
	done; echo "pin bad inputs: $$missed of $(words $(PIN_FAULT_CASES)) missed"; test $$missed -eq 0

# ------------------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------------------

CHECKS := $(BUILD)/checks
LIMITS := signoff/$(DESIGN).limits.toml
MACRO_LEFS := $(SC_LEF) $(ADDITIONAL_LEFS)

check-skew: $(VIEWS)/$(DESIGN).v
	python3 scripts/clock_skew.py --netlist $(VIEWS)/$(DESIGN).v --sdc $(FUNC_SDC) \
	    --slow-spef $(BUILD)/7_final_slow.spef --fast-spef $(BUILD)/7_final_fast.spef \
	    --slow-libs $(SLOW_LIB_FILES) --fast-libs $(FAST_LIB_FILES) --report $(CHECKS)/clock_skew.rpt

check-enable: $(VIEWS)/$(DESIGN).v
	python3 scripts/enable_fanout.py --netlist $(VIEWS)/$(DESIGN).v --sdc $(FUNC_SDC) \
	    --slow-spef $(BUILD)/7_final_slow.spef --fast-spef $(BUILD)/7_final_fast.spef \
	    --slow-libs $(SLOW_LIB_FILES) --fast-libs $(FAST_LIB_FILES) --report runs/enable_fanout.rst

check-lead: $(VIEWS)/$(DESIGN).v
	python3 scripts/sram_lead.py --netlist $(VIEWS)/$(DESIGN).v --sdc $(FUNC_SDC) \
	    --slow-spef $(BUILD)/7_final_slow.spef \
	    --slow-libs $(SLOW_LIB_FILES) --report $(CHECKS)/sram_lead.rpt

# scan_en in the capture mode, from its port to every scan-enable pin of the
# flip-flops and clock gates, at both corners.
check-scan-enable: $(VIEWS)/$(DESIGN).v
	@mkdir -p $(CHECKS)
	python3 scripts/scan_enable.py --netlist $(VIEWS)/$(DESIGN).v --sdc $(CAPTURE_SDC) \
	    --slow-spef $(BUILD)/7_final_slow.spef --fast-spef $(BUILD)/7_final_fast.spef \
	    --slow-libs $(SLOW_LIB_FILES) --fast-libs $(FAST_LIB_FILES) --report $(CHECKS)/scan_enable.rpt

WORST_PATHS_TITLE ?= Worst paths of the final layout
worst-paths: final
	@mkdir -p $(CHECKS)
	python3 scripts/worst_paths.py --title "$(WORST_PATHS_TITLE)" \
	    --paths func=$(REPORTS)/7_final_func.paths.rpt shift=$(REPORTS)/7_final_shift.paths.rpt \
	    capture=$(REPORTS)/7_final_capture.paths.rpt \
	    --out $(CHECKS)/worst_paths.rst

# The 384x192 frame runs, without and with random input gaps, on the RTL and
# on both netlists, from the last sign-off run.
RECORDS_TITLE ?= Records of the frame runs
records-excerpt:
	python3 scripts/bench_excerpt.py --signoff build/signoff-full --title "$(RECORDS_TITLE)" --out runs/records.rst

CORRELATION_TITLE ?= Flow against sign-off
correlation: $(REPORTS)/7_final_func.endpoints.rpt $(REPORTS)/7_final_shift.endpoints.rpt \
             $(REPORTS)/7_final_capture.endpoints.rpt
	@mkdir -p $(CHECKS)
	python3 scripts/correlation.py --signoff build/signoff-full/timing --title "$(CORRELATION_TITLE)" \
	    --flow func=$(REPORTS)/7_final_func.endpoints.rpt shift=$(REPORTS)/7_final_shift.endpoints.rpt \
	    capture=$(REPORTS)/7_final_capture.endpoints.rpt \
	    --out $(CHECKS)/correlation.rst

check-em: $(BUILD)/7_final.odb
	@mkdir -p $(CHECKS)
	$(call run_pnr,flow/grid_current.tcl,$(LOGS)/grid_current.log)
	python3 scripts/em_check.py --tech-lef $(TECH_LEF) --def $(BUILD)/7_final.def \
	    --current $(REPORTS)/VDD.current.csv $(REPORTS)/VSS.current.csv \
	    --voltage VDD=$(REPORTS)/VDD.voltage.csv VSS=$(REPORTS)/VSS.voltage.csv \
	    --liberty $(firstword $(SLOW_LIB_FILES)) --limits $(LIMITS) --report $(CHECKS)/em.rpt

check-tm2: $(BUILD)/$(DESIGN).gds
	@mkdir -p $(CHECKS)
	python3 scripts/tm2_spacing.py --gds $(BUILD)/$(DESIGN).gds --top $(DESIGN) --report $(CHECKS)/tm2_spacing.rpt

FLOORPLAN_DEF ?= $(BUILD)/2_floorplan.def
# The outline was frozen at RTL freeze, so a floorplan is held to it and its
# utilization reported.
check-utilization:
	python3 scripts/utilization.py --stage frozen --rows $(FROZEN_ROWS) --sites $(FROZEN_SITES) \
	    --floorplan-def $(FLOORPLAN_DEF) \
	    $(if $(wildcard $(BUILD)/7_final.def),--final-def $(BUILD)/7_final.def) \
	    --lef $(MACRO_LEFS) --report $(CHECKS)/utilization.rpt

# Every check runs, and the target fails if any of them did.
LAYOUT_CHECKS := check-skew check-lead check-enable check-scan-enable check-em check-tm2 check-utilization \
                 check-spares
layout-checks:
	@failed=0; for check in $(LAYOUT_CHECKS); do $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); done; \
	    echo "layout checks: $$failed of $(words $(LAYOUT_CHECKS)) failed"; test $$failed -eq 0

# ------------------------------------------------------------------------------
# Bad inputs that the checks must refuse
# ------------------------------------------------------------------------------

BAD := tests/cases
BAD_OUT := $(BUILD)/bad_cases

# A bad input passes only if the check ran and gave its own failing verdict; a
# crash counts as a miss.
# $(call refused,COMMAND,LOG)
refused = mkdir -p $(BAD_OUT); if $(1) > $(2) 2>&1; then cat $(2); echo "accepted a bad input"; false; \
	else cat $(2); grep -q "[1-9][0-9]* failed$$" $(2); fi

check-floorplan-bad:
	@$(call refused,python3 scripts/check_floorplan.py --def $(BAD)/floorplan_bad/bad.def \
	    --floorplan-report $(BAD)/floorplan_bad/floorplan.rpt \
	    --scan-report $(BAD)/floorplan_bad/scan_chains.rpt --makefile $(BAD)/floorplan_bad/settings.mk \
	    --lef $(MACRO_LEFS),$(BAD_OUT)/check_floorplan.log)

check-skew-bad:
	@$(call refused,python3 scripts/clock_skew.py --netlist $(BAD)/clock_skew_bad/bad.v \
	    --sdc $(BAD)/clock_skew_bad/bad.sdc --slow-libs $(SLOW_LIB_FILES) --fast-libs $(FAST_LIB_FILES) \
	    --report $(BAD_OUT)/clock_skew.rpt,$(BAD_OUT)/clock_skew.log)

# One SRAM clock leads its capture by 0.5 ns, one lags it and one leads by
# 0.25 ns: exactly the first two must fail.
check-lead-bad:
	@$(call refused,python3 scripts/sram_lead.py --netlist $(BAD)/sram_lead_bad/bad.v \
	    --sdc $(BAD)/sram_lead_bad/bad.sdc --slow-libs $(SLOW_LIB_FILES) \
	    --report $(BAD_OUT)/sram_lead.rpt,$(BAD_OUT)/sram_lead.log)
	@grep -q "^right_sram .* pass$$" $(BAD_OUT)/sram_lead.log && grep -q "^sram_lead: 1 passed, 2 failed$$" $(BAD_OUT)/sram_lead.log

check-enable-bad:
	@$(call refused,python3 scripts/enable_fanout.py --netlist $(BAD)/enable_fanout_bad/bad.v \
	    --sdc $(BAD)/enable_fanout_bad/bad.sdc --slow-libs $(SLOW_LIB_FILES) --fast-libs $(FAST_LIB_FILES) \
	    --report $(BAD_OUT)/enable_fanout.rst,$(BAD_OUT)/enable_fanout.log)

check-em-bad:
	@$(call refused,python3 scripts/em_check.py --tech-lef $(TECH_LEF) --def $(BAD)/em_check_bad/bad.def \
	    --current $(BAD)/em_check_bad/bad.current.csv --report $(BAD_OUT)/em.rpt,$(BAD_OUT)/em_check.log)

# Currents within their limits and a VDD rail that drops 4%: the drop alone
# must fail.
check-ir-bad:
	@$(call refused,python3 scripts/em_check.py --tech-lef $(TECH_LEF) --def $(BAD)/em_check_bad/bad.def \
	    --current $(BAD)/ir_drop_bad/ok.current.csv \
	    --voltage VDD=$(BAD)/ir_drop_bad/bad.VDD.voltage.csv VSS=$(BAD)/ir_drop_bad/ok.VSS.voltage.csv \
	    --liberty $(firstword $(SLOW_LIB_FILES)) --limits $(LIMITS) \
	    --report $(BAD_OUT)/ir_drop.rpt,$(BAD_OUT)/ir_drop.log)
	@grep -q "^VDD .* FAIL " $(BAD_OUT)/ir_drop.log && grep -q "^VSS .* pass " $(BAD_OUT)/ir_drop.log \
	    && grep -q "^em_check: 2 passed, 1 failed$$" $(BAD_OUT)/ir_drop.log

check-tm2-bad:
	@mkdir -p $(BAD_OUT)
	python3 scripts/def2gds.py --def $(BAD)/tm2_spacing_bad/bad.def --tech-lef $(TECH_LEF) --lef $(SC_LEF) \
	    --gds $(firstword $(GDS_FILES)) --layer-map $(PLATFORM_DIR)/sg13g2.map --out $(BAD_OUT)/tm2_spacing_bad.gds
	@$(call refused,python3 scripts/tm2_spacing.py --gds $(BAD_OUT)/tm2_spacing_bad.gds \
	    --report $(BAD_OUT)/tm2_spacing.rpt,$(BAD_OUT)/tm2_spacing.log)

# One scan flip-flop has its scan enable tied low, so scan_en does not reach it.
check-scan-enable-bad:
	@$(call refused,python3 scripts/scan_enable.py --netlist $(BAD)/scan_enable_bad/bad.v --top scan_enable_bad \
	    --sdc $(BAD)/scan_enable_bad/bad.sdc --slow-libs $(SLOW_LIB_FILES) --fast-libs $(FAST_LIB_FILES) \
	    --report $(BAD_OUT)/scan_enable.rpt,$(BAD_OUT)/scan_enable.log)
	@grep -q "^miss: u_second/SCE is not timed from scan_en$$" $(BAD_OUT)/scan_enable.log

# One clock gate has its scan enable tied low, one takes it through an AND
# gate and one through a single inverter. These must fail, and the gates
# behind a buffer and behind an inverter pair must pass.
check-scan-enable-gate-bad:
	@$(call refused,python3 scripts/scan_enable.py --netlist $(BAD)/scan_enable_gate_bad/bad.v \
	    --top scan_enable_gate_bad --sdc $(BAD)/scan_enable_gate_bad/bad.sdc --slow-libs $(SLOW_LIB_FILES) \
	    --fast-libs $(FAST_LIB_FILES) --report $(BAD_OUT)/scan_enable_gate.rpt,$(BAD_OUT)/scan_enable_gate.log)
	@grep -q "^miss: u_tied_gate/SCE is driven from -, not from scan_en through buffers" $(BAD_OUT)/scan_enable_gate.log
	@grep -q "^miss: u_logic_gate/SCE is driven from u_scan_and/X, not from scan_en through buffers" \
	    $(BAD_OUT)/scan_enable_gate.log
	@grep -q "^miss: u_inverted_gate/SCE is driven from u_scan_invert/Y, not from scan_en through buffers" \
	    $(BAD_OUT)/scan_enable_gate.log
	@! grep -q "^miss: u_open_gate/SCE is driven" $(BAD_OUT)/scan_enable_gate.log
	@! grep -q "^miss: u_paired_gate/SCE is driven" $(BAD_OUT)/scan_enable_gate.log

# A floorplan at RTL freeze filled to 70%, and the same floorplan held to the
# frozen outline, which is larger
check-utilization-bad:
	@$(call refused,python3 scripts/utilization.py --stage freeze --floorplan-def $(BAD)/utilization_bad/bad.def \
	    --lef $(SC_LEF) --report $(BAD_OUT)/utilization.rpt,$(BAD_OUT)/utilization.log)
	@grep -q "^MISS: floorplan utilization 70" $(BAD_OUT)/utilization.log
	@$(call refused,python3 scripts/utilization.py --stage frozen --rows $(FROZEN_ROWS) --sites $(FROZEN_SITES) \
	    --floorplan-def $(BAD)/utilization_bad/bad.def --lef $(SC_LEF) --report $(BAD_OUT)/outline.rpt,$(BAD_OUT)/outline.log)
	@grep -q "^MISS: the floorplan core is not the frozen outline" $(BAD_OUT)/outline.log

BAD_CHECKS := check-floorplan-bad check-skew-bad check-lead-bad check-enable-bad check-em-bad check-ir-bad check-tm2-bad \
              check-utilization-bad check-pins-bad check-scan-enable-bad check-spares-bad check-spares-taken-bad eco-spare-bad \
              check-scan-enable-gate-bad gate-enables-bad equiv-revision2-bad check-insertion-bad \
              check-stage-layout-bad check-stage-slack-bad
.PHONY: $(LAYOUT_CHECKS) $(BAD_CHECKS)
bad-cases:
	@failed=0; for check in $(BAD_CHECKS); do \
	    out=$$($(MAKE) --no-print-directory $$check 2>&1) || failed=$$((failed + 1)); \
	    printf '%s\n' "$$out" | sed 's/^/  bad input, /'; done; \
	    echo "bad inputs: $$(( $(words $(BAD_CHECKS)) - failed )) of $(words $(BAD_CHECKS)) refused"; test $$failed -eq 0

# ------------------------------------------------------------------------------
# Scan shift and unknown-value simulations
# ------------------------------------------------------------------------------

VERIF         := build/verif
VERIF_THREADS ?= 3
FINAL_NETLIST ?= $(BUILD)/views/$(DESIGN).v
KIT_MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS   := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(foreach macro,$(MACROS),$(KIT_MODELS)/sg13g2_sram/verilog/$(macro).v) \
                 $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-shift scan-shift-bad xcheck xcheck-bad

# The chains are traced through the netlist, and each must then pass its own
# sequence from scan_in to scan_out after exactly the traced number of flops.
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_OUT     ?= $(VERIF)/scan

scan-shift:
	@mkdir -p $(SCAN_OUT); rm -f $(SCAN_OUT)/lengths.args; failed=0; \
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --liberty $(firstword $(SLOW_LIB_FILES)) \
	    --plusargs $(SCAN_OUT)/lengths.args > $(SCAN_OUT)/trace.log 2>&1 || failed=$$((failed + 1)); \
	cat $(SCAN_OUT)/trace.log; \
	printf '%s\n' tb/scan_shift_tb.sv $(SCAN_NETLIST) $(CELL_MODELS) > $(SCAN_OUT)/files.f; \
	$(call run_sim_from_x,$(SCAN_OUT)/files.f,scan_shift_tb,$$(cat $(SCAN_OUT)/lengths.args),$(SCAN_OUT)/sim.log) \
	    || failed=$$((failed + 1)); \
	grep -v warning $(SCAN_OUT)/sim.log; \
	echo "scan shift: $$failed of 2 checks failed"; test $$failed -eq 0

# One netlist with two chains' inputs swapped and one with a chain cut. Each
# must fail with the faults that were put in.
SCAN_BAD := $(VERIF)/scan_bad
scan-shift-bad:
	@mkdir -p $(SCAN_BAD)
	python3 tests/cases/scan_bad/scan_bad.py write --netlist $(SCAN_NETLIST) --liberty $(firstword $(SLOW_LIB_FILES)) \
	    --out $(SCAN_BAD)
	@missed=0; for variant in swap cut; do \
	    $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SCAN_BAD)/$$variant.v SCAN_OUT=$(SCAN_BAD)/$$variant \
	        > $(SCAN_BAD)/$$variant.log 2>&1; status=$$?; \
	    python3 tests/cases/scan_bad/scan_bad.py judge --variant $$variant --log $(SCAN_BAD)/$$variant.log \
	        --status $$status || missed=$$((missed + 1)); \
	done; echo "scan shift bad inputs: $$missed of 2 missed"; test $$missed -eq 0

# Both resets are held for their minimum lengths from an all-X start. The RTL
# runs first, then the final netlist with the same testbench.
XCHECK_OUT   ?= $(VERIF)/xcheck
XCHECK_RTL   ?= $(RTL_FILES)
XCHECK_LINES ?= 104
XCHECK_NETLIST ?= $(FINAL_NETLIST)

xcheck:
	@mkdir -p $(XCHECK_OUT); failed=0; \
	printf '%s\n' tb/xcheck_tb.sv $(XCHECK_RTL) $(CELL_MODELS) > $(XCHECK_OUT)/rtl.f; \
	$(call run_sim_from_x,$(XCHECK_OUT)/rtl.f,xcheck_tb,+lines=$(XCHECK_LINES),$(XCHECK_OUT)/rtl.log) \
	    || failed=$$((failed + 1)); \
	echo "RTL:"; grep -v warning $(XCHECK_OUT)/rtl.log; \
	if [ -n "$(XCHECK_NETLIST)" ]; then \
	    printf '%s\n' tb/xcheck_tb.sv $(XCHECK_NETLIST) $(CELL_MODELS) > $(XCHECK_OUT)/netlist.f; \
	    $(call run_sim_from_x,$(XCHECK_OUT)/netlist.f,xcheck_tb,+lines=$(XCHECK_LINES),$(XCHECK_OUT)/netlist.log) \
	        || failed=$$((failed + 1)); \
	    echo "Netlist $(XCHECK_NETLIST):"; grep -v warning $(XCHECK_OUT)/netlist.log; \
	fi; \
	echo "xcheck: $$failed failed"; test $$failed -eq 0

# A copy of the APB registers whose status bits keep no reset must fail.
XCHECK_BAD := $(VERIF)/xcheck_bad
xcheck-bad:
	@mkdir -p $(XCHECK_BAD)
	patch -s -o - rtl/apb_registers.sv < tests/cases/xcheck_bad/status_reset.patch > $(XCHECK_BAD)/apb_registers.sv
	@$(MAKE) --no-print-directory xcheck XCHECK_OUT=$(XCHECK_BAD) XCHECK_NETLIST= \
	    XCHECK_RTL="$(subst rtl/apb_registers.sv,$(XCHECK_BAD)/apb_registers.sv,$(RTL_FILES))" \
	    > $(XCHECK_BAD)/xcheck.log 2>&1; status=$$?; cat $(XCHECK_BAD)/xcheck.log; \
	if [ $$status -eq 0 ]; then echo "xcheck bad input: accepted"; exit 1; fi; \
	grep -q "XCHECK FAIL$$" $(XCHECK_BAD)/rtl.log && grep -q "^xcheck: unknown in" $(XCHECK_BAD)/rtl.log \
	    && echo "xcheck bad input: refused" || { echo "xcheck bad input: no verdict of its own"; exit 1; }

# ------------------------------------------------------------------------------
# Sign-off and CI
# ------------------------------------------------------------------------------

# From a clean checkout this builds every stage, the GDS and the views first.
# Every part runs, and the target fails if any of them did. SIGNOFF_ARGS can
# add --record or --release.
SIGNOFF_ARGS ?=
signoff: views final
	@failed=0; \
	signoff run $(SIGNOFF) -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff-full || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory layout-checks || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -k scan-shift scan-capture xcheck eco-spare-test equiv equiv-revision2 || failed=$$((failed + 1)); \
	echo "signoff: $$failed of 3 parts failed"; test $$failed -eq 0

# The layout goes as far as it can; the checks after it judge what it reached.
# Every other step is counted, and the closing line gives the real count.
CI_STEPS := early equiv equiv-revision2 check-stage check-floorplan check-utilization check-pins bad-cases \
            scan-capture-bad

ci:
	-$(MAKE) final
	@passed=0; failed=0; \
	if signoff run $(SIGNOFF) -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-ci-bench; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci step failed: sign-off bench"; fi; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci step failed: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

# Further checks, each in a file of its own
-include $(sort $(wildcard make/*.mk))

clean:
	rm -rf $(BUILD)

FORCE:
