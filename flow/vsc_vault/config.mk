export DESIGN_NAME = vsc_vault
export DESIGN_NICKNAME = vsc_vault
export SDC_FILE = $(PROJECT_ROOT)/constraints/vsc_vault/func.sdc

include $(PROJECT_ROOT)/flow/synth.mk
