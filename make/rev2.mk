# ==============================================================================
# rev2.mk : revision 2, a metal-only change of release 1.1
# ==============================================================================

REV2          := build/$(DESIGN)_rev2
REV2_SRC      := $(REV2)/src
REV2_PATCHES  := $(sort $(wildcard eco/rev2/*.patch))
REV2_CHANGES  := eco/rev2/changes.txt
REV2_SIGNOFF  := signoff/$(DESIGN)_rev2.toml
REV2_DESIGN   := $(REV2)/design.json
REV2_RTL      = $(addprefix $(REV2_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
REV2_COPIED   := rtl model tb design.json

.PHONY: rev2-sources rev2-synth

ifeq ($(FINAL_GIVEN),)

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------

# Release 1.1's RTL, model, testbench and design file are copied and patched.
# The cases are written again by the patched model, into the copy.
$(REV2)/sources.stamp: FORCE
	@$(STAMP) $@ $(REV2_PATCHES) $(shell find rtl model tb -type f -not -name '*.pyc' | sort) design.json \
	    scripts/revision_design.py

$(REV2_DESIGN): $(REV2)/sources.stamp
	rm -rf $(REV2_SRC); mkdir -p $(REV2_SRC)
	cp -r $(REV2_COPIED) $(REV2_SRC)/
	rm -rf $(REV2_SRC)/model/__pycache__
	for patch in $(REV2_PATCHES); do patch -s -p1 -d $(REV2_SRC) < $$patch || exit 1; done
	cd $(REV2_SRC) && python3 model/make_cases.py --band-count 3 --output tests/cases > cases.log 2>&1 \
	    || { cat cases.log; exit 1; }
	python3 scripts/revision_design.py --design $(REV2_SRC)/design.json --root $(REV2_SRC) \
	    --plusarg +cases=$(REV2_SRC)/tests/cases --out $@

rev2-sources: $(REV2_DESIGN)

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# Only the compare points and the sign-off configuration use this netlist:
# the layout of revision 2 is release 1.1's, changed by the change file.
$(REV2)/synth.stamp: $(REV2_DESIGN) FORCE
	@$(STAMP) $@ $(REV2_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk

$(REV2)/1_synth.v: $(REV2)/synth.stamp
	@mkdir -p $(REV2)/logs $(REV2)/synth
	printf '%s\n' $(REV2_RTL) > $(REV2)/synth/files.f
	$(call run_synth,$(REV2)/synth,$(REV2)/synth/files.f,$(REV2)/logs/1_synth.log)
	cp $(REV2)/synth/$(DESIGN).v $@

rev2-synth: $(REV2)/1_synth.v

# ------------------------------------------------------------------------------
# Change of the final layout
# ------------------------------------------------------------------------------

# The change runs on release 1.1's final database and saves its result as
# revision 2's final stage, which the views and checks then take as they take
# the base's. A change that the compare refuses leaves no final stage.
$(REV2)/eco.stamp: $(BUILD)/7_final.odb FORCE
	@$(STAMP) $@ $(BUILD)/7_final.odb $(REV2_CHANGES) flow/eco_spares.tcl flow/spares.tcl flow/extract.tcl \
	    flow/corners.tcl $(STAGE_COMMON)

$(REV2)/7_final.odb: $(REV2)/eco.stamp
	rm -rf $(REV2)/views $(REV2)/$(DESIGN).gds $(REV2)/reports $(REV2)/checks $(REV2)/equiv $(REV2)/7_final*
	@mkdir -p $(REV2)/logs $(REV2)/reports
	ECO_STAGE=7_final $(call run_eco,$(BUILD)/7_final.odb,$(REV2_CHANGES),$(REV2),$(REV2)/logs/7_final.log) \
	    || { grep "^eco:" $(REV2)/logs/7_final.log; rm -f $@; echo "rev2: the change failed"; exit 1; }
	@grep "^eco:" $(REV2)/logs/7_final.log
	python3 scripts/eco_compare.py --start-def $(BUILD)/7_final.def --eco-def $(REV2)/7_final.def \
	    --changes $(REV2_CHANGES) --drc $(REV2)/reports/7_final.drc.rpt --log $(REV2)/logs/7_final.log \
	    > $(REV2)/reports/eco_compare.rpt || { cat $(REV2)/reports/eco_compare.rpt; rm -f $@; exit 1; }
	cat $(REV2)/reports/eco_compare.rpt

endif

# Every later step runs in revision 2's build, with its final stage taken as
# built, the patched RTL as the design's and the base's floorplan as its own.
REV2_MAKE = $(MAKE) --no-print-directory BUILD=$(REV2) FINAL_GIVEN=1 VERIF=build/verif_rev2 RTL_FILES="$(REV2_RTL)" \
    SPARES_TAKEN=$(REV2_CHANGES) FLOORPLAN_DEF=$(BUILD)/2_floorplan.def

.PHONY: rev2-eco rev2-final rev2-views
rev2-eco: $(REV2)/7_final.odb

rev2-final: $(REV2)/7_final.odb
	$(REV2_MAKE) final

rev2-views: $(REV2)/7_final.odb $(REV2)/1_synth.v
	$(REV2_MAKE) views

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

REV2_POINTS := eco/rev2/points.txt

# $(call rev2_difference,NAME,GOLDEN,CANDIDATE,EXPECTED): a register-by-register
# proof of CANDIDATE against GOLDEN that must fail on the EXPECTED points
# alone. Both netlists lose their scan outputs first.
define rev2_difference
	rm -rf $(REV2)/equiv_$(1); mkdir -p $(REV2)/equiv_$(1)/in
	python3 scripts/remove_ports.py --port scan_out $(2) $(REV2)/equiv_$(1)/in/synth.v
	python3 scripts/remove_ports.py --port scan_out $(3) $(REV2)/equiv_$(1)/in/net.v
	cp $(REV2)/equiv/rtl/in/ref.v.boxes $(REV2)/equiv_$(1)/in/ref.v.boxes
	$(call write_equiv_job,$(EQUIV_LAYOUT_JOB),$(REV2)/equiv_$(1)/in/job.yaml)
	$(call run_equiv,$(realpath $(REV2))/equiv_$(1),$(realpath $(REV2))/equiv_$(1)/run.log) \
	    && { echo "rev2 $(1): the netlists were proved equal"; exit 1; } || true
	python3 scripts/equiv_points.py --report $(REV2)/equiv_$(1)/equiv.json --expected $(4)
endef

.PHONY: rev2-points rev2-points-bad rev2-equiv rev2-equiv-base

# Release 1.1's synthesized netlist against the patched RTL's: the points
# that the change file must change. The macros' boxes come from revision 2's
# own proof.
rev2-points: rev2-equiv
	$(call rev2_difference,points,$(REV2)/1_synth.v,$(BUILD)/1_synth.v,$(REV2_POINTS))

# The same proof with one expected point left out must be refused.
rev2-points-bad: rev2-points
	@mkdir -p $(BAD_OUT)
	sed -e '/tile_event/d' $(REV2_POINTS) > $(BAD_OUT)/rev2_points.txt
	@$(call refused,python3 scripts/equiv_points.py --report $(REV2)/equiv_points/equiv.json \
	    --expected $(BAD_OUT)/rev2_points.txt,$(BAD_OUT)/rev2_points.log)

# The project's two proofs on revision 2: the patched RTL against its
# synthesized netlist, then that netlist against the changed layout's.
rev2-equiv: $(REV2)/7_final.odb $(REV2)/1_synth.v
	$(REV2_MAKE) equiv

# Release 1.1's synthesized netlist, proved equal to its RTL by make equiv,
# against the changed layout's: it must fail on the changed points alone.
rev2-equiv-base: rev2-equiv
	$(call rev2_difference,base,$(BUILD)/1_synth.v,$(REV2)/equiv/netlist.v,$(REV2_POINTS))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

REV2_VIEWS   := $(REV2)/views
REV2_HANDOFF := handoff/rev2
REV2_HANDOFF_VIEWS := $(REV2_VIEWS)/$(DESIGN).lef:7_final:all:committed \
    $(REV2_VIEWS)/$(DESIGN)_slow.lib:7_final:slow:committed $(REV2_VIEWS)/$(DESIGN)_fast.lib:7_final:fast:committed \
    $(REV2_VIEWS)/$(DESIGN)_func.sdc:7_final:all:committed $(REV2_VIEWS)/$(DESIGN)_shift.sdc:7_final:all:committed \
    $(REV2_VIEWS)/$(DESIGN)_capture.sdc:7_final:all:committed $(REV2_VIEWS)/$(DESIGN)_pins.csv:7_final:all:committed \
    $(REV2_VIEWS)/$(DESIGN)_spares.csv:7_final:all:committed \
    $(REV2_VIEWS)/$(DESIGN).v:7_final:all:checksum $(REV2)/$(DESIGN).gds:8_gds:all:checksum \
    $(REV2)/7_final_slow.spef:7_final:slow:checksum $(REV2)/7_final_fast.spef:7_final:fast:checksum

.PHONY: rev2-handoff rev2-check-handoff
rev2-handoff: rev2-views
	@mkdir -p $(REV2_HANDOFF)
	cp $(REV2_VIEWS)/$(DESIGN).lef $(REV2_VIEWS)/$(DESIGN)_slow.lib $(REV2_VIEWS)/$(DESIGN)_fast.lib \
	    $(REV2_VIEWS)/$(DESIGN)_func.sdc $(REV2_VIEWS)/$(DESIGN)_shift.sdc $(REV2_VIEWS)/$(DESIGN)_capture.sdc \
	    $(REV2_VIEWS)/$(DESIGN)_pins.csv $(REV2_VIEWS)/$(DESIGN)_spares.csv $(REV2_HANDOFF)/
	python3 scripts/manifest.py --view $(REV2_HANDOFF_VIEWS) --out $(REV2_HANDOFF)/MANIFEST

rev2-check-handoff: rev2-views
	python3 scripts/manifest.py --view $(REV2_HANDOFF_VIEWS) --check $(REV2_HANDOFF)/MANIFEST

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The sign-off command, the layout checks, the scan and unknown-value
# simulations, and the proofs and compare points of the change.
.PHONY: rev2-signoff rev2-checks
rev2-checks: $(REV2)/7_final.odb $(REV2)/1_synth.v
	@failed=0; \
	$(REV2_MAKE) layout-checks || failed=$$((failed + 1)); \
	$(REV2_MAKE) -k scan-shift scan-capture xcheck || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -k rev2-equiv-base rev2-points rev2-check-handoff rev2-bench-base || failed=$$((failed + 1)); \
	echo "rev2 checks: $$failed of 3 parts failed"; test $$failed -eq 0

rev2-signoff: rev2-views rev2-final
	@failed=0; \
	signoff run $(REV2_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff-rev2 || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory rev2-checks || failed=$$((failed + 1)); \
	echo "rev2 signoff: $$failed of 2 parts failed"; test $$failed -eq 0

# ------------------------------------------------------------------------------
# Revision 2's testbench on release 1.1's RTL
# ------------------------------------------------------------------------------

# The bench must fail there: on the ID in every run and on the event rule in
# the flat run, which holds the drift rule's frames.
REV2_BENCH_BASE := $(REV2)/bench_base

.PHONY: rev2-bench-base
rev2-bench-base: $(REV2_DESIGN)
	@rm -rf $(REV2_BENCH_BASE); mkdir -p $(REV2_BENCH_BASE)
	python3 scripts/revision_design.py --design $(REV2_SRC)/design.json --root $(REV2_SRC) --sources-root . \
	    --plusarg +cases=$(REV2_SRC)/tests/cases --out $(REV2_BENCH_BASE)/design.json
	sed -e 's|^design *=.*|design = "$(REV2_BENCH_BASE)/design.json"|' -e 's|^include *=.*||' \
	    signoff/$(DESIGN).rev2.toml > $(REV2_BENCH_BASE)/rev2.toml
	printf 'name = "$(DESIGN)-rev2-bench-base"\ninclude = ["signoff/$(DESIGN).limits.toml", "signoff/$(DESIGN).block.toml", "$(REV2_BENCH_BASE)/rev2.toml"]\n' \
	    > $(REV2_BENCH_BASE)/config.toml
	@signoff run $(REV2_BENCH_BASE)/config.toml --only design,bench -j $(THREADS) --out build/signoff-rev2-bench-base \
	    > $(REV2_BENCH_BASE)/signoff.log 2>&1; \
	grep -E "^(PASS|FAIL) |^ +fail |^SIGNOFF" $(REV2_BENCH_BASE)/signoff.log | cut -c1-200; \
	rule=$$(cat build/signoff-rev2-bench-base/bench/run.test=flat*.log 2>/dev/null | grep -c "BENCH FAIL .*drift rule, tile"); \
	if grep -q "^FAIL  bench" $(REV2_BENCH_BASE)/signoff.log && [ "$$rule" -gt 0 ]; \
	then echo "rev2 bench on release 1.1's RTL: refused, $$rule tiles against the drift rule in the flat run"; \
	else echo "rev2 bench on release 1.1's RTL: not refused on the drift rule"; exit 1; fi
