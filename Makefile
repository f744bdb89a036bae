SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

include flow/dont_use.mk
export DONT_USE_CELLS

OPENROAD := openroad -exit -no_init -no_splash -threads 4

# CONTENT STAMPS
# A stamp is rewritten only when the checksum of its file changes, so a stage is redone when the content of an
# input changes and never for a date alone.
SUMS := build/flow_sums
sums = $(patsubst %,$(SUMS)/%.md5,$(1))

$(SUMS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: FORCE
FORCE:

# RTL
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))' 2>/dev/null)
RTL_vsc_vault ?= $(or $(call design_files,vsc_vault),$(wildcard rtl/*.sv))
RTL_vsc_top ?= $(or $(call design_files,vsc_top),$(wildcard rtl/*.sv))

# SYNTHESIS
define synthesis
build/flow_$(1)/1_synth.v: $$(call sums,$$(RTL_$(1)) flow/synth.mk flow/$(1)/config.mk flow/dont_use.mk $$(wildcard flow/$(1)/synth_*.tcl))
	rm -rf build/flow_$(1)/orfs
	mkdir -p build/flow_$(1)/orfs
	cd build/flow_$(1)/orfs && $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk PROJECT_ROOT=$$(CURDIR) WORK_HOME=. NUM_CORES=4 \
	  RTL_FILES="$$(abspath $$(RTL_$(1)))" DONT_USE_CELLS="$$(DONT_USE_CELLS)" \
	  results/asap7/$(1)/base/1_2_yosys.v
	cp build/flow_$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	awk '/design hierarchy/ {found = 1} found && / cells$$$$/ {print; exit}' build/flow_$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt
endef

# OPENROAD STAGES
# stage(level, output, script, inputs)
define stage
build/flow_$(1)/$(2): $$(call sums,$(3) $(4) flow/common.tcl flow/$(1)/settings.tcl flow/dont_use.mk)
	@mkdir -p build/flow_$(1)/logs
	LEVEL=$(1) $$(OPENROAD) -log build/flow_$(1)/logs/$$(notdir $(2)).log $(3)
endef

define level
$(call synthesis,$(1))
$(call stage,$(1),2_1_floorplan.odb,flow/$(1)/floorplan.tcl,build/flow_$(1)/1_synth.v flow/$(1)/pins.tcl $(2))
$(call stage,$(1),2_2_scan_replace.odb,flow/scan_replace.tcl,build/flow_$(1)/2_1_floorplan.odb)
$(call stage,$(1),2_3_tapcell.odb,flow/tapcell.tcl,build/flow_$(1)/2_2_scan_replace.odb)
$(call stage,$(1),2_4_pdn.odb,flow/$(1)/pdn.tcl,build/flow_$(1)/2_3_tapcell.odb)
$(call stage,$(1),3_1_global_place.odb,flow/global_place.tcl,build/flow_$(1)/2_4_pdn.odb flow/$(1)/pins.tcl constraints/$(1)/func.sdc $(2))
$(call stage,$(1),3_2_scan_stitch.odb,flow/scan_stitch.tcl,build/flow_$(1)/3_1_global_place.odb)
$(call stage,$(1),3_3_place.odb,flow/place.tcl,build/flow_$(1)/3_2_scan_stitch.odb constraints/$(1)/func.sdc $(2))
$(call stage,$(1),3_3_place.png,flow/save_image.tcl,build/flow_$(1)/3_3_place.odb flow/layout_image.py)
$(call stage,$(1),4_1_cts.odb,flow/cts.tcl,build/flow_$(1)/3_3_place.odb flow/scan_enable_tree.tcl flow/$(1)/settings_route.tcl flow/$(1)/clock.tcl flow/clock_balance.tcl \
  $(wildcard flow/$(1)/clock_padding.tcl) constraints/$(1)/func.sdc $(2))
build/flow_$(1)/4_2_hold.odb: $$(call sums,flow/hold.tcl build/flow_$(1)/4_1_cts.odb flow/$(1)/settings_route.tcl \
  constraints/$(1)/func.sdc constraints/$(1)/shift.sdc $(2) flow/common.tcl flow/$(1)/settings.tcl flow/dont_use.mk)
	@mkdir -p build/flow_$(1)/logs
	LEVEL=$(1) HOLD_MODE=func $$(OPENROAD) -log build/flow_$(1)/logs/4_2_hold_func.log flow/hold.tcl
	LEVEL=$(1) HOLD_MODE=shift $$(OPENROAD) -log build/flow_$(1)/logs/4_2_hold.odb.log flow/hold.tcl
$(call stage,$(1),5_1_global_route.odb,$(or $(wildcard flow/$(1)/global_route.tcl),flow/global_route.tcl),build/flow_$(1)/4_2_hold.odb \
  flow/global_route.tcl $(wildcard flow/$(1)/clock_padding.tcl) flow/$(1)/settings_route.tcl constraints/$(1)/func.sdc $(2))
$(call stage,$(1),5_2_route.odb,flow/route.tcl,build/flow_$(1)/5_1_global_route.odb flow/$(1)/settings_route.tcl)
build/flow_$(1)/5_3_eco.odb: $$(call sums,flow/eco.tcl flow/eco_apply.tcl build/flow_$(1)/5_2_route.odb \
  flow/$(1)/settings_route.tcl flow/extract.tcl constraints/$(1)/func.sdc $(2) flow/common.tcl flow/$(1)/settings.tcl \
  flow/dont_use.mk $(wildcard flow/$(1)/eco_hold.tcl flow/$(1)/eco_route.tcl) \
  $(if $(wildcard flow/$(1)/eco_route.tcl),flow/eco_route_apply.sh) \
  $(if $(wildcard flow/$(1)/eco_hold.tcl flow/$(1)/eco_route.tcl),constraints/$(1)/shift.sdc))
	@mkdir -p build/flow_$(1)/logs
	LEVEL=$(1) $$(OPENROAD) -log build/flow_$(1)/logs/5_3_eco_swaps.log flow/eco.tcl
	$(if $(wildcard flow/$(1)/eco_hold.tcl),for mode in func shift; do \
	  LEVEL=$(1) HOLD_MODE=$$$$mode $$(OPENROAD) -log build/flow_$(1)/logs/5_3_eco_hold_$$$$mode.log flow/$(1)/eco_hold.tcl; \
	done)
	LEVEL=$(1) $$(OPENROAD) -log build/flow_$(1)/logs/5_3_eco.odb.log flow/eco_apply.tcl
	$(if $(wildcard flow/$(1)/eco_route.tcl),rm -f build/flow_$(1)/5_3_eco_route_hold.txt build/flow_$(1)/5_3_eco_route_edits.txt; \
	for corner in FF SS; do for mode in func shift; do \
	  LEVEL=$(1) ECO_PHASE=hold CORNER=$$$$corner HOLD_MODE=$$$$mode $$(OPENROAD) \
	    -log build/flow_$(1)/logs/5_3_eco_route_hold_$$$${corner}_$$$$mode.log flow/$(1)/eco_route.tcl; \
	done; done; \
	LEVEL=$(1) ECO_PHASE=setup CORNER=SS $$(OPENROAD) -log build/flow_$(1)/logs/5_3_eco_route_setup.log flow/$(1)/eco_route.tcl; \
	flow/eco_route_apply.sh $(1) $$(OPENROAD))
$(call stage,$(1),6_final.odb,flow/final.tcl,build/flow_$(1)/5_3_eco.odb constraints/$(1)/func.sdc $(2))
$(foreach stage,3_3_place 4_2_hold 5_1_global_route 6_final,$(foreach corner,ss ff,$(eval $(call report,$(1),$(stage),$(corner),$(2)))))

build/flow_$(1)/6_final.png: $$(call sums,build/flow_$(1)/6_final.odb flow/save_image.tcl flow/layout_image.py)
	LEVEL=$(1) STAGE=6_final $$(OPENROAD) -log build/flow_$(1)/logs/6_final_image.log flow/save_image.tcl

build/flow_$(1)/6_final_regions.png: $$(call sums,build/flow_$(1)/6_final.odb flow/region_image.tcl flow/region_image.py)
	LEVEL=$(1) STAGE=6_final $$(OPENROAD) -log build/flow_$(1)/logs/6_final_regions.log flow/region_image.tcl

build/flow_$(1)/6_final.gds: $$(call sums,build/flow_$(1)/6_final.odb flow/gds.sh flow/wire_shapes.tcl flow/gds_wires.py $(3))
	flow/gds.sh $(1) > build/flow_$(1)/logs/6_final_gds.log

.PHONY: $(1)-synth $(1)-floorplan $(1)-global_place $(1)-place $(1)-cts $(1)-global_route $(1)-route $(1)-eco $(1)-final
$(1)-synth: build/flow_$(1)/1_synth.v
$(1)-floorplan: build/flow_$(1)/2_4_pdn.odb
$(1)-global_place: build/flow_$(1)/3_2_scan_stitch.odb
$(1)-place: build/flow_$(1)/3_3_place.odb build/flow_$(1)/reports/3_3_place_ss_timing.rpt build/flow_$(1)/3_3_place.png
$(1)-cts: build/flow_$(1)/4_2_hold.odb build/flow_$(1)/reports/4_2_hold_ss_timing.rpt build/flow_$(1)/reports/4_2_hold_ff_timing.rpt
$(1)-global_route: build/flow_$(1)/5_1_global_route.odb build/flow_$(1)/reports/5_1_global_route_ss_timing.rpt
$(1)-route: build/flow_$(1)/5_2_route.odb
$(1)-eco: build/flow_$(1)/5_3_eco.odb
$(1)-final: build/flow_$(1)/6_final.gds build/flow_$(1)/reports/6_final_ss_timing.rpt build/flow_$(1)/reports/6_final_ff_timing.rpt \
  build/flow_$(1)/6_final.png build/flow_$(1)/6_final_regions.png
endef

# report(level, stage, corner, inputs)
define report
build/flow_$(1)/reports/$(2)_$(3)_timing.rpt: $$(call sums,build/flow_$(1)/$(2).odb flow/report_timing.tcl flow/extract.tcl flow/common.tcl flow/$(1)/settings.tcl constraints/$(1)/func.sdc $(4))
	@mkdir -p build/flow_$(1)/logs
	LEVEL=$(1) STAGE=$(2) CORNER=$(shell echo $(3) | tr a-z A-Z) $$(OPENROAD) -log build/flow_$(1)/logs/$(2)_$(3)_report.log flow/report_timing.tcl
endef

# The top reads the vault as a macro, from views of the final, routed vault with its extracted parasitics, one
# corner a session. The vault's own M1 to M6 are also blocked over each copy in the top's floorplan.
VAULT_VIEWS := build/flow_vsc_vault/vsc_vault.lef build/flow_vsc_vault/vsc_vault_ss.lib build/flow_vsc_vault/vsc_vault_tt.lib \
  build/flow_vsc_vault/vsc_vault_ff.lib build/flow_vsc_vault/vsc_vault_latency_ss.txt

$(eval $(call level,vsc_vault))
$(eval $(call level,vsc_top,$(VAULT_VIEWS),build/flow_vsc_vault/6_final.gds))

# CI's early check of the top takes the views from the vault's tree stage (VIEWS_STAGE=4_2_hold) and never routes.
VIEWS_STAGE ?= 6_final
# Each corner's model is written without derates and at every slew of view_slews with them, and merged into one
# with checks tabled over the input slew.
VIEW_SLEWS = $(shell tclsh <<< 'source flow/vsc_vault/settings.tcl; puts $$view_slews')
$(VAULT_VIEWS) &: $(call sums,build/flow_vsc_vault/$(VIEWS_STAGE).odb flow/write_views.tcl flow/merge_views.py flow/extract.tcl \
  flow/common.tcl flow/vsc_vault/settings.tcl)
	@mkdir -p build/flow_vsc_vault/logs
	rm -rf build/flow_vsc_vault/views
	for corner in SS TT FF; do \
	  LEVEL=vsc_vault CORNER=$$corner VIEWS_STAGE=$(VIEWS_STAGE) $(OPENROAD) -log build/flow_vsc_vault/logs/views_$$corner.log \
	    flow/write_views.tcl; \
	  lower=$${corner,,}; \
	  python3 flow/merge_views.py build/flow_vsc_vault/vsc_vault_$$lower.lib $(lastword $(VIEW_SLEWS)) \
	    build/flow_vsc_vault/views/vsc_vault_$${lower}_base.lib build/flow_vsc_vault/views/vsc_vault_$${lower}_offsets.txt \
	    $(foreach slew,$(VIEW_SLEWS),$(slew)=build/flow_vsc_vault/views/vsc_vault_$${lower}_checks_$(slew).txt); \
	done

.PHONY: vsc_vault-views
vsc_vault-views: $(VAULT_VIEWS)

# CHECKS
.PHONY: all bench early check-floorplan ci
all: vsc_vault-final vsc_top-final

# The Murphi models and the reference model bring their own make file.
include mk/model.mk
include mk/checks.mk
include mk/scan.mk
include mk/flat.mk
include mk/formal.mk
include mk/eco_src.mk
include mk/eco.mk

# Both levels' configurations, on the locked testbench.
bench:
	signoff run signoff/vsc_vault.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/vsc_top.toml --only lock,design,bench,coverage,mutants

# The vault is judged on its placed database, the top on its netlist, which CI does not place. The top's run reads
# the vault's views, so the vault is placed to the end for it.
.PHONY: early-vsc_vault early-vsc_top
early: early-vsc_vault early-vsc_top
early-vsc_vault: build/flow_vsc_vault/3_2_scan_stitch.odb
	signoff run signoff/vsc_vault.toml --early $<
early-vsc_top: build/flow_vsc_top/1_synth.v $(VAULT_VIEWS)
	signoff run signoff/vsc_top.toml --early $<

CHECK_LEVEL ?= vsc_vault
CHECK_DB ?= build/flow_$(CHECK_LEVEL)/3_2_scan_stitch.odb
check-floorplan: $(CHECK_DB)
	LEVEL=$(CHECK_LEVEL) CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# Each case damages a copy of a placed level, and the check must fail on the item that the case names.
FLOORPLAN_CASES_vsc_vault := floorplan_pin_moved:pins:sides floorplan_chain_cut:scan:chains
FLOORPLAN_CASES_vsc_top := floorplan_sram_flipped:macro:orientation floorplan_scan_pin_moved:pins:sides
.PHONY: check-floorplan-cases
check-floorplan-cases: $(CHECK_DB)
	@mkdir -p build/flow_checks
	@for entry in $(FLOORPLAN_CASES_$(CHECK_LEVEL)); do \
	  case=$${entry%%:*}; item=$${entry#*:}; \
	  CHECK_DB=$< BAD_DB=build/flow_checks/$$case.odb $(OPENROAD) tests/cases/$$case.tcl > build/flow_checks/$$case.log; \
	  if LEVEL=$(CHECK_LEVEL) CHECK_DB=build/flow_checks/$$case.odb $(OPENROAD) scripts/check_floorplan.tcl \
	      > build/flow_checks/$$case.check.log; then \
	    echo "FAIL $$case: the check passed a damaged floorplan"; exit 1; \
	  fi; \
	  grep "^FAIL $$item" build/flow_checks/$$case.check.log || { echo "FAIL $$case: no failure on $$item"; exit 1; }; \
	  echo "PASS $$case: the check refused it"; \
	done

ci:
	$(MAKE) bench bench-cases early check-floorplan check-floorplan-cases formal-mutants VIEWS_STAGE=4_2_hold

# BUMPS
# Prints the supply feed points for the [power] table of the top's sign-off configuration.
.PHONY: bump-sources
bump-sources: build/flow_vsc_top/2_4_pdn.odb
	@CHECK_DB=$< $(OPENROAD) scripts/bump_sources.tcl | grep '^sources'

include mk/handoff.mk

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command at each level, and the project's own checks of what
# the command does not measure. Run with -k, so that one miss does not hide the others.
.PHONY: signoff signoff-vsc_vault signoff-vsc_top own-checks x-check
signoff: signoff-vsc_vault signoff-vsc_top handoff own-checks

signoff-vsc_vault: vsc_vault-final
	signoff run signoff/vsc_vault.toml

signoff-vsc_top: vsc_top-final signoff-vsc_vault
	signoff run signoff/vsc_top.toml

x-check:
	scripts/sim_x_check.sh

own-checks: vsc_vault-final vsc_top-final
	$(MAKE) -k check-area scan-shift flat-timing clock-report x-check check-floorplan-vsc_top handoff-cases bench-cases \
	  integrator-timing

# The top's floorplan, pin sides by scan chain included, and the bad cases it must refuse, on its legalized
# database: the SRAM halos hold only after detailed placement.
.PHONY: check-floorplan-vsc_top
check-floorplan-vsc_top: build/flow_vsc_top/3_3_place.odb
	$(MAKE) check-floorplan check-floorplan-cases CHECK_LEVEL=vsc_top CHECK_DB=$<
