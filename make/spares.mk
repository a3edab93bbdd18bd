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
	python3 -B scripts/check_spares.py --def $(SPARES_DEF) $(addprefix --settings ,$(SETTINGS))

# The check must fail where the groups of a box are taken out of a copy of the layout
check-spares-broken:
	@test -f $(SPARES_DEF) || { echo "check-spares-broken: FAIL, $(SPARES_DEF) is missing"; exit 1; }
	@mkdir -p $(SPARES_CHECKS)
	@if python3 -B scripts/check_spares.py --def $(SPARES_DEF) $(addprefix --settings ,$(SETTINGS)) --break-box $(SPARES_BREAK_BOX) \
		--broken-def $(SPARES_CHECKS)/broken.def > $(SPARES_CHECKS)/broken.log 2>&1; then \
		cat $(SPARES_CHECKS)/broken.log; echo "check-spares-broken: FAIL, the removed groups went unnoticed"; exit 1; fi
	@cat $(SPARES_CHECKS)/broken.log
	@grep -q '^FAIL flip-flops: worst 0 .*in the removed area' $(SPARES_CHECKS)/broken.log || \
		{ echo "check-spares-broken: FAIL, no shortfall of flip-flops named in the removed area"; exit 1; }
	@echo "check-spares-broken: PASS, the check names the flip-flops missing in the removed area"

# Tie cells, their fanout and the slew of the constant nets on sign-off's parasitics at slow
TIES_SPEF ?= build/signoff/pucch_detector/parasitics/slow_1p08V_125C.spef
.PHONY: tie-report
tie-report:
	@test -f $(TIES_SPEF) || { echo "tie-report: FAIL, $(TIES_SPEF) is missing; run the sign-off command first"; exit 1; }
	@mkdir -p $(LOGS)
	FLOW_IN=$(BUILD)/final/final.odb FLOW_SPEF=$(TIES_SPEF) $(PNR) -log $(LOGS)/ties.log flow/ties.tcl > /dev/null 2>&1 \
		|| { tail -5 $(LOGS)/ties.log; exit 1; }
	@grep '^ties:' $(LOGS)/ties.log
