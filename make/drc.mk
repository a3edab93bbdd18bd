# The kit's extra DRC rules and density rules on each revision's final GDS

DRC_FULL := build/drc_full
DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
DRC_THREADS := 8
DRC_FULL_A_GDS ?= $(BUILD)/final/final.gds
DRC_FULL_B_GDS ?= build/revb/final/final.gds
DRC_FULL_A1_GDS ?= build/a1/final/final.gds
DRC_FULL_B1_GDS ?= build/b1/final/final.gds
DRC_FULL_DECKS ?= density sg13g2_maximal
.PHONY: drc-full-A drc-full-B drc-full-broken drc-density-A1 drc-density-B1

# Run the kit's extra and density decks on a GDS as it stands (name, GDS, top cell)
# Sign-off runs the main rules. These two decks take about an hour at this size and up to 30 GB, so run
# them alone, never beside a sign-off run.
define drc_full
	@test -s $(2) || { echo "drc: FAIL, $(2) is missing"; exit 1; }
	@rm -rf $(DRC_FULL)/$(1)
	@mkdir -p $(DRC_FULL)/$(1)
	@for deck in $(DRC_FULL_DECKS); do \
		echo "drc: $(1) $$deck deck"; \
		klayout -b -r $(DRC_DECKS)/$$deck.drc -rd input=$(abspath $(2)) -rd topcell=$(3) \
			-rd report=$(abspath $(DRC_FULL)/$(1))/$$deck.lyrdb -rd log=$(abspath $(DRC_FULL)/$(1))/$$deck.log \
			-rd threads=$(DRC_THREADS) -rd run_mode=deep -rd precheck_drc=false -rd density_sanity=false \
			-rd no_recommended=false -rd drc_json=$(DRC_DECKS)/../../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json \
			-rd drc_json_default=$(DRC_DECKS)/sg13g2_tech_default.json \
			> $(DRC_FULL)/$(1)/$$deck.out 2>&1 || echo "drc: $$deck deck stopped with status $$?"; \
	done
	python3 -B scripts/drc_markers.py --run-dir $(DRC_FULL)/$(1) --decks $(DRC_FULL_DECKS)
endef

drc-full-A:
	$(call drc_full,A,$(DRC_FULL_A_GDS),pucch_detector)

drc-full-B:
	$(call drc_full,B,$(DRC_FULL_B_GDS),pucch_detector)

# The density deck alone on A1 and B1, whose extra rules run in tiles
drc-density-A1:
	@$(MAKE) --no-print-directory drc-density-run NAME=A1 GDS=$(DRC_FULL_A1_GDS) DRC_FULL_DECKS=density

drc-density-B1:
	@$(MAKE) --no-print-directory drc-density-run NAME=B1 GDS=$(DRC_FULL_B1_GDS) DRC_FULL_DECKS=density

.PHONY: drc-density-run
drc-density-run:
	$(call drc_full,$(NAME),$(GDS),pucch_detector)

# The marker count must fail on a small layout with a Metal1 fill tile under the minimum width
drc-full-broken:
	@mkdir -p $(DRC_FULL)
	@$(PYTHON_EXE) -B scripts/drc_markers.py --write-bad $(DRC_FULL)/bad.gds
	@if $(MAKE) --no-print-directory drc-full-bad > $(DRC_FULL)/broken.log 2>&1; then \
		echo "drc-full-broken: FAIL, the narrow fill tile went unnoticed"; exit 1; fi
	@grep -q 'rule M1Fil.a1' $(DRC_FULL)/broken.log || { echo "drc-full-broken: FAIL, rule M1Fil.a1 not named"; exit 1; }
	@echo "drc-full-broken: PASS, the marker count fails on a Metal1 fill tile under the minimum width"

.PHONY: drc-full-bad
drc-full-bad:
	$(call drc_full,bad,$(DRC_FULL)/bad.gds,bad)

# Run the kit's extra-rule deck in tiles, side by side (name, GDS, top cell)
# On the whole die the deck had run for over an hour on one core without a single rule's result. Each tile is
# cut with 30 um of margin, more than the deck's longest reach (20 um, latch-up), and only markers centred
# in a tile's core count, so that the cuts' own width and area markers drop out.
DRC_TILE_JOBS := 11
define drc_tiles
	@test -s $(2) || { echo "drc: FAIL, $(2) is missing"; exit 1; }
	@rm -rf $(DRC_FULL)/$(1)_tiles
	$(PYTHON_EXE) -B scripts/drc_tiles.py --gds $(abspath $(2)) --top $(3) --out $(DRC_FULL)/$(1)_tiles | tail -1
	@cd $(DRC_FULL)/$(1)_tiles && ls tile_*.gds | sed 's/\.gds$$//' | xargs -P $(DRC_TILE_JOBS) -I TILE \
		sh -c 'klayout -b -r $(DRC_DECKS)/sg13g2_maximal.drc -rd input=$$PWD/TILE.gds -rd topcell=$(3) \
			-rd report=$$PWD/TILE.lyrdb -rd log=$$PWD/TILE.log -rd threads=1 -rd run_mode=deep -rd no_recommended=false \
			> TILE.out 2>&1 || echo "drc: TILE stopped with status $$?"'
	python3 -B scripts/drc_markers.py --tiles $(DRC_FULL)/$(1)_tiles/tiles.json --tile-dir $(DRC_FULL)/$(1)_tiles
endef

.PHONY: drc-tiles-A drc-tiles-B drc-tiles-A1 drc-tiles-B1
drc-tiles-A:
	$(call drc_tiles,A,$(DRC_FULL_A_GDS),pucch_detector)

drc-tiles-B:
	$(call drc_tiles,B,$(DRC_FULL_B_GDS),pucch_detector)

drc-tiles-A1:
	$(call drc_tiles,A1,$(DRC_FULL_A1_GDS),pucch_detector)

drc-tiles-B1:
	$(call drc_tiles,B1,$(DRC_FULL_B1_GDS),pucch_detector)
