# Hand-off views of each revision's final layout

VIEWS := build/views
VIEW_DESIGN := pucch_detector
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
# Sign-off names its parasitics after the cells' view of each corner
VIEW_SPEF_NAMES := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# Final folder, constraints and sign-off configuration of each revision, with the configuration's variable that
# names the layout's build folder
VIEWS_A_FINAL ?= $(BUILD)/final
VIEWS_A_CONSTRAINTS ?= constraints
VIEWS_A_SIGNOFF ?= signoff/pucch_detector.toml
VIEWS_A_SIGNOFF_FOLDER ?= flow
VIEWS_B_FINAL ?= build/revb/final
VIEWS_B_CONSTRAINTS ?= constraints/revb
VIEWS_B_SIGNOFF ?= signoff/pucch_detector_revb.toml
VIEWS_B_SIGNOFF_FOLDER ?= revb
VIEWS_A1_FINAL ?= build/a1/final
VIEWS_A1_CONSTRAINTS ?= constraints
VIEWS_A1_SIGNOFF ?= signoff/pucch_detector_a1.toml
VIEWS_A1_SIGNOFF_FOLDER ?= a1
VIEWS_B1_FINAL ?= build/b1/final
VIEWS_B1_CONSTRAINTS ?= constraints/revb
VIEWS_B1_SIGNOFF ?= signoff/pucch_detector_b1.toml
VIEWS_B1_SIGNOFF_FOLDER ?= b1

.PHONY: views views-A views-B views-A1 views-B1 views-broken pin-order pin-order-check pin-order-broken

# Take the views of B, A1 and B1 only once their final layouts stand
views: views-A
define later_views
ifneq ($$(wildcard $$(VIEWS_$(1)_FINAL)/final.def),)
views: views-$(1)
else
views: views-$(1)-absent
.PHONY: views-$(1)-absent
views-$(1)-absent:
	@echo "views: revision $(1) left out, $$(VIEWS_$(1)_FINAL)/final.def does not exist"
endif
endef
$(foreach revision,B A1 B1,$(eval $(call later_views,$(revision))))

# Views of one revision (A or B)
define revision_views
VIEWS_$(1)_FILES := $(VIEWS)/$(1)/$(VIEW_DESIGN).gds $(VIEWS)/$(1)/$(VIEW_DESIGN).v $(VIEWS)/$(1)/$(VIEW_DESIGN).lef \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(VIEW_DESIGN)_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(VIEW_DESIGN)_$(mode)_$(corner).lib)) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(VIEW_DESIGN)_$(corner).spef)

# Check every view of the revision
views-$(1): $$(VIEWS_$(1)_FILES) scripts/check_views.py scripts/pin_order.py
	python3 -B scripts/check_views.py --views $(VIEWS)/$(1) --design $(VIEW_DESIGN) --def $(VIEWS_$(1)_FINAL)/final.def \
		--constraints $(VIEWS_$(1)_CONSTRAINTS) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES)

# Copy the GDS and the netlist
$(VIEWS)/$(1)/$(VIEW_DESIGN).gds: $(VIEWS_$(1)_FINAL)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(VIEW_DESIGN).v: $(VIEWS_$(1)_FINAL)/final.def
	@mkdir -p $$(@D)
	@test -s $(VIEWS_$(1)_FINAL)/final.v || { echo "views: $(VIEWS_$(1)_FINAL)/final.v is missing or empty"; exit 1; }
	cp $(VIEWS_$(1)_FINAL)/final.v $$@

# Write the abstract
$(VIEWS)/$(1)/$(VIEW_DESIGN).lef: $(VIEWS_$(1)_FINAL)/final.def flow/settings.tcl flow/views.tcl
	@mkdir -p $$(@D) $(VIEWS)/work/$(1)/logs
	@rm -f $$@
	FLOW_VIEW=lef FLOW_IN=$(VIEWS_$(1)_FINAL)/final.odb FLOW_OUT=$$@ \
		$(PNR) -log $(VIEWS)/work/$(1)/logs/lef.log flow/views.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS)/work/$(1)/logs/lef.log; exit 1; }
	@grep -E '^views:' $(VIEWS)/work/$(1)/logs/lef.log

