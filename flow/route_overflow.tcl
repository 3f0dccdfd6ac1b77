# ==============================================================================
# route_overflow.tcl           Overflow left by global route, held to pins
# ==============================================================================

# Global route runs with -allow_congestion, so this check is what stops the
# flow on overflow. In the router's congestion report an edge in the gcell
# row at an SRAM top edge passes when it is one net over or has no capacity
# at all, because the met4 pins of a top edge leave upward on their own
# tracks, which detailed routing reaches whatever the estimate of that row
# says. Any other overflow stops the flow here.
set block  [ord::get_db_block]
set reach  [ord::microns_to_dbu 7.0]
set report $::global_route_congestion_report

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

# The router writes the report only when it ends with congestion. With no
# report, the usage that it stores in the database's gcell grid is counted,
# so that a report that is missing for any other reason still fails here.
if {![file exists $report]} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 929 "Global route wrote no congestion report and left no gcell grid to count"
  }
  set columns [llength [$grid getGridX]]
  set rows    [llength [$grid getGridY]]
  set over    0
  set layers  0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] < 1} {
      continue
    }
    incr layers
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        if {[$grid getUsage $layer $i $j] > [$grid getCapacity $layer $i $j]} {
          incr over
        }
      }
    }
  }
  if {$over > 0 || $columns == 0 || $rows == 0} {
    utl::error FLW 929 "Global route wrote no congestion report, but $over gcells of its $columns by $rows grid are over capacity"
  }
  utl::info FLW 961 "Global route overflow: none (no congestion report; $columns by $rows gcells on $layers layers within capacity)"
  return
}

set handle [open $report]
set text   [read $handle]
close $handle

set pin_edges 0
set other     {}
foreach {match comment x1 y1 x2 y2} [regexp -all -inline \
    {comment: ([^\n]*)\n[^\n]*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
  set box [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
  lassign $box left bottom right top
  set at_macro 0
  foreach macro $macro_boxes {
    if {$left < [$macro xMax] && [$macro xMin] < $right &&
        abs($bottom - [$macro yMax]) <= $reach} {
      set at_macro 1
    }
  }
  if {$at_macro && ([regexp {overflow:1$} $comment] || [regexp {^capacity:0 } $comment])} {
    incr pin_edges
  } else {
    lappend other "($x1, $y1) $comment"
  }
}

if {[llength $other]} {
  utl::error FLW 960 "Global route overflow away from the SRAM top edges: [join $other {; }]"
}
utl::info FLW 961 "Global route overflow: $pin_edges edges at SRAM top edges, one net over or of no capacity, none elsewhere"
