# ==============================================================================
# clock_trunk.tcl              Gate clones, clock trunk and taps
# ==============================================================================

source [file join [file dirname [info script]] placement_padding.tcl]

set ::clock_db    [ord::get_db]
set ::clock_block [ord::get_db_block]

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

# The sink nearest to a point gives a spot in the rows, so that a buffer
# aimed at the middle of a macro is not legalized far from its loads.
proc row_spot {iterms point} {
  lassign $point cx cy
  set best ""
  set best_distance 1e12
  foreach iterm $iterms {
    lassign [location [$iterm getInst]] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $x $y]
    }
  }
  return $best
}

# Splits sinks into parts of equal count, each cut across the longer side
proc split_sinks {iterms parts} {
  if {$parts <= 1 || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [location [$iterm getInst]] 0}]
  set ys [lmap iterm $iterms {lindex [location [$iterm getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -real -index 0 [lmap iterm $iterms {list [lindex [location [$iterm getInst]] $axis] $iterm}]]
  set low_parts [expr {$parts / 2}]
  set cut [expr {int(round([llength $ordered] * double($low_parts) / $parts))}]
  set low  [lmap item [lrange $ordered 0 [expr {$cut - 1}]] {lindex $item 1}]
  set high [lmap item [lrange $ordered $cut end] {lindex $item 1}]
  concat [split_sinks $low $low_parts] [split_sinks $high [expr {$parts - $low_parts}]]
}

proc span {iterms} {
  set xs [lmap iterm $iterms {lindex [location [$iterm getInst]] 0}]
  set ys [lmap iterm $iterms {lindex [location [$iterm getInst]] 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Halves sinks until each group has at most size of them within reach
proc leaf_groups {iterms size reach} {
  if {[llength $iterms] <= $size && [span $iterms] <= $reach} {
    return [list $iterms]
  }
  set groups {}
  foreach half [split_sinks $iterms 2] {
    lappend groups {*}[leaf_groups $half $size $reach]
  }
  return $groups
}

proc place_at {inst point} {
  lassign $point x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc clock_net {name} {
  set net [odb::dbNet_create $::clock_block $name]
  $net setSigType CLOCK
  return $net
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Clock buffer from input_net, driving its own new net
proc clock_buffer {master name input_net point} {
  set inst [odb::dbInst_create $::clock_block $master $name]
  set net  [clock_net ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  place_at $inst $point
  return $inst
}

# ------------------------------------------------------------------------------
# Leaf drivers
# ------------------------------------------------------------------------------
# Every register and SRAM clock pin of clk_core hangs on a leaf driver, so
# the builder sees only leaf-driver inputs and puts them all at one depth.
# A leaf holds at most clock_leaf_size registers within clock_leaf_reach um
# (half perimeter). A clock gate drives fewer than a clkbuf_8, because at 16
# registers its clock pins reached 184 ps at tt against sign-off's 150 ps.
set clock_leaf_size  16
set clock_gate_size  12
set clock_leaf_reach 100
set core_net [[$::clock_block findBTerm clk_core] getNet]

# A clock gate is a leaf driver. It is cloned until each copy drives one
# leaf, and each copy is placed among its own registers.
set gate_master [$::clock_db findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates  0
set clones 0
foreach inst [$::clock_block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || ![llength [input_loads $gated]]} {
    continue
  }
  incr gates
  $inst swapMaster $gate_master
  set groups [leaf_groups [input_loads $gated] $clock_gate_size $clock_leaf_reach]

  place_at $inst [row_spot [lindex $groups 0] [centroid [lindex $groups 0]]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $::clock_block $gate_master "[$inst getName]_copy_$index"]
    set copy_net [clock_net "[$gated getName]_copy_$index"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$copy findITerm GCLK] connect $copy_net
    move_loads $group $copy_net
    place_at $copy [row_spot $group [centroid $group]]
    incr clones
  }
}
utl::info FLW 993 "$gates clock gates cloned into [expr {$gates + $clones}] leaf gates"

# Free registers get a clkbuf_8 for each leaf, and every SRAM clock pin one
# of its own at the pin.
set leaf_master [$::clock_db findMaster sky130_fd_sc_hd__clkbuf_8]
set registers {}
set sram_pins {}
foreach iterm [input_loads $core_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
  } elseif {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend registers $iterm
  }
}
set index 0
foreach group [leaf_groups $registers $clock_leaf_size $clock_leaf_reach] {
  set leaf [clock_buffer $leaf_master clock_leaf_$index $core_net [row_spot $group [centroid $group]]]
  move_loads $group [[$leaf findITerm X] getNet]
  incr index
}
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set point [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set leaf [clock_buffer $leaf_master clock_sram_$index $core_net $point]
  move_loads [list $iterm] [[$leaf findITerm X] getNet]
  incr index
}
utl::info FLW 971 "$index leaf buffers for [llength $registers] free registers and [llength $sram_pins] SRAM clock pins"

# ------------------------------------------------------------------------------
# Trunk of clk_core
# ------------------------------------------------------------------------------
# The leaf drivers are cut by count into clock_branches branches, and each
# branch into clock_branch_taps taps, so every tap is three buffers from the
# pin. Each trunk buffer drives one wire: a root buffer at the clk_core pin
# for each branch, and at the middle of a branch's taps a branch buffer for
# each tap. One buffer driving all four long wires of a level gave 0.86 ns
# of slew at ss.
set clock_branches    4
set clock_branch_taps 8
set trunk_master [$::clock_db findMaster sky130_fd_sc_hd__clkbuf_16]

set core_bterm [$::clock_block findBTerm clk_core]
set sinks      [input_loads $core_net]

set pin_box [$core_bterm getBBox]
set pin_x   [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y   [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set root_at [row_spot $sinks [list $pin_x $pin_y]]

set ::clock_taps     {}
set ::clock_leaf_tap {}
set branch_index 0
foreach branch_part [split_sinks $sinks $clock_branches] {
  set tap_parts  [split_sinks $branch_part $clock_branch_taps]
  set tap_points [lmap part $tap_parts {row_spot $part [centroid $part]}]
  set x [tcl::mathop::+ {*}[lmap point $tap_points {lindex $point 0}]]
  set y [tcl::mathop::+ {*}[lmap point $tap_points {lindex $point 1}]]
  set branch_at [row_spot $branch_part [list [expr {$x / [llength $tap_points]}] [expr {$y / [llength $tap_points]}]]]
  set root [clock_buffer $trunk_master clock_root_$branch_index $core_net $root_at]

  set tap_index 0
  foreach part $tap_parts point $tap_points {
    set name ${branch_index}_$tap_index
    set branch [clock_buffer $trunk_master clock_branch_$name [[$root findITerm X] getNet] $branch_at]
    set tap [clock_buffer $trunk_master clock_tap_$name [[$branch findITerm X] getNet] $point]
    set tap_net [[$tap findITerm X] getNet]
    move_loads $part $tap_net
    lappend ::clock_taps [$tap_net getName]
    foreach iterm $part {
      dict set ::clock_leaf_tap [[$iterm getInst] getName] [$tap_net getName]
    }
    utl::info FLW 973 [format "Tap %s: %d leaf drivers around (%.0f, %.0f) um" [$tap_net getName] [llength $part] {*}$point]
    incr tap_index
  }
  incr branch_index
}

# ------------------------------------------------------------------------------
# Tree builder below the taps
# ------------------------------------------------------------------------------
# The builder sees only the tap nets and the clk_reg port net, so it leaves
# the trunk as placed. It gets no wire repair, which would put data buffers
# in the clock nets.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [concat $::clock_taps clk_reg]]]
