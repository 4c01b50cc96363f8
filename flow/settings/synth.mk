# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 941

# The stock adder map (FAx1, HAxp5) and the generic abc pass before mapping both give slow logic on asap7 at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Flat: the SDC names only ports and clocks, and timing paths are read by register name.
export SYNTH_HIERARCHICAL = 0
