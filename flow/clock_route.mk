# ==============================================================================
# clock_route.mk               Flow settings from clock tree to GDS
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
# The builder works below the taps that clock_trunk.tcl places, and adds
# the tap nets to these arguments. Leaves of 16 sinks within 50 um keep the
# clock-pin slew near 150 ps at the typical corner. The trunk rule is
# assigned after repair, in clock_tree.tcl, because repair stops on a tree
# built with the stock rules (ODB-0445). The builder's wire repair is left
# off, because it repeats clock wires with data buffers.
export CTS_ARGS = -sink_clustering_enable \
                  -sink_clustering_size 16 -sink_clustering_max_diameter 50 \
                  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
                  -apply_ndr none -no_insertion_delay

export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = $(REPO_DIR)/constraints/flow.sdc
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_tree.tcl

export SETUP_SLACK_MARGIN = 0.10
export HOLD_SLACK_MARGIN  = 0.15

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antenna.tcl
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_session.tcl
