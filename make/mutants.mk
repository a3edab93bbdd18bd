# Proofs of the mutants that survive every bench case

MUTANTS := build/mutants
# Both copies elaborated by Yosys, proved by SymbiYosys in BMC and k-induction, one proof at a time
MUTANT_PROVER := python3 -B scripts/mutant_proof.py
MUTANT_BUDGET_S := 600
.PHONY: mutant-proofs mutant-proofs-broken mutant-proofs-2l mutant-proofs-2l-broken

# Each surviving mutant equal to the RTL, and the assumptions the proofs rest on
mutant-proofs:
	@mkdir -p $(MUTANTS)
	@$(MUTANT_PROVER) --budget $(MUTANT_BUDGET_S)

# The same proofs must fail on a non-equivalent copy at each mutant's site
# Each copy must give the answer its table entry expects. The lane's copy differs only after a whole symbol, deeper
# than the lane's BMC reaches within the budget, so it fails by a counterexample to the induction instead.
mutant-proofs-broken:
	@mkdir -p $(MUTANTS)
	@if ! $(MUTANT_PROVER) --broken --budget $(MUTANT_BUDGET_S); then \
		echo "mutant-proofs-broken: FAIL, a non-equivalent copy went unnoticed or its proof did not run"; exit 1; fi
	@echo "mutant-proofs-broken: PASS, every non-equivalent copy fails its proof with the expected counterexample"

# The two-lane derivative's survivors, proved on its own RTL
MUTANT_TABLE_2L := tests/cases/mutants/proofs_2l.toml
mutant-proofs-2l:
	@mkdir -p $(MUTANTS)
	@$(MUTANT_PROVER) --design design_2l.json --table $(MUTANT_TABLE_2L) --budget $(MUTANT_BUDGET_S)

mutant-proofs-2l-broken:
	@mkdir -p $(MUTANTS)
	@if ! $(MUTANT_PROVER) --design design_2l.json --table $(MUTANT_TABLE_2L) --broken --budget $(MUTANT_BUDGET_S); then \
		echo "mutant-proofs-2l-broken: FAIL, a non-equivalent copy went unnoticed or its proof did not run"; exit 1; fi
	@echo "mutant-proofs-2l-broken: PASS, every non-equivalent copy fails its proof with the expected counterexample"
