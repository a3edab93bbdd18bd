# Revision B, an ECO on revision A's routed layout

REVB := build/revb
REVB_STAMPS := $(REVB)/stamps
REVB_LOGS := $(REVB)/logs
REVB_START := build/flow/final
REVB_ECO1 := $(REVB)/eco1
REVB_ECO2 := $(REVB)/eco2
REVB_FINAL := $(REVB)/final
REVB_SDC := constraints/revb/func.sdc
REVB_SHIFT_SDC := constraints/revb/shift.sdc
REVB_CONFIG := signoff/pucch_detector_revb.toml
REVB_LIMITS := signoff/pucch_detector.limits.toml
REVB_INPUTS := $(REVB_SDC) $(REVB_SHIFT_SDC) constraints/func.sdc constraints/shift.sdc $(SETTINGS) flow/timing.tcl \
	flow/rc.tcl flow/eco_revb.tcl $(REVB_CONFIG) $(REVB_LIMITS)
REVB_CHECKS := $(CHECKS)/revb

.PHONY: revb revb-def check-revb check-revb-broken check-revb-floorplan check-revb-floorplan-broken check-revb-place check-revb-place-broken \
	scan-flush-revb scan-flush-revb-broken four-state-revb four-state-revb-broken equivalence-revb equivalence-revb-broken
revb: $(REVB_FINAL)/final.gds

# Revision B's routed layout without its GDS
revb-def: $(REVB_FINAL)/final.def

# One ECO pass (name, input folder with final.odb and final.def, output folder)
# Sign-off reads the pass's input through the folder view, whose link gives it the layout under revision B's [files]
# pattern, and writes its parasitics of it, one file a corner.
define revb_pass
	@mkdir -p $(3)/view $(REVB_LOGS)
	@ln -sfn $$(realpath --relative-to=$(3)/view $(2)) $(3)/view/final
	$(SIGNOFF) run $(REVB_CONFIG) -D revb=$(patsubst build/%,%,$(3))/view --only parasitics --out $(3)/signoff \
		> $(REVB_LOGS)/$(1)_parasitics.log 2>&1 || { tail -20 $(REVB_LOGS)/$(1)_parasitics.log; exit 1; }
	@grep -E '^(PASS|FAIL) ' $(REVB_LOGS)/$(1)_parasitics.log
	FLOW_IN=$(2)/final.odb FLOW_SPEF_DIR=$(3)/signoff/parasitics FLOW_SDC=$(REVB_SDC) FLOW_SHIFT_SDC=$(REVB_SHIFT_SDC) FLOW_OUT=$(3) \
		$(PNR_LAYOUT) -log $(REVB_LOGS)/$(1).log flow/eco_revb.tcl > /dev/null 2>&1 || { tail -20 $(REVB_LOGS)/$(1).log; exit 1; }
	@grep -E '^revb: (final|sign-off parasitics|[0-9]+ cells|hold cells|[0-9]+ router)' $(REVB_LOGS)/$(1).log
	@for view in odb v def; do cp $(3)/eco.$$view $(3)/final.$$view; done
endef

# First pass on sign-off's parasitics of revision A's final layout
$(REVB_STAMPS)/eco1.sha: $(REVB_START)/final.def $(REVB_INPUTS) FORCE
	$(call stamp,$(PNR_LAYOUT) $(SIGNOFF))

$(REVB_ECO1)/final.def: $(REVB_STAMPS)/eco1.sha
	$(call revb_pass,eco1,$(REVB_START),$(REVB_ECO1))

# Second pass on sign-off's parasitics of the first pass's result, where the two extractions differ on single nets
$(REVB_STAMPS)/eco2.sha: $(REVB_ECO1)/final.def $(REVB_INPUTS) FORCE
	$(call stamp,$(PNR_LAYOUT) $(SIGNOFF))

$(REVB_FINAL)/final.def: $(REVB_STAMPS)/eco2.sha
	$(call revb_pass,eco2,$(REVB_ECO1),$(REVB_ECO2))
	@mkdir -p $(@D)
	@for view in odb v def; do cp $(REVB_ECO2)/final.$$view $(@D)/final.$$view; done

# Nets of revision B's setup paths that fill keeps clear of
$(REVB_STAMPS)/fill-nets.sha: $(REVB_FINAL)/final.def $(REVB_SDC) constraints/func.sdc $(SETTINGS) flow/corners.tcl \
	flow/timing.tcl flow/rc.tcl $(RC_HOOK) flow/fill_nets.tcl FORCE
	$(call stamp,$(PNR_LAYOUT))

$(REVB_FINAL)/fill_nets.txt: $(REVB_STAMPS)/fill-nets.sha
	@mkdir -p $(REVB_LOGS)
	$(call fill_nets,$(REVB_FINAL),$(REVB_SDC),$@,$(REVB_LOGS)/fill_nets.log)

# GDS of revision B with the kit's cell and SRAM layouts
$(REVB_STAMPS)/gds.sha: $(REVB_FINAL)/final.def $(REVB_FINAL)/fill_nets.txt flow/gds.py flow/fill.py FORCE
	$(call stamp,$(GDS_MERGE))

