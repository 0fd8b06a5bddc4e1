# ==============================================================================
# spares.mk : spare-cell check and hand-off table
# ==============================================================================

SPARES_DEF   ?= $(BUILD)/7_final.def
SPARES_TAKEN ?=
SPARES_TABLE := $(VIEWS)/$(DESIGN)_spares.csv
SPARES_BAD   := $(BAD_OUT)/spares_bad

# Change files already made on SPARES_DEF, in the order they were made. Their
# spares are left out of the reach, and the table marks them in a last column.
TAKEN_OPTIONS := $(foreach changes,$(SPARES_TAKEN),--taken $(changes))

.PHONY: check-spares spare-table check-spares-bad check-spares-taken-bad

check-spares: $(SPARES_DEF) $(SPARES_TAKEN)
	@mkdir -p $(CHECKS)
	python3 scripts/spare_check.py --def $(SPARES_DEF) --lef $(MACRO_LEFS) $(TAKEN_OPTIONS) \
	    --report $(CHECKS)/spares.rpt

# ------------------------------------------------------------------------------
# Hand-off table
# ------------------------------------------------------------------------------

# The table is written whenever the DEF could be read, since it describes the
# layout as it is. The verdict on the spares belongs to check-spares.
spare-table: $(SPARES_TABLE)

# The stamp covers the change files as well, so that a table written with the
# taken column is written again once they are dropped.
$(CHECKS)/spare_table.stamp: FORCE
	@$(STAMP) $@ scripts/spare_check.py $(SPARES_TAKEN)

$(SPARES_TABLE): $(SPARES_DEF) $(CHECKS)/spare_table.stamp
	@mkdir -p $(CHECKS)
	@status=0; python3 scripts/spare_check.py --def $(SPARES_DEF) --lef $(MACRO_LEFS) $(TAKEN_OPTIONS) \
	    --report $(CHECKS)/spares.rpt --table $@ > $(CHECKS)/spare_table.log 2>&1 || status=$$?; \
	    tail -n 1 $(CHECKS)/spare_table.log; \
	    if [ $$status -gt 1 ] || [ ! -s $@ ]; then cat $(CHECKS)/spare_table.log; rm -f $@; \
	        echo "spare table: not written"; exit 1; fi; \
	    echo "spare table: $$(( $$(wc -l < $@) - 1 )) instances written to $@"

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The final DEF without the spare clusters of the consumers zone. The check
# must fail on that zone and on reach from a cell inside it.
check-spares-bad: $(SPARES_DEF)
	@mkdir -p $(SPARES_BAD)
	python3 tests/cases/spares_bad/remove_zone.py --def $(SPARES_DEF) --lef $(MACRO_LEFS) \
	    --zone consumers --out $(SPARES_BAD)/bad.def
	@$(call refused,python3 scripts/spare_check.py --def $(SPARES_BAD)/bad.def --lef $(MACRO_LEFS) \
	    --report $(SPARES_BAD)/spares.rpt,$(SPARES_BAD)/spares.log)
	@grep -q "^reach .* (consumers), .* FAIL$$" $(SPARES_BAD)/spares.log \
	    && grep -q "^zone consumers .* FAIL$$" $(SPARES_BAD)/spares.log \
	    && echo "spares bad input: refused on reach and on the consumers zone" \
	    || { echo "spares bad input: refused, but not on reach and the consumers zone"; exit 1; }

# The final DEF with the change of tests/cases/spares_bad/changes.txt made on
# its nets, and one input of a spare outside that change moved onto a logic
# net. Given the change file, the check must pass the taken spares and the
# ties, and fail that input.
SPARES_TAKEN_BAD := tests/cases/spares_bad/changes.txt

check-spares-taken-bad: $(SPARES_DEF)
	@mkdir -p $(SPARES_BAD)
	python3 tests/cases/spares_bad/move_input.py --def $(SPARES_DEF) --changes $(SPARES_TAKEN_BAD) \
	    --out $(SPARES_BAD)/taken_bad.def
	@$(call refused,python3 scripts/spare_check.py --def $(SPARES_BAD)/taken_bad.def --lef $(MACRO_LEFS) \
	    --taken $(SPARES_TAKEN_BAD) --report $(SPARES_BAD)/taken.rpt,$(SPARES_BAD)/taken.log)
	@grep -q "^taken .* pass$$" $(SPARES_BAD)/taken.log && grep -q "^ties .* pass$$" $(SPARES_BAD)/taken.log \
	    && grep -q "^inputs .* FAIL$$" $(SPARES_BAD)/taken.log \
	    && grep -q "^  spare_c[0-9]*_[a-z0-9]*_[0-9]*/[A-Z0-9_]* is on .*, not a spare tie net$$" $(SPARES_BAD)/taken.log \
	    && echo "spares taken bad input: refused on the input of a spare outside the change" \
	    || { echo "spares taken bad input: refused, but not on that input alone"; exit 1; }
