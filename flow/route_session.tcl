# ==============================================================================
# route_session.tcl            Antenna rounds and ECO after detailed route
# ==============================================================================
# POST_DETAIL_ROUTE_TCL, sourced by the flow inside a procedure after the
# first detailed route, so every name shared here is global. Everything
# that routes again after it stays in this session (antenna_rounds.tcl):
#
#   1. the routed database is kept as 5_2_route_drt.odb;
#   2. antenna rounds;
#   3. one ECO round on the extracted design (eco_repair.tcl), where a
#      figure misses, with its own antenna rounds.
#
# The flow then writes 5_2_route.odb.
set ::route_dir  [file dirname [info script]]
set ::route_db   $::env(RESULTS_DIR)/5_2_route.odb
set ::route_args $::all_args

# A stop inside a round leaves the design in memory half repaired, so the
# session ends with the last database written in place, which is complete.
proc ::route_session_stop {message} {
  utl::warn FLW 963 "$message. The database written before it stands as 5_2_route.odb."
  exit 0
}

write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
write_db $::route_db

source [file join $::route_dir antenna_rounds.tcl]
source [file join $::route_dir eco_repair.tcl]

::antenna_rounds "Route"
# Any stop inside the round undoes it: the round's incremental global route
# stopped once on a pin of a buffer that the round had added (GRT-0029) and
# took the whole routing step with it.
file delete -force $::env(RESULTS_DIR)/5_2_eco_before.odb
if {[catch {::eco_round} message]} {
  ::eco_undo "ECO round stopped: $message"
}