$(REVB_FINAL)/final.gds: $(REVB_STAMPS)/gds.sha
	@mkdir -p $(REVB_LOGS)
	$(call merge_gds,$(REVB_FINAL)/final.def,$@,$(REVB_LOGS)/gds.log,$(REVB_FINAL)/fill_nets.txt)

# Checks of revision B, which take the layout as it stands and never run the flow

# Instances touched, hold cells, utilization and SRAM places against revision A
check-revb:
	python3 -B scripts/check_revb.py --start $(REVB_START)/final.def --final $(REVB_FINAL)/final.def

# Each of those checks must fail on a layout spoiled for it
check-revb-broken:
	@for check in share hold utilization sram; do \
		if python3 -B scripts/check_revb.py --start $(REVB_START)/final.def --final $(REVB_FINAL)/final.def --break $$check \
			> $(REVB_LOGS)/check_revb_broken_$$check.log 2>&1; then \
			echo "check-revb-broken: FAIL, the spoiled $$check went unnoticed"; exit 1; fi; \
		grep -q "^FAIL $$check:" $(REVB_LOGS)/check_revb_broken_$$check.log || { echo "check-revb-broken: FAIL, $$check not named"; exit 1; }; \
		echo "check-revb-broken: PASS, the check $$check fails on the layout spoiled for it"; \
	done

# Floorplan of revision B's layout
check-revb-floorplan:
	python3 scripts/check_floorplan.py --def $(REVB_FINAL)/final.def $(addprefix --settings ,$(SETTINGS))

# The floorplan check must fail with the first grid bank flipped
check-revb-floorplan-broken:
	@mkdir -p $(REVB_CHECKS)
	@sed -E '0,/( RM_IHPSG13_1P_512x32_c2_bm_bist \+ FIXED \( [0-9]+ [0-9]+ \)) FS ;/s//\1 N ;/' \
		$(REVB_FINAL)/final.def > $(REVB_CHECKS)/flipped_bank.def
	@if python3 scripts/check_floorplan.py --def $(REVB_CHECKS)/flipped_bank.def $(addprefix --settings ,$(SETTINGS)) \
		> $(REVB_CHECKS)/floorplan_broken.log 2>&1; then \
		echo "check-revb-floorplan-broken: FAIL, the flipped bank went unnoticed"; exit 1; fi
	@grep -q '^FAIL .*antenna' $(REVB_CHECKS)/floorplan_broken.log || { echo "check-revb-floorplan-broken: FAIL, the bank not named"; exit 1; }
	@echo "check-revb-floorplan-broken: PASS, the floorplan check fails with a grid bank flipped"

# Constraints, macros and supplies of revision B's layout, one mode at a time
check-revb-place:
	@mkdir -p $(REVB_LOGS)
	@for sdc in $(REVB_SDC) $(REVB_SHIFT_SDC); do \
		log=$(REVB_LOGS)/check_place_$$(basename $$sdc .sdc).log; \
		FLOW_PLACED=$(REVB_FINAL)/final.odb FLOW_SDCS=$$sdc $(PNR) -log $$log flow/check_place.tcl > /dev/null 2>&1 \
			|| { grep 'check_place' $$log; exit 1; }; \
		grep 'check_place' $$log; \
	done

# The placed design check must fail on constraints that name a cell that does not exist
check-revb-place-broken:
	@mkdir -p $(REVB_CHECKS) $(REVB_LOGS)
	@{ cat $(REVB_SDC); echo 'set_false_path -hold -to [get_pins no_such_register/D]'; } > $(REVB_CHECKS)/unknown_cell.sdc
	@if FLOW_PLACED=$(REVB_FINAL)/final.odb FLOW_SDCS=$(REVB_CHECKS)/unknown_cell.sdc $(PNR) -log $(REVB_LOGS)/check_place_broken.log \
		flow/check_place.tcl > /dev/null 2>&1; then \
		echo "check-revb-place-broken: FAIL, the unknown cell went unnoticed"; exit 1; fi
	@grep -q 'check_place: FAIL .*objects that do not exist' $(REVB_LOGS)/check_place_broken.log \
		|| { echo "check-revb-place-broken: FAIL, the unknown cell not named"; exit 1; }
	@echo "check-revb-place-broken: PASS, the placed design check fails on a constraint that names no cell"

# Scan flush, reset from unknown state and equivalence with the unchanged RTL, on revision B's routed netlist
scan-flush-revb scan-flush-revb-broken four-state-revb four-state-revb-broken equivalence-revb equivalence-revb-broken:
	@$(MAKE) --no-print-directory $(patsubst %-revb,%,$(patsubst %-revb-broken,%-broken,$@)) CHECK_NETLIST=$(REVB_FINAL)/final.v \
		CHECKS=$(REVB_CHECKS) EQUIVALENCE_DIR=$(realpath build)/$(patsubst build/%,%,$(REVB_CHECKS))/equivalence
