# ==============================================================================
# tools.mk : tool commands of the flow
# ==============================================================================

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(call run_synth,OUT_DIR,FILE_LIST,LOG)
run_synth = env SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(1) SYNTH_FILE_LIST=$(2) \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIB_FILES)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(SC_LEF) \
	$(SYNTH_TOOL) tools/synth.tcl > $(3) 2>&1

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# The stage scripts source the hooks that hold laypnr's own commands.
PNR_HOOKS := tools/pnr_hooks.tcl

# $(call run_pnr,SCRIPT,LOG)
run_pnr = env FLOW_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# The router heads each file that it writes with its name and version. The
# hand-off views go without that line.
# $(call strip_pnr_header,FILE)
strip_pnr_header = sed -i '1{/generated-by: $(PNR_TOOL) /d}' $(1)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# $(call run_sim,FILE_LIST,TOP,SEED,LOG)
run_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# Four states from an all-X start, at zero delay: the kit's cell and SRAM
# models run with their specify blocks off, and so with no timing checks.
# $(call run_sim_from_x,FILE_LIST,TOP,PLUSARGS,LOG)
run_sim_from_x = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps --seed 1 \
	--threads $(VERIF_THREADS) $(3) > $(4) 2>&1

# The same run with each net's time high and toggle count written as SAIF,
# for the nets under SCOPE over the whole run.
# $(call run_sim_activity,FILE_LIST,TOP,PLUSARGS,SCOPE,SAIF,THREADS,LOG)
run_sim_activity = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps --seed 1 \
	--threads $(6) --activity $(5) --activity-scope $(4) $(3) > $(7) 2>&1

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The reference drops the scan outputs, which the RTL ties low and the layout
# drives from the chains. scan_en is held low in the job, so the scan muxes
# pass functional data.
# $(call run_reference,OUT_FILE,LOG)
run_reference = $(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	--remove-port scan_out --findings $(1).findings -o $(1) $(RTL_FILES) > $(2) 2>&1

# The same reference from the sources named in a file list.
# $(call run_reference_list,FILE_LIST,OUT_FILE,LOG)
run_reference_list = $(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	--remove-port scan_out --findings $(2).findings -o $(2) $$(cat $(1)) > $(3) 2>&1

# $(call run_equiv,WORK_DIR,LOG): the job and its inputs lie in WORK_DIR/in.
run_equiv = cd $(1) && $(EQUIV_TOOL) --config in/job.yaml > $(2) 2>&1

comma := ,
empty :=
space := $(empty) $(empty)
equiv_libraries = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(SLOW_LIB_FILES)))

# The RTL is proved equal to the synthesized netlist with free registers and
# the synthesis hints. The layout netlist is then proved equal to the
# synthesized one register by register, which takes seconds where a direct
# proof against the RTL took over half an hour.
EQUIV_RTL_JOB    := tools/equiv.yaml
EQUIV_LAYOUT_JOB := tools/equiv_layout.yaml

# The synthesized netlist against the word-level copy of the RTL that synthesis
# writes, register by register, which takes about five minutes.
EQUIV_REGISTER_JOB := tools/equiv_registers.yaml

# Revision 2's RTL against the synthesized netlist, both with their clock
# gates rewritten as load enables. Every difference is listed, so that the
# expected points can be matched exactly. Both designs start from rst_n and
# presetn held low for 8 ticks of clk and 7 of pclk, because from free states
# the two core synchronizers power up apart and the netlist leaves reset
# first. The edge at which a reset ends is taken as held (race: hold), because
# each reset is released by a flop on the clock that it resets and its
# recovery and removal are timed.
EQUIV_REVISION2_JOB := tools/equiv_revision2.yaml

# A proof from reset names a macro pin by the macro's cell, not its instance.
# $(call equiv_macro_pin,CELL,PIN)
equiv_macro_pin = $$box.cell:$(1).$(2)

# The wall time, where a template asks for one, is given by the caller.
# $(call write_equiv_job,TEMPLATE,JOB_FILE[,WALL_SECONDS])
write_equiv_job = sed -e 's|@TOP@|$(DESIGN)|g' -e "s|@LIBS@|$(equiv_libraries)|g" \
	-e 's|@THREADS@|$(THREADS)|g' -e 's|@WALL@|$(3)|g' $(1) > $(2)
