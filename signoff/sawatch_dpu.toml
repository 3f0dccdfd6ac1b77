# ==============================================================================
# sawatch_dpu.toml             Sign-off configuration of the block
# ==============================================================================
include = ["signoff/sawatch_dpu.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/sawatch_dpu/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/sawatch_dpu/base/6_final.odb"
gds   = "build/flow/results/sky130hd/sawatch_dpu/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "aged"
sdc  = ["constraints/aged.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The kit's models print on every access, so simulation uses equal models
# without the messages. The kit has a typical view only, so the slow and fast
# views are scaled from it by flow/sram_views.py, which the flow runs before
# synthesis.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[macro.lib]
slow    = "build/flow/sram_views/sky130_sram_2kbyte_1rw1r_32x512_8_SS_1p6V_100C.lib"
typical = "build/flow/sram_views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
fast    = "build/flow/sram_views/sky130_sram_2kbyte_1rw1r_32x512_8_FF_1p95V_n40C.lib"

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[macro.lib]
slow    = "build/flow/sram_views/sky130_sram_1kbyte_1rw1r_8x1024_8_SS_1p6V_100C.lib"
typical = "build/flow/sram_views/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib"
fast    = "build/flow/sram_views/sky130_sram_1kbyte_1rw1r_8x1024_8_FF_1p95V_n40C.lib"

# ------------------------------------------------------------------------------
# Inserted at layout
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

# ------------------------------------------------------------------------------
# Timing cases
# ------------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_*/u_macro/addr0*", "u_*/u_macro/addr1*", "u_*/u_macro/wmask0*"]
reason = "the SRAM views limit these pins to a 0.04 ns transition, which no cell of the kit meets; the SDC limits hold them"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_core.access_ack", "u_reg_core.commit_ack", "u_reg_core.long_seen", "u_reg_core.short_seen",
          "u_reg_core.core_running", "u_reg_port.access_req", "u_reg_port.commit_req",
          "u_tile_control.construction_busy", "u_tile_control.traversal_busy"]
reason = "single-bit request, acknowledge, status and busy levels, each through a two-stage sync_bit (the status and busy levels without reset)"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reset_reg_core.stage"]
modes  = ["func", "aged"]
reason = "the register reset is asserted and released in clk_core through its own reset synchronizer, which resets the core half of the register crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_core.access_rdata"]
to     = ["u_reg_port.reg_rdata"]
reason = "read data is held by the core half from its access until the next access and has no reset, and the register half loads it when the synchronized acknowledge rises, outside its own reset and quiesce"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.access_address", "u_reg_port.access_write", "u_reg_port.access_clear"]
to     = ["u_reg_core.access_rdata", "u_reg_core.long_seen", "u_reg_core.short_seen"]
reason = "address, write and clear are held by the register half from the request until the acknowledge, and the core half samples them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.loaded_table"]
to     = ["u_reg_core.working_table"]
reason = "the loaded table is held while a commit is pending, since table writes are then discarded, and the core copies it through the table clock gate when the synchronized commit request rises"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["out_data[11]", "out_data[12]", "out_data[13]", "out_data[14]"]
reason = "the output pixel carries a 7.4 disparity in out_data[10:0] and the filled flag in out_data[15]; bits 14 to 11 are specified as 0"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]",
          "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
          "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
          "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field lies above bit 7 (TABLE[b] is 8 bits, COMMIT and STATUS use bits 2 to 0), and unused bits ignore writes"
