# SETUP REPAIR AT PLACEMENT
# The stock flow repairs setup only after the tree. Repairing here, on both corners at once, gives the placed
# timing that decides the next run, and the legalizer runs right after in detailed placement.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
