# ==============================================================================
# antenna_rounds.tcl           Antenna repair on the routed database
# ==============================================================================
# Run by flow.mk through the flow's 'run' target after detailed route. It
# reads 5_2_route.odb, keeps a copy of it as 5_2_route_drt.odb, and repeats
# up to five rounds of repair_antennas and incremental detailed route, the
# same rounds as the stock stage. After each completed round the database
# is written back to 5_2_route.odb. A round that stops with an error leaves
# the database of the round before it in place, and the error is logged as
# a warning with the number of nets still over the ratio; the antenna check
# of sign-off judges the result. A done file tells flow.mk that the stage
# ran to its end.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set routed  $::env(RESULTS_DIR)/5_2_route.odb
set done    $::env(RESULTS_DIR)/5_2_antenna.done
file delete -force $done
file copy -force $routed $::env(RESULTS_DIR)/5_2_route_drt.odb

# Same padding, layer reserve and congestion allowance as at global route
source [file join [file dirname [info script]] global_route.tcl]
set_propagated_clock [all_clocks]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_antenna_drc.rpt \
                     -output_maze $::env(RESULTS_DIR)/maze_antenna.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

set rounds 5
set completed 0
for {set round 1} {$round <= $rounds} {incr round} {
  set over [check_antennas]
  if {$over == 0} {
    break
  }
  utl::info FLW 962 "Antenna round $round of $rounds: $over nets over the ratio"
  if {[catch {
        repair_antennas
        detailed_route {*}$route_args
      } message]} {
    utl::warn FLW 963 "Antenna round $round stopped: $message. The database of round [expr {$round - 1}] stands, with $over nets over the ratio."
    set over -1
    break
  }
  write_db $routed
  incr completed
}
if {$over == 0} {
  utl::info FLW 964 "No net over the antenna ratio after $completed rounds"
} elseif {$over > 0} {
  set over [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]
  utl::warn FLW 965 "$over nets over the antenna ratio after $completed rounds"
}
set handle [open $done w]
puts $handle "rounds $completed"
close $handle
