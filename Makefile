# PUCCH detector implementation

include tools/tools.mk

SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/pucch_detector.toml

# Layout settings, and a derivative's own settings after them, which override theirs
SETTINGS := flow/settings.tcl
export FLOW_SETTINGS_EXTRA := $(abspath $(filter-out flow/settings.tcl,$(SETTINGS)))

BUILD := build/flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
RELEASE_RTL := rtl/pucch_pkg.sv $(filter-out rtl/pucch_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL := $(RELEASE_RTL)
SYNTH_NETLIST := $(BUILD)/synth/pucch_detector.v
NETLIST ?= $(SYNTH_NETLIST)
FLOORPLAN := $(BUILD)/floorplan/floorplan.odb
PLACED := $(BUILD)/place/place.odb
IMAGE_FILE := $(BUILD)/images/placed.png
CLOCKED := $(BUILD)/cts/cts.odb
REPAIRED := $(BUILD)/repair/repair.odb
ROUTED := $(BUILD)/route/route.odb
FINISHED := $(BUILD)/finish/final.def
FINAL := $(BUILD)/final/final.def
GDS_FILE := $(BUILD)/final/final.gds
ROUTED_IMAGE := $(BUILD)/images/routed.png

.PHONY: all synth floorplan place image check-floorplan cts repair route finish eco gds routed-image layout FORCE
all: place image check-floorplan

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN)
place: $(PLACED)
image: $(IMAGE_FILE)
cts: $(CLOCKED)
repair: $(REPAIRED)
route: $(ROUTED)
finish: $(FINISHED)
eco: $(FINAL)
gds: $(GDS_FILE)
routed-image: $(ROUTED_IMAGE)
layout: gds routed-image

# Refresh a stage's stamp only when the content of its inputs or its command changes
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

FORCE:

# Synthesis
$(STAMPS)/synth.sha: $(RTL) tools/synth.tcl constraints/func.sdc FORCE
	$(call stamp,$(SYNTH))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(@D) $(LOGS)
	$(SYNTH) $(@D) $(RTL) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@sed -n '/^=== /,/Chip area for top module/p' $(LOGS)/synth.log > $(@D)/cells_by_module.rpt
	@grep -E '^(synthesis|Note: \[FLOW-040\])' $(LOGS)/synth.log || true

# Floorplan, scan swap, pins and power grid
$(STAMPS)/floorplan.sha: $(NETLIST) constraints/func.sdc $(SETTINGS) flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl doc/pin_order.csv flow/pdn.tcl flow/rc.tcl $(RC_HOOK) FORCE
	$(call stamp,$(PNR))

$(FLOORPLAN): $(STAMPS)/floorplan.sha
	@mkdir -p $(@D) $(LOGS)
	FLOW_NETLIST=$(NETLIST) FLOW_SDC=constraints/func.sdc FLOW_OUT=$(@D) \
		$(PNR) -log $(LOGS)/floorplan.log flow/floorplan.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	@grep -E '^floorplan:' $(LOGS)/floorplan.log

# Global placement and scan stitching
$(STAMPS)/place.sha: $(FLOORPLAN) constraints/func.sdc $(SETTINGS) flow/rc.tcl $(RC_HOOK) flow/place.tcl flow/scan_stitch.tcl FORCE
	$(call stamp,$(PNR))

$(PLACED): $(STAMPS)/place.sha
	@mkdir -p $(@D) $(LOGS)
	FLOW_FLOORPLAN=$(FLOORPLAN) FLOW_SDC=constraints/func.sdc FLOW_OUT=$(@D) \
		$(PNR) -log $(LOGS)/place.log flow/place.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/place.log; exit 1; }
	@grep -E '^(place|scan stitch):|^Design area' $(LOGS)/place.log

# Picture of the placed layout
$(STAMPS)/image.sha: $(PLACED) $(SETTINGS) flow/image.tcl FORCE
	$(call stamp,$(IMAGE))

$(IMAGE_FILE): $(STAMPS)/image.sha
	@mkdir -p $(@D) $(LOGS)
	@rm -f $@
	FLOW_DEF=$(BUILD)/place/place.def FLOW_IMAGE=$@ \
		$(IMAGE) -log $(LOGS)/image.log flow/image.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/image.log; exit 1; }
	@test -s $@ || { tail -5 $(LOGS)/image.log; echo "image: $@ not written"; exit 1; }
	@echo "image: $@"

