# ==============================================================================
# spares.mk : spare-cell check and hand-off table
# ==============================================================================

SPARES_DEF   ?= $(BUILD)/7_final.def
SPARES_TABLE := $(VIEWS)/$(DESIGN)_spares.csv
SPARES_BAD   := $(BAD_OUT)/spares_bad

.PHONY: check-spares spare-table check-spares-bad

check-spares: $(SPARES_DEF)
	@mkdir -p $(CHECKS)
	python3 scripts/spare_check.py --def $(SPARES_DEF) --lef $(MACRO_LEFS) --report $(CHECKS)/spares.rpt

# ------------------------------------------------------------------------------
# Hand-off table
# ------------------------------------------------------------------------------

# The table is written whenever the DEF could be read, since it describes the
# layout as it is. The verdict on the spares belongs to check-spares.
spare-table: $(SPARES_TABLE)

$(SPARES_TABLE): $(SPARES_DEF) scripts/spare_check.py
	@mkdir -p $(CHECKS)
	@status=0; python3 scripts/spare_check.py --def $(SPARES_DEF) --lef $(MACRO_LEFS) \
	    --report $(CHECKS)/spares.rpt --table $@ > $(CHECKS)/spare_table.log 2>&1 || status=$$?; \
	    tail -n 1 $(CHECKS)/spare_table.log; \
	    if [ $$status -gt 1 ] || [ ! -s $@ ]; then cat $(CHECKS)/spare_table.log; rm -f $@; \
	        echo "spare table: not written"; exit 1; fi; \
	    echo "spare table: $$(( $$(wc -l < $@) - 1 )) instances written to $@"

# ------------------------------------------------------------------------------
# Bad input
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
