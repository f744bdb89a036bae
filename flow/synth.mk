# SYNTHESIS SETTINGS SHARED BY BOTH LEVELS
# PROJECT_ROOT, RTL_FILES and DONT_USE_CELLS come from the project Makefile.

export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc

# The stock adder map (FAx1, HAxp5) gives slow ripple adders at this clock.
export ADDER_MAP_FILE =

# The SDC holds variables, so the flow cannot read the period from it.
export ABC_CLOCK_PERIOD_IN_PS = 1176

export VERILOG_FILES = $(RTL_FILES)
