# ==============================================================================
# antenna_rounds.tcl           Antenna rounds inside the routing session
# ==============================================================================
# Sourced by route_session.tcl. Up to five rounds of repair_antennas and
# incremental detailed route, the rounds of the stock step, after each of
# which the database is written to 5_2_route.odb as a restart point. They
# run in the session of the detailed route: a detailed_route in a new
# session, which reads the wires of the clock trunk nets back from the
# database, left 145 of them open in the fourth pass. A round that stops
# with an error (the stock rounds once stopped with GRT-0183, a heap
# underflow, after 198 diodes) ends the session with the database of the
# last completed round in place; the antenna check of sign-off judges it.
source [file join [file dirname [info script]] antenna_guides.tcl]

proc ::antenna_rounds {label} {
  set rounds 5
  set completed 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set over [check_antennas]
    if {$over == 0} {
      break
    }
    utl::info FLW 962 "$label: antenna round $round of $rounds, $over nets over the ratio"
    set guides_before [::guide_snapshot]
    if {[catch {
          repair_antennas
          ::guide_restore $guides_before "$label antenna round $round"
          detailed_route {*}$::route_args
        } message]} {
      ::route_session_stop "$label antenna round $round stopped: $message"
    }
    write_db $::route_db
    incr completed
  }
  if {$over == 0} {
    utl::info FLW 964 "$label: no net over the antenna ratio after $completed rounds"
  } else {
    set over [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]
    utl::warn FLW 965 "$label: $over nets over the antenna ratio after $completed rounds"
  }
}
