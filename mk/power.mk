# ENABLE RATES
# The bench's stream and mix runs with counters bound to each candidate group's load enable.
ENABLE_RATES := python3 scripts/enable_rates.py

.PHONY: enable-rates enable-rates-cases
enable-rates:
	$(ENABLE_RATES)

# A counter bound to a signal that the RTL lacks, and runs stopped by the bench's watchdog, must both fail.
enable-rates-cases:
	@mkdir -p build/enable_rates/cases
	@if $(ENABLE_RATES) --work build/enable_rates/cases/missing --probe scripts/enable_probe.sv \
	    tests/cases/enable_probe_missing.sv > build/enable_rates/cases/missing.log; then \
	  echo "FAIL enable_probe_missing: the rates passed a missing signal"; exit 1; \
	fi
	@grep "^ENABLE RATES FAIL: a probed signal is missing" build/enable_rates/cases/missing.log
	@echo "PASS enable_probe_missing: the rates refused it"
	@if $(ENABLE_RATES) --work build/enable_rates/cases/watchdog --plusargs +cycles=3000 \
	    > build/enable_rates/cases/watchdog.log; then \
	  echo "FAIL enable_watchdog: the rates passed a run that did not finish"; exit 1; \
	fi
	@grep "^ENABLE RATES FAIL: run stream did not finish" build/enable_rates/cases/watchdog.log
	@echo "PASS enable_watchdog: the rates refused it"

# POWER BY GROUP
# Reads each level's sign-off folder, and the rates when they are there. POWER_SIGNOFF names another build's
# sign-off folder.
POWER_SIGNOFF ?= build/signoff

.PHONY: power-groups
power-groups:
	python3 scripts/power_groups.py vsc_vault --signoff $(POWER_SIGNOFF)/vsc_vault --run stream
	python3 scripts/power_groups.py vsc_top --signoff $(POWER_SIGNOFF)/vsc_top --run stream_window

# CLOCK GATES
# Every ICG of a level's database with its registers, enable depth and test enable. The databases are not
# prerequisites, so the check never starts a flow stage.
GATES_STAGE ?= 6_final

.PHONY: check-gates check-gates-vsc_vault check-gates-vsc_top check-gates-cases
check-gates: check-gates-vsc_vault check-gates-vsc_top

check-gates-vsc_vault check-gates-vsc_top: check-gates-%:
	LEVEL=$* CHECK_DB=build/flow_$*/$(GATES_STAGE).odb CHECK_REPORT_DIR=build/checks/$* $(OPENROAD) scripts/check_gates.tcl

# Each case adds a gate to a copy of the vault database, and the check must fail on that gate for the reason named.
GATES_CASES := gates_deep_enable:levels gates_test_enable:scan_en gates_enable_clock:clock

check-gates-cases:
	@for entry in $(GATES_CASES); do \
	  case=$${entry%%:*}; reason=$${entry#*:}; out=build/checks/cases/gates/$$case; \
	  mkdir -p $$out; \
	  CHECK_DB=build/flow_vsc_vault/$(GATES_STAGE).odb BAD_DB=$$out/bad.odb $(OPENROAD) tests/cases/$$case.tcl \
	    > $$out/case.log || { echo "FAIL $$case: the case did not run"; exit 1; }; \
	  if LEVEL=vsc_vault CHECK_DB=$$out/bad.odb CHECK_REPORT_DIR=$$out $(OPENROAD) scripts/check_gates.tcl \
	      > $$out/check.log; then \
	    echo "FAIL $$case: the check passed a bad gate"; exit 1; \
	  fi; \
	  grep "^FAIL gate case_scrub_gate/u_cell: .*$$reason" $$out/check.log || \
	    { echo "FAIL $$case: no failure of the added gate on $$reason"; exit 1; }; \
	  echo "PASS $$case: the check refused it"; \
	done

# FOUR-STATE REACH
# A gate that the reset does not open leaves its registers unknown after the reset, which the four-state
# simulation must refuse.
.PHONY: x-check-cases
x-check-cases:
	@mkdir -p build/x_check/cases
	@if X_CHECK_WORK=build/x_check/cases/x_gate_no_reset X_CHECK_PATCH=tests/cases/x_gate_no_reset.patch \
	    scripts/sim_x_check.sh > build/x_check/cases/x_gate_no_reset.log 2>&1; then \
	  echo "FAIL x_gate_no_reset: the four-state check passed a gated group left unknown"; exit 1; \
	fi
	@grep "^X CHECK FAIL: gated group u_vault_0.u_scrub.u_line_gate" build/x_check/cases/x_gate_no_reset.log
	@echo "PASS x_gate_no_reset: the four-state check refused it"
