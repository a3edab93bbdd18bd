# Checks of revisions A1 and B1, the metal-only ECOs on revisions A and B

A1_FINAL := build/a1/final
B1_FINAL := build/b1/final
A1_START := build/flow/final
B1_START := build/revb/final
A1_CHECKS := build/checks/a1
B1_CHECKS := build/checks/b1
PATCHED_RTL := build/eco/src/rtl

.PHONY: compare-gds-a1 compare-gds-a1-broken compare-gds-b1 compare-gds-b1-broken \
	check-eco-cells-a1 check-eco-cells-a1-broken check-eco-cells-b1 check-eco-cells-b1-broken \
	scan-flush-a1 scan-flush-a1-broken four-state-a1 four-state-a1-broken equivalence-a1 equivalence-a1-broken \
	scan-flush-b1 scan-flush-b1-broken four-state-b1 four-state-b1-broken equivalence-b1 equivalence-b1-broken

# Compare a revision's GDS with its start's (start folder, revision folder)
# Base layers, TopMetal1 and TopVia1 must be the same, and the masks that changed are listed.
define compare_gds
	$(PYTHON_EXE) -B scripts/compare_gds.py --start $(1)/final.gds --final $(2)/final.gds
endef

# The GDS comparison must fail on the revision with one Activ fill tile or one cell moved (name, start, revision, log folder)
# Each spoiled run takes two to three minutes on the whole die.
define compare_gds_broken
	@test -s $(3)/final.gds || { echo "compare-gds-$(1)-broken: FAIL, $(3)/final.gds is missing"; exit 1; }
	@mkdir -p $(4)
	@for spoil in activ-fill cell; do \
		if $(PYTHON_EXE) -B scripts/compare_gds.py --start $(2)/final.gds --final $(3)/final.gds --break $$spoil \
			> $(4)/compare_gds_broken_$$spoil.log 2>&1; then \
			echo "compare-gds-$(1)-broken: FAIL, the moved $$spoil went unnoticed"; exit 1; fi; \
		layer=$$([ $$spoil = cell ] && echo Activ.drawing || echo Activ.filler); \
		grep -q "^FAIL base $$layer " $(4)/compare_gds_broken_$$spoil.log \
			|| { echo "compare-gds-$(1)-broken: FAIL, $$layer not named"; exit 1; }; \
		echo "compare-gds-$(1)-broken: PASS, the comparison fails on $$layer with the $$spoil moved"; \
	done
endef

compare-gds-a1:
	$(call compare_gds,$(A1_START),$(A1_FINAL))

compare-gds-a1-broken:
	$(call compare_gds_broken,a1,$(A1_START),$(A1_FINAL),$(A1_CHECKS))

compare-gds-b1:
	$(call compare_gds,$(B1_START),$(B1_FINAL))

compare-gds-b1-broken:
	$(call compare_gds_broken,b1,$(B1_START),$(B1_FINAL),$(B1_CHECKS))

# Compare a revision's cells and connections with its start's (start folder, revision folder)
# No cell may be added, removed, moved, resized or turned, and only spares may take new driver roles.
define check_eco_cells
	python3 -B scripts/check_eco_cells.py --start $(1)/final.def --final $(2)/final.def
endef

# The cell check must fail with one cell moved and with one register input moved onto another register's output
define check_eco_cells_broken
	@test -s $(3)/final.def || { echo "check-eco-cells-$(1)-broken: FAIL, $(3)/final.def is missing"; exit 1; }
	@mkdir -p $(4)
	@for spoil in move driver; do \
		if python3 -B scripts/check_eco_cells.py --start $(2)/final.def --final $(3)/final.def --break $$spoil \
			> $(4)/check_eco_cells_broken_$$spoil.log 2>&1; then \
			echo "check-eco-cells-$(1)-broken: FAIL, the spoiled $$spoil went unnoticed"; exit 1; fi; \
		finding=$$([ $$spoil = move ] && echo moved || echo drivers); \
		grep -q "^FAIL $$finding:" $(4)/check_eco_cells_broken_$$spoil.log \
			|| { echo "check-eco-cells-$(1)-broken: FAIL, $$finding not named"; exit 1; }; \
		echo "check-eco-cells-$(1)-broken: PASS, the cell check fails on $$finding with the $$spoil spoiled"; \
	done
endef

check-eco-cells-a1:
	$(call check_eco_cells,$(A1_START),$(A1_FINAL))

check-eco-cells-a1-broken:
	$(call check_eco_cells_broken,a1,$(A1_START),$(A1_FINAL),$(A1_CHECKS))

check-eco-cells-b1:
	$(call check_eco_cells,$(B1_START),$(B1_FINAL))

check-eco-cells-b1-broken:
	$(call check_eco_cells_broken,b1,$(B1_START),$(B1_FINAL),$(B1_CHECKS))

# Scan flush and reset from unknown state on each revision's routed netlist
# Both keep revision A's scan chains, since the ECO uses spare flip-flops that are already stitched.
scan-flush-a1 scan-flush-a1-broken four-state-a1 four-state-a1-broken:
	@$(MAKE) --no-print-directory $(patsubst %-a1,%,$(patsubst %-a1-broken,%-broken,$@)) CHECK_NETLIST=$(A1_FINAL)/final.v \
		CHECKS=$(A1_CHECKS)

scan-flush-b1 scan-flush-b1-broken four-state-b1 four-state-b1-broken:
	@$(MAKE) --no-print-directory $(patsubst %-b1,%,$(patsubst %-b1-broken,%-broken,$@)) CHECK_NETLIST=$(B1_FINAL)/final.v \
		CHECKS=$(B1_CHECKS)

# Equivalence of each revision's routed netlist with the patched RTL, scan held off
equivalence-a1 equivalence-a1-broken:
	@test -f $(PATCHED_RTL)/pucch_detector.sv || { echo "$@: FAIL, the patched RTL $(PATCHED_RTL) is missing"; exit 1; }
	@$(MAKE) --no-print-directory $(patsubst %-a1,%,$(patsubst %-a1-broken,%-broken,$@)) CHECK_NETLIST=$(A1_FINAL)/final.v \
		CHECKS=$(A1_CHECKS) EQUIVALENCE_DIR=$(realpath build)/checks/a1/equivalence EQUIVALENCE_RTL_DIR=$(PATCHED_RTL)

equivalence-b1 equivalence-b1-broken:
	@test -f $(PATCHED_RTL)/pucch_detector.sv || { echo "$@: FAIL, the patched RTL $(PATCHED_RTL) is missing"; exit 1; }
	@$(MAKE) --no-print-directory $(patsubst %-b1,%,$(patsubst %-b1-broken,%-broken,$@)) CHECK_NETLIST=$(B1_FINAL)/final.v \
		CHECKS=$(B1_CHECKS) EQUIVALENCE_DIR=$(realpath build)/checks/b1/equivalence EQUIVALENCE_RTL_DIR=$(PATCHED_RTL)
