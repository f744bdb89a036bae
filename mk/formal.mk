# MUTANT EQUIVALENCE PROOFS
# Part of make ci. Each proof runs SymbiYosys on one module against a copy that tests/formal/mutate.sh makes with
# one of sign-off's surviving mutants. FORMAL_TASK=bad runs the same proofs on observable changes, which
# must fail.
FORMAL_BUILD ?= build/formal
FORMAL_TASK ?= proof
FORMAL_PROOFS := queue_read_space queue_epoch
FORMAL_TIMEOUT := 3600

# A proof passes only on the tool's own PASS. A failed, undecided or timed-out proof fails the target.
.PHONY: formal-mutants formal-arbiter-trace
formal-mutants:
	@mkdir -p $(FORMAL_BUILD)
	for proof in $(FORMAL_PROOFS); do \
	  run=$(FORMAL_BUILD)/$${proof}_$(FORMAL_TASK); \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(FORMAL_TIMEOUT) sby -f -d $$run tests/formal/$$proof.sby $(FORMAL_TASK) > $$run.log 2>&1 || status=$$?; \
	  echo "$$proof $(FORMAL_TASK): exit $$status, $$(( $$(date +%s) - start )) s, $$(grep -m1 -o 'DONE (.*)' $$run.log)"; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS' $$run/status 2>/dev/null; then \
	    grep -e 'failed assertion' -e 'summary:' $$run.log | tail -5; \
	    exit 1; \
	  fi; \
	done

# The arbiter's after_both mutant is not equivalent at the arbiter's ports. This run must find the trace
# again (sby expects the failure), which starts at a link reset on the CK_LNK edge where a read moves on.
formal-arbiter-trace:
	@mkdir -p $(FORMAL_BUILD)
	sby -f -d $(FORMAL_BUILD)/arbiter_after_both tests/formal/arbiter_after_both.sby > $(FORMAL_BUILD)/arbiter_after_both.log 2>&1 \
	  || { tail -5 $(FORMAL_BUILD)/arbiter_after_both.log; exit 1; }
	grep -e 'failed assertion' -e 'DONE' $(FORMAL_BUILD)/arbiter_after_both.log
