# ==============================================================================
# antenna_guides.tcl           Guides kept through antenna repair
# ==============================================================================
# repair_antennas reroutes every net it gives a diode from the guides in the
# database, over gcells that those guides already fill, and took such nets
# round the parents macro (a 520 um net to 2,760 um of met1 and met2). A net
# whose guides grew that way gets its guides from before the repair back,
# with boxes that join each new diode to the nearest other pin.

proc ::guide_length {boxes} {
  set length 0
  foreach box $boxes {
    lassign $box layer via xlo ylo xhi yhi
    set length [expr {$length + abs(($xhi - $xlo) - ($yhi - $ylo))}]
  }
  return $length
}

proc ::guide_boxes {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc ::guide_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getGuides]]} {
      dict set snapshot [$net getName] [list [::guide_boxes $net] [lmap iterm [$net getITerms] {$iterm getId}]]
    }
  }
  return $snapshot
}

proc ::guide_restore {snapshot label} {
  set block  [ord::get_db_block]
  set tech   [ord::get_db_tech]
  set grid   [$block getGCellGrid]
  set xs     [$grid getGridX]
  set ys     [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set grown  [ord::microns_to_dbu 100]
  set layers [lmap name {li1 met1 met2} {$tech findLayer $name}]
  set restored {}
  dict for {name entry} $snapshot {
    lassign $entry old_boxes old_pins
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set new_length [::guide_length [::guide_boxes $net]]
    set old_length [::guide_length $old_boxes]
    if {$new_length <= 1.25 * $old_length + $grown} {
      continue
    }

    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach box $old_boxes {
      lassign $box layer via xlo ylo xhi yhi
      odb::dbGuide_create $net $layer $via [odb::new_Rect $xlo $ylo $xhi $yhi] 0
    }

    # Each new pin joins the nearest old one on li1, met1 and met2
    set old_locations {}
    foreach iterm [$net getITerms] {
      if {[$iterm getId] in $old_pins} {
        lappend old_locations [lrange [$iterm getAvgXY] 1 2]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getId] in $old_pins || ![llength $old_locations]} {
        continue
      }
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set best {}
      foreach location $old_locations {
        lassign $location ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $ox $oy]
        }
      }
      lassign $best distance ox oy
      set x0 [lindex $xs 0]
      set y0 [lindex $ys 0]
      set xlo [expr {$x0 + int(floor((min($x, $ox) - $x0) / double($step_x))) * $step_x}]
      set ylo [expr {$y0 + int(floor((min($y, $oy) - $y0) / double($step_y))) * $step_y}]
      set xhi [expr {$x0 + (int(floor((max($x, $ox) - $x0) / double($step_x))) + 1) * $step_x}]
      set yhi [expr {$y0 + (int(floor((max($y, $oy) - $y0) / double($step_y))) + 1) * $step_y}]
      foreach layer $layers {
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $xlo $ylo $xhi $yhi] 0
      }
    }
    lappend restored [format "%s %.0f to %.0f um" $name [ord::dbu_to_microns $old_length] [ord::dbu_to_microns $new_length]]
  }
  utl::info FLW 967 "$label: [llength $restored] nets rerouted by the antenna repair got their guides back[expr {[llength $restored] ? ": [join [lrange $restored 0 9] {, }]" : ""}]"
}
