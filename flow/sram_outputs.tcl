# ==============================================================================
# sram_outputs.tcl             Buffers at distant SRAM read-data pins
# ==============================================================================

# The SRAM read-data pins allow 27.6 fF. Repair meets that on the estimate,
# but routing around the macros tripled some of these nets (weights_1 dout1
# reached 143 fF). A read-data net whose loads lie over 100 um from its pin
# gets a buffer just outside the macro's halo, so that the pin drives a stub.
set block       [ord::get_db_block]
set buffer_cell sky130_fd_sc_hd__buf_4
set reach       [ord::microns_to_dbu 100.0]
set offset      [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 2.0}]]

set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]

  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      continue
    }

    # Farthest load
    set distance 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      lassign [[$load getInst] getLocation] load_x load_y
      set distance [expr {max($distance, abs($load_x - $pin_x) + abs($load_y - $pin_y))}]
    }
    if {$distance <= $reach} {
      continue
    }

    # Outside the nearest macro edge
    set to_edge [list \
      [expr {$pin_y - [$macro_box yMin]}] south \
      [expr {[$macro_box yMax] - $pin_y}] north \
      [expr {$pin_x - [$macro_box xMin]}] west \
      [expr {[$macro_box xMax] - $pin_x}] east]
    set edge [lindex [lsort -integer -stride 2 -index 0 $to_edge] 1]
    switch $edge {
      south { set x $pin_x; set y [expr {[$macro_box yMin] - $offset}] }
      north { set x $pin_x; set y [expr {[$macro_box yMax] + $offset}] }
      west  { set x [expr {[$macro_box xMin] - $offset}]; set y $pin_y }
      east  { set x [expr {[$macro_box xMax] + $offset}]; set y $pin_y }
    }

    set name [string map {/ _ [ _ ] _} "[$inst getName]_[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "sram_out_$name" -net_name "sram_out_net_$name"
    incr buffered
  }
}
utl::info FLW 945 "Buffers at $buffered SRAM output pins"
