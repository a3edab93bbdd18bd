# One-line faults that the bench must catch, from the table tests/cases/faults.toml

FAULTS := build/faults
# The simulator and the kit models are those of the patched bench (make/eco_bench.mk)
FAULT_CHECK = python3 -B scripts/bench_faults.py --sim "$(ECO_SIM)" --models $(ECO_KIT_MODELS)
.PHONY: bench-faults bench-faults-broken

# Every fault caught by one of its runs, which pass on the unchanged RTL
bench-faults:
	@$(FAULT_CHECK) --out $(FAULTS)

# On runs that do not reach the faulty state, the check must name every fault as missed
bench-faults-broken:
	@if $(FAULT_CHECK) --out $(FAULTS)_broken --broken > $(FAULTS)_broken.log 2>&1; then \
		cat $(FAULTS)_broken.log; echo "bench-faults-broken: FAIL, a missed fault went unnoticed"; exit 1; fi
	@for name in $$(sed -n 's/^name = "\(.*\)"$$/\1/p' tests/cases/faults.toml); do \
		grep -q "^bench-faults: $$name: FAIL, no run catches the fault" $(FAULTS)_broken.log || \
		{ cat $(FAULTS)_broken.log; echo "bench-faults-broken: FAIL, $$name not named as missed"; exit 1; }; done
	@echo "bench-faults-broken: PASS, every fault on a run that misses it is named as missed"
