# ==============================================================================
# clock_leaves.tcl             Leaf drivers sized and balanced after the tree
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc tree_cell {inst} {
  regexp {^sky130_fd_sc_hd__(clkbuf|buf|sdlclkp|dlclkp)_\d+$} [[$inst getMaster] getName]
}

proc gate_cell {inst} {
  regexp {^sky130_fd_sc_hd__(sdlclkp|dlclkp)_\d+$} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_pin {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [location [$iterm getInst]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc unique_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_$index] ne "NULL"} {
    incr index
  }
  return ${prefix}_$index
}

# New cell driving the given loads from input_net, placed at location
proc add_driver {master input_net loads location} {
  set block [ord::get_db_block]
  set name [unique_name clock_leaf]
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      $iterm connect $input_net
    }
  }
  return $inst
}

# {net {tree loads} {sinks}} for every net below the clock ports. Cells
# whose output is open are the tree builder's dummy loads and are left out.
proc clock_network {ports} {
  set block   [ord::get_db_block]
  set pending {}
  foreach port $ports {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set result {}
  set seen   {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set tree  {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend tree $iterm
          lappend pending $next
        }
      } else {
        lappend sinks $iterm
      }
    }
    lappend result [list $net $tree $sinks]
  }
  return $result
}

proc pin_of {iterm} {
  get_pins [$iterm getName]
}

proc worst_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set slew [get_property [pin_of $iterm] slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [get_property [pin_of $iterm] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  expr {$count ? $total / $count : ""}
}

proc register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  expr {$count ? $total / $count : 0.0}
}

# ------------------------------------------------------------------------------
# Registers on trunk nets
# ------------------------------------------------------------------------------
# The builder and the wire repair leave a few registers on nets that also
# drive buffers. Such a net is long and loaded, so those registers get a
# buffer of their own, which also brings them from a level early to time.
set split 0
foreach entry [clock_network clk_core] {
  lassign $entry net tree sinks
  if {![llength $tree] || ![llength $sinks]} {
    continue
  }
  set size [expr {[llength $sinks] > 8 ? 16 : 8}]
  add_driver [$db findMaster sky130_fd_sc_hd__clkbuf_$size] $net $sinks [centroid $sinks]
  incr split
}
utl::info FLW 950 "$split trunk nets hand their registers to a leaf buffer"

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------
# Register clock pins must stay within 150 ps at the typical corner, which
# is clock_leaf_slew at the slow one, and the inputs of tree cells within
# clock_trunk_slew, below the 0.6 ns limit on clock nets. A weak driver is
# upsized, and a net still over its limit is split between its driver and
# a copy of it. Above the clock gates no net is split, because a copy there
# moves whole branches of the balanced tree. Below a gate, the copy of a
# trunk driver stays next to it, so the gate does not drive a long wire.
proc below_gate {inst} {
  while {1} {
    set input [clock_pin $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      return 0
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
    if {[gate_cell $inst]} {
      return 1
    }
    if {![tree_cell $inst]} {
      return 0
    }
  }
}

# A net that can be neither upsized nor split, and still breaks its limit,
# is long: a split leaf's copy can land next to a far macro clock pin and
# leave a wire of 1,000 um on the trunk net above it (0.67 ns at ss on the
# second pass). The loads farther than clock_repeat_reach from the driver,
# taken around the farthest of them, get a repeater half-way.
proc repeat_far_loads {driver net loads} {
  lassign [location $driver] dx dy
  set far {}
  foreach load $loads {
    lassign [location [$load getInst]] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $::clock_repeat_reach} {
      lappend far [list $distance $load $x $y]
    }
  }
  if {![llength $far]} {
    return 0
  }
  lassign [lindex [lsort -real -decreasing -index 0 $far] 0] - - fx fy
  set group {}
  foreach item $far {
    lassign $item - load x y
    if {abs($x - $fx) + abs($y - $fy) <= $::clock_repeat_reach} {
      lappend group $load
    }
  }
  if {[llength $group] == [llength $loads]} {
    return 0
  }
  lassign [centroid $group] gx gy
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  add_driver $master $net $group [list [expr {($dx + $gx) / 2.0}] [expr {($dy + $gy) / 2.0}]]
  return 1
}

