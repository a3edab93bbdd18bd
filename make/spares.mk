# Spare cells and their reach

SPARES_DEF ?= $(BUILD)/place/place.def
SPARES_CHECKS := $(BUILD)/spares_check
# A box in the south channel, wider than twice the reach, whose groups check-spares-broken removes
SPARES_BREAK_BOX := 700,300,1100,700
.PHONY: check-spares check-spares-broken

# Redo the placement when the spare scripts change
$(STAMPS)/place.sha: flow/spares.tcl scripts/spare_sites.py

# Spares of each function within reach of every point of the logic
check-spares:
	@test -f $(SPARES_DEF) || { echo "check-spares: FAIL, $(SPARES_DEF) is missing"; exit 1; }
	python3 -B scripts/check_spares.py --def $(SPARES_DEF) --settings flow/settings.tcl

# The check must fail where the groups of a box are taken out of a copy of the layout
check-spares-broken:
	@test -f $(SPARES_DEF) || { echo "check-spares-broken: FAIL, $(SPARES_DEF) is missing"; exit 1; }
	@mkdir -p $(SPARES_CHECKS)
	@if python3 -B scripts/check_spares.py --def $(SPARES_DEF) --settings flow/settings.tcl --break-box $(SPARES_BREAK_BOX) \
		--broken-def $(SPARES_CHECKS)/broken.def > $(SPARES_CHECKS)/broken.log 2>&1; then \
		cat $(SPARES_CHECKS)/broken.log; echo "check-spares-broken: FAIL, the removed groups went unnoticed"; exit 1; fi
	@cat $(SPARES_CHECKS)/broken.log
	@grep -q '^FAIL flip-flops: worst 0 .*in the removed area' $(SPARES_CHECKS)/broken.log || \
		{ echo "check-spares-broken: FAIL, no shortfall of flip-flops named in the removed area"; exit 1; }
	@echo "check-spares-broken: PASS, the check names the flip-flops missing in the removed area"
