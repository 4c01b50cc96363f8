# METAL ABOVE M7
# Resistance as the kit's extraction rules give it.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PROPAGATED CONSTRAINTS
set ::clock_tree_built 1
source $::env(FLOW_SDC)
