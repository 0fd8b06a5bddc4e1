# ==============================================================================
# equiv_revision2.mk : release 2.0's netlist against revision 2's RTL
# ==============================================================================

REV2_BASE   := 80432fa
REV2_PATCH  := equiv/revision2.patch
REV2_POINTS := equiv/points.txt
REV2_EQUIV  := $(BUILD)/equiv_revision2
REV2_INPUTS := $(REV2_EQUIV)/inputs

.PHONY: equiv-revision2-patch equiv-revision2-inputs equiv-revision2 equiv-revision2-bad gate-enables-bad

# ------------------------------------------------------------------------------
# Reference of revision 2
# ------------------------------------------------------------------------------

# Written from the history. Run this target again and commit its patch
# whenever rtl/ or design.json changes, because the reference build refuses a
# patch that no longer gives back revision 2. The checksums in its head let a
# checkout without history prove that the copy it gives back is revision 2's
# RTL.
equiv-revision2-patch:
	python3 scripts/revision_reference.py write --base $(REV2_BASE) --out $(REV2_PATCH) \
	    --title "release 2.0's RTL against revision 2's" --target $@

# Both sides lose their scan outputs, and their clock gates become load
# enables, so that a register gated in one design and loaded through a
# multiplexer in the other compare alike.
equiv-revision2-inputs: $(BUILD)/1_synth.v
	rm -rf $(REV2_INPUTS); mkdir -p $(REV2_INPUTS) $(LOGS)
	python3 scripts/revision_reference.py build --patch $(REV2_PATCH) --out $(REV2_INPUTS)/revision2
	$(call run_reference_list,$(REV2_INPUTS)/revision2/files.f,$(REV2_INPUTS)/reference.v,$(LOGS)/equiv_revision2_reference.log)
	python3 scripts/gate_enables.py --report $(REV2_INPUTS)/reference_gates.rpt \
	    $(REV2_INPUTS)/reference.v $(REV2_INPUTS)/ref.v
	cp $(REV2_INPUTS)/reference.v.boxes $(REV2_INPUTS)/ref.v.boxes
	python3 scripts/remove_ports.py --port scan_out $(BUILD)/1_synth.v $(REV2_INPUTS)/netlist.v
	cp -r $(BUILD)/synth/stages $(REV2_INPUTS)/stages

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# One proof in a folder of its own. The netlist's gates are rewritten there,
# with the options given (a fault for the bad cases), and the exit status of
# the proof is kept beside its report.
# $(call revision2_proof,NAME,OPTIONS)
define revision2_proof
	rm -rf $(REV2_EQUIV)/$(1); mkdir -p $(REV2_EQUIV)/$(1)/in
	python3 scripts/gate_enables.py $(2) --report $(REV2_EQUIV)/$(1)/netlist_gates.rpt \
	    $(REV2_INPUTS)/netlist.v $(REV2_EQUIV)/$(1)/in/net.v
	cp -r $(REV2_INPUTS)/ref.v $(REV2_INPUTS)/ref.v.boxes $(REV2_INPUTS)/stages $(REV2_EQUIV)/$(1)/in/
	$(call write_equiv_job,$(EQUIV_REVISION2_JOB),$(REV2_EQUIV)/$(1)/in/job.yaml)
	work=$$(realpath $(REV2_EQUIV)/$(1)); ($(call run_equiv,$$work,$$work/run.log)); echo $$? > $$work/status
endef

# Every compare point must agree except those in the points file, exactly.
# With free registers the compare points are the ports and the SRAM pins, so a
# register whose load was narrowed needs no entry while its stale value reaches
# none of them.
equiv-revision2: equiv-revision2-inputs
	$(call revision2_proof,proof,)
	python3 scripts/equiv_points.py --report $(REV2_EQUIV)/proof/equiv.json --expected $(REV2_POINTS) \
	    --status $$(cat $(REV2_EQUIV)/proof/status)

# The netlist with the select of the line buffer's gate tied high, and with
# that gate's hold multiplexers turned around, must each be refused for
# differences that were found. Its registers drive the SRAM pins directly,
# where a fault in a gate of the window was still unanswered after four
# minutes. The points of the first, with one left out, must be refused too.
REV2_FAULT_GATE := u_line_buffer.u_clock_gate.u_cell

equiv-revision2-bad: equiv-revision2-inputs
	@mkdir -p $(BAD_OUT)
	$(call revision2_proof,fault_high,--fault high --fault-gate $(REV2_FAULT_GATE))
	$(call revision2_proof,fault_swap,--fault swap --fault-gate $(REV2_FAULT_GATE))
	@for fault in high swap; do \
	    $(call refused,python3 scripts/equiv_points.py --report $(REV2_EQUIV)/fault_$$fault/equiv.json \
	        --expected $(REV2_POINTS) --status $$(cat $(REV2_EQUIV)/fault_$$fault/status),$(BAD_OUT)/equiv_revision2_$$fault.log) \
	    && grep -q "^verdict NOT-EQUIVALENT" $(BAD_OUT)/equiv_revision2_$$fault.log || exit 1; done
	sed -n 's/^differs: //p' $(BAD_OUT)/equiv_revision2_high.log | sed 1d > $(BAD_OUT)/equiv_revision2_points.txt
	@$(call refused,python3 scripts/equiv_points.py --report $(REV2_EQUIV)/fault_high/equiv.json \
	    --expected $(BAD_OUT)/equiv_revision2_points.txt --status $$(cat $(REV2_EQUIV)/fault_high/status),$(BAD_OUT)/equiv_revision2_points.log)
	@grep -q "^unexpected 1 points differ" $(BAD_OUT)/equiv_revision2_points.log

# A flip-flop on the inverted output of a gate, and a gate output that reaches
# a multiplexer, have no load-enable form and must be refused.
gate-enables-bad:
	@$(call refused,python3 scripts/gate_enables.py $(BAD)/gate_enables_bad/falling.v $(BAD_OUT)/falling.v,$(BAD_OUT)/gate_enables_falling.log)
	@grep -q "u_flop: it takes the falling edge of u_gate's clock$$" $(BAD_OUT)/gate_enables_falling.log
	@$(call refused,python3 scripts/gate_enables.py $(BAD)/gate_enables_bad/mux.v $(BAD_OUT)/mux.v,$(BAD_OUT)/gate_enables_mux.log)
	@grep -q "u_gate: its clock reaches u_clock_mux/A0 (sg13g2_mux2_1)" $(BAD_OUT)/gate_enables_mux.log

