# ==============================================================================
# clock_checks.tcl             Clock tree checks at one corner
# ==============================================================================
# Run from any folder with: CLOCK_DB=DB.odb CLOCK_CORNER=tt_025C_1v80 \
#   openroad -no_splash -exit scripts/clock_checks.tcl
# scripts/clock_checks.py runs it at every corner and adds the aging check.

set repo [file dirname [file dirname [file normalize [info script]]]]
cd $repo

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "required"} {
    error "$name is not set"
  }
  return $default
}

set failures 0
proc result {passed name figure} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "%s  %-36s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
}

proc ns {value} {
  format %.3f $value
}

# ------------------------------------------------------------------------------
# Sink arrivals
# ------------------------------------------------------------------------------
# Every sink is a rising-edge flip-flop or an SRAM port, so the rising
# arrival from the clock's rising edge is the one that counts. The figure is
# midway between the early and the late analysis, where the OCV derates cancel.
proc sink_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock ideal\)} $tag -> clock]} {
        error "clock $clock is ideal at [get_full_name $pin]"
      }
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} $tag -> clock]} {
        continue
      }
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      dict lappend found $clock $time
    }
    $paths finish
  }
  set arrivals {}
  dict for {clock times} $found {
    set early [tcl::mathfunc::min {*}$times]
    set late  [tcl::mathfunc::max {*}$times]
    dict set arrivals $clock [list [expr {($early + $late) / 2.0}] $late $early]
  }
  return $arrivals
}

# The edge that clocks a flip-flop's output, from its clock-to-Q arc
proc launch_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set found ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $found
}

# ------------------------------------------------------------------------------
# Clock network walk
# ------------------------------------------------------------------------------
# A load is a tree cell when the clock passes through it (buffers, inverters,
# clock gates). A dummy load is a cell that the tree builder added for balance,
# with its output left open. Returns {net {sinks tree dummy other}} for every
# net of the clock.
proc clock_nets {clock sinks} {
  set block [ord::get_db_block]
  set pending {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock [get_name $clock] has no source port net"
    }
    lappend pending [get_nets [[$bterm getNet] getName]]
  }

  set nets {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set name [get_full_name $net]
    if {[dict exists $nets $name]} {
      continue
    }
    set counts {sinks 0 tree 0 dummy 0 other 0}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[dict exists $sinks [get_full_name $pin]]} {
        dict incr counts sinks
        continue
      }
      set inst [get_cells -of_objects $pin]
      set kind dummy
      foreach out [get_pins -of_objects $inst -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $out]
        if {![llength $next] || $next eq "NULL"} {
          continue
        }
        if {[sta::is_clock $out]} {
          set kind tree
          lappend pending $next
        } elseif {$kind eq "dummy"} {
          set kind other
        }
      }
      dict incr counts $kind
    }
    dict set nets $name [list $net $counts]
  }
  return $nets
}

# ------------------------------------------------------------------------------
# Routed wire of a net
# ------------------------------------------------------------------------------
# Returns {layer xlo ylo xhi yhi length} for every wire run and patch, in DBU.
proc wire_runs {dbnet} {
  set wire [$dbnet getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set runs {}
  set layer ""
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        lassign $last x0 y0
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend runs [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] $length]
      }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] dx0 dy0 dx1 dy1
      lassign $last x y
      lappend runs [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] \
                      [expr {$y + $dy1}] [expr {max($dx1 - $dx0, $dy1 - $dy0)}]]
    }
  }
  return $runs
}

