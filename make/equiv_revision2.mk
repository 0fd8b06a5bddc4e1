# ==============================================================================
# equiv_revision2.mk : release 2.0's netlist against revision 2's RTL
# ==============================================================================

REV2_BASE    := 80432fa
REV2_PATCH   := equiv/revision2.patch
REV2_POINTS  := equiv/points.txt
REV2_RENAMED := equiv/renamed.txt
REV2_MENDS   := equiv/reset_mends.patch
REV2_EQUIV   := $(BUILD)/equiv_revision2
REV2_INPUTS  := $(REV2_EQUIV)/inputs

.PHONY: equiv-revision2-patch equiv-revision2-inputs equiv-revision2 equiv-revision2-bad gate-enables-bad \
        rename-registers-bad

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
# multiplexer in the other compare alike. The reference's registers take
# release 2.0.1's names first, because the proof pairs registers by name
# where it can and on the old names gave no answer within its hour.
#
# Revision 2's copy takes the two reset mends of release 2.0.2 first
# (base_read_data kept through a core reset, candidate tags cleared by it).
# Without them the proof found no relation between the registers and gave no
# answer within 2,378 s.
equiv-revision2-inputs: $(BUILD)/1_synth.v
	rm -rf $(REV2_INPUTS); mkdir -p $(REV2_INPUTS) $(LOGS)
	python3 scripts/revision_reference.py build --patch $(REV2_PATCH) --out $(REV2_INPUTS)/revision2
	patch --quiet --forward --directory $(REV2_INPUTS)/revision2 --strip 1 < $(REV2_MENDS)
	$(call run_reference_list,$(REV2_INPUTS)/revision2/files.f,$(REV2_INPUTS)/reference.v,$(LOGS)/equiv_revision2_reference.log)
	python3 scripts/rename_registers.py --table $(REV2_RENAMED) $(REV2_INPUTS)/reference.v $(REV2_INPUTS)/renamed.v
	python3 scripts/gate_enables.py --report $(REV2_INPUTS)/reference_gates.rpt \
	    $(REV2_INPUTS)/renamed.v $(REV2_INPUTS)/ref.v
	cp $(REV2_INPUTS)/reference.v.boxes $(REV2_INPUTS)/ref.v.boxes
	python3 scripts/remove_ports.py --port scan_out $(BUILD)/1_synth.v $(REV2_INPUTS)/netlist.v
	cp -r $(BUILD)/synth/stages $(REV2_INPUTS)/stages

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# Each proof runs in a folder of its own. The netlist's gates are rewritten
# there with the options given (the narrowed gates, and a fault for the bad
# cases), and the exit status of the proof is kept beside its report.
# $(call revision2_rewrite,NAME,OPTIONS)
define revision2_rewrite
	rm -rf $(REV2_EQUIV)/$(1); mkdir -p $(REV2_EQUIV)/$(1)/in
	python3 scripts/gate_enables.py $(2) --report $(REV2_EQUIV)/$(1)/netlist_gates.rpt \
	    $(REV2_INPUTS)/netlist.v $(REV2_EQUIV)/$(1)/in/net.v
endef

# $(call revision2_run,NAME,WALL_SECONDS)
define revision2_run
	cp -r $(REV2_INPUTS)/ref.v $(REV2_INPUTS)/ref.v.boxes $(REV2_INPUTS)/stages $(REV2_EQUIV)/$(1)/in/
	$(call write_equiv_job,$(EQUIV_REVISION2_JOB),$(REV2_EQUIV)/$(1)/in/job.yaml,$(2))
	work=$$(realpath $(REV2_EQUIV)/$(1)); ($(call run_equiv,$$work,$$work/run.log)); echo $$? > $$work/status
endef

# The narrowed loads of release 2.0 read a register only when it was loaded,
# which the proof against free registers and free SRAM outputs can't show.
# Their gates are opened instead, so that those registers load as revision 2's
# did. The points file must name exactly the registers that were opened, and
# every other gate is proved as an enable.
REV2_NARROWED := equiv/narrowed.txt
REV2_WALL     := 3600

equiv-revision2: equiv-revision2-inputs
	$(call revision2_rewrite,proof,--narrowed $(REV2_NARROWED))
	python3 scripts/equiv_points.py --gates $(REV2_EQUIV)/proof/netlist_gates.rpt --expected $(REV2_POINTS)
	$(call revision2_run,proof,$(REV2_WALL))
	python3 scripts/equiv_points.py --gates $(REV2_EQUIV)/proof/netlist_gates.rpt --expected $(REV2_POINTS) \
	    --report $(REV2_EQUIV)/proof/equiv.json --status $$(cat $(REV2_EQUIV)/proof/status)

