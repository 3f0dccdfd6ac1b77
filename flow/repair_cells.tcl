# ==============================================================================
# repair_cells.tcl             Cells that each kind of repair may use
# ==============================================================================

# Delay cells serve hold repair only, and x1 buffers drive no long net. The
# resizer otherwise took clkdlybuf4s15_1 as fanout buffers on SRAM read data
# (2.4 ns at ss on one path) and clkbuf_1 on routed nets whose length the ECO
# round could not see. repair_design and setup repair run with these cells
# set dont_use, and hold repair runs with them free.
set ::repair_setup_only_cells {}
foreach pattern {clkdlybuf4s* dlygate* dlymetal* buf_1 clkbuf_1} {
  foreach cell [get_lib_cells */sky130_fd_sc_hd__$pattern] {
    if {[get_name $cell] ni $::env(DONT_USE_CELLS)} {
      lappend ::repair_setup_only_cells $cell
    }
  }
}
if {![llength $::repair_setup_only_cells]} {
  utl::error FLW 990 "repair_cells.tcl: no delay cell or x1 buffer found in the loaded libraries"
}

proc ::repair_with_setup_cells {command args} {
  set_dont_use $::repair_setup_only_cells
  catch {uplevel 1 [list $command {*}$args]} result options
  unset_dont_use $::repair_setup_only_cells
  return -options $options $result
}

# Longest wire that repair_design leaves between a driver and its loads.
# Left to the slew limit, it left two-pin nets of 500 to 1,000 um between
# buffers, which the release 1.0 run routed at 1.0 to 1.5 ns at ss once the
# antenna rounds had hung 20 to 55 diodes on each of them: those diodes were
# 233 of the 320 slew misses in sign-off. A limit of 500 um (450d2e7, with
# the SRAM tops on the pitch) took the antenna violations that global route
# found from 835 to 614, but it
# strung repeaters every 300 to 480 um along the long paths from the
# weights read data through the similarity lookup, and their setup at
# global route fell from +0.065 to -0.29 ns (ninth-pass record). At 1,000 um
# only the longest nets are split; the slew margin in layout.mk covers the
# shorter ones. The resizer's own repeater spacing here is about 3 mm.
set ::repair_max_wire_length 1000

# ------------------------------------------------------------------------------
# Wrapped repair commands
# ------------------------------------------------------------------------------
if {[info commands ::repair_design_stock] eq ""} {
  rename ::repair_design ::repair_design_stock
  proc ::repair_design {args} {
    if {"-max_wire_length" ni $args} {
      lappend args -max_wire_length $::repair_max_wire_length
    }
    ::repair_with_setup_cells ::repair_design_stock {*}$args
  }

  # A call without -setup or -hold repairs both, so it is split in two,
  # setup first, as repair_timing itself orders them.
  rename ::repair_timing ::repair_timing_stock
  proc ::repair_timing {args} {
    set hold_only  [expr {"-hold" in $args && "-setup" ni $args}]
    set setup_only [expr {"-setup" in $args && "-hold" ni $args}]
    if {$hold_only || "-recover_power" in $args} {
      return [::repair_timing_stock {*}$args]
    }
    if {$setup_only} {
      return [::repair_with_setup_cells ::repair_timing_stock {*}$args]
    }
    ::repair_with_setup_cells ::repair_timing_stock -setup {*}$args
    ::repair_timing_stock -hold {*}$args
  }
}
utl::info FLW 991 "Repair cells: [llength $::repair_setup_only_cells] delay cells and x1 buffers kept to hold repair"
