# ==============================================================================
# gating.mk : bad input for the narrowed capture clocks
# ==============================================================================

.PHONY: gate-narrow-bad

# The baseline capture of this copy is clocked after drift reads only, so a
# host read changes the macro output while the capture is not clocked. The
# basic case reads the baseline back and must stop on that assertion.
GATE_BAD      := $(BAD_OUT)/gate_narrow_bad
GATE_BAD_CASE := tests/cases/gate_narrow_bad

gate-narrow-bad:
	@mkdir -p $(GATE_BAD)
	@patch -s -o - rtl/tile_statistics.sv < $(GATE_BAD_CASE)/host_read.patch > $(GATE_BAD)/tile_statistics.sv
	@printf '%s\n' tb/fescue_dfm_tb.sv $(subst rtl/tile_statistics.sv,$(GATE_BAD)/tile_statistics.sv,$(RTL_FILES)) \
	    $(CELL_MODELS) > $(GATE_BAD)/files.f
	@$(call run_sim_from_x,$(GATE_BAD)/files.f,fescue_dfm_tb,+test=basic,$(GATE_BAD)/sim.log); status=$$?; \
	grep -m 3 "changed while its capture was not clocked" $(GATE_BAD)/sim.log; \
	if [ $$status -eq 0 ]; then echo "narrowed capture bad input: accepted"; exit 1; fi; \
	grep -q "baseline read data changed while its capture was not clocked" $(GATE_BAD)/sim.log \
	    && echo "narrowed capture bad input: refused by its assertion" \
	    || { tail -n 5 $(GATE_BAD)/sim.log; echo "narrowed capture bad input: failed without the assertion"; exit 1; }

BAD_CHECKS += gate-narrow-bad
