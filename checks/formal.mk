# Formal proof that the surviving mutant of axi_read changes no port that is read

FORMAL_WORK := build/checks/formal
MUTANT_PROOF = sh checks/formal/mutant_proof.sh

.PHONY: mutant-proof mutant-proof-selftest

mutant-proof:
	mkdir -p $(FORMAL_WORK)/proof
	$(MUTANT_PROOF) proof $(FORMAL_WORK)/proof 2>&1 | tee $(FORMAL_WORK)/proof/mutant_proof.log
	tail -1 $(FORMAL_WORK)/proof/mutant_proof.log | grep -qx 'MUTANT PROOF PASS'

# Two mutants that change ports, and a cache_ctrl that sees a free beat read word in every cycle,
# must each give a counterexample
mutant-proof-selftest:
	mkdir -p $(FORMAL_WORK)/selftest
	$(MUTANT_PROOF) selftest $(FORMAL_WORK)/selftest 2>&1 | tee $(FORMAL_WORK)/selftest/mutant_proof.log
	tail -1 $(FORMAL_WORK)/selftest/mutant_proof.log | grep -qx 'MUTANT PROOF SELFTEST PASS'