# Floorplan and scan targets of the placed design
check-floorplan: $(PLACED)
	python3 scripts/check_floorplan.py --def $(BUILD)/place/place.def $(addprefix --settings ,$(SETTINGS))

# Clock tree
$(STAMPS)/cts.sha: $(PLACED) constraints/func.sdc $(SETTINGS) flow/corners.tcl flow/timing.tcl flow/rc.tcl $(RC_HOOK) flow/clock_tree.tcl flow/cts.tcl FORCE
	$(call stamp,$(PNR_LAYOUT) $(CTS_OPTIONS))

$(CLOCKED): $(STAMPS)/cts.sha
	@mkdir -p $(@D) $(LOGS)
	FLOW_IN=$(PLACED) FLOW_SDC=constraints/func.sdc FLOW_OUT=$(@D) FLOW_CTS_OPTIONS='$(CTS_OPTIONS)' \
		$(PNR_LAYOUT) -log $(LOGS)/cts.log flow/cts.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/cts.log; exit 1; }
	@grep -E '^cts:|^Design area' $(LOGS)/cts.log

# Setup and hold repair at both corners
$(STAMPS)/repair.sha: $(CLOCKED) constraints/func.sdc $(SETTINGS) flow/corners.tcl flow/timing.tcl flow/rc.tcl $(RC_HOOK) flow/repair.tcl FORCE
	$(call stamp,$(PNR_LAYOUT))

$(REPAIRED): $(STAMPS)/repair.sha
	@mkdir -p $(@D) $(LOGS)
	FLOW_IN=$(CLOCKED) FLOW_SDC=constraints/func.sdc FLOW_OUT=$(@D) \
		$(PNR_LAYOUT) -log $(LOGS)/repair.log flow/repair.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/repair.log; exit 1; }
	@grep -E '^repair:|^Design area' $(LOGS)/repair.log

# Global and detailed routing
$(STAMPS)/route.sha: $(REPAIRED) constraints/func.sdc $(SETTINGS) flow/corners.tcl flow/timing.tcl flow/rc.tcl $(RC_HOOK) flow/route.tcl FORCE
	$(call stamp,$(PNR_LAYOUT))

$(ROUTED): $(STAMPS)/route.sha
	@mkdir -p $(@D) $(LOGS)
	FLOW_IN=$(REPAIRED) FLOW_SDC=constraints/func.sdc FLOW_OUT=$(@D) \
		$(PNR_LAYOUT) -log $(LOGS)/route.log flow/route.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/route.log; exit 1; }
	@grep -E '^route:|^Design area' $(LOGS)/route.log

# Fill, final views and routed timing
$(STAMPS)/finish.sha: $(ROUTED) constraints/func.sdc $(SETTINGS) flow/corners.tcl flow/timing.tcl flow/rc.tcl $(RC_HOOK) flow/finish.tcl FORCE
	$(call stamp,$(PNR_LAYOUT))

$(FINISHED): $(STAMPS)/finish.sha
	@mkdir -p $(@D) $(LOGS)
	FLOW_IN=$(ROUTED) FLOW_SDC=constraints/func.sdc FLOW_OUT=$(@D) \
		$(PNR_LAYOUT) -log $(LOGS)/finish.log flow/finish.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/finish.log; exit 1; }
	@grep -E '^finish:|^Design area' $(LOGS)/finish.log

# List the nets that density fill keeps clear of (folder with final.odb, SDC, list, log)
define fill_nets
	FLOW_IN=$(1)/final.odb FLOW_SDC=$(2) FLOW_OUT=$(3) \
		$(PNR_LAYOUT) -log $(4) flow/fill_nets.tcl > /dev/null 2>&1 || { tail -20 $(4); exit 1; }
	@grep -E '^fill nets:' $(4)
endef

# Merge the kit's cell and SRAM layouts into the GDS of a DEF, with density fill (DEF, GDS, log, fill nets, options)
define merge_gds
	@rm -f $(2)
	$(GDS_MERGE) flow/gds.py --def $(1) --top pucch_detector --out $(2) --fill-nets $(4) $(5) \
		--masters RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
		> $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@test -s $(2) || { echo "gds: $(2) not written"; exit 1; }
	@grep -E '^fill: [A-Za-z0-9]+ density' $(3)
	@tail -1 $(3)
