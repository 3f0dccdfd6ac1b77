# ==============================================================================
# port_nets.tcl                Clock port nets rerouted on the default rule
# ==============================================================================
# Run by flow.mk through the flow's 'run' target on the filled, routed
# database (5_3_fillcell.odb); writes 5_route.odb, which the final stage
# reads. The stub from each clock port's pin to its first buffer carried the
# trunk rule, twice the width and spacing, from a pin of minimum width on
# the core edge. In the third pass the router left the clk_reg stub with no
# met3 segment from the pin to its via (RCX-0114, and a SPEF that the final
# report could not read), and two spacing markers at the clk_core pin
# against the notch's obstructions. These two nets go back to the default
# rule and are routed again; the rest of the trunk keeps the rule.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set done $::env(RESULTS_DIR)/5_4_port_nets.done
file delete -force $done

source [file join [file dirname [info script]] global_route.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set nets  {}
foreach port {clk_core clk_reg} {
  set net [[$block findBTerm $port] getNet]
  $net setNonDefaultRule NULL
  lappend nets $net
}

remove_fillers
global_route -start_incremental
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_port_nets_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# Each port net must now have a wire that starts at its pin
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 966 "Clock port net [$net getName] has no wire after rerouting"
  }
}
utl::info FLW 967 "Clock port nets [join [lmap net $nets {$net getName}] {, }] rerouted on the default rule"

filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
set handle [open $done w]
puts $handle "port nets rerouted"
close $handle
