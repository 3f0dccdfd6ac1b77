# ==============================================================================
# scan_stitch.tcl              Scan chains stitched by clock and location
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan flip-flops
# ------------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  utl::error FLW 920 "No scan flip-flop to stitch"
}

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------
# Every pin is placed with the floorplan, so the flow skips its placement
# without pins and leaves the cells at the origin. A placement of its own
# gives the chains an order, and the cells are then unplaced again, so that
# the flow goes on as it would without this step.
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced] > 0} {
  global_placement -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------
# A clock net is traced back through buffers, inverters and the clock gates
# (GCLK to CLK) to its input port. Results are kept by net, since thousands of
# flip-flops share one.
proc clock_port {net} {
  set path {}
  set port ""
  while {$port eq ""} {
    set name [$net getName]
    if {[info exists ::scan_clock_of($name)]} {
      set port $::scan_clock_of($name)
      break
    }
    lappend path $name

    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }

    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set port "no driver on [$net getName]"
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $cell]} {
      set input [$inst findITerm A]
    } elseif {[regexp {^sky130_fd_sc_hd__sdlclkp_} $cell]} {
      set input [$inst findITerm CLK]
    } else {
      set port "[$inst getName] ($cell)"
      break
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      set port "open input on [$inst getName]"
      break
    }
  }
  foreach name $path {
    set ::scan_clock_of($name) $port
  }
  return $port
}

array unset ::scan_clock_of
set domain_flops [dict create clk_core {} clk_reg {}]
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  set port [expr {$net eq "NULL" ? "no clock" : [clock_port $net]}]
  if {![dict exists $domain_flops $port]} {
    utl::error FLW 921 "Scan flip-flop [$inst getName] is clocked from $port, not from clk_core or clk_reg"
  }
  set box [$inst getBBox]
  dict lappend domain_flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------------------
# A chain must not end on one of these, because that would hang a port on a
# node that can go metastable, and the crossing check rejects it.
set ::scan_first_stages {}
foreach mod_inst [$block getModInsts] {
  set module [[$mod_inst getMaster] getName]
  if {[string match sync_bit* $module]} {
    lappend ::scan_first_stages "[$mod_inst getHierarchicalName]/meta\$"
  } elseif {[string match reset_sync* $module]} {
    lappend ::scan_first_stages "[$mod_inst getHierarchicalName]/stage\\\[0\\\]\$"
  }
}
if {[llength $::scan_first_stages] == 0} {
  utl::error FLW 922 "No sync_bit or reset_sync instance in the design hierarchy"
}

# A chain also must not end on a flip-flop that already drives a port, and
# it ends on one with a reset, so that each scan output is known after reset.
proc can_end_chain {inst} {
  if {[$inst findITerm RESET_B] eq "NULL"} {
    return 0
  }
  set name [$inst getName]
  foreach prefix $::scan_first_stages {
    if {[string first $prefix $name] == 0} {
      return 0
    }
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# A band of flip-flops is cut into columns about as wide as the mean spacing
# times the square root of three, and walked column by column, up one and down
# the next.
proc snake {band direction} {
  if {[llength $band] < 2} {
    return $band
  }
  set xs [lsort -integer [lmap flop $band {lindex $flop 1}]]
  set ys [lsort -integer [lmap flop $band {lindex $flop 2}]]
  set left  [lindex $xs 0]
  set width [expr {max(1, [lindex $xs end] - $left)}]
  set area  [expr {double($width) * max(1, [lindex $ys end] - [lindex $ys 0])}]
  set pitch [expr {max(1.0, sqrt(3.0 * $area / [llength $band]))}]

  set columns [dict create]
  foreach flop $band {
    set column [expr {int(([lindex $flop 1] - $left) / $pitch)}]
    if {$direction eq "west"} {
      set column [expr {int($width / $pitch) - $column}]
    }
    dict lappend columns $column $flop
  }

  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -integer -index 2 [dict get $columns $column]]
    lappend order {*}[expr {$upward ? $sorted : [lreverse $sorted]}]
    set upward [expr {!$upward}]
  }
  return $order
}