endef

# Nets of the final layout's setup paths that fill keeps clear of
FILL_NETS := $(BUILD)/final/fill_nets.txt
$(STAMPS)/fill-nets.sha: $(FINAL) constraints/func.sdc $(SETTINGS) flow/corners.tcl flow/timing.tcl flow/rc.tcl \
	$(RC_HOOK) flow/fill_nets.tcl FORCE
	$(call stamp,$(PNR_LAYOUT))

$(FILL_NETS): $(STAMPS)/fill-nets.sha
	@mkdir -p $(LOGS)
	$(call fill_nets,$(BUILD)/final,constraints/func.sdc,$@,$(LOGS)/fill_nets.log)

# GDS of the final layout with the kit's cell and SRAM layouts
$(STAMPS)/gds.sha: $(FINAL) $(FILL_NETS) flow/gds.py flow/fill.py FORCE
	$(call stamp,$(GDS_MERGE))

$(GDS_FILE): $(STAMPS)/gds.sha
	@mkdir -p $(@D) $(LOGS)
	$(call merge_gds,$(FINAL),$@,$(LOGS)/gds.log,$(FILL_NETS))

# Picture of the routed layout
$(STAMPS)/routed-image.sha: $(FINAL) $(SETTINGS) flow/image.tcl FORCE
	$(call stamp,$(IMAGE))

$(ROUTED_IMAGE): $(STAMPS)/routed-image.sha
	@mkdir -p $(@D) $(LOGS)
	@rm -f $@
	FLOW_DEF=$(FINAL) FLOW_IMAGE=$@ FLOW_ROUTED=1 \
		$(IMAGE) -log $(LOGS)/routed-image.log flow/image.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/routed-image.log; exit 1; }
	@test -s $@ || { tail -5 $(LOGS)/routed-image.log; echo "routed-image: $@ not written"; exit 1; }
	@echo "routed-image: $@"

# Sign-off ECO of the finished layout, in two passes on sign-off's own parasitics
# The first pass repairs what sign-off finds on the finished layout, and the second what sign-off still finds on
# the first pass's result, where the two extractions differ by a few percent on single nets. Sign-off reads a
# pass's input through the folder view, whose links give it the layout under its [files] pattern.
ECO1 := $(BUILD)/eco1
ECO2 := $(BUILD)/eco2
ECO_INPUTS := constraints/func.sdc $(SETTINGS) flow/timing.tcl flow/rc.tcl $(RC_HOOK) flow/eco.tcl scripts/open_nets.py $(SIGNOFF_CONFIG)

# One pass (name, input folder with final.odb and final.def, output folder)
# Nets that sign-off's extraction leaves open, and nothing else, pass to the ECO, which routes them again.
define eco_pass
	@mkdir -p $(3)/view $(LOGS)
	@ln -sfn ../../$(notdir $(2)) $(3)/view/final
	@ln -sfn ../../synth $(3)/view/synth
	@rm -f $(3)/open_nets.txt
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D flow=$(patsubst build/%,%,$(3))/view --only parasitics --out $(3)/signoff \
		> $(LOGS)/$(1)_parasitics.log 2>&1 || python3 -B scripts/open_nets.py $(LOGS)/$(1)_parasitics.log > $(3)/open_nets.txt \
		|| { tail -20 $(LOGS)/$(1)_parasitics.log; exit 1; }
	@grep -E '^(PASS|FAIL) ' $(LOGS)/$(1)_parasitics.log
	FLOW_IN=$(2)/final.odb FLOW_SPEF_DIR=$(3)/signoff/parasitics FLOW_SDC=constraints/func.sdc FLOW_OUT=$(3) FLOW_OPEN_NETS=$(3)/open_nets.txt \
		$(PNR_LAYOUT) -log $(LOGS)/$(1).log flow/eco.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
	@grep -E '^eco: (final|[0-9]+ cells|[0-9]+ router|buffer)|^Design area' $(LOGS)/$(1).log
	@for view in odb v spef def; do cp $(3)/eco.$$view $(3)/final.$$view; done
endef

$(STAMPS)/eco1.sha: $(FINISHED) $(ECO_INPUTS) FORCE
	$(call stamp,$(PNR_LAYOUT) $(SIGNOFF))

