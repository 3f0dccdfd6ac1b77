# ==============================================================================
# handoff_figures.tcl          One timing or clock-tree session for the figures
# ==============================================================================
# Run from the project root by scripts/handoff_figures.py. Lines that the
# driver reads begin with FIGURE and hold tab-separated fields.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc figure {args} {
  puts "FIGURE\t[join $args \t]"
}

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

set step [setting FIGURES_STEP]

# ------------------------------------------------------------------------------
# Nominal extraction for the typical corner
# ------------------------------------------------------------------------------
if {$step eq "extract"} {
  read_db [setting FIGURES_DB]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
  write_spef [setting FIGURES_SPEF]
  exit 0
}

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------
foreach library [setting FIGURES_LIBRARIES] {
  read_liberty $library
}
read_db [setting FIGURES_DB]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Setup, binding path and port use in one mode
# ------------------------------------------------------------------------------
if {$step eq "timing"} {
  set ::clock_tree_built 1
  read_sdc [setting FIGURES_SDC]
  set_propagated_clock [all_clocks]
  read_spef [setting FIGURES_SPEF]

  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set failing [llength $ends]
  set total 0.0
  foreach path_end $ends {
    set total [expr {$total + [sta::time_sta_ui [$path_end slack]]}]
  }
  figure setup [ns [sta::worst_slack_cmd max]] [format %.3f $total] $failing
  figure hold [ns [sta::worst_slack_cmd min]]

  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  figure binding [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
    [ns [$worst slack]]

  # Worst slack on the paths from and to each interface's ports
  foreach {interface inputs outputs} {
    matcher  {in_valid in_last in_data[*]}          in_ready
    writer   out_ready                              {out_valid out_last out_data[*]}
    register {reg_req reg_we reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}
  } {
    foreach {side ports option} [list input $inputs -from output $outputs -to] {
      foreach {delay label} {max setup min hold} {
        set found [find_timing_paths -path_delay $delay $option [get_ports $ports] -group_path_count 1 \
                     -endpoint_path_count 1 -sort_by_slack]
        if {[llength $found]} {
          set path_end [lindex $found 0]
          set pin [expr {$side eq "input" ? [get_property $path_end startpoint] : [get_property $path_end endpoint]}]
          figure port $interface $side $label [ns [$path_end slack]] [get_full_name $pin]
        }
      }
    }
  }
  exit 0
}

# ------------------------------------------------------------------------------
# Clock tree stages and trunk wiring
# ------------------------------------------------------------------------------
# A net is a trunk net when it drives tree cells and no register or SRAM
# clock pin. Stage n holds the tree cells n cells below the clock port.
proc wire_lengths {dbnet} {
  set lengths {}
  set wire [$dbnet getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
      if {$op ni [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set last {}
      }
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $lengths
}

if {$step eq "clock"} {
  set ::clock_tree_built 1
  read_sdc [setting FIGURES_SDC]
  set_propagated_clock [all_clocks]

  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] 1
  }
  foreach macro [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    foreach port {clk0 clk1} {
      dict set sinks [get_full_name $macro]/$port 1
    }
  }

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    set port_net [[$block findBTerm $source] getNet]
    set pending [list [list [get_nets [$port_net getName]] 0]]
    set seen {}
    set stages {}
    set trunk {}
    while {[llength $pending]} {
      set pending [lassign $pending entry]
      lassign $entry net depth
      set net_name [get_full_name $net]
      if {[dict exists $seen $net_name]} {
        continue
      }
      dict set seen $net_name 1
      set sink_count 0
      set tree_count 0
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[dict exists $sinks [get_full_name $pin]]} {
          incr sink_count
          dict incr stages "$depth sinks"
          continue
        }
        set inst [get_cells -of_objects $pin]
        if {$inst eq "NULL"} {
          puts "NOTE  [get_full_name $pin] on clock net $net_name is no cell pin"
          continue
        }
        foreach out [get_pins -of_objects $inst -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $out]
          if {[llength $next] && $next ne "NULL" && [sta::is_clock $out]} {
            incr tree_count
            dict incr stages "[expr {$depth + 1}] [get_property $inst ref_name]"
            lappend pending [list $next [expr {$depth + 1}]]
          }
        }
      }
      if {$tree_count && !$sink_count} {
        lappend trunk [sta::sta_to_db_net $net]
      }
    }
    dict for {key count} $stages {
      figure stage $name {*}$key $count
    }

    set by_rule {}
    set layers {}
    foreach dbnet $trunk {
      set rule [$dbnet getNonDefaultRule]
      dict incr by_rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
      dict for {layer length} [wire_lengths $dbnet] {
        dict incr layers $layer $length
      }
    }
    dict for {rule count} $by_rule {
      figure trunk_rule $name $rule $count
    }
    dict for {layer length} $layers {
      figure trunk_wire $name $layer [format %.1f [expr {double($length) / $dbu}]]
    }
  }

  # Width and spacing of each rule on each layer
  set tech [[ord::get_db] getTech]
  foreach rule [$block getNonDefaultRules] {
    foreach layer_name {met1 met2 met3 met4 met5} {
      set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
      if {$layer_rule eq "NULL"} {
        continue
      }
      figure rule [$rule getName] $layer_name \
        [format %.2f [expr {double([$layer_rule getWidth]) / $dbu}]] \
        [format %.2f [expr {double([$layer_rule getSpacing]) / $dbu}]]
    }
  }
  exit 0
}

error "unknown step $step"