# The scan pins sit on the west edge, so each chain runs east along the lower
# half of its band and returns west along the upper half.
proc out_and_back {band} {
  set sorted [lsort -integer -index 2 $band]
  set half   [expr {[llength $sorted] / 2}]
  set order  [concat [snake [lrange $sorted 0 [expr {$half - 1}]] east] \
                     [snake [lrange $sorted $half end] west]]

  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {[can_end_chain [lindex $order $index 0]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 925 "No flip-flop of a chain can end it"
  }
  set last  [lindex $order $index]
  set order [lreplace $order $index $index]
  lappend order $last
  return [lmap flop $order {lindex $flop 0}]
}

# No chain mixes clk_core and clk_reg flip-flops, so none needs a lockup latch.
set chains [list [list clk_reg [out_and_back [dict get $domain_flops clk_reg]]]]

set core_chains 7
set core_flops  [lsort -integer -index 2 [dict get $domain_flops clk_core]]
set core_count  [llength $core_flops]
set bands {}
for {set band 0} {$band < $core_chains} {incr band} {
  set first [expr {$band * $core_count / $core_chains}]
  set last  [expr {($band + 1) * $core_count / $core_chains - 1}]
  lappend bands [lrange $core_flops $first $last]
}

# A band of data registers without a reset can hold no flip-flop that may
# end a chain. It then trades its highest flip-flop for the nearest one that
# may, from a band that keeps another, so every chain keeps its length.
proc end_candidates {band} {
  set candidates {}
  foreach flop $band {
    if {[can_end_chain [lindex $flop 0]]} {
      lappend candidates $flop
    }
  }
  return $candidates
}

for {set band 0} {$band < $core_chains} {incr band} {
  if {[llength [end_candidates [lindex $bands $band]]]} {
    continue
  }
  set top [lindex [lsort -integer -index 2 [lindex $bands $band]] end]
  set best {}
  for {set other 0} {$other < $core_chains} {incr other} {
    set candidates [end_candidates [lindex $bands $other]]
    if {$other == $band || [llength $candidates] < 2} {
      continue
    }
    foreach flop $candidates {
      set distance [expr {abs([lindex $flop 1] - [lindex $top 1]) + abs([lindex $flop 2] - [lindex $top 2])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $other $flop]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 923 "No flip-flop can end scan chain [expr {$band + 1}], and no other band can spare one"
  }
  lassign $best distance other flop
  set donor [lindex $bands $other]
  lset bands $other [lreplace $donor [lsearch -exact $donor $flop] [lsearch -exact $donor $flop] $top]
  set taker [lindex $bands $band]
  lset bands $band [lreplace $taker [lsearch -exact $taker $top] [lsearch -exact $taker $top] $flop]
  utl::info FLW 927 [format "Scan chain %d ends on %s from chain %d, %.0f um from its band" [expr {$band + 1}] \
    [[lindex $flop 0] getName] [expr {$other + 1}] [ord::dbu_to_microns $distance]]
}

foreach band $bands {
  lappend chains [list clk_core [out_and_back $band]]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]

# Each scan output loses its constant driver, and any tie cell or buffer left
# without a load goes with it.
proc remove_dead_drivers {net} {
  set block   [ord::get_db_block]
  set pending [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  while {[llength $pending] > 0} {
    set inst    [$block findInst [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$inst eq "NULL" || ![regexp {^sky130_fd_sc_hd__(conb|buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
          set loaded 1
        }
      } else {
        lappend inputs $net
      }
    }
    if {$loaded} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        lappend pending [[[lindex [$net getITerms] 0] getInst] getName]
      }
    }
  }
}

# Port buffer for a scan input: a buf_4 at the pin whose output starts the
# chain. Returns the net that the first flip-flop's scan input takes.
proc ::scan_input_buffer {block port index} {
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_port_net_$index"]
    $port connect $port_net
  }
  set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set chain_net [odb::dbNet_create $block "scan_in_net_$index"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $chain_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set core    [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$pin_box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $chain_net
}

set chain_file [expr {[info exists ::env(SCAN_CHAINS_FILE)] ? $::env(SCAN_CHAINS_FILE) : "$::env(REPORTS_DIR)/scan_chains.txt"}]
set listing [open $chain_file w]

set index 0
foreach chain $chains {
  lassign $chain domain members

  # The flow buffers ports ahead of global placement, before the chains
  # exist, so each scan input gets its port buffer here, next to its pin.
  # Without it scan_in[0] met its first flip-flop directly in the release run.
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set previous [::scan_input_buffer $block $in_port $index]
  set wire 0
  set position 0
  foreach inst $members {
    foreach pin {SCD SCE} net [list $previous $scan_enable] {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }

    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $previous
    }

    if {$position > 0} {
      lassign [$inst getLocation] x y
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    }
    lassign [$inst getLocation] last_x last_y
    puts $listing "$index $position [$inst getName]"
    incr position
  }

  # The port buffer placed ahead of global placement stays, so only its
  # input moves from the tie cell to the last flop.
  set port     [$block findBTerm "scan_out\[$index\]"]
  set port_buffer NULL
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_} [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer ne "NULL"} {
    set sink [$port_buffer findITerm A]
  } else {
    set sink $port
  }
  set constant [$sink getNet]
  $sink disconnect
  set other_loads [llength [lsearch -all -inline -not [lmap iterm [$constant getITerms] {$iterm isInputSignal}] 0]]
  if {$other_loads == 0 && [llength [$constant getBTerms]] == 0} {
    remove_dead_drivers $constant
  }
  if {[llength [$constant getITerms]] == 0 && [llength [$constant getBTerms]] == 0} {
    odb::dbNet_destroy $constant
  }
  $sink connect $previous

  # A port tied to a constant gets no port buffer, so the scan output gets
  # its own next to the pin.
  if {$port_buffer eq "NULL"} {
    set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    set port_buffer   [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    set port_net      [odb::dbNet_create $block "scan_out_net_$index"]
    $port disconnect
    $port connect $port_net
    [$port_buffer findITerm A] connect $previous
    [$port_buffer findITerm X] connect $port_net
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set core    [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax], [$pin_box yMin]))}]
    $port_buffer setLocation $x $y
    $port_buffer setPlacementStatus PLACED
  }

  utl::info FLW 924 [format "Scan chain %d on %s: %d flip-flops, %.1f mm between them, from %s to %s" \
    $index $domain [llength $members] [expr {[ord::dbu_to_microns $wire] / 1000.0}] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr index
}
close $listing

foreach name $unplaced {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setLocation 0 0
    $inst setPlacementStatus NONE
  }
}
