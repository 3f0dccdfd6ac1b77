# ==============================================================================
# clock_tree.tcl               Tree balance, timing repair and trunk rule
# ==============================================================================

# ------------------------------------------------------------------------------
# Leaf drivers left open
# ------------------------------------------------------------------------------
# The builder can leave a leaf driver with an open input, as it did with
# three SRAM clock buffers placed away from their pins. Each such driver goes
# back to the nearest net of its own tap that feeds other leaf drivers.
set block [ord::get_db_block]

proc tap_nets {tap_name} {
  set block [ord::get_db_block]
  set pending [list [$block findNet $tap_name]]
  set nets {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]] \
            && ![dict exists $::clock_leaf_tap [$inst getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

proc feeds_leaves {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $::clock_leaf_tap [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

set reconnected 0
dict for {name tap_name} $::clock_leaf_tap {
  set inst [$block findInst $name]
  set input [$inst findITerm [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]]
  if {[$input getNet] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e15
  foreach net [tap_nets $tap_name] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![feeds_leaves $net]} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    $input connect $best
    incr reconnected
  }
}
utl::info FLW 974 "$reconnected leaf drivers reconnected to their taps"

# ------------------------------------------------------------------------------
# Builder depth below the taps
# ------------------------------------------------------------------------------
# The builder puts one level more under a tap whose leaf drivers spread
# wider. Such a tap loses the builder's top buffer, whose loads move up to
# the tap net, until every tap has the depth of the shallowest.
proc tap_depth {tap_name} {
  set block [ord::get_db_block]
  set depth 0
  set net [$block findNet $tap_name]
  while {![feeds_leaves $net]} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
        break
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
    incr depth
  }
  return $depth
}

set depths {}
foreach tap_name $::clock_taps {
  dict set depths $tap_name [tap_depth $tap_name]
}
set shallowest [tcl::mathfunc::min {*}[dict values $depths]]
set collapsed 0
dict for {tap_name depth} $depths {
  set tap_net [$block findNet $tap_name]
  while {$depth > $shallowest} {
    set loads {}
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set top [[lindex $loads 0] getInst]
    set below [[$top findITerm X] getNet]
    foreach iterm [$below getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $tap_net
      }
    }
    [$top findITerm A] disconnect
    [$top findITerm X] disconnect
    odb::dbInst_destroy $top
    odb::dbNet_destroy $below
    incr depth -1
    incr collapsed
  }
  utl::info FLW 975 "Tap $tap_name: [dict get $depths $tap_name] builder levels, $depth kept"
}
utl::info FLW 976 "$collapsed builder buffers removed to bring every tap to $shallowest levels"
detailed_placement

# ------------------------------------------------------------------------------
# Tap balance
# ------------------------------------------------------------------------------
# Taps near the pin arrive up to 1 ns ahead of the far ones at ss. An early
# tap gets clkbuf_16 stages ahead of its tap buffer, placed with it, toward
# the mean arrival of the latest tap. The first stage measures the step.
#
# Clock wires are estimated at 0.16 fF/um rather than the platform's 0.215
# for met3 at minimum width and spacing. The routed tree, with its trunk
# rule, shows about that figure in the kit's extraction, and with the
# platform's figure the balance below left 0.2 to 0.5 ns of routed skew
# unseen.
set_wire_rc -clock -resistance 1.567e-4 -capacitance 1.6e-4
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tap_arrival {tap_name} {
  set total 0.0
  set count 0
  foreach name [dict keys $::clock_leaf_tap] {
    if {[dict get $::clock_leaf_tap $name] ne $tap_name} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    set pin [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
    set arrival [get_property [get_pins $name/$pin] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 100} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  expr {$count ? $total / $count : 0.0}
}

proc delay_tap {tap_name stages} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set tap [[[$block findNet $tap_name] getFirstOutput] getInst]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set input [$tap findITerm A]
    set index 0
    while {[$block findInst [$tap getName]_delay_$index] ne "NULL"} {
      incr index
    }
    set name [$tap getName]_delay_$index
    set delay [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$delay findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$delay findITerm X] connect $net
    $delay setLocation {*}[$tap getLocation]
    $delay setPlacementStatus PLACED
  }
}

set arrivals {}
foreach tap_name $::clock_taps {
  dict set arrivals $tap_name [tap_arrival $tap_name]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set early {}
dict for {tap_name arrival} $arrivals {
  if {$latest - $arrival > 0.2} {
    lappend early $tap_name
    delay_tap $tap_name 1
  }
}
estimate_parasitics -placement
set gain 0.0
foreach tap_name $early {
  set gain [expr {$gain + [tap_arrival $tap_name] - [dict get $arrivals $tap_name]}]
}
set step [expr {[llength $early] ? $gain / [llength $early] : 0.0}]
set added [llength $early]
if {$step > 0.05} {
  foreach tap_name $early {
    set more [expr {int(round(($latest - [tap_arrival $tap_name]) / $step))}]
    if {$more > 0} {
      delay_tap $tap_name $more
      incr added $more
    }
  }
}
utl::info FLW 977 [format "%d taps delayed by %d stages of %.3f ns toward %.3f ns at ss" [llength $early] $added $step $latest]
detailed_placement

# ------------------------------------------------------------------------------
# Far leaf drivers
# ------------------------------------------------------------------------------
# A tap cut by count can hold a few leaf drivers far from the rest, whose
# wire broke the slew limit at ss (0.87 ns over 875 um). Such a driver moves
# to the nearest net that feeds leaf drivers, of any tap, since all of them
# are at the same depth once the taps are balanced.
set clock_leaf_reach 250
set feeders {}
foreach tap_name $::clock_taps {
  foreach net [tap_nets $tap_name] {
    if {[feeds_leaves $net]} {
      lappend feeders [list $net {*}[[[$net getFirstOutput] getInst] getLocation]]
    }
  }
}
set moved 0
dict for {name tap_name} $::clock_leaf_tap {
  set inst [$block findInst $name]
  set input [$inst findITerm [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]]
  lassign [$inst getLocation] x y
  lassign [[[$input getNet] getFirstOutput] getInst] driver
  lassign [$driver getLocation] dx dy
  set distance [expr {abs($dx - $x) + abs($dy - $y)}]
  if {$distance <= [ord::microns_to_dbu $clock_leaf_reach]} {
    continue
  }
  set best ""
  set best_distance [expr {$distance / 2}]
  foreach feeder $feeders {
    lassign $feeder net fx fy
    set other [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$other < $best_distance} {
      set best $net
      set best_distance $other
    }
  }
  if {$best ne ""} {
    $input disconnect
    $input connect $best
    incr moved
  }
}
utl::info FLW 978 "$moved far leaf drivers moved to a nearer net of their depth"
detailed_placement

# ------------------------------------------------------------------------------
# Leaf drivers behind a macro
# ------------------------------------------------------------------------------
# The placement estimate draws a clock wire straight across the macros, but
# the router takes it round them. A leaf driver whose wire from its driver
# must pass a macro corner, and is longer than clock_leaf_reach that way,
# moves to a copy of its driver placed beside it, which takes that detour
# alone. Without this, a buffer above the order macro drove 14 leaf drivers
# beside it and, 1,000 um round the macro, a port-1 capture gate under it:
# every pin of its 1,690 um net read 0.60 ns at ss once routed, where the
# estimate read 0.45 ns.
set ::clock_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::clock_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A horizontal or vertical run that enters a macro
proc run_blocked {x1 y1 x2 y2} {
  foreach macro $::clock_macros {
    lassign $macro xl yl xh yh
    if {$x1 == $x2} {
      if {$x1 > $xl && $x1 < $xh && max($y1, $y2) > $yl && min($y1, $y2) < $yh} {
        return 1
      }
    } elseif {$y1 > $yl && $y1 < $yh && max($x1, $x2) > $xl && min($x1, $x2) < $xh} {
      return 1
    }
  }
  return 0
}

# Either L-shaped route between two points that stays clear of the macros
proc route_clear {x1 y1 x2 y2} {
  expr {(![run_blocked $x1 $y1 $x2 $y1] && ![run_blocked $x2 $y1 $x2 $y2])
        || (![run_blocked $x1 $y1 $x1 $y2] && ![run_blocked $x1 $y2 $x2 $y2])}
}

# Length of the shortest route through one macro corner, or 0 when an
# L-shaped route stays clear of the macros
proc detour_length {x1 y1 x2 y2} {
  if {[route_clear $x1 $y1 $x2 $y2]} {
    return 0
  }
  set margin [ord::microns_to_dbu 2]
  set best 0
  foreach macro $::clock_macros {
    lassign $macro xl yl xh yh
    foreach cx [list [expr {$xl - $margin}] [expr {$xh + $margin}]] {
      foreach cy [list [expr {$yl - $margin}] [expr {$yh + $margin}]] {
        if {[route_clear $x1 $y1 $cx $cy] && [route_clear $cx $cy $x2 $y2]} {
          set length [expr {abs($x1 - $cx) + abs($y1 - $cy) + abs($cx - $x2) + abs($cy - $y2)}]
          if {$best == 0 || $length < $best} {
            set best $length
          }
        }
      }
    }
  }
  return $best
}

set detours {}
dict for {name tap_name} $::clock_leaf_tap {
  set inst [$block findInst $name]
  set input [$inst findITerm [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]]
  set driver [[[$input getNet] getFirstOutput] getInst]
  if {[$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] dx dy
  if {[detour_length $dx $dy $x $y] > [ord::microns_to_dbu $clock_leaf_reach]} {
    dict lappend detours [$driver getName] $input
  }
}

set ::clock_detour_leaves {}
set index 0
dict for {driver_name inputs} $detours {
  set driver [$block findInst $driver_name]
  set buffer [odb::dbInst_create $block [$driver getMaster] clock_detour_$index]
  set net [odb::dbNet_create $block clock_detour_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm X] connect $net
  foreach input $inputs {
    $input disconnect
    $input connect $net
    dict set ::clock_detour_leaves [[$input getInst] getName] 1
  }
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 994 "Clock detour $index: [llength $inputs] leaf drivers of $driver_name behind a macro"
  incr index
}
utl::info FLW 995 "$index driver copies for leaf drivers behind a macro"
detailed_placement

# The estimated worst transition on a clock net, for the record
estimate_parasitics -placement
set worst_slew 0.0
set worst_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {[string is double -strict $slew] && $slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [$iterm getName]
      }
    }
  }
}
utl::info FLW 996 [format "Worst estimated clock-net transition %.3f ns at %s" $worst_slew $worst_pin]