# Bad cases, all of which must be refused:
#   points_short   the points file without the baseline capture
#   fault_high     the line buffer's gate select tied high
#   fault_swap     the same gate's hold multiplexers turned around
# The faults sit in the line buffer because its registers drive the SRAM pins
# directly, where a fault in a gate of the window was still unanswered after
# four minutes. Each proof must end with a difference at a point that its
# fault can reach, a write data pin of a line memory. A difference elsewhere,
# or no answer within the wall time, fails the case. A narrowed gate left
# closed is not among them: from reset its difference needs a drift job or a
# tile spill, and the proof gave no answer within 400 to 750 s on three such
# gates. The narrowed loads rest on their RTL assertions and the bad cases of
# make/narrowed.mk and make/gating.mk.
REV2_FAULT_GATE   := u_line_buffer.u_clock_gate.u_cell
REV2_FAULT_POINTS := $(call equiv_macro_pin,RM_IHPSG13_1P_512x64_c2_bm_bist,A_DIN[*])
REV2_SHORT_REG    := u_tile_statistics.store_capture[*]
REV2_BAD_WALL     := 600

equiv-revision2-bad: equiv-revision2-inputs
	@mkdir -p $(BAD_OUT)
	$(call revision2_rewrite,points_short,--narrowed $(REV2_NARROWED))
	grep -vxF '$(REV2_SHORT_REG)' $(REV2_POINTS) > $(BAD_OUT)/equiv_revision2_points.txt
	@$(call refused,python3 scripts/equiv_points.py --gates $(REV2_EQUIV)/points_short/netlist_gates.rpt \
	    --expected $(BAD_OUT)/equiv_revision2_points.txt,$(BAD_OUT)/equiv_revision2_points.log)
	@grep -q "^missing 64 opened registers" $(BAD_OUT)/equiv_revision2_points.log
	$(call revision2_rewrite,fault_high,--narrowed $(REV2_NARROWED) --fault high --fault-gate $(REV2_FAULT_GATE))
	$(call revision2_run,fault_high,$(REV2_BAD_WALL))
	$(call revision2_rewrite,fault_swap,--narrowed $(REV2_NARROWED) --fault swap --fault-gate $(REV2_FAULT_GATE))
	$(call revision2_run,fault_swap,$(REV2_BAD_WALL))
	@for fault in high swap; do \
	    python3 scripts/equiv_points.py --gates $(REV2_EQUIV)/fault_$$fault/netlist_gates.rpt \
	        --expected $(REV2_POINTS) --report $(REV2_EQUIV)/fault_$$fault/equiv.json \
	        --status $$(cat $(REV2_EQUIV)/fault_$$fault/status) --fails-at '$(REV2_FAULT_POINTS)' \
	        > $(BAD_OUT)/equiv_revision2_$$fault.log 2>&1; \
	    status=$$?; cat $(BAD_OUT)/equiv_revision2_$$fault.log; [ $$status -eq 0 ] || exit 1; done

# A flip-flop on the inverted output of a gate, and a gate output that reaches
# a multiplexer, have no load-enable form and must be refused.
gate-enables-bad:
	@$(call refused,python3 scripts/gate_enables.py $(BAD)/gate_enables_bad/falling.v $(BAD_OUT)/falling.v,$(BAD_OUT)/gate_enables_falling.log)
	@grep -q "u_flop: it takes the falling edge of u_gate's clock$$" $(BAD_OUT)/gate_enables_falling.log
	@$(call refused,python3 scripts/gate_enables.py $(BAD)/gate_enables_bad/mux.v $(BAD_OUT)/mux.v,$(BAD_OUT)/gate_enables_mux.log)
	@grep -q "u_gate: its clock reaches u_clock_mux/A0 (sg13g2_mux2_1)" $(BAD_OUT)/gate_enables_mux.log

# A table line that renames nothing, and one whose new name the netlist
# already holds, must each be refused.
RENAME_BAD := $(BAD)/rename_bad

rename-registers-bad:
	@$(call refused,python3 scripts/rename_registers.py --table $(RENAME_BAD)/stale.txt \
	    $(RENAME_BAD)/reference.v $(BAD_OUT)/rename_stale.v,$(BAD_OUT)/rename_stale.log)
	@grep -q "^u_fifo.depth\[\*\]  *u_fifo.g_entry\[\*\].depth  *0  FAIL$$" $(BAD_OUT)/rename_stale.log
	@$(call refused,python3 scripts/rename_registers.py --table $(RENAME_BAD)/taken.txt \
	    $(RENAME_BAD)/reference.v $(BAD_OUT)/rename_taken.v,$(BAD_OUT)/rename_taken.log)
	@grep -q "refused: 1 current names are already in the netlist, such as u_fifo.g_entry\[1\].word$$" \
	    $(BAD_OUT)/rename_taken.log

BAD_CHECKS += rename-registers-bad
