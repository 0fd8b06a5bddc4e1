# ==============================================================================
# power.mk : workload power and clock checks of a layout stage
# ==============================================================================

.PHONY: power power-netlist stage-clock-checks

STAGE      ?= 5_cts
POWER_DB   ?= $(BUILD)/$(STAGE).odb
POWER_DEF  ?= $(POWER_DB:.odb=.def)
POWER_DIR  ?= $(BUILD)/power/$(STAGE)
POWER_LOGS := $(POWER_DIR)/logs

BENCH_TOP     := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CLOCK_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
POWER_SCOPE   := $(BENCH_TOP).dut
POWER_TEST    ?= +test=workload +period_ns=$(CLOCK_PERIOD)
POWER_THREADS ?= 2

# The netlist and wires come from the stage database. The power is reported
# by OpenROAD from the stage's DEF, as sign-off reports it.
power_settings = POWER_STAGE=$(STAGE) POWER_DB=$(POWER_DB) POWER_DEF=$(POWER_DEF) POWER_DIR=$(POWER_DIR) \
    POWER_SCOPE=$(POWER_SCOPE)

# ------------------------------------------------------------------------------
# Stage netlist and estimated wires
# ------------------------------------------------------------------------------

# The targets test for the stage database and do not depend on it, because
# its stamp rule would rebuild the flow up to that stage.
power-netlist:
	@test -f $(POWER_DB) && test -f $(POWER_DEF) || { echo "power: $(POWER_DB) or its DEF is missing"; exit 1; }
	@mkdir -p $(POWER_LOGS)
	rm -f $(POWER_DIR)/netlist.v $(POWER_DIR)/wires_*.spef
	POWER_STEP=netlist CORNERS="slow fast typ" $(power_settings) $(call run_pnr,flow/power.tcl,$(POWER_LOGS)/netlist.log) \
	    || { tail -n 20 $(POWER_LOGS)/netlist.log; echo "power: no netlist of $(STAGE)"; exit 1; }

# ------------------------------------------------------------------------------
# Workload power
# ------------------------------------------------------------------------------

# The testbench's workload runs on the stage netlist with the kit's cell
# models at zero delay. A run that fails its own checks gives no power, since
# its activity would not be the workload's.
power: power-netlist
	rm -f $(POWER_DIR)/activity.saif $(POWER_DIR)/power.rpt $(POWER_DIR)/summary.rpt
	printf '%s\n' $(BENCH_FILES) $(POWER_DIR)/netlist.v $(CELL_MODELS) > $(POWER_DIR)/files.f
	@start=$$(date +%s); \
	$(call run_sim_activity,$(POWER_DIR)/files.f,$(BENCH_TOP),$(POWER_TEST),$(POWER_SCOPE),$(POWER_DIR)/activity.saif,$(POWER_THREADS),$(POWER_LOGS)/sim.log); \
	status=$$?; grep -v warning $(POWER_LOGS)/sim.log | tail -n 6; \
	echo "power: workload simulation took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(POWER_LOGS)/sim.log)" != "BENCH PASS" ] || [ ! -s $(POWER_DIR)/activity.saif ]; then \
	    echo "power: the workload failed on the $(STAGE) netlist"; exit 1; fi
	POWER_STEP=report CORNERS=typ $(power_settings) openroad -no_init -no_splash -threads $(THREADS) -exit flow/power.tcl \
	    > $(POWER_LOGS)/report.log 2>&1 \
	    || { tail -n 20 $(POWER_LOGS)/report.log; echo "power: no report of $(STAGE)"; exit 1; }
	@cat $(POWER_DIR)/power.rpt $(POWER_DIR)/summary.rpt

# ------------------------------------------------------------------------------
# Skew and SRAM clock lead on estimated wires
# ------------------------------------------------------------------------------

# The checks of the final layout, on the stage netlist and its global-route
# estimates. They guide the tree's settings and sign nothing off, since the
# routed layout moves every arrival.
stage-clock-checks:
	@test -f $(POWER_DIR)/netlist.v || { echo "stage clock checks: run make power-netlist STAGE=$(STAGE) first"; exit 1; }
	@failed=0; \
	python3 scripts/clock_skew.py --netlist $(POWER_DIR)/netlist.v --sdc $(FUNC_SDC) \
	    --slow-spef $(POWER_DIR)/wires_slow.spef --fast-spef $(POWER_DIR)/wires_fast.spef \
	    --slow-libs $(SLOW_LIB_FILES) --fast-libs $(FAST_LIB_FILES) --report $(POWER_DIR)/clock_skew.rpt \
	    || failed=$$((failed + 1)); \
	python3 scripts/sram_lead.py --netlist $(POWER_DIR)/netlist.v --sdc $(FUNC_SDC) \
	    --slow-spef $(POWER_DIR)/wires_slow.spef \
	    --slow-libs $(SLOW_LIB_FILES) --report $(POWER_DIR)/sram_lead.rpt || failed=$$((failed + 1)); \
	echo "stage clock checks: $$failed of 2 failed"; test $$failed -eq 0