# ------------------------------------------------------------------------------
# Early leaves
# ------------------------------------------------------------------------------
# Within a tap the builder's wires leave some leaves up to 0.5 ns early at
# ss. A leaf more than clock_leaf_window ahead of the latest gets clkbuf_4
# stages ahead of its driver, each driving that one input. The target is
# fixed first, and one stage on every early leaf gives the step.
#
# The placement estimate leaves out the wire round a macro, so a leaf driver
# behind one looks early by up to 0.25 ns. Its arrival is corrected by the
# difference between a trial global route and the placement estimate, beyond
# the median difference of the other leaves, measured once before the stages
# go in. On trials of release 1.3's placement, such leaves padded by the
# placement estimate alone became the latest sinks (0.613 ns of skew at ss in
# the global-route estimate), and left unpadded some were the earliest (0.650
# ns); corrected, the skew read 0.464 ns.
set clock_leaf_window 0.30
estimate_parasitics -placement

proc leaf_arrival {name} {
  set inst [[ord::get_db_block] findInst $name]
  set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "GCLK"}]]
  set total 0.0
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 100} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  set arrival [expr {$total / $count}]
  if {[dict exists $::clock_leaf_offsets $name]} {
    set arrival [expr {$arrival + [dict get $::clock_leaf_offsets $name]}]
  }
  return $arrival
}

