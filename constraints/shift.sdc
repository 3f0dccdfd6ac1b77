# ==============================================================================
# shift.sdc                    Scan shift mode
# ==============================================================================

set core_period     50.0
set reg_period      50.0
set aging           1.00
set test_state      1

set bound_crossings 1

# The tester holds both resets inactive through a shift, so no reset edge
# is timed here. Through the test_mode reset bypass, rst_reg_n would
# otherwise reach the core half of the register crossing with its 10 ns
# port budget on top of the clk_reg latency, over the 12.5 ns bound.
set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]

set matcher_budget  10.0
set writer_budget   10.0
set register_budget 10.0
set test_budget     10.0

source constraints/common.tcl
