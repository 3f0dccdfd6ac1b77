# ==============================================================================
# outline.tcl                  Frozen L-shaped outline, checked against the netlist
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Area to place
# ------------------------------------------------------------------------------
# Flip-flops are counted at the area of their scan twins, which replace them
# at the end of this stage.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} $name -> flop]} {
    set twin [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$twin ne "NULL"} {
      set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

# One 0.46 um tap every 28 um of row, in the rows left beside the macros
set tap_share   [expr {0.46 / 28.0}]
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set core_l_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The die is a 3:2 box of W by H without its northeast 0.4 W by 0.5 H, and the
# core is the same L inset by the margins, so its area is
# (W - 2 mx)(H - 2 my) - 0.2 W H with W = 1.5 H.
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set quad_b   [expr {-(2.0 * $margin_x + 3.0 * $margin_y)}]
set quad_c   [expr {4.0 * $margin_x * $margin_y - $core_l_area}]
set height   [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.8 * $quad_c)) / 2.4}]

# H in steps of two rows and W in steps of five sites, so the notch edges
# fall on the row and site grids.
set height [expr {5.44 * round($height / 5.44)}]
set width  [expr {2.30 * round(1.5 * $height / 2.30)}]
puts [format "Outline: W %.2f um, H %.2f um from the netlist at %d%%" $width $height $::env(FLOORPLAN_UTILIZATION)]

# The outline is frozen with the RTL (specification, section 7.1). Later
# synthesis changes (the mapping of arrays to flip-flops added 376 cells)
# moved the computed outline up by two rows, so the frozen one is used,
# and the flow stops if the netlist no longer fits it at the planned
# utilization within one point.
set width  $::env(FROZEN_DIE_WIDTH)
set height $::env(FROZEN_DIE_HEIGHT)

set notch_x [expr {0.6 * $width}]
set notch_y [expr {0.5 * $height}]

set ::env(DIE_AREA) [list \
  0 0  $width 0  $width $notch_y  $notch_x $notch_y  $notch_x $height  0 $height]
set ::env(CORE_AREA) [list \
  $margin_x $margin_y \
  [expr {$width - $margin_x}] $margin_y \
  [expr {$width - $margin_x}] [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin_x}] [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin_x}] [expr {$height - $margin_y}] \
  $margin_x [expr {$height - $margin_y}]]

set core_area [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) - 0.2 * $width * $height}]
puts [format "Outline: W %.2f um, H %.2f um, notch from x %.2f and y %.2f" $width $height $notch_x $notch_y]
puts [format "Outline: cells %.0f um2 (flops as scan flops), macros %.0f um2, core L %.0f um2" \
  $cell_area $macro_area $core_area]
set planned [expr {100.0 * ($cell_area + $macro_area + $tap_share * ($core_area - $macro_area)) / $core_area}]
puts [format "Outline: planned utilization %.1f%%" $planned]
if {abs($planned - $::env(FLOORPLAN_UTILIZATION)) > 1.0} {
  error [format "The netlist fills %.1f%% of the frozen outline, not %d%% within one point" \
    $planned $::env(FLOORPLAN_UTILIZATION)]
}
