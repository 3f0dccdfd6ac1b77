# ==============================================================================
# common.tcl                   Clocks, port budgets and crossings of every mode
# ==============================================================================
# Read from the project root after a mode file has set core_period, reg_period,
# aging, test_state, the port budgets and bound_crossings.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

set_clock_uncertainty -setup 0.40 [get_clocks clk_core]
set_clock_uncertainty -setup 1.20 [get_clocks clk_reg]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_reg}]

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------
if {$test_state ne ""} {
  # Scan enable and test mode are static in every sign-off mode, so each mode
  # times only its own paths through the scan multiplexers and reset bypasses.
  set_case_analysis $test_state [get_ports {scan_en test_mode}]
}

# ------------------------------------------------------------------------------
# Electrical limits
# ------------------------------------------------------------------------------
set_max_transition 1.0 [current_design]
set_max_transition 0.6 -clock_path [all_clocks]
set_max_transition 1.0 -data_path  [all_clocks]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set matcher_inputs  [get_ports {in_valid in_last in_data[*]}]
set matcher_outputs [get_ports in_ready]
set writer_inputs   [get_ports out_ready]
set writer_outputs  [get_ports {out_valid out_last out_data[*]}]
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X $matcher_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X $writer_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2    -pin X $register_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_reg}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2    -pin X [get_ports {rst_core_n rst_reg_n scan_en test_mode scan_in[*]}]

set_load 0.010 $matcher_outputs
set_load 0.020 $writer_outputs
set_load 0.010 $register_outputs
set_load 0.020 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# On-chip variation and aging
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_timing_derate -late -cell_delay -data [expr {1.05 * $aging}]

# The slow and fast SRAM views are the kit's typical view scaled by the
# standard cells' corner ratio, an estimate, so SRAM arcs keep 10% each way.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells
set_timing_derate -late  -cell_delay -data [expr {1.10 * $aging}] $sram_cells

# ------------------------------------------------------------------------------
# Matcher stream (clk_core)
# ------------------------------------------------------------------------------
set core_outside [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -min 0.0              $matcher_inputs
set_input_delay  {*}$core_outside -max $matcher_budget  $matcher_inputs
set_output_delay {*}$core_outside -min 0.0              $matcher_outputs
set_output_delay {*}$core_outside -max $matcher_budget  $matcher_outputs

# ------------------------------------------------------------------------------
# Frame writer stream (clk_core)
# ------------------------------------------------------------------------------
set_input_delay  {*}$core_outside -min 0.0             $writer_inputs
set_input_delay  {*}$core_outside -max $writer_budget  $writer_inputs
set_output_delay {*}$core_outside -min 0.0             $writer_outputs
set_output_delay {*}$core_outside -max $writer_budget  $writer_outputs

# ------------------------------------------------------------------------------
# Register port (clk_reg)
# ------------------------------------------------------------------------------
set reg_outside [at_mean_arrival clk_reg]

set_input_delay  {*}$reg_outside -min 0.0               $register_inputs
set_input_delay  {*}$reg_outside -max $register_budget  $register_inputs
set_output_delay {*}$reg_outside -min 0.0               $register_outputs
set_output_delay {*}$reg_outside -max $register_budget  $register_outputs

# ------------------------------------------------------------------------------
# Resets and scan pins
# ------------------------------------------------------------------------------
# Chain 0 holds the clk_reg registers and chains 1 to 7 the clk_core ones.
set core_test_inputs  [get_ports {rst_core_n scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set reg_test_inputs   [get_ports {rst_reg_n scan_in[0]}]
set core_test_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set reg_test_outputs  [get_ports {scan_out[0]}]
if {$test_state eq ""} {
  lappend core_test_inputs {*}[get_ports {scan_en test_mode}]
}

set_input_delay  {*}$core_outside -min 0.0           $core_test_inputs
set_input_delay  {*}$core_outside -max $test_budget  $core_test_inputs
set_input_delay  {*}$reg_outside  -min 0.0           $reg_test_inputs
set_input_delay  {*}$reg_outside  -max $test_budget  $reg_test_inputs
set_output_delay {*}$core_outside -min 0.0           $core_test_outputs
set_output_delay {*}$core_outside -max $test_budget  $core_test_outputs
set_output_delay {*}$reg_outside  -min 0.0           $reg_test_outputs
set_output_delay {*}$reg_outside  -max $test_budget  $reg_test_outputs

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_reg
# ------------------------------------------------------------------------------
if {$bound_crossings} {
  source constraints/crossings.tcl
}
