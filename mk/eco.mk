# ECO ON THE RELEASE
# A functional change (ECO_PATCH) made on the release's routed databases. The release's RTL, bench, constraints
# and flow stay as they are. The patched RTL is synthesized with the release's settings and serves as the reference
# of the change. Every ECO result lands in build/eco/flow_LEVEL, under the same file names as build/flow_LEVEL.
#
# The release's scripts are run unchanged from build/eco_root, a folder of links in which flow/, constraints/,
# scripts/ and the make files are the project's, rtl/, tb/ and model/ the patched copy, and build/ is build/eco, so
# that build/flow_LEVEL there names the ECO's folders.
ECO := build/eco
ECO_ROOT := build/eco_root
ECO_LEVELS := vsc_vault vsc_top
ECO_SRC_STAMP := $(ECO_SRC)/patched.txt
ECO_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)

# The links are made again on every run, and as an order-only prerequisite they never remake a result.
.PHONY: eco-root
eco-root:
	@mkdir -p $(ECO_ROOT) $(addprefix $(ECO)/flow_,$(addsuffix /logs,$(ECO_LEVELS)))
	@for name in Makefile mk flow constraints scripts designs tests; do ln -sfn $(CURDIR)/$$name $(ECO_ROOT)/$$name; done
	@for name in rtl tb model; do ln -sfn $(CURDIR)/$(ECO_SRC)/$$name $(ECO_ROOT)/$$name; done
	@ln -sfn $(CURDIR)/$(ECO) $(ECO_ROOT)/build

# The released netlist is written with the released database.
build/flow_vsc_vault/6_final.v: build/flow_vsc_vault/6_final.odb ;

# PATCHED SYNTHESIS
ECO_RTL_vsc_vault = $(addprefix $(ECO_SRC)/,$(call design_files,vsc_vault))
ECO_RTL_vsc_top = $(addprefix $(ECO_SRC)/,$(call design_files,vsc_top))

# A patched file is redone whenever the patch is applied again, and synthesis only when its content changed.
$(sort $(ECO_RTL_vsc_vault) $(ECO_RTL_vsc_top)): $(ECO_SRC_STAMP) ;

define eco_synthesis
$(ECO)/flow_$(1)/1_synth.v: $$(call sums,$$(ECO_RTL_$(1)) flow/synth.mk flow/$(1)/config.mk flow/dont_use.mk \
  $$(wildcard flow/$(1)/synth_*.tcl)) | eco-root
	rm -rf $(ECO)/flow_$(1)/orfs
	mkdir -p $(ECO)/flow_$(1)/orfs
	cd $(ECO)/flow_$(1)/orfs && $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk PROJECT_ROOT=$$(CURDIR) WORK_HOME=. NUM_CORES=4 \
	  RTL_FILES="$$(abspath $$(ECO_RTL_$(1)))" DONT_USE_CELLS="$$(DONT_USE_CELLS)" \
	  results/asap7/$(1)/base/1_2_yosys.v
	cp $(ECO)/flow_$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	awk '/design hierarchy/ {found = 1} found && / cells$$$$/ {print; exit}' $(ECO)/flow_$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_synthesis,$(level))))

# CHANGED LOGIC
# Both netlists go to Yosys JSON, flat, with '/' between levels as in the database. Fill and tap cells have no
# logic and are dropped. flow/eco_diff.py finds the registers whose next state the patch changes and writes the
# cells and connections of their new cones.
ECO_VAULT := $(ECO)/flow_vsc_vault
eco_yosys = yosys -q -l $(2).log -p '$(foreach lib,$(ECO_LIBERTY),read_liberty -lib $(lib);) read_verilog $(1); \
  hierarchy -top vsc_vault; setattr -mod -unset keep_hierarchy *; flatten -noscopeinfo -separator /; \
  opt_clean -purge; write_json $(2)'

$(ECO_VAULT)/released.json: $(call sums,build/flow_vsc_vault/6_final.v) | eco-root
	grep -v '();$$' build/flow_vsc_vault/6_final.v > $(ECO_VAULT)/released_logic.v
	$(call eco_yosys,$(ECO_VAULT)/released_logic.v,$@)

$(ECO_VAULT)/patched.json: $(call sums,$(ECO_VAULT)/1_synth.v)
	$(call eco_yosys,$(ECO_VAULT)/1_synth.v,$@)

$(ECO_VAULT)/eco_edits.txt: $(call sums,$(ECO_VAULT)/released.json $(ECO_VAULT)/patched.json flow/eco_diff.py)
	python3 flow/eco_diff.py $(ECO_VAULT)/released.json $(ECO_VAULT)/patched.json \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM $@ | tee $(ECO_VAULT)/logs/eco_diff.log