# Extract the final layout with sign-off, which reads it through the folder view under its [files] pattern
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(VIEW_DESIGN)_$(corner).spef) &: $(VIEWS_$(1)_FINAL)/final.def $(VIEWS_$(1)_FINAL)/final.gds $(VIEWS_$(1)_SIGNOFF)
	@mkdir -p $$(@D) $(VIEWS)/work/$(1)/layout $(VIEWS)/work/$(1)/logs
	@ln -sfn $(abspath $(VIEWS_$(1)_FINAL)) $(VIEWS)/work/$(1)/layout/final
	$(if $(wildcard $(VIEWS_$(1)_FINAL)/../synth),@ln -sfn $(abspath $(VIEWS_$(1)_FINAL)/../synth) $(VIEWS)/work/$(1)/layout/synth)
	$(SIGNOFF) run $(VIEWS_$(1)_SIGNOFF) -D $(VIEWS_$(1)_SIGNOFF_FOLDER)=$(patsubst build/%,%,$(VIEWS))/work/$(1)/layout --only parasitics --out $(VIEWS)/work/$(1)/signoff \
		> $(VIEWS)/work/$(1)/logs/parasitics.log 2>&1 || { tail -20 $(VIEWS)/work/$(1)/logs/parasitics.log; exit 1; }
	@grep -E '^(PASS|FAIL) ' $(VIEWS)/work/$(1)/logs/parasitics.log
	@for pair in $(VIEW_SPEF_NAMES); do \
		cp $(VIEWS)/work/$(1)/signoff/parasitics/$$$${pair#*:}.spef $(VIEWS)/$(1)/$(VIEW_DESIGN)_$$$${pair%%:*}.spef || exit 1; \
	done

# Write each mode's constraints on the routed design, all corners loaded
$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(VIEW_DESIGN)_$(mode).sdc): $(VIEWS)/$(1)/$(VIEW_DESIGN)_%.sdc: \
		$(VIEWS_$(1)_CONSTRAINTS)/%.sdc $(sort $(wildcard $(VIEWS_$(1)_CONSTRAINTS)/*.sdc constraints/*.sdc)) \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(VIEW_DESIGN)_$(corner).spef) flow/settings.tcl flow/views.tcl
	@rm -f $$@
	FLOW_VIEW=sdc FLOW_MODE=$$* FLOW_SDC=$$< FLOW_IN=$(VIEWS_$(1)_FINAL)/final.odb \
		FLOW_SPEF_DIR=$(VIEWS)/work/$(1)/signoff/parasitics FLOW_OUT=$$@ \
		$(PNR) -log $(VIEWS)/work/$(1)/logs/sdc_$$*.log flow/views.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS)/work/$(1)/logs/sdc_$$*.log; exit 1; }
	@grep -E '^views: wrote' $(VIEWS)/work/$(1)/logs/sdc_$$*.log

# Write each corner's timing model in a session of its own, without the constraints' driving cells
# With several corners loaded, the fast model takes the slow corner's clock-to-output and hides hold misses.
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(VIEW_DESIGN)_$(mode)_$(corner).lib)): $(VIEWS)/$(1)/$(VIEW_DESIGN)_%.lib: \
		$(sort $(wildcard $(VIEWS_$(1)_CONSTRAINTS)/*.sdc constraints/*.sdc)) \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(VIEW_DESIGN)_$(corner).spef) flow/settings.tcl flow/views.tcl
	@mkdir -p $(VIEWS)/work/$(1)/models
	@rm -f $$@
	FLOW_VIEW=liberty FLOW_MODE=$$(word 1,$$(subst _, ,$$*)) FLOW_CORNER=$$(word 2,$$(subst _, ,$$*)) \
		FLOW_SDC=$(VIEWS_$(1)_CONSTRAINTS)/$$(word 1,$$(subst _, ,$$*)).sdc FLOW_IN=$(VIEWS_$(1)_FINAL)/final.odb \
		FLOW_SPEF_DIR=$(VIEWS)/work/$(1)/signoff/parasitics FLOW_WORK=$(VIEWS)/work/$(1)/models FLOW_OUT=$$@ \
		$(PNR) -log $(VIEWS)/work/$(1)/logs/liberty_$$*.log flow/views.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS)/work/$(1)/logs/liberty_$$*.log; exit 1; }
	@grep -E '^views: (mode|wrote)|^\[(WARNING|ERROR)' $(VIEWS)/work/$(1)/logs/liberty_$$*.log
endef

$(foreach revision,A B A1 B1,$(eval $(call revision_views,$(revision))))

# The pin edits of the metal-only ECO go with the views of A1 and B1
define eco_views
views-$(1): $(VIEWS)/$(1)/$(VIEW_DESIGN)_eco.tcl $(VIEWS)/$(1)/$(VIEW_DESIGN)_eco.json

$(VIEWS)/$(1)/$(VIEW_DESIGN)_eco.tcl: $(VIEWS_$(1)_FINAL)/final.def
	@mkdir -p $$(@D)
	cp $(VIEWS_$(1)_FINAL)/../patch/edits.tcl $$@

$(VIEWS)/$(1)/$(VIEW_DESIGN)_eco.json: $(VIEWS_$(1)_FINAL)/final.def
	@mkdir -p $$(@D)
	cp $(VIEWS_$(1)_FINAL)/../patch/patch.json $$@
endef
$(foreach revision,A1 B1,$(eval $(call eco_views,$(revision))))

# The views check must fail on a spoiled abstract, fast model and netlist
views-broken: $(VIEWS_A_FILES)
	@for fault in lef-obstruction fast-liberty empty-netlist; do \
		if python3 -B scripts/check_views.py --views $(VIEWS)/A --design $(VIEW_DESIGN) --def $(VIEWS_A_FINAL)/final.def \
			--constraints $(VIEWS_A_CONSTRAINTS) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --break $$fault \
			> $(VIEWS)/work/A/logs/broken_$$fault.log 2>&1; then \
			echo "views-broken: FAIL, the check passed with $$fault"; exit 1; fi; \
		grep '^FAIL' $(VIEWS)/work/A/logs/broken_$$fault.log | head -3; \
	done
	@echo "views-broken: PASS, the views check fails on each spoiled view"

# Pin order of revision A, committed
PIN_ORDER := doc/pin_order.csv
PIN_ORDER_DEF ?= $(VIEWS_A_FINAL)/final.def

pin-order: $(PIN_ORDER_DEF)
	python3 -B scripts/pin_order.py --def $(PIN_ORDER_DEF) --out $(PIN_ORDER)

# The committed pin order must match the DEF
pin-order-check:
	python3 -B scripts/pin_order.py --def $(PIN_ORDER_DEF) --check $(PIN_ORDER)

# The pin order check must fail with desc_valid moved along its edge
pin-order-broken:
	@mkdir -p $(VIEWS)/work
	@if python3 -B scripts/pin_order.py --def $(PIN_ORDER_DEF) --check $(PIN_ORDER) --break desc_valid \
		> $(VIEWS)/work/pin_order_broken.log 2>&1; then \
		echo "pin-order-broken: FAIL, the moved pin went unnoticed"; exit 1; fi
	@cat $(VIEWS)/work/pin_order_broken.log
	@grep -q '^pin_order: desc_valid: table' $(VIEWS)/work/pin_order_broken.log || { echo "pin-order-broken: FAIL, desc_valid not named"; exit 1; }
	@echo "pin-order-broken: PASS, the pin order check fails with desc_valid moved"
