# ==============================================================================
# cell_density.tcl             Cell area by 50 um bin, and the tree's additions
# ==============================================================================
# An analysis of one database, used by the run records to judge room for the
# clock tree:
#   DB=build/flow/results/sky130hd/sawatch_dpu/base/4_cts.odb \
#     openroad -no_splash -exit -threads 1 scripts/cell_density.tcl
# Prints the number of 50 um bins whose standard-cell area passes 0.9, 0.8
# and 0.7 of the bin, the six fullest bins, and the counts of clock gates,
# clock buffers and hold buffers (with those whose output drives a scan
# input). Tap, fill and decap cells and macros are left out. A cell counts
# in the bin of its lower left corner.
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  puts stderr "cell_density: no database (set DB)"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bin   50

array set area {}
set gates 0
set clock_buffers 0
set hold_buffers 0
set hold_to_scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match *fill* $name] || [string match *tap* $name] || [string match *decap* $name]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {int([$box xMin] / $dbu / $bin)}],[expr {int([$box yMin] / $dbu / $bin)}]"
  if {![info exists area($key)]} {
    set area($key) 0.0
  }
  set area($key) [expr {$area($key) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]

  if {[string match sky130_fd_sc_hd__sdlclkp* $name]} {
    incr gates
  }
  if {[string match sky130_fd_sc_hd__clkbuf* $name]} {
    incr clock_buffers
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SCD"} {
          incr hold_to_scan
        }
      }
    }
  }
}

set bins {}
foreach key [array names area] {
  lappend bins [list $key [expr {$area($key) / ($bin * $bin)}]]
}
set over {}
foreach limit {0.9 0.8 0.7} {
  set count 0
  foreach entry $bins {
    if {[lindex $entry 1] > $limit} {
      incr count
    }
  }
  lappend over $count
}
puts "Bins above 0.9, 0.8 and 0.7 of their area: [join $over { / }]"
foreach entry [lrange [lsort -real -decreasing -index 1 $bins] 0 5] {
  lassign [split [lindex $entry 0] ,] x y
  puts [format "  bin x %4d-%4d um, y %4d-%4d um: %.2f" [expr {$x * $bin}] [expr {($x + 1) * $bin}] \
          [expr {$y * $bin}] [expr {($y + 1) * $bin}] [lindex $entry 1]]
}
puts "Clock gates $gates, clock buffers $clock_buffers, hold buffers $hold_buffers ($hold_to_scan driving a scan input)"
