# ==============================================================================
# drc_windows.mk : kit's device and latch-up DRC parts over windows
# ==============================================================================

DRC_WINDOWS_GDS ?= $(BUILD)/$(DESIGN).gds
DRC_WINDOWS_OUT ?= $(BUILD)/drc_windows
JOBS            ?= 8

.PHONY: drc-windows drc-windows-bad

drc-windows: $(DRC_WINDOWS_GDS)
	python3 scripts/drc_windows.py --gds $(DRC_WINDOWS_GDS) --top $(DESIGN) --out $(DRC_WINDOWS_OUT) --jobs $(JOBS)

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------

# The check must end with markers (exit 1), every window must have run, and
# the markers must be of exactly the two planted rules.
DRC_WINDOWS_BAD := $(BUILD)/bad_cases/drc_windows_bad

drc-windows-bad: $(DRC_WINDOWS_GDS)
	@mkdir -p $(DRC_WINDOWS_BAD)
	@rm -f $(DRC_WINDOWS_BAD)/rules.txt
	python3 tests/cases/drc_windows_bad/plant.py --gds $(DRC_WINDOWS_GDS) --top $(DESIGN) \
	    --out $(DRC_WINDOWS_BAD)/planted.gds
	@status=0; python3 scripts/drc_windows.py --gds $(DRC_WINDOWS_BAD)/planted.gds --top $(DESIGN) \
	    --out $(DRC_WINDOWS_BAD) --jobs $(JOBS) --width 200 --height 50 > $(DRC_WINDOWS_BAD).log 2>&1 || status=$$?; \
	    cat $(DRC_WINDOWS_BAD).log; \
	    rules=$$(cut -d' ' -f1 $(DRC_WINDOWS_BAD)/rules.txt | tr '\n' ' '); \
	    if [ $$status -ne 1 ] || ! grep -q "^drc windows: [1-9][0-9]* markers, " $(DRC_WINDOWS_BAD).log; then \
	        echo "drc windows bad: exit $$status without a marker summary"; exit 1; fi; \
	    if [ "$$rules" != "LU.c NW.a " ]; then echo "drc windows bad: markers of $$rules, planted LU.c NW.a"; exit 1; fi; \
	    echo "drc windows bad: refused, markers of exactly LU.c and NW.a"
