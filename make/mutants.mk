# Proofs of the mutants that survive every bench case

MUTANTS := build/mutants
# Both copies elaborated by Yosys, proved by SymbiYosys in BMC and k-induction, one proof at a time
MUTANT_PROVER := python3 -B scripts/mutant_proof.py
MUTANT_BUDGET_S := 600
.PHONY: mutant-proofs mutant-proofs-broken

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
