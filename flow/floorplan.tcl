# ==============================================================================
# floorplan.tcl                Notch keep-out, macro placement and pins
# ==============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set die     [$block getDieArea]
set width   [ord::dbu_to_microns [$die xMax]]
set height  [ord::dbu_to_microns [$die yMax]]
set notch_x [expr {0.6 * $width}]
set notch_y [expr {0.5 * $height}]

set core_left   $::env(CORE_MARGIN_X)
set core_bottom $::env(CORE_MARGIN_Y)
set core_right  [expr {$width - $::env(CORE_MARGIN_X)}]
set core_top    [expr {$height - $::env(CORE_MARGIN_Y)}]
set notch_left  [expr {$notch_x - $::env(CORE_MARGIN_X)}]
set notch_floor [expr {$notch_y - $::env(CORE_MARGIN_Y)}]

# ------------------------------------------------------------------------------
# Notch keep-out
# ------------------------------------------------------------------------------
# The matcher's tile buffers sit in the notch, so nothing of this block may be
# placed or routed there.
create_blockage -region [list $notch_x $notch_y $width $height]

foreach layer {met1 met2 met3 met4 met5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] \
    [ord::microns_to_dbu $width] [ord::microns_to_dbu $height]
}

# ------------------------------------------------------------------------------
# Macro positions
# ------------------------------------------------------------------------------
# Lower left corners in um on a 3600 by 2400 um die, scaled to this one. The
# upward-pass memories face the hub, so pixels_0 is mirrored to turn its port 0
# upward and sorted_edges_0 to turn its port 0 toward the union-find engine.
# That turns the port-1 control pins of sorted_edges_0 west, so it keeps a
# channel to the west edge like every other macro.
# The south row is mirrored too, so that port 0 with its write data faces the
# aggregation engine; facing the strip along the south edge, its nets
# overflowed global routing at the corners of the row.
set plan {
  u_sums_0            760    40  MX
  u_sums_1           1504    40  MX
  u_order            2248    40  MX
  u_pixels_0         3105    40  MX
  u_weights_0         760   523  R0
  u_weights_1         760  1006  R0
  u_pixels_1         3105   560  R0
  u_parents          1420  1482  R0
  u_sorted_edges_0      0  1983  MY
  u_sorted_edges_1    744  1983  R0
}
set flush_west  {}
set flush_north {u_sorted_edges_0 u_sorted_edges_1}

# Top edges lie on a multiple of 6.9 um, the global-route gcell pitch, so
# that no gcell row is shared between a macro and the free ground above it.
# With the tops 0.8 um into such a row, global route found no vertical
# capacity out of it over the macro, and the read-data nets of the pins on
# the top edge ran along the row to the macro's corner and back: 49.3 mm of
# route on the macro nets of the release database, 41 of them over 300 um,
# against 29.5 mm and 9 with the tops on the pitch (scratch global routes of
# the same database, run record of the ninth pass). Macro x steps are two
# sites.
set top_pitch  6.9
set top_offset 0.0
set x_step     0.92
set channel    60.0

set scale_x [expr {$width / 3600.0}]
set scale_y [expr {$height / 2400.0}]

set macros {}
foreach {wrapper plan_x plan_y orientation} $plan {
  set inst [$block findInst $wrapper/u_macro]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "No macro $wrapper/u_macro in the netlist"
  }
  set master  [$inst getMaster]
  set macro_w [ord::dbu_to_microns [$master getWidth]]
  set macro_h [ord::dbu_to_microns [$master getHeight]]

  if {$wrapper in $flush_west} {
    set x $core_left
  } else {
    set x [expr {$x_step * round($plan_x * $scale_x / $x_step)}]
  }

  if {$wrapper in $flush_north} {
    set top [expr {$top_pitch * floor(($core_top - $top_offset) / $top_pitch) + $top_offset}]
  } else {
    set top [expr {$top_pitch * round(($plan_y * $scale_y + $macro_h - $top_offset) / $top_pitch) + $top_offset}]
  }

  dict set macros $wrapper [dict create inst $inst orientation $orientation \
    x $x y [expr {$top - $macro_h}] w $macro_w h $macro_h]
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------
# Every macro has pins on all four sides, so a west or east side that is not
# flush with the core edge keeps a full channel to it. The column from sums_0
# up to sorted_edges_1 leaves no height to spare, so the south row keeps the
# plan's strip to the south edge.
dict for {wrapper m} $macros {
  dict with m {
    set lower_leg [expr {$y + $h <= $notch_floor}]
    set east_edge [expr {$lower_leg ? $core_right : $notch_left}]
    if {$wrapper ni $flush_west} {
      set x [expr {max($x, $x_step * ceil(($core_left + $channel) / $x_step))}]
      set x [expr {min($x, $x_step * floor(($east_edge - $channel - $w) / $x_step))}]
    }
  }
  dict set macros $wrapper $m
}

