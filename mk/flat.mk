# FLAT TIMING AND CLOCK REPORT
# Both read netlists and SPEF written from the levels' databases into build/flat/STAGE/. The databases are read where
# the flow left them and are not prerequisites, so these targets never start a flow stage. A missing database fails.
STA := sta -exit -no_init -no_splash
FLAT := build/flat
FLAT_STAGE ?= 6_final
FLAT_VAULT_STAGE ?= $(FLAT_STAGE)
FLAT_LEVEL ?= vsc_top
FLAT_CORNERS := ss ff

# views(level, stage)
define flat_views
.PHONY: flat-views-$(1)
flat-views-$(1):
	@test -f build/flow_$(1)/$(2).odb || { echo "FAIL views: build/flow_$(1)/$(2).odb is missing"; exit 1; }
	@mkdir -p $(FLAT)/$(2)
	@if [ ! -f $(FLAT)/$(2)/$(1).spef ] || [ build/flow_$(1)/$(2).odb -nt $(FLAT)/$(2)/$(1).spef ] \
	    || [ scripts/write_parasitics.tcl -nt $(FLAT)/$(2)/$(1).spef ]; then \
	  rm -f $(FLAT)/$(2)/$(1).spef $(FLAT)/$(2)/$(1).v; \
	  echo "writing $(FLAT)/$(2)/$(1).v and .spef"; \
	  LEVEL=$(1) STAGE=$(2) FLAT_VIEWS=$(FLAT)/$(2) $(OPENROAD) -log $(FLAT)/$(2)/$(1)_views.log \
	    scripts/write_parasitics.tcl > /dev/null; \
	fi
endef
$(eval $(call flat_views,vsc_vault,$(FLAT_VAULT_STAGE)))
$(eval $(call flat_views,vsc_top,$(FLAT_STAGE)))

