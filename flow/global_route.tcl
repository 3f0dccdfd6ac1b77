# ==============================================================================
# global_route.tcl             Padding and layer capacity before global route
# ==============================================================================

source [file join [file dirname [info script]] placement_padding.tcl]
source [file join [file dirname [info script]] repair_cells.tcl]

# The stock 20% reserve on every layer left overflow only in the channels
# around the macros, at 13% mean usage. The reserve stays on met1, where the
# pins are reached, and is halved above it.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# The repair after global routing tried every one of 185 failing endpoints
# and stood at -1.31 ns after 1,400 iterations on paths that cross the
# weights column, so it works on the worst 5% of them.
set ::env(TNS_END_PERCENT) 5

# The overflow that global route leaves at the SRAM top-edge pins is held to
# those pins by route_overflow.tcl after it, which stops the flow on any other.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion"

# The stock script reroutes incrementally after each repair, and each of those
# calls would stop on the same pin overflow, so they allow it too.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::global_route_stock {*}$args
  }
}

# The stock antenna repair after global route clears the ratio exactly, and
# antenna.tcl repairs again with a margin, so the stock round is skipped.
set ::env(MAX_REPAIR_ANTENNAS_ITER_GRT) ""

# Antenna repair reroutes incrementally as well, and stopped on the same pin
# overflow (GRT-0232 after 227 diodes), so it allows it too.
if {[info commands ::repair_antennas_stock] eq ""} {
  rename ::repair_antennas ::repair_antennas_stock
  proc ::repair_antennas {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::repair_antennas_stock {*}$args
  }
}