# A smaller outline than the plan's narrows the scaled channels, so macros are
# pushed east, then north, until every facing pair is 60 um apart.
proc overlap {low_a high_a low_b high_b} {
  expr {$low_a < $high_b && $low_b < $high_a}
}

set by_x {}
foreach name [lsort -real -index 1 [lmap name [dict keys $macros] {list $name [dict get $macros $name x]}]] {
  lappend by_x [lindex $name 0]
}
foreach name $by_x {
  set m [dict get $macros $name]
  foreach other [lrange $by_x 0 [expr {[lsearch $by_x $name] - 1}]] {
    set o [dict get $macros $other]
    if {![overlap [dict get $o y] [expr {[dict get $o y] + [dict get $o h]}] \
                  [dict get $m y] [expr {[dict get $m y] + [dict get $m h]}]]} continue
    set least [expr {[dict get $o x] + [dict get $o w] + $channel}]
    if {[dict get $m x] < $least} {
      dict set m x [expr {$x_step * ceil($least / $x_step)}]
    }
  }
  dict set macros $name $m
}

set by_y {}
foreach name [lsort -real -index 1 [lmap name [dict keys $macros] {list $name [dict get $macros $name y]}]] {
  lappend by_y [lindex $name 0]
}
foreach name $by_y {
  set m [dict get $macros $name]
  foreach other [lrange $by_y 0 [expr {[lsearch $by_y $name] - 1}]] {
    set o [dict get $macros $other]
    if {![overlap [dict get $o x] [expr {[dict get $o x] + [dict get $o w]}] \
                  [dict get $m x] [expr {[dict get $m x] + [dict get $m w]}]]} continue
    set shortfall [expr {[dict get $o y] + [dict get $o h] + $channel - [dict get $m y]}]
    if {$shortfall > 0} {
      dict set m y [expr {[dict get $m y] + $top_pitch * ceil($shortfall / $top_pitch)}]
    }
  }
  dict set macros $name $m
}

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------
dict for {wrapper m} $macros {
  dict with m {
    set right [expr {$x + $w}]
    set top   [expr {$y + $h}]
    set in_lower_leg [expr {$top <= $notch_floor && $right <= $core_right}]
    set in_upper_leg [expr {$right <= $notch_left && $top <= $core_top}]
    if {$x < $core_left || $y < $core_bottom || !($in_lower_leg || $in_upper_leg)} {
      utl::error FLW 902 [format "%s at (%.2f, %.2f) leaves the core L" $wrapper $x $y]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}

# ------------------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------------------
# The placer would fill the channels between facing macros, and global routing
# then overflows at their mouths. Soft blockages keep logic out and leave room
# for repair buffers.
set names [dict keys $macros]
foreach a $names {
  foreach b $names {
    set ma [dict get $macros $a]
    set mb [dict get $macros $b]
    set a_right [expr {[dict get $ma x] + [dict get $ma w]}]
    set a_top   [expr {[dict get $ma y] + [dict get $ma h]}]
    set b_right [expr {[dict get $mb x] + [dict get $mb w]}]
    set b_top   [expr {[dict get $mb y] + [dict get $mb h]}]

    if {[overlap [dict get $ma y] $a_top [dict get $mb y] $b_top] &&
        [dict get $mb x] >= $a_right && [dict get $mb x] - $a_right <= 2 * $channel} {
      create_blockage -soft -region [list $a_right [expr {max([dict get $ma y], [dict get $mb y])}] \
                                          [dict get $mb x] [expr {min($a_top, $b_top)}]]
    }
    if {[overlap [dict get $ma x] $a_right [dict get $mb x] $b_right] &&
        [dict get $mb y] >= $a_top && [dict get $mb y] - $a_top <= 2 * $channel} {
      create_blockage -soft -region [list [expr {max([dict get $ma x], [dict get $mb x])}] $a_top \
                                          [expr {min($a_right, $b_right)}] [dict get $mb y]]
    }
  }
}

# ------------------------------------------------------------------------------
# Edge strips
# ------------------------------------------------------------------------------
# A macro closer to the core edge than a channel leaves a strip too low for a
# block of logic. The placer strings logic along it between the units on
# either side (the divider once ran 2.2 mm under the south row), so the strip
# is closed to the placer and left to routing and buffers.
set strips 0
dict for {wrapper m} $macros {
  dict with m {
    set lower_leg [expr {$y + $h <= $notch_floor}]
    set east_edge [expr {$lower_leg ? $core_right : $notch_left}]
    set strip_boxes [list \
      [list $x $core_bottom [expr {$x + $w}] $y] \
      [list $x [expr {$y + $h}] [expr {$x + $w}] $core_top] \
      [list $core_left $y $x [expr {$y + $h}]] \
      [list [expr {$x + $w}] $y $east_edge [expr {$y + $h}]]]
    foreach box $strip_boxes {
      lassign $box left bottom right top
      set gap [expr {min($right - $left, $top - $bottom)}]
      if {$gap > 0 && $gap < $channel - 1.0} {
        create_blockage -soft -region $box
        incr strips
      }
    }
  }
}
utl::info FLW 903 "Placement blockages on $strips edge strips"

# ------------------------------------------------------------------------------
# West of the weights column
# ------------------------------------------------------------------------------
# Left free, the placer split the aggregation engine across the weights
# column. Its table lookup, scaling and accumulating adder went west, toward
# the register port, and its accumulator and result queue east, so the
# accumulator loop crossed the column twice in one cycle. The ground between
# the register port's own strip and the column is closed to the placer.
set register_strip 320.0
set column_top     [expr {[dict get $macros u_weights_1 y] + [dict get $macros u_weights_1 h] + $channel}]
create_blockage -soft -region [list [expr {$core_left + $register_strip}] $core_bottom \
                                    [dict get $macros u_weights_0 x] $column_top]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Pins are drawn inside the die on its edge, one track apart times the step.
# Edges along x take met2 pins and edges along y met3 pins.
proc place_pin_row {ports edge position center step} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set layer [$tech findLayer [expr {$edge in {south notch} ? "met2" : "met3"}]]
  set grid  [$block findTrackGrid $layer]
  lassign [expr {$edge in {south notch} ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count pitch

  set half_width [expr {[$layer getWidth] / 2}]
  set length     [ord::microns_to_dbu 1.0]
  set edge_dbu   [ord::microns_to_dbu $position]
  set spacing    [expr {$step * $pitch}]
  set first      [expr {[ord::microns_to_dbu $center] - ([llength $ports] - 1) * $spacing / 2}]

  foreach port $ports {
    set track [expr {$origin + $pitch * round(double($first - $origin) / $pitch)}]
    switch $edge {
      south  { set box [list [expr {$track - $half_width}] $edge_dbu [expr {$track + $half_width}] [expr {$edge_dbu + $length}]] }
      notch  { set box [list [expr {$track - $half_width}] [expr {$edge_dbu - $length}] [expr {$track + $half_width}] $edge_dbu] }
      west   { set box [list $edge_dbu [expr {$track - $half_width}] [expr {$edge_dbu + $length}] [expr {$track + $half_width}]] }
      corner { set box [list [expr {$edge_dbu - $length}] [expr {$track - $half_width}] $edge_dbu [expr {$track + $half_width}]] }
    }
    set bterm [$block findBTerm $port]
    set bpin  [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
    set first [expr {$first + $spacing}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

# Matcher stream on the notch floor, above the ingest logic
place_pin_row [port_names {in_valid in_ready in_last in_data[*]}] \
  notch $notch_y [expr {($notch_x + $width) / 2}] 10

# Frame writer stream on the south edge, under the output buffer
set order_right [expr {[dict get $macros u_order x] + [dict get $macros u_order w]}]
set pixels_left [dict get $macros u_pixels_0 x]
place_pin_row [port_names {out_valid out_ready out_last out_data[*]}] \
  south 0 [expr {($order_right + $pixels_left) / 2}] 8

# Register port, its clock and reset, and the test pins on the west edge
place_pin_row [port_names {clk_reg rst_reg_n reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]
                           scan_en test_mode scan_in[*] scan_out[*]}] \
  west 0 [expr {0.4 * $height}] 6

# Core clock and reset on the notch wall, next to the inner corner
place_pin_row [port_names {clk_core rst_core_n}] corner $notch_x [expr {$notch_y + 20.0}] 6
