# ==============================================================================
# antenna.tcl                  Antenna repair and trunk rule after global route
# ==============================================================================

source [file join [file dirname [info script]] route_overflow.tcl]

# A repair that clears the ratio exactly left nets that detailed routing
# broke again, so this one keeps 30% of margin. It is the only antenna
# repair at global route: global_route.tcl skips the stock round.
source [file join [file dirname [info script]] antenna_guides.tcl]
set guides_before [::guide_snapshot]
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
::guide_restore $guides_before "Global route"

# The repair's reroute drops the trunk rule from nets it cannot fit
# (GRT-0273), so the rule goes back on after it, not before.
source [file join [file dirname [info script]] trunk_rule.tcl]
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
