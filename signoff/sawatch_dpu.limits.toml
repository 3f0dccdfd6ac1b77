# ==============================================================================
# sawatch_dpu.limits.toml          Sawatch-DPU sign-off limits
# ==============================================================================
# Long-life industrial grade: ss 1.60 V 100 C for setup and power, ff for hold.
# The corners are the kit's defaults: ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95.

kind = "block"
kit  = "sky130hd"

# Ceiling on synthesised cells: twice the planned 36,000
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# Static IR drop is judged at the slow corner, with every SRAM at full activity
[power]
corner = "ss_100C_1v60"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 6.0

[timing]
max_slew_ns  = 1.0
max_delay_ns = 12.5

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = "clk_core"
modes          = ["func", "aged"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func", "aged"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "clk_reg"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------------------
# Port budgets by interface and mode
# ------------------------------------------------------------------------------
# Matcher stream, abutting on the notch edge
[[timing.port]]
name      = "in_*"
modes     = ["func", "aged"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.4]

# Frame writer stream, across the die
[[timing.port]]
name      = "out_*"
modes     = ["func", "aged"]
input_ns  = [0.0, 6.25]
output_ns = [0.0, 6.25]

# Register port on clk_reg
[[timing.port]]
name      = "reg_*"
modes     = ["func", "aged"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Tester pins in shift, 20% of the shift period each way
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan and test pins in the functional modes, half the core period
[[timing.port]]
name      = "*"
modes     = ["func", "aged"]
input_ns  = [0.0, 6.25]
output_ns = [0.0, 6.25]

# ------------------------------------------------------------------------------
# Drivers and loads by interface, in every mode
# ------------------------------------------------------------------------------
[[timing.port]]
name    = "in_*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name    = "out_*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name    = "reg_*"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name    = "clk_*"
driver  = "sky130_fd_sc_hd__clkbuf_8"
load_ff = 10

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# ------------------------------------------------------------------------------
# Throughput: one 32x32 tile per 10,000 core cycles, sustained
# ------------------------------------------------------------------------------
[[goal]]
figure = "bench_cycles_per_tile"
max    = 10000

# ------------------------------------------------------------------------------
# Frozen outline
# ------------------------------------------------------------------------------
# The L of the specification on its 3:2 bounding box, W 3599.50 um by
# H 2399.04 um (8,635,344 um2), fixed at RTL freeze. The figure counts the
# bounding box; the notch is held out of the block by the floorplan.
[[goal]]
figure = "die_area_um2"
max    = 8635350
