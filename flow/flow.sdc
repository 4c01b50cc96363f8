# FLOW CONSTRAINTS
# The functional mode with scan_en left free. Under case analysis scan_en has no slew, so repair would leave its
# 12,000 scan-enable pins on one unbuffered net. Sign-off holds it at 0 again through constraints/func.sdc.
source $::env(PROJECT_DIR)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# On release run 1.0 a placement buffer drove the select of 75 TX mux cells over 40 um, and its far pins saw
# 0.322 ns of slew at FF after routing against 0.32, although the placement estimate had met the 25% slew margin.
# The resizer splits nets of more than 40 loads.
set_max_fanout 40 [current_design]
