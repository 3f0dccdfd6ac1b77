# ==============================================================================
# clock_tree.tcl               Timing repair and trunk rule after the tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock gates in the tree
# ------------------------------------------------------------------------------
# A gate drives its registers directly up to 24 of them within 120 um, and a
# level of the tree takes about 0.42 ns at ss. Clock wires are repeated
# every 600 um.
set clock_gate_fanout 24
set clock_gate_span   120
set clock_level_delay 0.42
set clock_max_wire    600
source [file join [file dirname [info script]] clock_balance.tcl]

# ------------------------------------------------------------------------------
# Leaf drivers
# ------------------------------------------------------------------------------
# Register clock pins are held to 0.18 ns at ss, about 125 ps at typical,
# which leaves room for the routed wire under the 150 ps limit, and the
# inputs of tree cells to 0.45 ns against the 0.6 ns limit. Leaves are
# brought to within 0.1 ns below the mean register arrival, and a late leaf
# moves to a trunk net at most 200 um away that drives fewer than 8 cells.
# Wire on such a net is reckoned at 0.5 ps per um. A clock net that still
# breaks its limit at the largest driver gets a repeater for its loads over
# 300 um away.
set clock_leaf_slew      0.18
set clock_trunk_slew     0.45
set clock_leaf_window    0.10
set clock_reparent_reach 200
set clock_trunk_fanout   8
set clock_wire_delay     0.0005
set ::clock_repeat_reach 300
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_leaves.tcl]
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
# Register clock delay
# ------------------------------------------------------------------------------
# Scan shift drives both clocks in phase, and the small clk_reg tree arrived
# 2.7 ns ahead of clk_core at ss, which failed hold and removal on the paths
# between them. Clock buffers at the clk_reg root delay it to the core tree's
# mean arrival; buffers of the tree's own kind keep the match at every corner.
set block        [ord::get_db_block]
set delay_cell   sky130_fd_sc_hd__clkbuf_8
set reg_net      [[$block findBTerm clk_reg] getNet]
set pin_box      [[lindex [[$block findBTerm clk_reg] getBPins] 0] getBBox]
set core_box     [$block getCoreArea]
set delay_x      [expr {max([ord::dbu_to_microns [$pin_box xMin]], [ord::dbu_to_microns [$core_box xMin]]) + 10.0}]
set delay_y      [ord::dbu_to_microns [$pin_box yMin]]
set core_mean    [mean_clock_arrival clk_core slow]
set gap          [expr {$core_mean - [mean_clock_arrival clk_reg slow]}]
set stage_delay  0.3
set delay_stages 0
utl::info FLW 934 [format "clk_reg mean arrival %.2f ns ahead of clk_core at ss" $gap]

# The first stage measures the delay of one, the rest go in at once
while {$gap > $stage_delay / 2} {
  set count [expr {$delay_stages == 0 ? 1 : max(1, round($gap / $stage_delay))}]
  if {$delay_stages + $count > 16} {
    utl::error FLW 935 [format "clk_reg still %.2f ns ahead after %d delay stages" $gap $delay_stages]
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_cell -net [$reg_net getName] \
      -location [list [expr {$delay_x + 4.0 * $delay_stages}] $delay_y] \
      -buffer_name clk_reg_delay_$delay_stages -net_name clk_reg_delay_net_$delay_stages
    incr delay_stages
  }
  estimate_parasitics -placement
  set previous $gap
  set gap [expr {$core_mean - [mean_clock_arrival clk_reg slow]}]
  set stage_delay [expr {max(0.1, ($previous - $gap) / $count)}]
}
utl::info FLW 936 [format "clk_reg delayed by %d stages, %.2f ns from clk_core's mean arrival at ss" $delay_stages $gap]
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------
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

# The port nets, the stubs from each clock pin to its first buffer, keep the
# default rule. With the rule (0.6 um on met3) from a pin 0.3 um wide, the
# router left the clk_reg stub without its met3 segment, an open port, and
# two spacing markers at the clk_core pin against the notch's obstructions.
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

  if {[llength [$net getBTerms]]} {
    incr port_nets
  } elseif {$sinks == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  } else {
    incr leaf_nets
  }
}
utl::info FLW 926 "Trunk rule on $trunk_nets clock nets; $leaf_nets leaf nets and $port_nets port nets left on the default rule"
