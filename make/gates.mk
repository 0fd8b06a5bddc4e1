# ==============================================================================
# gates.mk : clock-gating checks of every clock gate
# ==============================================================================

.PHONY: check-gates check-gates-bad

# Setup and hold at each gate's enable in every mode, at both corners, on
# the routed layout.
check-gates: $(VIEWS)/$(DESIGN).v
	@mkdir -p $(CHECKS)
	python3 scripts/gate_timing.py --netlist $(VIEWS)/$(DESIGN).v \
	    --mode func=$(FUNC_SDC) shift=$(SHIFT_SDC) capture=$(CAPTURE_SDC) \
	    --slow-spef $(BUILD)/7_final_slow.spef --fast-spef $(BUILD)/7_final_fast.spef \
	    --slow-libs $(SLOW_LIB_FILES) --fast-libs $(FAST_LIB_FILES) --report $(CHECKS)/gate_timing.tsv

# A gate whose enable comes through twelve buffers on a 0.5 ns clock.
check-gates-bad:
	@$(call refused,python3 scripts/gate_timing.py --netlist $(BAD)/gate_timing_bad/bad.v --top gate_timing_bad \
	    --mode func=$(BAD)/gate_timing_bad/bad.sdc --slow-libs $(SLOW_LIB_FILES) --fast-libs $(FAST_LIB_FILES) \
	    --report $(BAD_OUT)/gate_timing.tsv,$(BAD_OUT)/gate_timing.log)
	@grep -q "^miss: u_gate setup misses by" $(BAD_OUT)/gate_timing.log

LAYOUT_CHECKS += check-gates
BAD_CHECKS    += check-gates-bad