set ::clock_leaf_offsets {}
if {[dict size $::clock_detour_leaves]} {
  # The layers of flow/layout.mk, which the tree step does not receive, and
  # the layer adjustments of flow/global_route.tcl
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_global_routing_layer_adjustment met1 0.20
  set_global_routing_layer_adjustment met2 0.10
  set_global_routing_layer_adjustment met3 0.10
  set_global_routing_layer_adjustment met4 0.10
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  set routed {}
  foreach name [dict keys $::clock_leaf_tap] {
    dict set routed $name [leaf_arrival $name]
  }
  estimate_parasitics -placement
  set shifts {}
  set detour_shifts {}
  foreach name [dict keys $::clock_leaf_tap] {
    set placed [leaf_arrival $name]
    if {$placed eq "" || [dict get $routed $name] eq ""} {
      continue
    }
    set shift [expr {[dict get $routed $name] - $placed}]
    if {[dict exists $::clock_detour_leaves $name]} {
      dict set detour_shifts $name $shift
    } else {
      lappend shifts $shift
    }
  }
  set shifts [lsort -real $shifts]
  set median [lindex $shifts [expr {[llength $shifts] / 2}]]
  dict for {name shift} $detour_shifts {
    dict set ::clock_leaf_offsets $name [expr {$shift - $median}]
    utl::info FLW 997 [format "Leaf driver %s behind a macro: %.3f ns later in the trial global route than the estimate, beyond the median %.3f ns" \
      $name [expr {$shift - $median}] $median]
  }
}

