# Two-lane derivative, built by the same flow in build folders of its own

# The derivative's copies in rtl_2l replace the modules of the same name in rtl
DERIVATIVE_RTL := rtl/pucch_pkg.sv \
	$(filter-out rtl/pucch_pkg.sv $(patsubst rtl_2l/%,rtl/%,$(wildcard rtl_2l/*.sv)),$(sort $(wildcard rtl/*.sv))) \
	$(sort $(wildcard rtl_2l/*.sv))
DERIVATIVE_SETTINGS := flow/settings.tcl flow/settings_2l.tcl
DERIVATIVE_MAKE := $(MAKE) --no-print-directory BUILD=build/flow2l RTL='$(DERIVATIVE_RTL)' SETTINGS='$(DERIVATIVE_SETTINGS)' \
	SIGNOFF_CONFIG=signoff/pucch_detector_2l.toml CHECKS=build/checks2l EQUIVALENCE_RTL='$(DERIVATIVE_RTL)' \
	REVB=build/revb2l REVB_START=build/flow2l/final REVB_CONFIG=signoff/pucch_detector_2l_revb.toml \
	REVB_LIMITS=signoff/pucch_detector_2l.limits.toml

# Any target of the flow or its checks, prefixed with 2l-, on the derivative
2l-%:
	+$(DERIVATIVE_MAKE) $*
