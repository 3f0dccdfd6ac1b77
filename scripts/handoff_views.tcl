# ==============================================================================
# handoff_views.tcl            One session of the hand-off views
# ==============================================================================
# Run from the project root by scripts/handoff_views.py, with VIEWS_STEP set
# to extract, sdc or model and the other VIEWS_* settings below.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set step     [setting VIEWS_STEP]
set database [setting VIEWS_DB]
set out      [setting VIEWS_OUT]
set design   sawatch_dpu

# ------------------------------------------------------------------------------
# Parasitics at the slow and fast extraction corners
# ------------------------------------------------------------------------------
if {$step eq "extract"} {
  read_db $database
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

  define_process_corner -ext_model_index 0 X
  foreach {corner kind} [setting VIEWS_EXTRACTION] {
    extract_parasitics -ext_model_file $rules.$kind.calibre
    write_spef $out/${design}_$corner.spef
    puts "VIEWS  SPEF $corner from the $kind rules"
  }
  exit 0
}

# ------------------------------------------------------------------------------
# Libraries and parasitics
# ------------------------------------------------------------------------------
# VIEWS_CORNERS holds {corner {libraries} spef} triples. One corner is read
# as the default one, several as named corners.
set corners [setting VIEWS_CORNERS]
if {[llength $corners] > 3} {
  define_corners {*}[lmap {corner libraries spef} $corners {set corner}]
  foreach {corner libraries spef} $corners {
    foreach library $libraries {
      read_liberty -corner $corner $library
    }
  }
} else {
  foreach library [lindex $corners 1] {
    read_liberty $library
  }
}
read_db $database

# The SDC takes its port budgets from the propagated tree, so it is read
# after the tree is declared built and before the parasitics.
set ::clock_tree_built 1
read_sdc [setting VIEWS_SDC]
set_propagated_clock [all_clocks]

if {[llength $corners] > 3} {
  foreach {corner libraries spef} $corners {
    read_spef -corner $corner $spef
  }
} else {
  read_spef [lindex $corners 2]
}
puts "VIEWS  worst setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"

# ------------------------------------------------------------------------------
# Mode SDC resolved against the netlist
# ------------------------------------------------------------------------------
if {$step eq "sdc"} {
  write_sdc -no_timestamp $out
  puts "VIEWS  SDC [file tail $out]"
  exit 0
}

# ------------------------------------------------------------------------------
# Timing model and its port arcs
# ------------------------------------------------------------------------------
# write_timing_model sets every timing derate aside, so the model holds
# nominal arcs. The arcs are measured here with the mode's derates and
# without them, and scripts/handoff_views.py moves each model arc by the
# difference.
if {$step eq "model"} {
  write_timing_model -library_name [setting VIEWS_LIBRARY] -cell_name $design $out.raw
  puts "VIEWS  Liberty [setting VIEWS_LIBRARY], nominal arcs"

  source scripts/port_timing.tcl
  set clock_ports {VDD VSS}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set arcs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach clock [all_clocks] {
      lappend arcs [list $name [get_name $clock] [get_property $port direction]]
    }
  }
  set handle [open $out.arcs w]
  port_margins $arcs $handle derated
  unset_timing_derate
  port_margins $arcs $handle nominal
  close $handle
  puts "VIEWS  port arcs of [llength $arcs] port and clock pairs"
  exit 0
}

error "unknown step $step"
