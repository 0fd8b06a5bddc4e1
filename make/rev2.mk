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

# Every later step runs in revision 2's build, with its final stage taken as
# built and the patched RTL as the design's.
REV2_MAKE = $(MAKE) --no-print-directory BUILD=$(REV2) VERIF=build/verif_rev2 RTL_FILES="$(REV2_RTL)" \
    SPARES_TAKEN=$(REV2_CHANGES) -o $(REV2)/7_final.odb -o $(REV2)/1_synth.v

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
	cp $(BUILD)/equiv/rtl/in/ref.v.boxes $(REV2)/equiv_$(1)/in/ref.v.boxes
	$(call write_equiv_job,$(EQUIV_LAYOUT_JOB),$(REV2)/equiv_$(1)/in/job.yaml)
	$(call run_equiv,$(realpath $(REV2))/equiv_$(1),$(realpath $(REV2))/equiv_$(1)/run.log) \
	    && { echo "rev2 $(1): the netlists were proved equal"; exit 1; } || true
	python3 scripts/equiv_points.py --report $(REV2)/equiv_$(1)/equiv.json --expected $(4)
endef

.PHONY: rev2-points rev2-points-bad rev2-equiv rev2-equiv-base

# Release 1.1's synthesized netlist against the patched RTL's: the points
# that the change file must change.
rev2-points: $(REV2)/1_synth.v $(BUILD)/1_synth.v
	@test -f $(BUILD)/equiv/rtl/in/ref.v.boxes || $(MAKE) --no-print-directory equiv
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