# VAULT STAGES
# eco_stage(level, output, script, inputs, environment)
define eco_stage
$(ECO)/flow_$(1)/$(2): $$(call sums,$(3) $(4) flow/common.tcl flow/$(1)/settings.tcl flow/dont_use.mk) | eco-root
	cd $(ECO_ROOT) && LEVEL=$(1) $(5) $$(OPENROAD) -log build/flow_$(1)/logs/$(2).log $(3)
endef

$(eval $(call eco_stage,vsc_vault,5_3_eco.odb,flow/eco_vault.tcl,build/flow_vsc_vault/6_final.odb \
  $(ECO_VAULT)/eco_edits.txt flow/vsc_vault/settings_route.tcl constraints/vsc_vault/func.sdc,\
  ECO_START=$(CURDIR)/build/flow_vsc_vault/6_final.odb ECO_EDITS=$(CURDIR)/$(ECO_VAULT)/eco_edits.txt))
$(eval $(call eco_stage,vsc_vault,6_final.odb,flow/final.tcl,$(ECO_VAULT)/5_3_eco.odb constraints/vsc_vault/func.sdc))
$(ECO_VAULT)/6_final.v: $(ECO_VAULT)/6_final.odb ;

$(ECO_VAULT)/6_final.gds: $(call sums,$(ECO_VAULT)/6_final.odb flow/gds.sh flow/wire_shapes.tcl flow/gds_wires.py)
	cd $(ECO_ROOT) && flow/gds.sh vsc_vault > build/flow_vsc_vault/logs/6_final_gds.log

ECO_VAULT_VIEWS := $(subst build/flow_vsc_vault,$(ECO_VAULT),$(VAULT_VIEWS))
$(ECO_VAULT_VIEWS) &: $(call sums,$(ECO_VAULT)/6_final.odb flow/write_views.tcl flow/merge_views.py flow/extract.tcl \
  flow/common.tcl flow/vsc_vault/settings.tcl)
	rm -rf $(ECO_VAULT)/views
	cd $(ECO_ROOT) && for corner in SS TT FF; do \
	  LEVEL=vsc_vault CORNER=$$corner VIEWS_STAGE=6_final $(OPENROAD) -log build/flow_vsc_vault/logs/views_$$corner.log \
	    flow/write_views.tcl; \
	  lower=$${corner,,}; \
	  python3 flow/merge_views.py build/flow_vsc_vault/vsc_vault_$$lower.lib $(lastword $(VIEW_SLEWS)) \
	    build/flow_vsc_vault/views/vsc_vault_$${lower}_base.lib build/flow_vsc_vault/views/vsc_vault_$${lower}_offsets.txt \
	    $(foreach slew,$(VIEW_SLEWS),$(slew)=build/flow_vsc_vault/views/vsc_vault_$${lower}_checks_$(slew).txt); \
	done

# TOP
# The vault's abstract is unchanged by a change inside it, so the top keeps its released database, netlist and
# parasitics, and takes the new vault views, GDS and timing. A changed abstract stops the stage: the top would then
# need a routed ECO stage of its own.
ECO_TOP := $(ECO)/flow_vsc_top
eco_same_abstract = cmp $(1) $(2) || { echo "eco: the vault's abstract changed, and the top's database must be rebuilt on it"; exit 1; }
ECO_TOP_FILES := 6_final.odb 6_final.def 6_final.v 6_final_pg.v 6_final.sdc
build/flow_vsc_top/6_final.def build/flow_vsc_top/6_final.v build/flow_vsc_top/6_final_pg.v \
  build/flow_vsc_top/6_final.sdc: build/flow_vsc_top/6_final.odb ;

$(addprefix $(ECO_TOP)/,$(ECO_TOP_FILES)) &: $(call sums,$(addprefix build/flow_vsc_top/,$(ECO_TOP_FILES)) \
  build/flow_vsc_vault/vsc_vault.lef $(ECO_VAULT)/vsc_vault.lef) | eco-root
	$(call eco_same_abstract,build/flow_vsc_vault/vsc_vault.lef,$(ECO_VAULT)/vsc_vault.lef)
	cp $(addprefix build/flow_vsc_top/,$(ECO_TOP_FILES)) $(ECO_TOP)/

$(ECO_TOP)/6_final.gds: $(call sums,$(ECO_TOP)/6_final.odb $(ECO_VAULT)/6_final.gds flow/gds.sh flow/wire_shapes.tcl \
  flow/gds_wires.py $(ECO_VAULT_VIEWS))
	cd $(ECO_ROOT) && flow/gds.sh vsc_top > build/flow_vsc_top/logs/6_final_gds.log

# SCAN CHAINS
# The ECO keeps the release's scan chains, so the own scan shift check reads the release's stitch reports.
build/flow_vsc_vault/reports/scan_chains.txt: build/flow_vsc_vault/3_2_scan_stitch.odb ;
build/flow_vsc_top/reports/scan_chains.txt: build/flow_vsc_top/3_2_scan_stitch.odb ;

