# ==============================================================================
# eco.mk : metal-only changes on the spare cells
# ==============================================================================

.PHONY: eco eco-spare-test eco-spare-bad

ECO_START   ?= $(BUILD)/7_final.odb
ECO_CHANGES ?=

# $(call eco_compare,START_DEF,RESULTS,CHANGES,LOG)
eco_compare = python3 scripts/eco_compare.py --start-def $(1) --eco-def $(2)/8_eco.def --changes $(3) \
    --drc $(2)/reports/8_eco.drc.rpt --log $(4)

# The targets test for the layout files and do not depend on them, because
# their stamp rules would rebuild the flow up to the final stage.
# $(call run_eco,START,CHANGES,RESULTS,LOG)
run_eco = RESULTS_DIR=$(3) REPORTS_DIR=$(3)/reports ECO_START=$(1) ECO_CHANGES=$(2) \
    $(call run_pnr,flow/eco_spares.tcl,$(4))

# ------------------------------------------------------------------------------
# Change of the final layout
# ------------------------------------------------------------------------------

eco:
	@test -n "$(ECO_CHANGES)" || { echo "eco: give the change file as ECO_CHANGES=FILE"; exit 1; }
	@test -f $(ECO_START) && test -f $(ECO_START:.odb=.def) \
	    || { echo "eco: $(ECO_START) or its DEF is missing"; exit 1; }
	@mkdir -p $(LOGS) $(REPORTS)
	rm -f $(BUILD)/8_eco.odb $(BUILD)/8_eco.def $(REPORTS)/8_eco.drc.rpt
	$(call run_eco,$(ECO_START),$(ECO_CHANGES),$(BUILD),$(LOGS)/8_eco.log) \
	    || { grep "^eco:" $(LOGS)/8_eco.log; echo "eco: the stage failed, see $(LOGS)/8_eco.log"; exit 1; }
	$(call eco_compare,$(ECO_START:.odb=.def),$(BUILD),$(ECO_CHANGES),$(LOGS)/8_eco.log)

# ------------------------------------------------------------------------------
# Demonstration change
# ------------------------------------------------------------------------------

# The change of tests/cases/eco_spare runs on the final layout into a folder
# of its own, so the final stage stays as it is.
ECO_TEST         := $(BUILD)/eco_test
ECO_TEST_CHANGES := tests/cases/eco_spare/changes.txt

eco-spare-test:
	@test -f $(BUILD)/7_final.odb && test -f $(BUILD)/7_final.def \
	    || { echo "eco spare test: $(BUILD)/7_final.odb or its DEF is missing"; exit 1; }
	@rm -rf $(ECO_TEST); mkdir -p $(ECO_TEST)/logs $(ECO_TEST)/reports
	@start=$$(date +%s); \
	$(call run_eco,$(BUILD)/7_final.odb,$(ECO_TEST_CHANGES),$(ECO_TEST),$(ECO_TEST)/logs/8_eco.log) \
	    || { grep "^eco:" $(ECO_TEST)/logs/8_eco.log; echo "eco spare test: the stage failed"; exit 1; }; \
	grep "^eco:" $(ECO_TEST)/logs/8_eco.log; echo "eco spare test: stage $$(( $$(date +%s) - start )) s"
	$(call eco_compare,$(BUILD)/7_final.def,$(ECO_TEST),$(ECO_TEST_CHANGES),$(ECO_TEST)/logs/8_eco.log)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each change file gives the refusal that it must meet in a line
# "# expected refusal: TEXT". The stage must end non-zero with that text and
# save nothing. The compare is then given a small layout pair in which one
# cell moved, one net outside the change gained a pin, and the router and
# antenna counts are not zero.
ECO_BAD         := $(BAD_OUT)/eco_spare
ECO_BAD_CASES   := $(sort $(wildcard tests/cases/eco_spare_bad/*.txt))
ECO_BAD_COMPARE := tests/cases/eco_spare_bad/compare

eco-spare-bad:
	@test -f $(BUILD)/7_final.odb || { echo "eco spare bad inputs: $(BUILD)/7_final.odb is missing"; exit 1; }
	@rm -rf $(ECO_BAD); mkdir -p $(ECO_BAD); missed=0; \
	for case in $(ECO_BAD_CASES); do \
	    name=$$(basename $$case .txt); out=$(ECO_BAD)/$$name; mkdir -p $$out/reports $$out/logs; \
	    expected=$$(sed -n 's/^# expected refusal: //p' $$case | head -n 1); \
	    if $(call run_eco,$(BUILD)/7_final.odb,$$case,$$out,$$out/logs/8_eco.log); then \
	        echo "eco $$name: accepted"; missed=$$((missed + 1)); \
	    elif [ -n "$$expected" ] && grep -qF -- "eco: refused: $$expected" $$out/logs/8_eco.log \
	        && [ ! -e $$out/8_eco.odb ]; then \
	        echo "eco $$name: $$(grep '^eco: refused' $$out/logs/8_eco.log)"; \
	    else \
	        echo "eco $$name: not refused with '$$expected'"; tail -n 3 $$out/logs/8_eco.log; missed=$$((missed + 1)); \
	    fi; \
	done; \
	$(call eco_compare,$(ECO_BAD_COMPARE)/start.def,$(ECO_BAD_COMPARE),$(ECO_BAD_COMPARE)/changes.txt,$(ECO_BAD_COMPARE)/8_eco.log) \
	    > $(ECO_BAD)/compare.log 2>&1; status=$$?; cat $(ECO_BAD)/compare.log; \
	if [ $$status -ne 0 ] && grep -q "^components  1 differ .*FAIL$$" $(ECO_BAD)/compare.log \
	    && grep -q "^nets  1 changed outside the 3 named, .*FAIL$$" $(ECO_BAD)/compare.log \
	    && grep -q "^router  1 violations .*FAIL$$" $(ECO_BAD)/compare.log \
	    && grep -q "^antennas  1 violations .*FAIL$$" $(ECO_BAD)/compare.log \
	    && grep -q "^eco_compare: [0-9]* passed, [1-9][0-9]* failed$$" $(ECO_BAD)/compare.log; then \
	    echo "eco compare: refused"; else echo "eco compare: not refused on the planted faults"; missed=$$((missed + 1)); fi; \
	echo "eco spare bad inputs: $$missed of $$(( $(words $(ECO_BAD_CASES)) + 1 )) missed"; \
	test $(words $(ECO_BAD_CASES)) -gt 0 && test $$missed -eq 0
