# ==============================================================================
# crossings.tcl                Bounds on paths between clk_core and clk_reg
# ==============================================================================

proc crossing_endpoints {launch capture} {
  set endpoints {}
  foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                      -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [$path_end pin]
  }
  return $endpoints
}

set core_to_reg [crossing_endpoints clk_core clk_reg]
set reg_to_core [crossing_endpoints clk_reg clk_core]

# An empty list would turn each exception below into one on every path from
# its clock, so a netlist without crossings stops here.
if {![llength $core_to_reg] || ![llength $reg_to_core]} {
  error "crossings.tcl: no path found between clk_core and clk_reg"
}

# The clocks are asynchronous in every mode. Every path between them ends on
# a synchronizer or on a bus held stable by a synchronized qualifier, so its
# delay is bounded to one functional core period and its hold check is void.
# In shift no register loads from the other domain, since each chain stays
# in one clock and scan enable selects the scan input, and a capture pulses
# the two clocks in separate tester cycles.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_reg
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_reg] -to $reg_to_core

# No hold check into the register side
set_false_path -hold -from [get_clocks clk_core] -to $core_to_reg

# No hold check into the core side
set_false_path -hold -from [get_clocks clk_reg] -to $reg_to_core