$(ECO)/flow_%/reports/scan_chains.txt: build/flow_%/reports/scan_chains.txt | eco-root
	mkdir -p $(@D)
	cp $< $@

# REPORTS AND PICTURES
define eco_report
$(ECO)/flow_$(1)/reports/6_final_$(2)_timing.rpt: $$(call sums,$(ECO)/flow_$(1)/6_final.odb flow/report_timing.tcl \
  flow/extract.tcl flow/common.tcl flow/$(1)/settings.tcl constraints/$(1)/func.sdc $(3)) | eco-root
	mkdir -p $(ECO)/flow_$(1)/reports
	cd $(ECO_ROOT) && LEVEL=$(1) STAGE=6_final CORNER=$(shell echo $(2) | tr a-z A-Z) $$(OPENROAD) \
	  -log build/flow_$(1)/logs/6_final_$(2)_report.log flow/report_timing.tcl
endef
$(foreach corner,ss ff,$(eval $(call eco_report,vsc_vault,$(corner))))
$(foreach corner,ss ff,$(eval $(call eco_report,vsc_top,$(corner),$(ECO_VAULT_VIEWS))))

$(eval $(call eco_stage,vsc_vault,6_final.png,flow/save_image.tcl,$(ECO_VAULT)/6_final.odb flow/layout_image.py,STAGE=6_final))
$(eval $(call eco_stage,vsc_vault,6_final_eco.png,flow/eco_image.tcl,$(ECO_VAULT)/6_final.odb \
  build/flow_vsc_vault/6_final.odb flow/eco_image.py,ECO_START=$(CURDIR)/build/flow_vsc_vault/6_final.odb))

# TARGETS
.PHONY: eco eco-vsc_vault eco-vsc_top signoff-eco signoff-eco-vsc_vault signoff-eco-vsc_top
eco: eco-vsc_vault eco-vsc_top
eco-vsc_vault: $(ECO_VAULT)/6_final.gds $(ECO_VAULT_VIEWS) $(ECO_VAULT)/reports/6_final_ss_timing.rpt \
  $(ECO_VAULT)/reports/6_final_ff_timing.rpt $(ECO_VAULT)/6_final.png $(ECO_VAULT)/6_final_eco.png \
  $(ECO_VAULT)/reports/scan_chains.txt
eco-vsc_top: $(ECO_TOP)/6_final.gds $(ECO_TOP)/reports/6_final_ss_timing.rpt $(ECO_TOP)/reports/6_final_ff_timing.rpt \
  $(ECO)/flow_vsc_top/1_synth.v $(ECO_TOP)/reports/scan_chains.txt

# Each case gives the ECO's own guards a bad input: flow/eco_diff.py must refuse a patched netlist that equals the
# released one, and the top's stage a vault abstract that differs from the released one.
.PHONY: eco-cases
eco-cases: $(ECO_VAULT)/released.json
	@if python3 flow/eco_diff.py $< $< $(FLOW_HOME)/platforms/asap7/lib/NLDM $(ECO)/cases_edits.txt \
	    > $(ECO)/cases_diff.log 2>&1; then \
	  echo "FAIL eco_diff: the released netlist against itself gave edits"; exit 1; \
	fi
	@grep "^eco_diff: the patched netlist equals the released one" $(ECO)/cases_diff.log
	@echo "PASS eco_diff: the released netlist against itself is refused"
	@sed 's/^END LIBRARY/# changed abstract\nEND LIBRARY/' build/flow_vsc_vault/vsc_vault.lef > $(ECO)/cases_vault.lef
	@if ( $(call eco_same_abstract,build/flow_vsc_vault/vsc_vault.lef,$(ECO)/cases_vault.lef) ) > $(ECO)/cases_top.log; then \
	  echo "FAIL eco top: a changed vault abstract was taken as unchanged"; exit 1; \
	fi
	@grep "^eco: the vault's abstract changed" $(ECO)/cases_top.log
	@echo "PASS eco top: a changed vault abstract is refused"

# The project's own checks of the ECO run in build/eco_root, on the ECO's databases and the patched RTL.
.PHONY: eco-own-checks
eco-own-checks: eco | eco-root
	$(MAKE) -k eco-integrator-timing eco-cases
	$(MAKE) -C $(ECO_ROOT) -k check-area scan-shift flat-timing clock-report x-check

signoff-eco: signoff-eco-vsc_vault signoff-eco-vsc_top
signoff-eco-vsc_vault: eco-vsc_vault $(ECO_VAULT)/1_synth.v
	signoff run signoff/vsc_vault_eco.toml
signoff-eco-vsc_top: eco-vsc_top signoff-eco-vsc_vault
	signoff run signoff/vsc_top_eco.toml
