# ==============================================================================
# sram_outputs.tcl             Registers and buffers at the SRAM pins
# ==============================================================================

source [file join [file dirname [info script]] repair_cells.tcl]

set block       [ord::get_db_block]
set buffer_cell sky130_fd_sc_hd__buf_4
set reach       [ord::microns_to_dbu 100.0]
set offset      [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 2.0}]]
set row         [[[lindex [$block getRows] 0] getSite] getHeight]

# ------------------------------------------------------------------------------
# Output pins
# ------------------------------------------------------------------------------
# Read data leaves a macro after the falling edge, so the net to its capture
# register has half a cycle. Global placement pulls that register toward the
# logic it feeds, up to a millimetre away, and the read-data pin (27.6 fF)
# then needs a chain of repair buffers. Each capture register is therefore
# put just outside the macro's halo at its pin, and the long net starts at
# the register, with a whole cycle.

set moved    0
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]

  foreach macro_pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set iterm [sta::sta_to_db_pin $macro_pin]
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      continue
    }

    # Nearest macro edge
    set to_edge [list \
      [expr {$pin_y - [$macro_box yMin]}] south \
      [expr {[$macro_box yMax] - $pin_y}] north \
      [expr {$pin_x - [$macro_box xMin]}] west \
      [expr {[$macro_box xMax] - $pin_x}] east]
    set edge [lindex [lsort -integer -stride 2 -index 0 $to_edge] 1]

    # Capture register, directly on the pin or behind buffers that
    # timing-driven global placement kept, which then go along with it.
    # Port 1 read data of the sums and of the pixel buffers feed the node
    # total, which has one cycle after the capture, so those registers stay
    # where placement put them, at the logic, and the pin gets a buffer.
    set capture ""
    set chain {}
    set stage $net
    set at_logic [expr {[lsearch -exact {u_sums_0/u_macro u_sums_1/u_macro u_pixels_0/u_macro u_pixels_1/u_macro} [$inst getName]] >= 0 &&
                        [string match dout1* [[$iterm getMTerm] getName]]}]
    for {set depth 0} {$depth < 4 && $capture eq "" && !$at_logic} {incr depth} {
      set sinks [lmap pin [$stage getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      set found ""
      foreach sink $sinks {
        if {[[$sink getMTerm] getName] eq "D" && [[[$sink getInst] getMaster] isSequential]} {
          set found $sink
        }
      }
      if {$found ne ""} {
        set capture [$found getInst]
        lappend chain $capture
      } elseif {[llength $sinks] == 1 &&
                [regexp {__(buf|clkbuf)_[0-9]+$} [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $sinks 0] getInst]
        lappend chain $buffer
        set stage [[$buffer findITerm X] getNet]
      } else {
        break
      }
    }
    if {$capture eq ""} {
      set chain {}
    }
    set step $offset
    foreach cell $chain {
      set cell_w [[$cell getMaster] getWidth]
      set cell_h [[$cell getMaster] getHeight]
      switch $edge {
        south { set x [expr {$pin_x - $cell_w / 2}]; set y [expr {[$macro_box yMin] - $step - $cell_h}] }
        north { set x [expr {$pin_x - $cell_w / 2}]; set y [expr {[$macro_box yMax] + $step}] }
        west  { set x [expr {[$macro_box xMin] - $step - $cell_w}]; set y [expr {$pin_y - $cell_h / 2}] }
        east  { set x [expr {[$macro_box xMax] + $step}]; set y [expr {$pin_y - $cell_h / 2}] }
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set step [expr {$step + ($edge in {west east} ? $cell_w : $cell_h)}]
    }
    if {$capture ne ""} {
      incr moved
    }

    # Other loads over 100 um away get a buffer one row beyond the register,
    # so that the pin drives two short stubs. Only the read data of parents
    # has such loads, the union-find select logic.
    set far {}
    foreach load [get_pins -of_objects [get_nets -of_objects $macro_pin]] {
      set load_iterm [sta::sta_to_db_pin $load]
      if {$load_iterm eq "NULL"} {
        continue
      }
      set load_inst [$load_iterm getInst]
      if {$load_inst eq $inst || $load_inst eq $capture} {
        continue
      }
      lassign [$load_inst getLocation] load_x load_y
      if {abs($load_x - $pin_x) + abs($load_y - $pin_y) > $reach} {
        lappend far $load
      }
    }
    if {![llength $far]} {
      continue
    }
    set step [expr {$offset + 2 * $row}]
    switch $edge {
      south { set x $pin_x; set y [expr {[$macro_box yMin] - $step}] }
      north { set x $pin_x; set y [expr {[$macro_box yMax] + $step}] }
      west  { set x [expr {[$macro_box xMin] - $step}]; set y $pin_y }
      east  { set x [expr {[$macro_box xMax] + $step}]; set y $pin_y }
    }
    set name [string map {/ _ [ _ ] _} "[$inst getName]_[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell $buffer_cell -load_pins $far \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "sram_out_$name" -net_name "sram_out_net_$name"
    incr buffered
  }
}
utl::info FLW 945 "Read-data registers at $moved SRAM output pins, buffers at $buffered"

# ------------------------------------------------------------------------------
# Input pins
# ------------------------------------------------------------------------------
# Port 0 address and write data of most macros face away from the logic that
# drives them, so their nets run round the macro (weights_1 addr0[3] came from
# a buf_4 730 um away). Judged on the placement estimate, repair left one
# buffer on such a net, and after routing a later repair put a weak buffer at
# the far end and the pin saw 4.5 ns. A net whose driver lies over 100 um from
# the pin therefore ends in a buffer just outside the halo, and the long part
# runs between cells, where repair buffers it in the usual way.
set driven 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]

  foreach macro_pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set iterm [sta::sta_to_db_pin $macro_pin]
    set net   [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        [string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }

    # The port 0 address pins of parents end the union-find hop, which has no
    # time for another stage (+0.16 ns in aged at ss in release 1.1). Port 1
    # had 1.16 ns to spare there, and its address pins face away from the
    # logic: unbuffered, their nets ran 700 um from a repair buffer to the pin
    # and broke the antenna rule on met3 in the tenth pass. They get the
    # buffer at the pin like any other input.
    if {[$inst getName] eq "u_parents/u_macro" && [string match addr0* [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getType] eq "CORE_TIEHIGH" ||
        [[$driver getMaster] getType] eq "CORE_TIELOW" ||
        [string match sky130_fd_sc_hd__conb_* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getLocation] driver_x driver_y
    if {!$found || abs($driver_x - $pin_x) + abs($driver_y - $pin_y) <= $reach} {
      continue
    }

    set to_edge [list \
      [expr {$pin_y - [$macro_box yMin]}] south \
      [expr {[$macro_box yMax] - $pin_y}] north \
      [expr {$pin_x - [$macro_box xMin]}] west \
      [expr {[$macro_box xMax] - $pin_x}] east]
    switch [lindex [lsort -integer -stride 2 -index 0 $to_edge] 1] {
      south { set x $pin_x; set y [expr {[$macro_box yMin] - $offset}] }
      north { set x $pin_x; set y [expr {[$macro_box yMax] + $offset}] }
      west  { set x [expr {[$macro_box xMin] - $offset}]; set y $pin_y }
      east  { set x [expr {[$macro_box xMax] + $offset}]; set y $pin_y }
    }
    set name [string map {/ _ [ _ ] _} "[$inst getName]_[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $macro_pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "sram_in_$name" -net_name "sram_in_net_$name"
    incr driven
  }
}
utl::info FLW 946 "Buffers at $driven SRAM input pins"