$(FLAT)/sdc/%.sdc: constraints/vsc_top/%.sdc scripts/flat_sdc.tcl $(wildcard constraints/flat/*.sdc)
	tclsh scripts/flat_sdc.tcl $* $@

FLAT_INPUTS_vsc_vault := flat-views-vsc_vault
FLAT_INPUTS_vsc_top := flat-views-vsc_vault flat-views-vsc_top $(FLAT)/sdc/func.sdc $(FLAT)/sdc/shift.sdc
FLAT_INPUTS := $(FLAT_INPUTS_$(FLAT_LEVEL))
FLAT_LEVEL_STAGE := $(if $(filter vsc_vault,$(FLAT_LEVEL)),$(FLAT_VAULT_STAGE),$(FLAT_STAGE))
FLAT_TAG := $(if $(filter vsc_vault,$(FLAT_LEVEL)),_vsc_vault)
FLAT_ENV := LEVEL=$(FLAT_LEVEL) FLAT_VIEWS=$(FLAT)/$(FLAT_LEVEL_STAGE) VAULT_VIEWS=$(FLAT)/$(FLAT_VAULT_STAGE) \
  FLAT_SDC=$(FLAT)/sdc FLAT_REPORTS=$(FLAT)/paths$(FLAT_TAG)

# summary(logs, file): the verdicts of every run, and a failure for a run that stopped before its last line
define flat_summary
	@for log in $(1); do \
	  grep -E '^(PASS|FAIL) ' $$log || true; \
	  tail -n 1 $$log | grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' || echo "FAIL $$log: the run stopped early"; \
	done > $(2)
	@cat $(2)
	@! grep -q '^FAIL' $(2)
endef

# RUNS
# A run's verdicts stay in its log whatever its exit code, and the summary judges them. On the final top, each run
# counts its port budgets from the registers that the top's own run chose for the same mode and corner.
# The boundary table is set here, ahead of the rule whose prerequisites read it, so that the reference registers of
# each mode and corner are written before its flat run reads them.
FLAT_BOUNDARY := $(if $(filter vsc_top,$(FLAT_LEVEL)),$(if $(filter 6_final,$(FLAT_STAGE)),\
  $(FLAT)/boundary_func.txt $(FLAT)/boundary_shift.txt))
FLAT_PORT_REFS = $(if $(FLAT_BOUNDARY),$(FLAT)/paths/view_boundary_$(1)_refs.txt)
$(FLAT)/flat_timing$(FLAT_TAG)_%.log: $(FLAT_INPUTS) $(if $(FLAT_BOUNDARY),$(FLAT)/view_boundary_%.log) FORCE
	@rm -f $(FLAT)/paths$(FLAT_TAG)/flat_timing_$*_boundary_pins.txt
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	$(FLAT_ENV) FLAT_PORT_REFS=$(call FLAT_PORT_REFS,$*) MODE=$$mode CORNER=$${corner^^} $(STA) \
	  scripts/flat_timing.tcl > $@ 2>&1 || true

# The top's own timing of the vault pins on the vault's Liberty views, read as sign-off reads it, for the boundary
# table. It needs the final top, so the table is made only for FLAT_STAGE 6_final.
$(FLAT)/view_boundary_%.log: FORCE
	@rm -f $(FLAT)/paths/view_boundary_$*_pins.txt $(FLAT)/paths/view_boundary_$*_refs.txt
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	MODE=$$mode CORNER=$${corner^^} VIEW_PINS=$(FLAT)/paths/view_boundary_$*_pins.txt \
	  $(STA) scripts/view_boundary.tcl > $@ 2>&1 || true

$(FLAT)/boundary_%.txt: $(FLAT)/flat_timing_%_ss.log $(FLAT)/flat_timing_%_ff.log $(FLAT)/view_boundary_%_ss.log \
    $(FLAT)/view_boundary_%_ff.log
	@rm -f $@
	@tclsh scripts/boundary_table.tcl $* $@ $(FLAT)/paths/flat_timing_$*_ss_boundary_pins.txt \
	  $(FLAT)/paths/flat_timing_$*_ff_boundary_pins.txt $(FLAT)/paths/view_boundary_$*_ss_pins.txt \
	  $(FLAT)/paths/view_boundary_$*_ff_pins.txt > $(FLAT)/boundary_$*.log 2>&1 || true

$(FLAT)/clock$(FLAT_TAG)_%_func.log: $(FLAT_INPUTS) FORCE
	@corner=$*; $(FLAT_ENV) MODE=func CORNER=$${corner^^} $(STA) scripts/clock_report.tcl > $@ 2>&1 || true

# Shift mode judges insertion by each register's func clock, from the table of the func run.
$(FLAT)/clock$(FLAT_TAG)_%_shift.log: $(FLAT)/clock$(FLAT_TAG)_%_func.log FORCE
	@corner=$*; $(FLAT_ENV) MODE=shift CORNER=$${corner^^} $(STA) scripts/clock_report.tcl > $@ 2>&1 || true

$(FLAT)/clock_report$(FLAT_TAG)_%.txt: $(FLAT)/clock$(FLAT_TAG)_%_func.log $(FLAT)/clock$(FLAT_TAG)_%_shift.log
	@corner=$*; { echo "Clock report of $(FLAT_LEVEL) at $(FLAT_LEVEL_STAGE), corner $${corner^^}"; \
	  for log in $^; do echo; grep -v '^Warning' $$log; done; } > $@

.PHONY: flat-views flat-timing clock-report flat-cases
flat-views: $(FLAT_INPUTS)

FLAT_TIMING_LOGS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,func shift,\
  $(FLAT)/flat_timing$(FLAT_TAG)_$(mode)_$(corner).log))
flat-timing: $(FLAT_TIMING_LOGS) $(FLAT_BOUNDARY)
	$(call flat_summary,$^,$(FLAT)/flat_timing$(FLAT_TAG)_summary.txt)

clock-report: $(foreach corner,$(FLAT_CORNERS),$(FLAT)/clock_report$(FLAT_TAG)_$(corner).txt)
	$(call flat_summary,$(foreach corner,$(FLAT_CORNERS),$(FLAT)/clock$(FLAT_TAG)_$(corner)_func.log \
	  $(FLAT)/clock$(FLAT_TAG)_$(corner)_shift.log),$(FLAT)/clock_report$(FLAT_TAG)_summary.txt)

# CASES
# Each case damages a copy of a database or a view, and the run must fail on the item that the case names. The clock
# cases damage the vault, which is judged alone. The flat cases run at FLAT_LEVEL.
FLAT_CASES := $(FLAT)/cases
FLAT_CLOCK_CASES := clock_pin_unbuffered:skew/func/ss/CK_CMD clock_leaf_delay:alignment/func/ss/CK_CMD_to_CK_DAT
# The SRAM case damages the final top, since only the top has SRAMs: their clock pins count in CK_CMD's skew.
FLAT_TOP_CLOCK_CASES := $(if $(filter vsc_top,$(FLAT_LEVEL)),clock_sram_late:skew/func/ss/CK_CMD)
FLAT_VAULT_SPEF := $(FLAT)/$(FLAT_VAULT_STAGE)/vsc_vault.spef
FLAT_LEVEL_SPEF := $(FLAT)/$(FLAT_LEVEL_STAGE)/$(FLAT_LEVEL).spef
FLAT_CUT_SPEF := $(FLAT_CASES)/flat_spef_cut/vsc_vault.spef
FLAT_CUT_SPEFS_vsc_vault := {} $(FLAT_CUT_SPEF)
FLAT_CUT_SPEFS_vsc_top := {} $(FLAT_LEVEL_SPEF) u_vault_0 $(FLAT_VAULT_SPEF) u_vault_1 $(FLAT_VAULT_SPEF) \
  u_vault_2 $(FLAT_CUT_SPEF) u_vault_3 $(FLAT_VAULT_SPEF)

flat-cases: $(FLAT_INPUTS)
	@for entry in $(FLAT_CLOCK_CASES); do \
	  case=$${entry%%:*}; item=$${entry#*:}; work=$(FLAT_CASES)/$$case; \
	  mkdir -p $$work; rm -f $$work/bad.odb $$work/vsc_vault.spef; \
	  LEVEL=vsc_vault CHECK_DB=build/flow_vsc_vault/$(FLAT_VAULT_STAGE).odb BAD_DB=$$work/bad.odb \
	    $(OPENROAD) tests/cases/$$case.tcl > $$work/case.log || { echo "FAIL $$case: the case did not run"; exit 1; }; \
	  LEVEL=vsc_vault STAGE=$(FLAT_VAULT_STAGE) DATABASE=$$work/bad.odb FLAT_VIEWS=$$work \
	    $(OPENROAD) scripts/write_parasitics.tcl > $$work/views.log || { echo "FAIL $$case: no views"; exit 1; }; \
	  if LEVEL=vsc_vault CORNER=SS MODE=func FLAT_VIEWS=$$work $(STA) scripts/clock_report.tcl \
	      > $$work/check.log 2>&1; then \
	    echo "FAIL $$case: the clock report passed a damaged tree"; exit 1; \
	  fi; \
	  grep "^FAIL $$item:" $$work/check.log || { echo "FAIL $$case: no failure on $$item"; exit 1; }; \
	  echo "PASS $$case: the clock report refused it"; \
	done
	@for entry in $(FLAT_TOP_CLOCK_CASES); do \
	  case=$${entry%%:*}; item=$${entry#*:}; work=$(FLAT_CASES)/$$case; \
	  mkdir -p $$work; rm -f $$work/bad.odb $$work/vsc_top.spef; \
	  LEVEL=vsc_top CHECK_DB=build/flow_vsc_top/$(FLAT_STAGE).odb BAD_DB=$$work/bad.odb \
	    $(OPENROAD) tests/cases/$$case.tcl > $$work/case.log || { echo "FAIL $$case: the case did not run"; exit 1; }; \
	  LEVEL=vsc_top STAGE=$(FLAT_STAGE) DATABASE=$$work/bad.odb FLAT_VIEWS=$$work \
	    $(OPENROAD) scripts/write_parasitics.tcl > $$work/views.log || { echo "FAIL $$case: no views"; exit 1; }; \
	  if $(FLAT_ENV) FLAT_VIEWS=$$work MODE=func CORNER=SS $(STA) scripts/clock_report.tcl > $$work/check.log 2>&1; then \
	    echo "FAIL $$case: the clock report passed a damaged tree"; exit 1; \
	  fi; \
	  grep "^FAIL $$item:" $$work/check.log || { echo "FAIL $$case: no failure on $$item"; exit 1; }; \
	  echo "PASS $$case: the clock report refused it"; \
	done
	@mkdir -p $(FLAT_CASES)/flat_spef_cut
	@tclsh tests/cases/flat_spef_cut.tcl $(FLAT_VAULT_SPEF) $(FLAT_CUT_SPEF) > $(FLAT_CASES)/flat_spef_cut/case.log
	@if $(FLAT_ENV) FLAT_SPEFS="$(FLAT_CUT_SPEFS_$(FLAT_LEVEL))" MODE=func CORNER=SS $(STA) scripts/flat_timing.tcl \
	    > $(FLAT_CASES)/flat_spef_cut/check.log 2>&1; then \
	  echo "FAIL flat_spef_cut: flat timing passed with a vault copy unannotated"; exit 1; \
	fi
	@grep '^FAIL parasitics/func/ss:' $(FLAT_CASES)/flat_spef_cut/check.log \
	  || { echo "FAIL flat_spef_cut: no failure on parasitics"; exit 1; }
	@echo "PASS flat_spef_cut: flat timing refused it"
	@mkdir -p $(FLAT_CASES)/flat_netlist_unknown
	@ln -sf $(abspath $(FLAT_VAULT_SPEF)) $(FLAT_CASES)/flat_netlist_unknown/vsc_vault.spef
	@tclsh tests/cases/flat_netlist_unknown.tcl $(FLAT)/$(FLAT_VAULT_STAGE)/vsc_vault.v \
	  $(FLAT_CASES)/flat_netlist_unknown/vsc_vault.v > $(FLAT_CASES)/flat_netlist_unknown/case.log
	@if $(FLAT_ENV) VAULT_VIEWS=$(FLAT_CASES)/flat_netlist_unknown MODE=func CORNER=SS $(STA) scripts/flat_timing.tcl \
	    > $(FLAT_CASES)/flat_netlist_unknown/check.log 2>&1; then \
	  echo "FAIL flat_netlist_unknown: flat timing passed with a black box"; exit 1; \
	fi
	@grep '^FAIL netlist/func/ss:' $(FLAT_CASES)/flat_netlist_unknown/check.log \
	  || { echo "FAIL flat_netlist_unknown: no failure on netlist"; exit 1; }
	@echo "PASS flat_netlist_unknown: flat timing refused it"
	$(if $(FLAT_BOUNDARY),@$(MAKE) --no-print-directory view-setup-lowered)

# The boundary case times the top again on a view with every setup constraint 60 ps low, and compares it with the
# flat figures of the last flat-timing run, which it does not repeat. A table that fails already would hide the case,
# so the worst setup difference at the vault inputs must also rise by about 60 ps over that run's table.
VIEW_CASE := $(FLAT_CASES)/view_setup_lowered
VIEW_CASE_FLAT := $(addprefix $(FLAT)/paths/flat_timing_func_,ss_boundary_pins.txt ff_boundary_pins.txt)
VIEW_CASE_ITEM := views/func/setup/input

.PHONY: view-setup-lowered
view-setup-lowered:
	@for file in $(VIEW_CASE_FLAT) $(FLAT)/paths/view_boundary_func_ff_pins.txt $(FLAT)/boundary_func.txt; do \
	  test -f $$file || { echo "FAIL view_setup_lowered: $$file is missing, run make flat-timing first"; exit 1; }; \
	done
	@mkdir -p $(VIEW_CASE)
	@tclsh tests/cases/view_setup_lowered.tcl build/flow_vsc_vault/vsc_vault_ss.lib $(VIEW_CASE)/vsc_vault_ss.lib \
	  > $(VIEW_CASE)/case.log
	@rm -f $(VIEW_CASE)/view_pins.txt
	@VAULT_VIEW=$(VIEW_CASE)/vsc_vault_ss.lib VIEW_PINS=$(VIEW_CASE)/view_pins.txt MODE=func CORNER=SS \
	  $(STA) scripts/view_boundary.tcl > $(VIEW_CASE)/view.log 2>&1 \
	  || { echo "FAIL view_setup_lowered: the top's run on the damaged view stopped"; exit 1; }
	@if tclsh scripts/boundary_table.tcl func $(VIEW_CASE)/boundary_func.txt $(VIEW_CASE_FLAT) \
	    $(VIEW_CASE)/view_pins.txt $(FLAT)/paths/view_boundary_func_ff_pins.txt > $(VIEW_CASE)/check.log 2>&1; then \
	  echo "FAIL view_setup_lowered: the boundary table passed a view 60 ps optimistic"; exit 1; \
	fi
	@grep '^FAIL $(VIEW_CASE_ITEM):' $(VIEW_CASE)/check.log \
	  || { echo "FAIL view_setup_lowered: no failure on $(VIEW_CASE_ITEM)"; exit 1; }
	@before=$$(sed -n 's|^[A-Z]* $(VIEW_CASE_ITEM): worst difference \([-+.0-9]*\) ps.*|\1|p' $(FLAT)/boundary_func.txt); \
	after=$$(sed -n 's|^FAIL $(VIEW_CASE_ITEM): worst difference \([-+.0-9]*\) ps.*|\1|p' $(VIEW_CASE)/check.log); \
	awk -v before="$$before" -v after="$$after" 'BEGIN { exit !(before != "" && after - before > 55) }' \
	  || { echo "FAIL view_setup_lowered: worst difference $$after ps after, $$before ps before"; exit 1; }
	@echo "PASS view_setup_lowered: the boundary table refused it"

# VAULT CLOCK PIN SLEW
# The slew at each vault's ck_cmd pin on the final top, against the slew that the views are characterized at: as
# sign-off times the top (vault views, sign-off's SPEF at SS, TT and FF) and flat (SS and FF). A measurement, not a
# verdict; a run that finds no slew at a pin fails.
VAULT_PIN_SLEW := $(FLAT)/vault_pin_slew.txt
.PHONY: vault-pin-slew
vault-pin-slew: flat-views-vsc_vault flat-views-vsc_top $(FLAT)/sdc/func.sdc
	@rm -f $(VAULT_PIN_SLEW) $(VAULT_PIN_SLEW).log
	@for corner in SS TT FF; do \
	  CORNER=$$corner VIEW=1 $(STA) scripts/vault_pin_slew.tcl >> $(VAULT_PIN_SLEW).log 2>&1 \
	    || { tail -n 3 $(VAULT_PIN_SLEW).log; echo "FAIL vault-pin-slew: view run at $$corner"; exit 1; }; \
	done
	@for corner in SS FF; do \
	  $(FLAT_ENV) CORNER=$$corner VIEW=0 $(STA) scripts/vault_pin_slew.tcl >> $(VAULT_PIN_SLEW).log 2>&1 \
	    || { tail -n 3 $(VAULT_PIN_SLEW).log; echo "FAIL vault-pin-slew: flat run at $$corner"; exit 1; }; \
	done
	@grep -E '^(vault |u_vault_)' $(VAULT_PIN_SLEW).log | awk '!/^vault / || !seen++' > $(VAULT_PIN_SLEW)
	@cat $(VAULT_PIN_SLEW)
