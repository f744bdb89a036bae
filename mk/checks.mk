# AREA CHECKS
# The checks take no database as a prerequisite, so they never start a flow stage. A missing database fails in
# the script.
CHECK_STAGE ?= 6_final

.PHONY: check-area check-area-vsc_vault check-area-vsc_top check-area-cases
check-area: check-area-vsc_vault check-area-vsc_top

check-area-vsc_vault check-area-vsc_top: check-area-%:
	LEVEL=$* CHECK_DB=build/flow_$*/$(CHECK_STAGE).odb CHECK_REPORT_DIR=build/checks/$* \
	  $(OPENROAD) scripts/check_area.tcl

# Each case damages a copy of a level's database, and the check must fail on the item that the case names.
AREA_CASES_vsc_vault := area_utilization_high:utilization area_slvt_swapped:slvt:share area_hold_buffers:hold:share
AREA_CASES_vsc_top := area_channel_opened:channel:u_vault_2:south area_slvt_swapped:slvt:share \
  area_hold_buffers:hold:share

check-area-cases:
	@for entry in $(foreach level,vsc_vault vsc_top,$(addprefix $(level):,$(AREA_CASES_$(level)))); do \
	  level=$${entry%%:*}; entry=$${entry#*:}; case=$${entry%%:*}; item=$${entry#*:}; \
	  out=build/checks/cases/$$level/$$case; \
	  mkdir -p $$out; \
	  CHECK_DB=build/flow_$$level/$(CHECK_STAGE).odb BAD_DB=$$out/bad.odb $(OPENROAD) tests/cases/$$case.tcl \
	    > $$out/case.log || { echo "FAIL $$level $$case: the case did not run"; exit 1; }; \
	  if LEVEL=$$level CHECK_DB=$$out/bad.odb CHECK_REPORT_DIR=$$out $(OPENROAD) scripts/check_area.tcl \
	      > $$out/check.log; then \
	    echo "FAIL $$level $$case: the check passed a damaged database"; exit 1; \
	  fi; \
	  grep "^FAIL $$item:" $$out/check.log || { echo "FAIL $$level $$case: no failure on $$item"; exit 1; }; \
	  echo "PASS $$level $$case: the check refused it"; \
	done

# BENCH CASES
# The first case runs the bench with the testbench's PHY launching read data one CK_CMD period late, and the
# read-data phase assertions must refuse it. The second runs it on a copy of the RTL whose vaults send their first
# PREA one cycle late, and the initialisation check must refuse it. Part of make ci.
BENCH_CASE_DIR ?= build/bench_cases

.PHONY: bench-cases
bench-cases:
	BENCH_CASE_DIR=$(BENCH_CASE_DIR) tests/cases/phy_launch_late.sh
	BENCH_CASE_DIR=$(BENCH_CASE_DIR) tests/cases/init_wait_late.sh
