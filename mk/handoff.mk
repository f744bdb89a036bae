# HAND-OFF VIEWS
# GDS, LEF, netlist and SPEF of each level, and at SS, TT and FF the constraints of both modes and an early and a late
# Liberty, with a manifest of sizes, checksums and the commit, in FLOW_FOLDER/handoff.
HANDOFF_CORNERS := ss tt ff
HANDOFF_SCRIPTS := flow/handoff.tcl flow/handoff_session.tcl flow/handoff_sdc.tcl flow/handoff_liberty.py \
  flow/merge_views.py flow/extract.tcl flow/common.tcl scripts/handoff_manifest.py
handoff_files = $(1).gds $(1).lef $(1).v $(1)_ss_tt_ff.spef \
  $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner)_early.lib $(1)_$(corner)_late.lib)

# handoff_manifest(level, folder)
handoff_manifest = python3 scripts/handoff_manifest.py $(2) $(1) $(call handoff_files,$(1)) \
  --note "$(1)_ss_tt_ff.spef=one extraction from the single RC set of the kit, for SS, TT and FF alike" \
  $(foreach corner,$(HANDOFF_CORNERS),--note "$(1)_$(corner)_early.lib=earliest outputs, read_liberty -min" \
    --note "$(1)_$(corner)_late.lib=latest outputs, read_liberty -max")

# handoff(flow folder, vault folder, run)
# The run names the build in the constraints' comments. The level follows from the folder's name (flow_LEVEL).
handoff = $(call handoff_rules,$(1),$(2),$(3),$(patsubst flow_%,%,$(notdir $(1))))
handoff_models = $(if $(filter vsc_vault,$(1)),$(2)/views,$(2)/handoff_models)