proc repair_clock_slew {leaf_limit trunk_limit} {
  set db [ord::get_db]
  estimate_parasitics -placement
  set resized  0
  set cloned   0
  set repeated 0
  foreach entry [clock_network {clk_core clk_reg}] {
    lassign $entry net tree sinks
    if {[worst_slew $sinks] <= $leaf_limit && [worst_slew $tree] <= $trunk_limit} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver [$driver getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(clkbuf|buf)_(\d+)$} $master -> kind size] && $size < 16} {
      $driver swapMaster [$db findMaster sky130_fd_sc_hd__${kind}_16]
      incr resized
      continue
    }
    if {[regexp {^sky130_fd_sc_hd__sdlclkp_2$} $master]} {
      $driver swapMaster [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
      incr resized
      continue
    }
    set trunk [expr {[llength $tree] > 0}]
    set loads [concat $tree $sinks]
    if {($trunk && ![below_gate $driver]) || [llength $loads] < 2 || ![tree_cell $driver]} {
      if {[tree_cell $driver] && [repeat_far_loads $driver $net $loads]} {
        incr repeated
      }
      continue
    }

    # Split along the longer side of the leaf
    set xs [lmap load $loads {lindex [location [$load getInst]] 0}]
    set ys [lmap load $loads {lindex [location [$load getInst]] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -real -index 0 [lmap load $loads {list [lindex [location [$load getInst]] $axis] $load}]]
    set half  [expr {[llength $ordered] / 2}]
    set first [lmap item [lrange $ordered 0 [expr {$half - 1}]] {lindex $item 1}]
    set other [lmap item [lrange $ordered $half end] {lindex $item 1}]
    set copy [odb::dbInst_create [ord::get_db_block] [$driver getMaster] [unique_name clock_leaf]]
    set copy_net [odb::dbNet_create [ord::get_db_block] [$copy getName]_net]
    $copy_net setSigType CLOCK
    foreach iterm [$driver getITerms] {
      set twin [$copy findITerm [[$iterm getMTerm] getName]]
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        $twin connect [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        $twin connect $copy_net
      }
    }
    foreach load $other {
      $load disconnect
      $load connect $copy_net
    }
    if {$trunk} {
      lassign [location $driver] x y
    } else {
      lassign [centroid $first] x y
      $driver setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      lassign [centroid $other] x y
    }
    $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $copy setPlacementStatus PLACED
    incr cloned
  }
  utl::info FLW 951 "Clock slew: $resized drivers upsized, $cloned nets split, $repeated far branches repeated"
  return [expr {$resized + $cloned + $repeated}]
}

# A copy is placed at the middle of its loads, which can fall on a macro, so
# each round after the first looks at legalized positions.
#
# On the second pass, a round right after legalization once saw no net over
# its limit while one was at 0.67 ns at ss; the same round after a second
# estimate and a timing update repeated that net. So the parasitics are
# estimated and the timing brought up to date before each later round.
proc repair_clock_slew_rounds {leaf_limit trunk_limit} {
  for {set round 0} {$round < 3} {incr round} {
    if {$round > 0} {
      detailed_placement
      estimate_parasitics -placement
      report_worst_slack -max
    }
    if {![repair_clock_slew $leaf_limit $trunk_limit]} {
      break
    }
  }
}

repair_clock_slew_rounds $clock_leaf_slew $clock_trunk_slew


