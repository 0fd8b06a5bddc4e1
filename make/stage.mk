# ==============================================================================
# stage.mk : stage check of the final layout and its bad inputs
# ==============================================================================

.PHONY: check-stage-layout-bad check-stage-slack-bad

# ------------------------------------------------------------------------------
# Stage check
# ------------------------------------------------------------------------------

# The final layout's supply pins, nets and wiring are read in a session of
# their own, then every report of the final stage is judged. Reports of an
# earlier run are removed first, so that a session that fails leaves none.
STAGE_CHECK_REPORTS := $(addprefix $(REPORTS)/7_final.,connectivity.rpt wiring.rpt grid_VDD.rpt grid_VSS.rpt)
check-stage:
	@mkdir -p $(LOGS) $(REPORTS); rm -f $(STAGE_CHECK_REPORTS); start=$$(date +%s); \
	if [ -f $(BUILD)/7_final.odb ]; then $(call run_pnr,flow/connectivity.tcl,$(LOGS)/connectivity.log) \
	    || echo "check-stage: the connectivity session failed, see $(LOGS)/connectivity.log"; fi; \
	echo "check-stage: connectivity session $$(( $$(date +%s) - start )) s"
	python3 scripts/check_stage.py --reports $(REPORTS) --pending signoff/pending --design $(DESIGN)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The stage check on copies of the final layout, each with one fault made at
# test time: a net's wire removed, a net's wire cut, a flip-flop's VDD pin
# taken off its net, an SRAM's VDD pins cut from the grid and a filler moved
# off its rails. The timing and marker reports are the case's small clean
# set. With nothing pending, each item named must pass on the untouched
# layout and fail on its copy.
STAGE_BAD        := tests/cases/stage_bad
STAGE_BAD_OUT    := $(BAD_OUT)/stage
STAGE_LAYOUT_BAD := unrouted:routing:unrouted cut:routing:opens pin:grid:pins grid:grid:VDD rail:grid:VDD
STAGE_SLACK_BAD  := shift_setup:slack:shift capture_removal:slack:capture capture_no_hold:slack:capture

# $(call stage_verdict,REPORTS,VERDICT,ITEM): the item's verdict in the log
# beside REPORTS, with nothing pending.
stage_verdict = { python3 scripts/check_stage.py --reports $(1) --pending /dev/null --design $(DESIGN) \
	> $(1).log 2>&1; grep -q "^check_stage: $(2)  *$(3) " $(1).log; }

# $(call stage_refused,NAME,REPORTS,ITEM)
stage_refused = if $(call stage_verdict,$(2),FAIL,$(3)) && ! grep -q " 0 failed$$" $(2).log; then \
	echo "stage $(1): refused"; grep "^check_stage: FAIL" $(2).log | sed 's/^/    /'; \
	else echo "stage $(1): not refused on $(3)"; cat $(2).log; missed=$$((missed + 1)); fi

check-stage-layout-bad:
	@test -f $(BUILD)/7_final.odb || { echo "stage layout bad inputs: $(BUILD)/7_final.odb is missing"; exit 1; }
	@rm -rf $(STAGE_BAD_OUT)/layout; mkdir -p $(STAGE_BAD_OUT)/layout; missed=0; start=$$(date +%s); \
	clean=$(STAGE_BAD_OUT)/layout/clean; mkdir -p $$clean; cp -r $(STAGE_BAD)/reports $$clean/reports; \
	ln -s $(abspath $(BUILD)/7_final.odb) $$clean/7_final.odb; \
	RESULTS_DIR=$$clean REPORTS_DIR=$$clean/reports $(call run_pnr,flow/connectivity.tcl,$$clean/connectivity.log) \
	    || { echo "stage layout bad inputs: the session failed on the untouched layout"; exit 1; }; \
	for entry in $(STAGE_LAYOUT_BAD); do \
	    fault=$${entry%%:*}; item=$(DESIGN):$${entry#*:}; out=$(STAGE_BAD_OUT)/layout/$$fault; \
	    if ! $(call stage_verdict,$$clean/reports,pass,$$item); then \
	        echo "stage $$fault: $$item does not pass on the untouched layout"; missed=$$((missed + 1)); continue; fi; \
	    mkdir -p $$out; cp -r $(STAGE_BAD)/reports $$out/reports; \
	    rm -f $$out/reports/7_final.connectivity.rpt $$out/reports/7_final.wiring.rpt; \
	    if ! LAYOUT_START=$(BUILD)/7_final.odb LAYOUT_FAULT=$$fault RESULTS_DIR=$$out REPORTS_DIR=$$out/reports \
	        $(call run_pnr,$(STAGE_BAD)/layout_fault.tcl,$$out/fault.log); then \
	        echo "stage $$fault: the fault was not made"; tail -n 3 $$out/fault.log; missed=$$((missed + 1)); continue; fi; \
	    grep "^layout fault:" $$out/fault.log; \
	    RESULTS_DIR=$$out REPORTS_DIR=$$out/reports $(call run_pnr,flow/connectivity.tcl,$$out/connectivity.log); \
	    status=$$?; rm -f $$out/7_final.odb; \
	    if [ $$status -ne 0 ]; then echo "stage $$fault: the session failed"; missed=$$((missed + 1)); continue; fi; \
	    $(call stage_refused,$$fault,$$out/reports,$$item); \
	done; echo "stage layout bad inputs: $$missed of $(words $(STAGE_LAYOUT_BAD)) missed in $$(( $$(date +%s) - start )) s"; \
	test $$missed -eq 0

# The case's clean reports with one endpoint report replaced: a setup
# violation in shift, a removal violation in capture, and a capture report
# without its hold groups.
check-stage-slack-bad:
	@rm -rf $(STAGE_BAD_OUT)/slack; mkdir -p $(STAGE_BAD_OUT)/slack/clean; missed=0; \
	cp -r $(STAGE_BAD)/reports $(STAGE_BAD_OUT)/slack/clean/reports; \
	for entry in $(STAGE_SLACK_BAD); do \
	    name=$${entry%%:*}; item=$(DESIGN):$${entry#*:}; out=$(STAGE_BAD_OUT)/slack/$$name; \
	    if ! $(call stage_verdict,$(STAGE_BAD_OUT)/slack/clean/reports,pass,$$item); then \
	        echo "stage $$name: $$item does not pass on the clean set"; missed=$$((missed + 1)); continue; fi; \
	    mkdir -p $$out; cp -r $(STAGE_BAD)/reports $$out/reports; \
	    cp $(STAGE_BAD)/$$name.endpoints.rpt $$out/reports/7_final_$${name%%_*}.endpoints.rpt; \
	    $(call stage_refused,$$name,$$out/reports,$$item); \
	done; echo "stage slack bad inputs: $$missed of $(words $(STAGE_SLACK_BAD)) missed"; test $$missed -eq 0
