# ==============================================================================
# capture.mk : scan capture simulation of the final netlist
# ==============================================================================

.PHONY: scan-capture scan-capture-bad

# ------------------------------------------------------------------------------
# Capture test
# ------------------------------------------------------------------------------

# Every pattern is shifted into the chains of the final netlist, captured on
# one clock and shifted out. Each unloaded bit is named through the traced
# chain order and compared with the synthesized netlist, whose registers are
# set to the same values by name and clocked once.
CAPTURE_NETLIST   ?= $(FINAL_NETLIST)
CAPTURE_REFERENCE ?= $(BUILD)/1_synth.v
CAPTURE_OUT       ?= $(VERIF)/capture
CAPTURE_ORDER     ?= $(CAPTURE_OUT)/order.txt
CAPTURE_CLOCKS    ?= clk pclk
CAPTURE_SEEDS     ?= 1 2 3 4

scan-capture: $(CAPTURE_NETLIST) $(CAPTURE_REFERENCE)
	@mkdir -p $(CAPTURE_OUT); start=$$(date +%s); \
	rm -f $(addprefix $(CAPTURE_OUT)/,order.txt captures.txt reference.txt unload.txt mismatches.txt); \
	trace=0; python3 scripts/scan_shift.py --netlist $(CAPTURE_NETLIST) --liberty $(firstword $(SLOW_LIB_FILES)) \
	    --order $(CAPTURE_OUT)/order.txt > $(CAPTURE_OUT)/trace.log 2>&1 || trace=1; \
	cat $(CAPTURE_OUT)/trace.log; \
	prepare=0; python3 scripts/scan_capture.py prepare --netlist $(CAPTURE_NETLIST) --reference $(CAPTURE_REFERENCE) \
	    --liberty $(firstword $(SLOW_LIB_FILES)) --order $(CAPTURE_ORDER) --clocks $(CAPTURE_CLOCKS) \
	    --seeds $(CAPTURE_SEEDS) --out $(CAPTURE_OUT) > $(CAPTURE_OUT)/prepare.log 2>&1 || prepare=1; \
	cat $(CAPTURE_OUT)/prepare.log; reference=2; netlist=2; \
	if [ $$prepare -eq 0 ]; then \
	    printf '%s\n' +incdir+$(CAPTURE_OUT) tb/scan_capture_flop.sv $(CAPTURE_OUT)/reference_tb.sv \
	        $(CAPTURE_OUT)/reference.v $(CELL_MODELS) > $(CAPTURE_OUT)/reference.f; \
	    $(call run_sim_from_x,$(CAPTURE_OUT)/reference.f,scan_capture_reference_tb,$$(cat $(CAPTURE_OUT)/reference.args),$(CAPTURE_OUT)/reference.log) \
	        && reference=0 || reference=1; \
	    grep -v warning $(CAPTURE_OUT)/reference.log; \
	    printf '%s\n' +incdir+$(CAPTURE_OUT) tb/scan_capture_tb.sv $(CAPTURE_NETLIST) $(CELL_MODELS) \
	        > $(CAPTURE_OUT)/netlist.f; \
	    $(call run_sim_from_x,$(CAPTURE_OUT)/netlist.f,scan_capture_tb,$$(cat $(CAPTURE_OUT)/netlist.args),$(CAPTURE_OUT)/netlist.log) \
	        && netlist=0 || netlist=1; \
	    grep -v warning $(CAPTURE_OUT)/netlist.log; \
	fi; \
	python3 scripts/scan_capture.py judge --order $(CAPTURE_ORDER) --out $(CAPTURE_OUT) \
	    --steps trace=$$trace prepare=$$prepare reference=$$reference netlist=$$netlist; status=$$?; \
	echo "scan capture: $$(( $$(date +%s) - start )) s"; exit $$status

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------

# The same test with two flops of one chain swapped in the order that it
# reads. It must fail with a mismatch on both names.
CAPTURE_BAD ?= $(VERIF)/capture_bad

scan-capture-bad:
	@mkdir -p $(CAPTURE_BAD); \
	$(MAKE) --no-print-directory scan-capture CAPTURE_OUT=$(CAPTURE_BAD)/good > $(CAPTURE_BAD)/good.log 2>&1 \
	    || { tail -n 2 $(CAPTURE_BAD)/good.log; echo "scan capture bad input: the traced order fails already"; exit 1; }; \
	python3 tests/cases/capture_bad/capture_bad.py write --order $(CAPTURE_BAD)/good/order.txt \
	    --data $(CAPTURE_BAD)/good --netlist $(CAPTURE_REFERENCE) --liberty $(firstword $(SLOW_LIB_FILES)) \
	    --out $(CAPTURE_BAD)/order.txt || exit 1; \
	$(MAKE) --no-print-directory scan-capture CAPTURE_OUT=$(CAPTURE_BAD)/swap CAPTURE_ORDER=$(CAPTURE_BAD)/order.txt \
	    > $(CAPTURE_BAD)/swap.log 2>&1; status=$$?; \
	grep -E "^(  mismatch|clock|clk|pclk|scan capture:)" $(CAPTURE_BAD)/swap.log; \
	python3 tests/cases/capture_bad/capture_bad.py judge --order $(CAPTURE_BAD)/order.txt \
	    --mismatches $(CAPTURE_BAD)/swap/mismatches.txt --log $(CAPTURE_BAD)/swap.log --status $$status