# ------------------------------------------------------------------------------
# Late leaves
# ------------------------------------------------------------------------------
# The builder's tree takes detours around the macros, so some leaves arrive
# a level or more late although an earlier branch passes close by. Such a
# leaf driver is moved to the nearby ungated trunk net that brings it closest
# to the mean arrival. Nets below a clock gate are never used, and a gated
# leaf keeps its gate.
proc gated_nets {} {
  set gated {}
  set pending {}
  foreach entry [clock_network clk_core] {
    set driver [[lindex $entry 0] getFirstOutput]
    if {$driver ne "NULL" && [gate_cell [$driver getInst]]} {
      lappend pending [lindex $entry 0]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    dict set gated [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [tree_cell $inst] && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $gated
}

proc pin_distance {net x y} {
  set best 1e9
  foreach iterm [$net getITerms] {
    lassign [location [$iterm getInst]] px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

# Returns the nets that were removed
proc remove_orphans {net} {
  set removed {}
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads || $driver eq "NULL" || ![tree_cell [$driver getInst]] || [gate_cell [$driver getInst]]} {
      return $removed
    }
    set inst [$driver getInst]
    set above [[clock_pin $inst] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    lappend removed $net
    odb::dbNet_destroy $net
    set net $above
  }
  return $removed
}

estimate_parasitics -placement
set target [register_mean [get_clocks clk_core]]
set gated  [gated_nets]
set trunk  {}
set trunk_loads {}
set removed {}
foreach entry [clock_network clk_core] {
  lassign $entry net tree sinks
  if {[llength $tree] && ![dict exists $gated [$net getName]] && ![llength [$net getBTerms]] \
        && [llength $tree] < $clock_trunk_fanout} {
    set driver [$net getFirstOutput]
    set arrival [get_property [pin_of $driver] arrival_max_rise]
    lappend trunk [list $net $arrival]
    dict set trunk_loads [$net getName] [llength $tree]
  }
}
set moved 0
foreach entry [clock_network clk_core] {
  lassign $entry net tree sinks
  if {[llength $tree] || ![llength $sinks]} {
    continue
  }
  set arrival [mean_arrival $sinks]
  if {$arrival eq "" || $arrival < $target + $clock_leaf_window} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set input  [clock_pin $driver]
  set input_net [$input getNet]
  if {[dict exists $gated [$input_net getName]]} {
    continue
  }
  set now [get_property [pin_of $input] arrival_max_rise]
  lassign [location $driver] x y
  set best ""
  set best_error [expr {$arrival - $target}]
  foreach candidate $trunk {
    lassign $candidate other other_arrival
    if {$other eq $input_net || $other_arrival >= $now || [dict exists $removed $other] \
          || [dict get $trunk_loads [$other getName]] >= $clock_trunk_fanout} {
      continue
    }
    set distance [pin_distance $other $x $y]
    if {$distance > $clock_reparent_reach} {
      continue
    }
    set expected [expr {$arrival - $now + $other_arrival + $distance * $clock_wire_delay}]
    if {abs($expected - $target) < $best_error} {
      set best $other
      set best_error [expr {abs($expected - $target)}]
    }
  }
  if {$best ne ""} {
    $input disconnect
    $input connect $best
    dict incr trunk_loads [$best getName]
    foreach net [remove_orphans $input_net] {
      dict set removed $net 1
    }
    incr moved
  }
}
utl::info FLW 953 "$moved late leaves moved to an earlier trunk net nearby"

# ------------------------------------------------------------------------------
# Leaf arrival balance
# ------------------------------------------------------------------------------
# An early leaf of clk_core gets small buffers ahead of its driver, which
# delay that leaf alone. The target is fixed before the first stage, because
# every delayed leaf also raises the mean.
proc early_leaves {target} {
  set early {}
  foreach entry [clock_network clk_core] {
    lassign $entry net tree sinks
    if {[llength $tree] || ![llength $sinks]} {
      continue
    }
    set arrival [mean_arrival $sinks]
    if {$arrival ne "" && $arrival < $target} {
      lappend early [list $net $sinks [expr {$target - $arrival}]]
    }
  }
  return $early
}

proc delay_leaf {net master stages} {
  set driver [[$net getFirstOutput] getInst]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set input [clock_pin $driver]
    set driver [add_driver $master [$input getNet] [list $input] [location $driver]]
  }
}

set delay_master [$db findMaster sky130_fd_sc_hd__clkbuf_2]
estimate_parasitics -placement
set target [expr {[register_mean [get_clocks clk_core]] - $clock_leaf_window}]

# One stage on every early leaf gives the step, and the rest follow at once
set early [early_leaves $target]
foreach item $early {
  delay_leaf [lindex $item 0] $delay_master 1
}
estimate_parasitics -placement
set gain 0.0
foreach item $early {
  lassign $item net sinks before
  set gain [expr {$gain + $before - ($target - [mean_arrival $sinks])}]
}
set step [expr {[llength $early] ? $gain / [llength $early] : 0.0}]
set stages [llength $early]
if {$step > 0.05} {
  for {set round 0} {$round < 2} {incr round} {
    foreach item $early {
      lassign $item net sinks
      set more [expr {int(round(($target - [mean_arrival $sinks]) / $step))}]
      if {$more > 0} {
        delay_leaf $net $delay_master $more
        incr stages $more
      }
    }
    estimate_parasitics -placement
  }
}
utl::info FLW 952 [format "%d early leaves delayed by %d stages of %.3f ns toward %.3f ns" \
  [llength $early] $stages $step $target]

# The delay stages share their leaf driver's location until they are
# legalized, and legalizing moves some far enough to stretch their nets.
detailed_placement
repair_clock_slew_rounds $clock_leaf_slew $clock_trunk_slew

# Nets still over their limit are named here, for the log to show them
proc clock_slew_misses {leaf_limit trunk_limit} {
  estimate_parasitics -placement
  set misses {}
  foreach entry [clock_network {clk_core clk_reg}] {
    lassign $entry net tree sinks
    set leaf  [worst_slew $sinks]
    set trunk [worst_slew $tree]
    if {$leaf > $leaf_limit || $trunk > $trunk_limit} {
      lappend misses [format "%s (%.3f, %.3f)" [$net getName] $leaf $trunk]
    }
  }
  return $misses
}
set misses [clock_slew_misses $clock_leaf_slew $clock_trunk_slew]
if {[llength $misses]} {
  utl::warn FLW 954 "[llength $misses] clock nets over the slew limits at ss: [join [lrange $misses 0 9] {, }]"
} else {
  utl::info FLW 955 "No clock net over the slew limits at ss after the leaf steps"
}
