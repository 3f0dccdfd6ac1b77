# ==============================================================================
# antenna.tcl                  Trunk rule and antenna repair after global route
# ==============================================================================

source [file join [file dirname [info script]] route_overflow.tcl]
source [file join [file dirname [info script]] trunk_rule.tcl]

# The stock repair clears the ratio exactly, and rerouted nets then break it
# again in detailed routing, so a second pass keeps 30% of margin.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
