export DESIGN_NAME = vsc_top
export DESIGN_NICKNAME = vsc_top
export SDC_FILE = $(PROJECT_ROOT)/constraints/vsc_top/func.sdc

include $(PROJECT_ROOT)/flow/synth.mk

# The vault is hardened on its own and enters the top as a macro.
export SYNTH_BLACKBOXES = vsc_vault

# SRAM buffers
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/vsc_top/synth_blackbox.tcl