# Each corner's early view is its merged model with the outputs at their earliest arrival, and the late view the same
# model unshifted. The top's model is characterized here. The vault's base model and checks are those of its views,
# and its late SS and TT and early FF views must equal the views that the top's flow and sign-off read.
define handoff_rules
$(1)/handoff/MANIFEST.txt: $$(call sums,$(1)/6_final.odb $(1)/6_final.gds $(HANDOFF_SCRIPTS) flow/$(4)/settings.tcl \
  constraints/$(4)/func.sdc constraints/$(4)/shift.sdc) $(2)/vsc_vault.lef $(2)/vsc_vault_ss.lib $(2)/vsc_vault_tt.lib \
  $(2)/vsc_vault_ff.lib
	@mkdir -p $(1)/logs
	rm -rf $(1)/handoff $(1)/handoff_models
	for corner in SS TT FF; do \
	  lower=$$$${corner,,}; \
	  FLOW_DIR=$(1) VAULT_DIR=$(2) LEVEL=$(4) CORNER=$$$$corner VIEW_SLEWS="$$(VIEW_SLEWS)" $$(OPENROAD) \
	    -log $(1)/logs/handoff_$$$$corner.log flow/handoff.tcl; \
	  for mode in func shift; do \
	    FLOW_DIR=$(1) VAULT_DIR=$(2) LEVEL=$(4) CORNER=$$$$corner MODE=$$$$mode RUN=$(3) $$(OPENROAD) \
	      -log $(1)/logs/handoff_$$$${mode}_$$$$corner.log flow/handoff_sdc.tcl; \
	  done; \
	  for side in early late; do \
	    offsets=$(1)/handoff_models/$(4)_$$$${lower}_offsets.txt; \
	    [ $$$$side = early ] || offsets=/dev/null; \
	    merged=$(1)/handoff_models/$(4)_$$$${lower}_$$$${side}_merged.lib; \
	    python3 flow/merge_views.py $$$$merged $$(lastword $$(VIEW_SLEWS)) \
	      $(call handoff_models,$(4),$(1))/$(4)_$$$${lower}_base.lib $$$$offsets \
	      $$(foreach slew,$$(VIEW_SLEWS),$$(slew)=$(call handoff_models,$(4),$(1))/$(4)_$$$${lower}_checks_$$(slew).txt); \
	    python3 flow/handoff_liberty.py $(1)/handoff/$(4)_$$$${lower}_$$$$side.lib $$$$side $$$$merged; \
	  done; \
	done
	$(if $(filter vsc_vault,$(4)),for view in ss_late:ss tt_late:tt ff_early:ff; do \
	  cmp $(1)/handoff_models/vsc_vault_$$$${view%:*}_merged.lib $(1)/vsc_vault_$$$${view#*:}.lib; \
	done)
	$$(call handoff_manifest,$(4),$(1)/handoff)
endef

$(eval $(call handoff,build/flow_vsc_vault,build/flow_vsc_vault,R8))
$(eval $(call handoff,build/flow_vsc_top,build/flow_vsc_vault,T16))

.PHONY: handoff handoff-cases
handoff: build/flow_vsc_vault/handoff/MANIFEST.txt build/flow_vsc_top/handoff/MANIFEST.txt

# Each case damages a copy of the vault's hand-off folder, and the manifest must refuse it on the item that the case
# names.
HANDOFF_CASES := handoff_lef_empty:empty handoff_spef_missing:missing handoff_sdc_outside:outside
handoff-cases: build/flow_vsc_vault/handoff/MANIFEST.txt
	@mkdir -p build/flow_checks
	@for entry in $(HANDOFF_CASES); do \
	  case=$${entry%%:*}; item=$${entry#*:}; bad=build/flow_checks/$$case; \
	  rm -rf $$bad; \
	  tclsh tests/cases/$$case.tcl build/flow_vsc_vault/handoff $$bad > build/flow_checks/$$case.log; \
	  if $(call handoff_manifest,vsc_vault,$$bad) > build/flow_checks/$$case.check.log; then \
	    echo "FAIL $$case: the manifest passed a damaged hand-off"; exit 1; \
	  fi; \
	  grep "^FAIL $$item:" build/flow_checks/$$case.check.log || { echo "FAIL $$case: no failure on $$item"; exit 1; }; \
	  echo "PASS $$case: the manifest refused it"; \
	done

# INTEGRATOR TIMING
# The top timed from the two hand-off folders and the kit alone, as a chip integrator would, in both modes.
# integrator(target, top flow folder, vault flow folder, reports)
define integrator
.PHONY: $(1)
$(1): $(2)/handoff/MANIFEST.txt $(3)/handoff/MANIFEST.txt
	@mkdir -p $(4)
	@for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(4)/$$$${mode}_$$$${corner,,}.log; \
	    FLOW_DIR=$(2) VAULT_DIR=$(3) REPORTS=$(4) MODE=$$$$mode CORNER=$$$$corner $$(STA) -threads 4 \
	      scripts/integrator_sta.tcl > $$$$log 2>&1 \
	      || { tail -n 5 $$$$log; echo "FAIL integrator timing $$$$mode $$$$corner: see $$$$log"; exit 1; }; \
	    grep -E '^(worst|boundary) ' $$$$log; \
	  done; \
	done
endef

$(eval $(call integrator,integrator-timing,build/flow_vsc_top,build/flow_vsc_vault,build/integrator))

# RELEASE 1.2
# The ECO's hand-off folders, written by the same rules from build/eco, and the integrator's timing of them.
$(eval $(call handoff,build/eco/flow_vsc_vault,build/eco/flow_vsc_vault,R9))
$(eval $(call handoff,build/eco/flow_vsc_top,build/eco/flow_vsc_vault,T17))
$(eval $(call integrator,eco-integrator-timing,build/eco/flow_vsc_top,build/eco/flow_vsc_vault,build/eco/integrator))

.PHONY: eco-handoff
eco-handoff: build/eco/flow_vsc_vault/handoff/MANIFEST.txt build/eco/flow_vsc_top/handoff/MANIFEST.txt
