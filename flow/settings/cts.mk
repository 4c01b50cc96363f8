# CLOCK TREE
# SLVT buffers for the tree (flops stay LVT). The hooks hold the macro clock pins off the tree, and
# repair timing once the SDC has been read again on the built tree.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
# The tree builder's own root buffer is the one buffer that each clock mux drives. A buffer of the hooks' own
# ahead of it added a stage of 25 ps at SS on the global route of the trial build.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_DIR)/cts/prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts/repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Sign-off reads each corner's own parasitics and times flat, which costs a few ps of hold against the flow.
export HOLD_SLACK_MARGIN = 10
# Run 14 missed setup by 7.1 ps at SS after routing (m2s_rwd_ready into u_rwd_queue), with none missing after the
# tree, so setup is repaired after the tree with 15 ps to spare.
export SETUP_SLACK_MARGIN = 15
