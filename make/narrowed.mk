# ==============================================================================
# narrowed.mk : held-value check of the edge lanes' candidate stages
# ==============================================================================

.PHONY: edge-narrow edge-narrow-bad

# ------------------------------------------------------------------------------
# Bench run with the stage assertions
# ------------------------------------------------------------------------------

# The testbench runs one case on the RTL in four states from an all-X start.
# The edge lane asserts that every stage from 6 on is read under its candidate
# tag only with the values that this candidate loaded.
NARROW_OUT  ?= $(VERIF)/narrowed
NARROW_RTL  ?= $(RTL_FILES)
NARROW_TEST ?= basic

edge-narrow:
	@mkdir -p $(NARROW_OUT); start=$$(date +%s); \
	printf '%s\n' $(NARROW_RTL) tb/fescue_dfm_tb.sv $(CELL_MODELS) > $(NARROW_OUT)/files.f; \
	$(call run_sim_from_x,$(NARROW_OUT)/files.f,fescue_dfm_tb,+test=$(NARROW_TEST),$(NARROW_OUT)/sim.log); \
	status=$$?; grep -E "BENCH|read while held" $(NARROW_OUT)/sim.log | head -n 20; \
	echo "edge narrow: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! tail -n 5 $(NARROW_OUT)/sim.log | grep -q "^BENCH PASS"; then \
	    echo "edge narrow: failed"; exit 1; fi; \
	if grep -q "read while held" $(NARROW_OUT)/sim.log; then echo "edge narrow: failed"; exit 1; fi; \
	echo "edge narrow: passed"

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------

# A copy of the edge lane whose stage 9 gate takes the tag of stage 7. The run
# must fail on the assertion of stage 9.
NARROW_BAD := $(VERIF)/narrowed_bad

edge-narrow-bad:
	@mkdir -p $(NARROW_BAD)
	patch -s -o - rtl/edge_lane.sv < $(BAD)/edge_narrow_bad/stage_enable.patch > $(NARROW_BAD)/edge_lane.sv
	@$(MAKE) --no-print-directory edge-narrow NARROW_OUT=$(NARROW_BAD) \
	    NARROW_RTL="$(subst rtl/edge_lane.sv,$(NARROW_BAD)/edge_lane.sv,$(RTL_FILES))" \
	    > $(NARROW_BAD)/run.log 2>&1; status=$$?; cat $(NARROW_BAD)/run.log; \
	if [ $$status -eq 0 ]; then echo "edge narrow bad input: accepted"; exit 1; fi; \
	grep -q "stage 9 read while held" $(NARROW_BAD)/sim.log \
	    && echo "edge narrow bad input: refused" || { echo "edge narrow bad input: no verdict of its own"; exit 1; }

BAD_CHECKS += edge-narrow-bad
