# ==============================================================================
# flow.sdc                     Implementation constraints for every mode
# ==============================================================================

set core_period     12.5
set reg_period      40.0
set aging           1.06
set bound_crossings 1

# Scan enable stays free, so the flow repairs hold on the shift paths while
# it closes setup on the aged functional ones.
set test_state      ""

set matcher_budget  4.40
set writer_budget   6.25
set register_budget 18.0
set test_budget     6.25

source constraints/common.tcl

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------
# Scan enable and test mode are constant in every sign-off mode, so no path
# starts at them there. Both stay free of case analysis here, so that the
# flow still times the scan and functional inputs of each flop and the reset
# bypass, and repairs the slew of their own nets.
set_false_path -from [get_ports {scan_en test_mode}]
