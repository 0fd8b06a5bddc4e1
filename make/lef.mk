# ==============================================================================
# lef.mk : the abstract against an earlier release's
# ==============================================================================

.PHONY: lef-compare lef-compare-bad

# LEF_BASE is the earlier abstract, for example release 1.1's from its
# commit: git show 2b006f9:handoff/fescue_dfm.lef > build/lef_1.1.lef
LEF_BASE ?= build/lef_1.1.lef
lef-compare: $(VIEWS)/$(DESIGN).lef
	@test -f $(LEF_BASE) || { echo "lef-compare: give the earlier abstract as LEF_BASE=FILE"; exit 1; }
	python3 scripts/lef_compare.py --base $(LEF_BASE) --new $(VIEWS)/$(DESIGN).lef

# The committed abstract against a copy with one pin moved by 1 um.
lef-compare-bad:
	@mkdir -p $(BAD_OUT)
	sed -e '0,/^ *RECT /s/RECT  *\([0-9.]*\) \([0-9.]*\) /RECT \1 1\2 /' handoff/$(DESIGN).lef > $(BAD_OUT)/moved.lef
	@$(call refused,python3 scripts/lef_compare.py --base handoff/$(DESIGN).lef --new $(BAD_OUT)/moved.lef,$(BAD_OUT)/lef_compare.log)

BAD_CHECKS += lef-compare-bad