$(ECO1)/final.def: $(STAMPS)/eco1.sha
	$(call eco_pass,eco1,$(BUILD)/finish,$(ECO1))

$(STAMPS)/eco2.sha: $(ECO1)/final.def $(ECO_INPUTS) FORCE
	$(call stamp,$(PNR_LAYOUT) $(SIGNOFF))

$(FINAL): $(STAMPS)/eco2.sha
	$(call eco_pass,eco2,$(ECO1),$(ECO2))
	@mkdir -p $(@D)
	@for view in odb v spef def; do cp $(ECO2)/final.$$view $(@D)/final.$$view; done

# Netlist checks, which take the netlist as it stands and never run the flow
CHECKS := build/checks
CHECK_NETLIST ?= $(BUILD)/final/final.v
PLACED_NETLIST := $(CHECKS)/place.v
SCAN_REPORT ?= $(BUILD)/place/scan_chains.txt
EQUIVALENCE_DIR = $(realpath build)/$(patsubst build/%,%,$(CHECKS))/equivalence
EQUIVALENCE_RTL_DIR ?= rtl
EQUIVALENCE_RTL = $(EQUIVALENCE_RTL_DIR)/pucch_pkg.sv $(filter-out $(EQUIVALENCE_RTL_DIR)/pucch_pkg.sv,$(sort $(wildcard $(EQUIVALENCE_RTL_DIR)/*.sv)))
.PHONY: placed-netlist scan-flush scan-flush-broken four-state four-state-broken equivalence equivalence-broken

# Netlist of the placed and stitched design as it stands, without running the flow
placed-netlist:
	@test -f $(PLACED) || { echo "placed-netlist: FAIL, $(PLACED) is missing"; exit 1; }
	@mkdir -p $(CHECKS)/logs
	FLOW_DB=$(PLACED) FLOW_NETLIST=$(PLACED_NETLIST) \
		$(PNR) -log $(CHECKS)/logs/netlist.log flow/netlist.tcl > /dev/null 2>&1 || { tail -20 $(CHECKS)/logs/netlist.log; exit 1; }
	@grep -E '^netlist:' $(CHECKS)/logs/netlist.log

# Scan flush in shift mode
scan-flush:
	python3 -B scripts/scan_flush.py --netlist $(CHECK_NETLIST) --expect $(SCAN_REPORT) \
		--out $(CHECKS)/scan_flush --simulator '$(SIM_GATES)'

# The scan flush must fail with chain 3 cut
scan-flush-broken:
	@if python3 -B scripts/scan_flush.py --netlist $(CHECK_NETLIST) --break 3 \
		--out $(CHECKS)/scan_flush_broken --simulator '$(SIM_GATES)'; then \
		echo "scan-flush-broken: FAIL, the cut chain went unnoticed"; exit 1; fi
	@grep -q 'chain 3 FAIL' $(CHECKS)/scan_flush_broken/simulation.log || { echo "scan-flush-broken: FAIL, chain 3 not named"; exit 1; }
	@echo "scan-flush-broken: PASS, the scan flush fails on the cut chain 3"

# Reset from unknown state
four-state:
	python3 -B scripts/four_state.py --netlist $(CHECK_NETLIST) --out $(CHECKS)/four_state --simulator '$(SIM_GATES)'

# The reset check must fail with the reset of res_valid tied off
four-state-broken:
	@if python3 -B scripts/four_state.py --netlist $(CHECK_NETLIST) --break res_valid \
		--out $(CHECKS)/four_state_broken --simulator '$(SIM_GATES)'; then \
		echo "four-state-broken: FAIL, the missing reset went unnoticed"; exit 1; fi
	@grep -q 'res_valid is x' $(CHECKS)/four_state_broken/simulation.log || { echo "four-state-broken: FAIL, res_valid not named"; exit 1; }
	@echo "four-state-broken: PASS, the reset check fails without the reset of res_valid"

# Equivalence with the RTL, scan held off
# Unused spare cells are taken out of the copy that the proof reads: with them, the proof of A's routed netlist had
# no answer after 11 minutes, against 51 s without them.
equivalence:
	$(call equivalence,$(CHECK_NETLIST),$(EQUIVALENCE_DIR)/$(basename $(notdir $(CHECK_NETLIST))),--drop-spares)

# The equivalence check must fail with ring_busy stuck at 1
# A tied-off reset of res_valid, the first spoiled input, got no answer within 15 minutes, since the difference
# shows only after a result has passed. ring_busy falls a few ring_clk cycles after the reset.
equivalence-broken:
	@if $(MAKE) --no-print-directory equivalence-run-broken; then \
		echo "equivalence-broken: FAIL, the stuck output went unnoticed"; exit 1; fi
	@test "$$(cat $(EQUIVALENCE_DIR)/broken/status 2>/dev/null)" = 1 || { echo "equivalence-broken: FAIL, no answer of not equivalent"; exit 1; }
	@echo "equivalence-broken: PASS, the equivalence check fails with ring_busy stuck at 1"

.PHONY: equivalence-run-broken
equivalence-run-broken:
	$(call equivalence,$(CHECK_NETLIST),$(EQUIVALENCE_DIR)/broken,--stick-output ring_busy=1 --drop-spares)

# Constraints, macros and supplies of the placed design, one mode at a time
check-place: $(PLACED)
	@for sdc in constraints/func.sdc constraints/shift.sdc; do \
		FLOW_PLACED=$(PLACED) FLOW_SDCS=$$sdc $(PNR) -log $(LOGS)/check_place_$$(basename $$sdc .sdc).log \
			flow/check_place.tcl > /dev/null 2>&1 || { grep 'check_place' $(LOGS)/check_place_$$(basename $$sdc .sdc).log; exit 1; }; \
		grep 'check_place' $(LOGS)/check_place_$$(basename $$sdc .sdc).log; \
	done

# Revision B forecast on the routed database
forecast: $(FINAL)
	FLOW_IN=$(BUILD)/final/final.odb FLOW_SDC=constraints/func.sdc FLOW_SPEF=$(BUILD)/final/final.spef \
		$(PNR) -log $(LOGS)/forecast.log flow/forecast.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/forecast.log; exit 1; }
	@grep '^forecast:' $(LOGS)/forecast.log

# Continuous integration
ci:
	bash scripts/ci.sh

# Figures that sign-off does not give, on the routed database
measure: $(FINAL)
	FLOW_IN=$(BUILD)/final/final.odb FLOW_SDC=constraints/func.sdc FLOW_SPEF=$(BUILD)/final/final.spef \
		FLOW_SCAN_REPORT=$(BUILD)/place/scan_chains.txt \
		$(PNR) -log $(LOGS)/measure.log flow/measure.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/measure.log; exit 1; }
	@grep '^measure:' $(LOGS)/measure.log

# The tree's bars must fail on a layout whose far registers and clock wires are moved
.PHONY: measure-broken
measure-broken: $(FINAL)
	@if FLOW_MEASURE_BREAK=1 FLOW_IN=$(BUILD)/final/final.odb FLOW_SDC=constraints/func.sdc FLOW_SPEF=$(BUILD)/final/final.spef \
		FLOW_SCAN_REPORT=$(BUILD)/place/scan_chains.txt $(PNR) -log $(LOGS)/measure_broken.log flow/measure.tcl > /dev/null 2>&1; then \
		echo "measure-broken: FAIL, the broken layout passed"; exit 1; fi
	@grep -q 'FAIL on clock detours, clk_core spread, port registers at slow, port registers at fast' $(LOGS)/measure_broken.log || \
		{ echo "measure-broken: FAIL, not every bar failed"; exit 1; }
	@echo "measure-broken: PASS, every bar of the tree fails on the broken layout"

# Every level from the checkout to GDS, then the sign-off command and the project's own checks
signoff: layout
	bash scripts/signoff.sh

# Spare cells and their reach
include make/spares.mk

# Hand-off views and pin order
include make/views.mk

# Worst paths by class and the flow's correlation with sign-off
include make/paths.mk

# Revision B, by ECO on revision A's routed layout, and its checks
include make/revb.mk

# The kit's whole DRC deck on the final GDS, outside sign-off
include make/drc.mk

# Release 1.1: revisions A1 and B1 by a metal-only ECO
include make/eco.mk
include make/eco_bench.mk

# Checks of revisions A1 and B1
include make/eco_checks.mk

# Proofs of the mutants that survive every bench case
include make/mutants.mk

# One-line faults that the bench must catch
include make/bench_faults.mk

# Two-lane derivative
include make/derivative.mk

# Bench of the two-lane derivative on its own runs
include make/derivative_bench.mk
