# FLOW CONSTRAINTS
# The functional mode with scan_en left free. Under case analysis scan_en has no slew, so repair would leave its
# 12,000 scan-enable pins on one unbuffered net. Sign-off holds it at 0 again through constraints/func.sdc.
source $::env(PROJECT_DIR)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
