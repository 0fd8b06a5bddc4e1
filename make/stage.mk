# ==============================================================================
# stage.mk : stage check of the final layout and its bad inputs
# ==============================================================================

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
