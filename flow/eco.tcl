# ==============================================================================
# eco.tcl                      Extraction and figures of a routed database
# ==============================================================================
# Run by eco_repair.tcl in an openroad of its own, on the routed design
# before the ECO round (ECO_DB=5_2_eco_before.odb, ECO_TAG=before) and on
# its result (5_2_eco_after.odb, after). It extracts the design at both
# corners with the kit's extraction rules, maximum for slow and minimum for
# fast, with the rules' wire resistance and not the LEF's, as sign-off
# extracts (with the LEF's, the release run of c9f8359 read +0.284 ns on a
# long path that sign-off read at -0.006 ns), writes
# 5_2_eco_TAG_CORNER.spef, times the
# design in the flow SDC and logs the worst setup and hold slack at each
# corner and the count of slew and capacitance violations (FLW 980, 981).
# The number of figures that miss goes to 5_2_eco_TAG.misses, and the
# figures themselves to 5_2_eco_TAG.figures, by which the round is judged.
#
# Extraction orders the wires of the database it reads, and the router
# then finds non-orthogonal wires in them (DRT-1010), so this script runs
# apart from the routing session and never writes a database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) 5_1_grt.sdc

set results $::env(RESULTS_DIR)
set tag     $::env(ECO_TAG)
set rules   $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
foreach {corner kind} {slow max fast min} {
  extract_parasitics -ext_model_file $rules.$kind.calibre
  write_spef $results/5_2_eco_${tag}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_2_eco_${tag}_$corner.spef
}

set misses  0
set figures {}
foreach corner {slow fast} {
  set setup [sta::worst_slack -corner $corner -max]
  set hold  [sta::worst_slack -corner $corner -min]
  utl::info FLW 980 [format "ECO %s, %s corner: worst setup %.3f ns, worst hold %.3f ns" $tag $corner $setup $hold]
  if {$setup < 0} {incr misses}
  if {$hold < 0} {incr misses}
  lappend figures setup_$corner $setup hold_$corner $hold
}
# The fanout count stops OpenROAD with a segmentation fault in CheckFanouts
# here, so fanout is left to sign-off's electrical check.
set slew [sta::max_slew_violation_count]
set cap  [sta::max_capacitance_violation_count]
utl::info FLW 981 "ECO $tag: $slew slew and $cap capacitance violations"
incr misses [expr {$slew + $cap}]
lappend figures slew_violations $slew capacitance_violations $cap

report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $::env(REPORTS_DIR)/5_2_eco_${tag}_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $::env(REPORTS_DIR)/5_2_eco_${tag}_hold.rpt
report_check_types -max_slew -max_capacitance -violators \
  > $::env(REPORTS_DIR)/5_2_eco_${tag}_electrical.rpt

set handle [open $results/5_2_eco_$tag.misses w]
puts $handle $misses
close $handle
set handle [open $results/5_2_eco_$tag.figures w]
puts $handle $figures
close $handle