proc pin_boxes {dbnet reach} {
  set boxes {}
  foreach iterm [$dbnet getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                     [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$dbnet getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                     [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $boxes
}

proc touches {run boxes} {
  lassign $run layer xlo ylo xhi yhi
  foreach box $boxes {
    lassign $box bxlo bylo bxhi byhi
    if {$xlo <= $bxhi && $xhi >= $bxlo && $ylo <= $byhi && $yhi >= $bylo} {
      return 1
    }
  }
  return 0
}

# ==============================================================================
# Session
# ==============================================================================
if {[catch {

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set database        [setting CLOCK_DB required]
set corner          [setting CLOCK_CORNER tt_025C_1v80]
set sdc             [setting CLOCK_SDC constraints/func.sdc]
set views           [setting CLOCK_SRAM_VIEWS build/flow/sram_views]
set spef            [setting CLOCK_SPEF ""]
set checks          [setting CLOCK_CHECKS "tree trunk"]
set paths_report    [setting CLOCK_PATHS ""]
set skew_limit      [setting CLOCK_SKEW_LIMIT 0.6]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 3.5]
set slew_limit      [setting CLOCK_SLEW_LIMIT 0.6]
set pin_slew_limit  [setting CLOCK_PIN_SLEW_LIMIT 0.150]

# Lower-layer runs are pin access when they touch a pin of the net and are
# no longer than a via landing and a short jog.
set access_reach  [setting CLOCK_ACCESS_REACH 1.0]
set access_length [setting CLOCK_ACCESS_LENGTH 3.0]

# ------------------------------------------------------------------------------
# Design and libraries
# ------------------------------------------------------------------------------
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_liberty $views/${macro}_TT_1p8V_25C.lib
}

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Each corner is extracted with the kit's extraction rules of its own
# process corner, as sign-off extracts: max at ss, nom at tt, min at ff. The
# SPEF is written where CLOCK_SPEF points and read from there by a later
# session of the same corner.
set timed [expr {"tree" in $checks || $paths_report ne ""}]
if {!$timed} {
  set parasitics "none, as no delay is measured"
} elseif {$spef ne "" && [file exists $spef]} {
  set parasitics "SPEF [file tail $spef]"
} elseif {$routed} {
  switch -glob -- $corner {
    ss_* {set kind max}
    tt_* {set kind nom}
    ff_* {set kind min}
    default {error "no extraction rules for corner $corner"}
  }
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$kind.calibre
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  if {$spef eq ""} {
    file mkdir build/clock
    set spef build/clock/[file rootname [file tail $database]]_$corner.spef
  }
  write_spef $spef
  set parasitics "OpenRCX extraction ([file tail $rules])"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  set parasitics "placement estimate (estimate_parasitics -placement)"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The SDC takes its port budgets from the propagated tree, and the parasitics
# are loaded after it because a later set_load is timed wrongly otherwise.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$timed && $spef ne "" && [file exists $spef]} {
  read_spef $spef
} elseif {$timed} {
  estimate_parasitics -placement
}

puts "NOTE  [file tail $database], corner $corner, [file tail $sdc], parasitics from $parasitics"
if {$timed} {
  puts "NOTE  worst setup slack [ns [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [ns [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set sram_pins 0
foreach macro [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  foreach port {clk0 clk1} {
    set pin [get_pins [get_full_name $macro]/$port]
    dict set sinks [get_full_name $pin] $pin
    incr sram_pins
  }
}
set latches [llength [all_registers -level_sensitive]]

# ------------------------------------------------------------------------------
# Skew and insertion delay
# ------------------------------------------------------------------------------
if {"tree" in $checks} {
  set by_clock {}
  set unclocked 0
  set falling {}
  dict for {name pin} $sinks {
    set macro [string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]
    if {!$macro && [launch_edge $pin] eq "fall"} {
      lappend falling $name
    }
    set arrivals [sink_arrival $pin]
    if {![dict size $arrivals]} {
      incr unclocked
    }
    dict for {clock times} $arrivals {
      dict lappend by_clock $clock [list {*}$times $name]
    }
  }
  puts "NOTE  [dict size $sinks] sinks ($sram_pins SRAM clock pins), $latches latches left out"
  if {$unclocked} {
    result 0 "sinks reached by a clock" "$unclocked of [dict size $sinks] sinks have no propagated clock"
  }
  if {![dict size $by_clock]} {
    error "no clock reaches a sink"
  }
  if {[llength $falling]} {
    error "[llength $falling] sinks clock on the falling edge (first [lindex $falling 0]), which this check does not time"
  }

  dict for {clock entries} $by_clock {
    set by_mid  [lsort -real -index 0 $entries]
    set by_late [lsort -real -index 1 $entries]
    lassign [lindex $by_mid 0]   first_time - - first_pin
    lassign [lindex $by_mid end] last_time - - last_pin
    set skew [expr {$last_time - $first_time}]
    set spread [expr {[lindex $by_late end 1] - [lindex [lsort -real -index 2 $entries] 0 2]}]
    result [expr {$skew <= $skew_limit}] "skew $clock $corner" \
      "[ns $skew] ns, limit [ns $skew_limit] ([llength $entries] sinks, [ns $first_time] at $first_pin, [ns $last_time] at $last_pin, late minus early [ns $spread])"
    set late [lindex $by_late end 1]
    result [expr {$last_time <= $insertion_limit}] "insertion $clock $corner" \
      "[ns $last_time] ns, limit [ns $insertion_limit] (late analysis [ns $late])"
  }
}

# ------------------------------------------------------------------------------
# Clock net transition
# ------------------------------------------------------------------------------
if {"tree" in $checks} {
  foreach clock [all_clocks] {
    set nets [clock_nets $clock $sinks]
    set worst 0.0
    set worst_pin ""
    set worst_sink 0.0
    set worst_sink_pin ""
    set pins 0
    dict for {name entry} $nets {
      foreach pin [get_pins -of_objects [lindex $entry 0]] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || ![string is double $slew]} {
          error "no slew at [get_full_name $pin]"
        }
        incr pins
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        if {[dict exists $sinks [get_full_name $pin]] && $slew > $worst_sink} {
          set worst_sink $slew
          set worst_sink_pin [get_full_name $pin]
        }
      }
    }
    result [expr {$worst <= $slew_limit}] "transition [get_name $clock] $corner" \
      "[ns $worst] ns, limit [ns $slew_limit] ($pins pins on [dict size $nets] nets, worst at $worst_pin)"

    # Sign-off holds clock pins to 150 ps at typical; this is a figure only.
    set verdict [expr {$worst_sink <= $pin_slew_limit ? "within" : "over"}]
    puts [format "FIGURE  %-34s %s" "clock pin slew [get_name $clock] $corner" \
      "[ns $worst_sink] ns at $worst_sink_pin ($verdict [ns $pin_slew_limit] at typical)"]
  }
}

# ------------------------------------------------------------------------------
# Trunk layers and rule
# ------------------------------------------------------------------------------
if {"trunk" in $checks} {
  set min_width   {}
  set min_spacing {}
  foreach layer_name {met3 met4} {
    set layer [$tech findLayer $layer_name]
    dict set min_width   $layer_name [$layer getWidth]
    dict set min_spacing $layer_name [$layer getSpacing]
  }

  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set nets [clock_nets $clock $sinks]
    set trunk {}
    set leaves 0
    set other 0
    set dummies 0
    dict for {name entry} $nets {
      lassign $entry net counts
      if {[dict get $counts sinks] > 0} {
        incr leaves
      } elseif {[dict get $counts tree] > 0} {
        lappend trunk [sta::sta_to_db_net $net]
      }
      incr other [dict get $counts other]
      incr dummies [dict get $counts dummy]
    }
    if {![llength $trunk]} {
      result 0 "trunk rule $clock_name" "no tree: each of the $leaves clock nets drives sinks directly"
      continue
    }

    # Rule on met3 and met4
    set bad_rule {}
    set bad_nets 0
    set rules {}
    foreach net $trunk {
      set rule [$net getNonDefaultRule]
      if {$rule eq "NULL"} {
        lappend bad_rule "[$net getName] (default rule)"
        incr bad_nets
        continue
      }
      set flawed 0
      foreach layer_name {met3 met4} {
        set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
        if {$layer_rule eq "NULL"} {
          lappend bad_rule "[$net getName] ([$rule getName] has no $layer_name entry)"
          set flawed 1
          continue
        }
        set width   [$layer_rule getWidth]
        set spacing [$layer_rule getSpacing]
        dict set rules "[$rule getName] $layer_name" \
          "[format %.2f [expr {double($width) / $dbu}]]/[format %.2f [expr {double($spacing) / $dbu}]]"
        if {$width < 2 * [dict get $min_width $layer_name] || $spacing < 2 * [dict get $min_spacing $layer_name]} {
          lappend bad_rule "[$net getName] ([$rule getName] on $layer_name is [expr {double($width) / $dbu}] wide, [expr {double($spacing) / $dbu}] apart)"
          set flawed 1
        }
      }
      incr bad_nets $flawed
    }
    set rule_text [join [lmap {key value} $rules {string cat "$key $value um"}] ", "]
    result [expr {![llength $bad_rule]}] "trunk rule $clock_name" \
      "[expr {[llength $trunk] - $bad_nets}] of [llength $trunk] trunk nets carry twice the minimum width and spacing ($rule_text; $leaves leaf nets, $dummies dummy loads, $other other loads)"
    foreach line [lrange $bad_rule 0 9] {
      puts "      $line"
    }

    # Routed layers
    if {!$routed} {
      puts "NOTE  trunk layers $clock_name not checked: the database is not routed, so only the rule assignment is"
      continue
    }
    set reach [expr {round($access_reach * $dbu)}]
    set upper 0
    set access 0
    set unrouted {}
    set stray {}
    foreach net $trunk {
      set runs [wire_runs $net]
      if {![llength $runs]} {
        lappend unrouted [$net getName]
        continue
      }
      set boxes [pin_boxes $net $reach]
      foreach run $runs {
        lassign $run layer xlo ylo xhi yhi length
        if {$layer in {met3 met4}} {
          incr upper $length
        } elseif {$layer in {li1 met1 met2} && $length <= $access_length * $dbu && [touches $run $boxes]} {
          incr access $length
        } else {
          lappend stray "[$net getName] [format %.2f [expr {double($length) / $dbu}]] um on $layer at ([expr {double($xlo) / $dbu}], [expr {double($ylo) / $dbu}])"
        }
      }
    }
    set passed [expr {![llength $stray] && ![llength $unrouted]}]
    result $passed "trunk layers $clock_name" \
      "[format %.1f [expr {double($upper) / $dbu}]] um on met3 and met4, [format %.1f [expr {double($access) / $dbu}]] um of pin access, [llength $stray] runs elsewhere, [llength $unrouted] nets unrouted"
    foreach line [lrange [concat $unrouted $stray] 0 9] {
      puts "      $line"
    }
  }
}

# ------------------------------------------------------------------------------
# Paths for the aging comparison
# ------------------------------------------------------------------------------
if {$paths_report ne ""} {
  report_checks -path_delay max -path_group clk_core -group_path_count 200 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pins} -digits 6 > $paths_report
}

} message]} {
  puts "FAIL  evaluation                           $message"
  exit 2
}

exit [expr {$failures ? 1 : 0}]
