# PROPAGATED CONSTRAINTS
# The SDC written after the tree is read back without the port budgets' reference pins, so the project's SDC
# is read again on the built tree.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
