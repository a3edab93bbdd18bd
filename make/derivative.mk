# Two-lane derivative, built by the same flow in build folders of its own

# The derivative's copies in rtl_2l replace the modules of the same name in rtl
DERIVATIVE_RTL := rtl/pucch_pkg.sv \
	$(filter-out rtl/pucch_pkg.sv $(patsubst rtl_2l/%,rtl/%,$(wildcard rtl_2l/*.sv)),$(sort $(wildcard rtl/*.sv))) \
	$(sort $(wildcard rtl_2l/*.sv))
DERIVATIVE_SETTINGS := flow/settings.tcl flow/settings_2l.tcl
DERIVATIVE_MAKE := $(MAKE) --no-print-directory BUILD=build/flow2l RTL='$(DERIVATIVE_RTL)' SETTINGS='$(DERIVATIVE_SETTINGS)' \
	SIGNOFF_CONFIG=signoff/pucch_detector_2l.toml CHECKS=build/checks2l EQUIVALENCE_RTL='$(DERIVATIVE_RTL)' \
	REVB=build/revb2l REVB_START=build/flow2l/final REVB_CONFIG=signoff/pucch_detector_2l_revb.toml \
	REVB_LIMITS=signoff/pucch_detector_2l.limits.toml PATHS=build/paths2l PATHS_CONFIG=signoff/pucch_detector_2l.toml \
	FINAL_DIR=build/flow2l/final PATHS_SYNTH_DIR=build/flow2l/synth

# Any target of the flow or its checks, prefixed with 2l-, on the derivative
2l-%:
	+$(DERIVATIVE_MAKE) $*

# The floorplan check must fail with each unit's channel swapped
.PHONY: two-lane-channels-broken
two-lane-channels-broken:
	@mkdir -p build/checks2l
	@if python3 scripts/check_floorplan.py --def build/flow2l/place/place.def $(addprefix --settings ,$(DERIVATIVE_SETTINGS)) \
		--break-channels > build/checks2l/channels_broken.log 2>&1; then \
		echo "two-lane-channels-broken: FAIL, the swapped channels went unnoticed"; exit 1; fi
	@grep -q '^FAIL g_lane\[0\]\.: .* north of the SRAM band' build/checks2l/channels_broken.log || \
		{ echo "two-lane-channels-broken: FAIL, lane 0 not named"; exit 1; }
	@echo "two-lane-channels-broken: PASS, the floorplan check fails with the lanes' channels swapped"

# The derivative from the RTL to GDS, then its and its revision B's sign-off runs and own checks
.PHONY: signoff-2l
signoff-2l: 2l-layout
	bash scripts/signoff_2l.sh
