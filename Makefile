# PUCCH detector implementation

include tools/tools.mk

BUILD := build/flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
RTL := rtl/pucch_pkg.sv $(filter-out rtl/pucch_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_NETLIST := $(BUILD)/synth/pucch_detector.v
NETLIST ?= $(SYNTH_NETLIST)
FLOORPLAN := $(BUILD)/floorplan/floorplan.odb
PLACED := $(BUILD)/place/place.odb
IMAGE_FILE := $(BUILD)/images/placed.png

.PHONY: all synth floorplan place image check-floorplan FORCE
all: place image check-floorplan

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN)
place: $(PLACED)
image: $(IMAGE_FILE)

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
$(STAMPS)/floorplan.sha: $(NETLIST) constraints/func.sdc flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl FORCE
	$(call stamp,$(PNR))

$(FLOORPLAN): $(STAMPS)/floorplan.sha
	@mkdir -p $(@D) $(LOGS)
	FLOW_NETLIST=$(NETLIST) FLOW_SDC=constraints/func.sdc FLOW_OUT=$(@D) \
		$(PNR) -log $(LOGS)/floorplan.log flow/floorplan.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	@grep -E '^floorplan:' $(LOGS)/floorplan.log

# Global placement and scan stitching
$(STAMPS)/place.sha: $(FLOORPLAN) constraints/func.sdc flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl FORCE
	$(call stamp,$(PNR))

$(PLACED): $(STAMPS)/place.sha
	@mkdir -p $(@D) $(LOGS)
	FLOW_FLOORPLAN=$(FLOORPLAN) FLOW_SDC=constraints/func.sdc FLOW_OUT=$(@D) \
		$(PNR) -log $(LOGS)/place.log flow/place.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/place.log; exit 1; }
	@grep -E '^(place|scan stitch):|^Design area' $(LOGS)/place.log

# Picture of the placed layout
$(STAMPS)/image.sha: $(PLACED) flow/settings.tcl flow/image.tcl FORCE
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
	python3 scripts/check_floorplan.py --def $(BUILD)/place/place.def --settings flow/settings.tcl
