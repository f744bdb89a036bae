# SCAN SHIFT SIMULATION
# The databases are read where the flow left them and are not prerequisites, so these targets never start a flow
# stage. A missing database fails the check.

SCAN_STAGE ?= 6_final
SCAN_DB_vsc_vault ?= build/flow_vsc_vault/$(SCAN_STAGE).odb
SCAN_DB_vsc_top ?= build/flow_vsc_top/$(SCAN_STAGE).odb
SCAN_SHIFT := python3 scripts/scan_shift.py

.PHONY: scan-shift scan-shift-vsc_vault scan-shift-vsc_top scan-shift-cases
scan-shift: scan-shift-vsc_vault scan-shift-vsc_top

scan-shift-vsc_vault:
	$(SCAN_SHIFT) vsc_vault --db $(SCAN_DB_vsc_vault)

scan-shift-vsc_top:
	$(SCAN_SHIFT) vsc_top --db $(SCAN_DB_vsc_top) --vault-db $(SCAN_DB_vsc_vault)

# Each case damages a copy of the vault database, and the simulation must fail on every chain that the case names,
# for the reason that it names.
SCAN_CASES := scan_si_swapped:2,5:pattern scan_chain_short:6:length scan_chain_inverted:1:polarity

scan-shift-cases:
	@for entry in $(SCAN_CASES); do \
	  IFS=: read -r case chains reason <<< "$$entry"; work=build/scan_shift/cases/$$case; \
	  mkdir -p $$work; rm -f $$work/$$case.odb; \
	  CHECK_DB=$(SCAN_DB_vsc_vault) BAD_DB=$$work/$$case.odb $(OPENROAD) tests/cases/$$case.tcl > $$work/case.log; \
	  if $(SCAN_SHIFT) vsc_vault --db $$work/$$case.odb --work $$work > $$work/check.log; then \
	    echo "FAIL $$case: the scan shift passed a damaged chain"; exit 1; \
	  fi; \
	  for chain in $${chains//,/ }; do \
	    grep "^FAIL chain $$chain (.*): wrong $$reason" $$work/check.log || \
	      { echo "FAIL $$case: no $$reason failure on chain $$chain"; exit 1; }; \
	  done; \
	  echo "PASS $$case: the scan shift refused it"; \
	done
