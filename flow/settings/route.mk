# GLOBAL ROUTE
# Signals on M2 to M7. Global routing stops on any overflow, so detailed routing starts only from a clean route.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route/constraints.tcl

# The stock step repairs again on global-route parasitics and reroutes the changed nets incrementally. On this
# design that reroute stops with GRT-0232 (congestion too high) after a repair that changed nothing, although the
# full route before it has no overflow, and with raised layer adjustments it stops with GRT-0229 (an edge usage of
# 65535). The repair after the tree stands, and the last misses are mended on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1

# DETAILED ROUTE
# Run 10's router reached 57 violations (all on M3) by iteration 13, kept them through iteration 15, and was then
# killed for memory in the first stubborn-tiles iteration (44.7 GB at 30%, against 29 GB before). The last
# iteration is inclusive (run 11 set 16 and still reached that step), so the router stops after iteration 14,
# with the 57 violations left for the routed database.
export DETAILED_ROUTE_END_ITERATION = 14
# The kit has no antenna rules, so check_antennas passes on its own and no diode is inserted.
export SKIP_ANTENNA_REPAIR = 1
