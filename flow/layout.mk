# ==============================================================================
# layout.mk                    Flow settings from floorplan to routing
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export FLOORPLAN_UTILIZATION = 46
# Frozen outline (specification, section 7.1)
export FROZEN_DIE_WIDTH      = 3599.50
export FROZEN_DIE_HEIGHT     = 2399.04
export CORE_MARGIN_X         = 5.52
export CORE_MARGIN_Y         = 5.44
export MACRO_HALO            = 8.0

export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export TAPCELL_TCL        = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The standard cells take 14% of the free core area. At a target density of
# 0.60 the placer packed the line buffer of u_ingest to 61%, and the clock
# tree's gate copies, delay stages and hold buffers then filled it to 95%
# and more, where the router detoured the nets of its logic. At 0.38 the
# same tree leaves no 50 um bin above 0.78 (runs of 2026-12-24, eighth pass).
export PLACE_DENSITY        = 0.38
# The port buffers are a plain buf_4, which the resizer sizes later. Left
# to choose, buffer_ports took clkdlybuf4s15_1 delay cells for 104 ports.
export BUFFER_PORTS_ARGS    = -buffer_cell sky130_fd_sc_hd__buf_4
# The flow's repair_design, at placement and at global route, works 20% under
# the slew and capacitance limits, for the routed wire and the antenna diodes
# that its estimates do not see. With no margin, 87 pins that were not
# diodes missed the slew limit in the release run's sign-off, most of them
# by under 0.2 ns.
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 20
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(FLOW_DIR)/sram_outputs.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/placement_padding.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4