proc delay_leaf {name stages} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
  set inst [$block findInst $name]
  set input [$inst findITerm [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set index 0
    while {[$block findInst ${name}_delay_$index] ne "NULL"} {
      incr index
    }
    set delay [odb::dbInst_create $block $master ${name}_delay_$index]
    set net [odb::dbNet_create $block ${name}_delay_${index}_net]
    $net setSigType CLOCK
    [$delay findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$delay findITerm X] connect $net
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
  }
}

set leaf_arrivals {}
foreach name [dict keys $::clock_leaf_tap] {
  set arrival [leaf_arrival $name]
  if {$arrival ne ""} {
    dict set leaf_arrivals $name $arrival
  }
}
set target [expr {[tcl::mathfunc::max {*}[dict values $leaf_arrivals]] - $clock_leaf_window}]
set early {}
dict for {name arrival} $leaf_arrivals {
  if {$arrival < $target} {
    lappend early $name
    delay_leaf $name 1
  }
}
estimate_parasitics -placement
set gain 0.0
foreach name $early {
  set gain [expr {$gain + [leaf_arrival $name] - [dict get $leaf_arrivals $name]}]
}
set step [expr {[llength $early] ? $gain / [llength $early] : 0.0}]
set added [llength $early]
if {$step > 0.05} {
  foreach name $early {
    set more [expr {int(floor(($target - [leaf_arrival $name]) / $step + 0.5))}]
    if {$more > 0} {
      delay_leaf $name $more
      incr added $more
    }
  }
}
utl::info FLW 979 [format "%d early leaves delayed by %d stages of %.3f ns toward %.3f ns at ss" [llength $early] $added $step $target]
detailed_placement

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] repair_cells.tcl]
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------
# Every clock net above the leaf drivers gets twice the minimum width and
# spacing on met3 and met4. Clock gates count as tree cells, so a gate's
# output net that feeds only buffers is trunk too, and so do the builder's
# dummy loads, which have an open output.
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set widths {}
set spaces {}
foreach layer_name {met3 met4} {
  set layer [$tech findLayer $layer_name]
  lappend widths $layer_name [expr {2 * [ord::dbu_to_microns [$layer getWidth]]}]
  lappend spaces $layer_name [expr {2 * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spaces

proc clock_tree_cell {inst} {
  regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|clkdlybuf|buf|bufinv|inv|sdlclkp|dlclkp)_} \
    [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set pending {}
foreach port {clk_core clk_reg} {
  lappend pending [[$block findBTerm $port] getNet]
}

# Port stubs included
set trunk_nets 0
set leaf_nets  0
set port_nets  0
set visited    {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1

  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    } else {
      incr sinks
    }
  }

  if {$sinks == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
    if {[llength [$net getBTerms]]} {
      incr port_nets
    }
  } else {
    incr leaf_nets
  }
}
utl::info FLW 926 "Trunk rule on $trunk_nets clock nets, $port_nets of them port nets; $leaf_nets leaf nets left on the default rule"
