# ==============================================================================
# eco_repair.tcl               Timing and electrical repair on the routed design
# ==============================================================================
# Run by flow.mk through the flow's 'run' target when eco.tcl has found a
# figure that misses on the routed design (5_route.odb); otherwise flow.mk
# copies the routed database unchanged. One repair round runs on the
# routed design, with the parasitics of eco.tcl:
#
#   fillers out; incremental global route open; repair_design, setup repair
#   by sizing and pin swaps, hold repair; the cells that did not change are
#   locked while the new and resized ones are legalized; the nets whose
#   pins changed are rerouted (incremental global route, detailed route);
#   up to three antenna rounds; fillers back.
#
# Setup repair does not buffer: with the global routes of a detailed-routed
# design, rebuffering stopped with RSZ-0074 (no route to the pins) on a
# trial. The result is 5_5_eco_new.odb, which flow.mk renames to
# 5_5_eco.odb once eco.tcl has timed it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]

# Same padding, layer reserve and congestion allowance as at global route
source [file join [file dirname [info script]] global_route.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Margins over the sign-off limits of zero slack
set eco_setup_margin 0.05
set eco_hold_margin  0.05

# ------------------------------------------------------------------------------
# State before the repair
# ------------------------------------------------------------------------------
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
proc eco_connections {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

remove_fillers
set cells_before [eco_cells]
set nets_before  [eco_connections]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
global_route -start_incremental -allow_congestion
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_5_eco_before_$corner.spef
}
foreach corner {slow fast} {
  utl::info FLW 988 [format "Repair starts at %s: setup %.3f ns, hold %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal

# Only new and resized cells move
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# A failed check is logged, not fatal: sign-off's placement check judges
if {[catch {check_placement -verbose} message]} {
  utl::warn FLW 989 "Placement check after the ECO legalization: $message"
}
set cells_after [eco_cells]
set moved 0
dict for {name cell} $cells_after {
  if {[dict exists $cells_before $name]
      && [lrange [dict get $cells_before $name] 1 2] ne [lrange $cell 1 2]} {
    incr moved
  }
}
utl::info FLW 983 "[llength $changed] new or resized cells; $moved cells that were there before moved"

# Nets whose pins changed, or that reach a cell that changed. The resizer
# and the incremental global route destroy most of their wires; the rest
# go here.
set dirty [dict create]
set nets_after [eco_connections]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set dirty $name 1
  }
}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 984 "[dict size $dirty] nets changed; $destroyed wires that were left destroyed"

global_route -end_incremental -allow_congestion
source [file join [file dirname [info script]] trunk_rule.tcl]

# ------------------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$route_args

for {set round 1} {$round <= 3} {incr round} {
  set over [check_antennas]
  if {$over == 0} {
    break
  }
  utl::info FLW 985 "ECO antenna round $round of 3: $over nets over the ratio"
  repair_antennas
  detailed_route {*}$route_args
}
set over [check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log]
if {$over > 0} {
  utl::warn FLW 986 "$over nets over the antenna ratio after the ECO"
}

filler_placement $::env(FILL_CELLS)
global_connect
write_db $results/5_5_eco_new.odb
