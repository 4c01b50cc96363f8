# GLOBAL ROUTE
# Signals on M2 to M7. Global routing stops on any overflow, so detailed routing starts only from a clean route.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route/constraints.tcl

# DETAILED ROUTE
# The kit has no antenna rules, so check_antennas passes on its own and no diode is inserted.
export SKIP_ANTENNA_REPAIR = 1
