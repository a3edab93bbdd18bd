# Release 1.1: the patched sources, their synthesis, and revisions A1 and B1 by a metal-only ECO

ECO := build/eco
ECO_STAMPS := $(ECO)/stamps
ECO_LOGS := $(ECO)/logs
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_SOURCES := $(RELEASE_RTL) $(sort $(wildcard model/*.py)) $(sort $(wildcard tb/*.sv tb/*.rst)) \
	$(sort $(shell find tests/cases -path tests/cases/mutants -prune -o -type f -print 2>/dev/null))
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RELEASE_RTL))
ECO_NETLIST := $(ECO)/synth/pucch_detector.v
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach master,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)

.PHONY: eco-source eco-synth a1 b1
eco-source: $(ECO_SRC)/stamp
eco-synth: $(ECO_NETLIST)
a1: build/a1/final/final.gds
b1: build/b1/final/final.gds

# Copy the sources and apply the patches
$(ECO_STAMPS)/source.sha: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call stamp,patch -p1)

$(ECO_SRC)/stamp: $(ECO_STAMPS)/source.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests $(ECO_LOGS)
	@cp -r rtl model tb $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/

# Leave out the mutant copies, which no bench reads
	@rm -rf $(ECO_SRC)/tests/cases/mutants
	@for patch in $(ECO_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_LOGS)/patch_$$(basename $$patch .patch).log 2>&1 \
			|| { cat $(ECO_LOGS)/patch_$$(basename $$patch .patch).log; exit 1; }; \
		echo "eco source: $$patch applied"; \
	done
	@touch $@

$(ECO_RTL): $(ECO_SRC)/stamp

# Synthesis of the patched RTL
$(ECO_STAMPS)/synth.sha: $(ECO_SRC)/stamp $(ECO_RTL) tools/synth.tcl constraints/func.sdc FORCE
	$(call stamp,$(SYNTH))

$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha
	@mkdir -p $(@D) $(ECO_LOGS)
	$(SYNTH) $(@D) $(ECO_RTL) > $(ECO_LOGS)/synth.log 2>&1 || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }
	@grep -E '^synthesis' $(ECO_LOGS)/synth.log || true

# One revision by the metal-only ECO (name, start folder with final.odb, final.def, final.v and final.gds, constraints)
define eco_revision
$(1)_DIR := build/$(1)

$$($(1)_DIR)/stamps/patch.sha: $(2)/final.v $(2)/final.def $(ECO_NETLIST) scripts/eco_patch.py FORCE
	$$(call stamp,python3)

$$($(1)_DIR)/patch/edits.tcl: $$($(1)_DIR)/stamps/patch.sha
	@mkdir -p $$(@D) $$($(1)_DIR)/logs
	python3 -B scripts/eco_patch.py --base $(2)/final.v --base-def $(2)/final.def --patched $(ECO_NETLIST) \
		--liberty $(ECO_LIBERTY) --tcl $$@ --report $$(@D)/patch.json > $$($(1)_DIR)/logs/patch.log 2>&1 \
		|| { tail -20 $$($(1)_DIR)/logs/patch.log; exit 1; }
	@grep -E '^eco patch: ([0-9]+ (new|spare|new signals)|patch of|spares left|farthest)' $$($(1)_DIR)/logs/patch.log

$$($(1)_DIR)/stamps/eco.sha: $$($(1)_DIR)/patch/edits.tcl $(2)/final.def $(3) flow/settings.tcl flow/corners.tcl flow/timing.tcl \
	flow/rc.tcl $(RC_HOOK) flow/eco_function.tcl FORCE
	$$(call stamp,$(PNR_LAYOUT))

$$($(1)_DIR)/final/final.def: $$($(1)_DIR)/stamps/eco.sha
	@mkdir -p $$(@D) $$($(1)_DIR)/logs
	FLOW_IN=$(2)/final.odb FLOW_SDC=$(3) FLOW_EDITS=$$($(1)_DIR)/patch/edits.tcl FLOW_OUT=$$(@D) \
		$(PNR_LAYOUT) -log $$($(1)_DIR)/logs/eco.log flow/eco_function.tcl > /dev/null 2>&1 \
		|| { tail -20 $$($(1)_DIR)/logs/eco.log; exit 1; }
	@grep -E '^eco: ' $$($(1)_DIR)/logs/eco.log | grep -v ' now holds '

$$($(1)_DIR)/stamps/fill-nets.sha: $$($(1)_DIR)/final/final.def $(3) constraints/func.sdc flow/settings.tcl flow/corners.tcl \
	flow/timing.tcl flow/rc.tcl $(RC_HOOK) flow/fill_nets.tcl FORCE
	$$(call stamp,$(PNR_LAYOUT))

$$($(1)_DIR)/final/fill_nets.txt: $$($(1)_DIR)/stamps/fill-nets.sha
	$$(call fill_nets,$$($(1)_DIR)/final,$(3),$$@,$$($(1)_DIR)/logs/fill_nets.log)

# The start's fill stays on Activ and TopMetal1, whose masks a metal-only ECO keeps
$$($(1)_DIR)/stamps/gds.sha: $$($(1)_DIR)/final/final.def $$($(1)_DIR)/final/fill_nets.txt $(2)/final.gds flow/gds.py flow/fill.py FORCE
	$$(call stamp,$(GDS_MERGE))

$$($(1)_DIR)/final/final.gds: $$($(1)_DIR)/stamps/gds.sha
	$$(call merge_gds,$$($(1)_DIR)/final/final.def,$$@,$$($(1)_DIR)/logs/gds.log,$$($(1)_DIR)/final/fill_nets.txt,\
		--keep-fill-from $(2)/final.gds --keep-fill-layers Activ TopMetal1)
endef

$(eval $(call eco_revision,a1,build/flow/final,constraints/func.sdc))
$(eval $(call eco_revision,b1,build/revb/final,constraints/revb/func.sdc))
