# The kit's whole DRC deck, extra rules and density included, on each revision's final GDS

DRC_FULL := build/drc_full
DRC_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DRC_PARTS := 4
DRC_FULL_A_GDS ?= $(BUILD)/final/final.gds
DRC_FULL_B_GDS ?= build/revb/final/final.gds
.PHONY: drc-full-A drc-full-B drc-full-broken

# Run the deck on a GDS as it stands (name, GDS, top cell)
# The deck's extra rules run on one core and take over an hour at this size.
define drc_full
	@test -s $(2) || { echo "drc: FAIL, $(2) is missing"; exit 1; }
	@rm -rf $(DRC_FULL)/$(1)
	@mkdir -p $(DRC_FULL)/$(1)
	-$(PYTHON_EXE) $(DRC_DECK) --path=$(abspath $(2)) --topcell=$(3) --run_dir=$(abspath $(DRC_FULL)/$(1)) --mp=$(DRC_PARTS) \
		> $(DRC_FULL)/$(1).log 2>&1
	python3 -B scripts/drc_markers.py --run-dir $(DRC_FULL)/$(1) --log $(DRC_FULL)/$(1).log
endef

drc-full-A:
	$(call drc_full,A,$(DRC_FULL_A_GDS),pucch_detector)

drc-full-B:
	$(call drc_full,B,$(DRC_FULL_B_GDS),pucch_detector)

# The marker count must fail on a small layout with a Metal1 wire under the minimum width
drc-full-broken:
	@mkdir -p $(DRC_FULL)
	@$(PYTHON_EXE) -B scripts/drc_markers.py --write-bad $(DRC_FULL)/bad.gds
	@if $(MAKE) --no-print-directory drc-full-bad > $(DRC_FULL)/broken.log 2>&1; then \
		echo "drc-full-broken: FAIL, the narrow wire went unnoticed"; exit 1; fi
	@grep -q 'rule M1.a' $(DRC_FULL)/broken.log || { echo "drc-full-broken: FAIL, rule M1.a not named"; exit 1; }
	@echo "drc-full-broken: PASS, the marker count fails on a Metal1 wire under the minimum width"

.PHONY: drc-full-bad
drc-full-bad:
	$(call drc_full,bad,$(DRC_FULL)/bad.gds,bad)
