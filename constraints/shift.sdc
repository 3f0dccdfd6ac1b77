# ==============================================================================
# shift.sdc                    Scan shift mode
# ==============================================================================

set core_period     50.0
set reg_period      50.0
set aging           1.00
set test_state      1

set bound_crossings 1

set matcher_budget  10.0
set writer_budget   10.0
set register_budget 10.0
set test_budget     10.0

source constraints/common.tcl
