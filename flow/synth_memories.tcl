# ==============================================================================
# synth_memories.tcl           Arrays and port selection before synthesis
# ==============================================================================

# Every array becomes flip-flops here, while each bit still has its RTL index.
# The memory passes of synthesis would drop constant columns, join words and
# renumber what is left, so flip-flops would carry the names of other bits.
memory_collect
memory_map

# memory_map leaves the read-mux inputs past the depth of an array undriven.
# They are set to X, which is what the RTL reads there.
setundef -undriven -undef
opt_clean

# The port selection multiplexers (port_mux) are dissolved into the top level.
# Some of their requests are constants (the tree sequencer never writes, so
# its write data, write enable and mask are zero), and across a kept module
# boundary synthesis cannot fold them. In the release 1.0 netlist the 15
# muxes held 1,350 cells, among them a nand2_1 of weights_1 port 0 with a
# constant output; repair skips a net with a constant value, so that gate
# drove 745 um unbuffered, 2.44 ns of slew at ss in sign-off. Dissolved, they
# take 1,120 cells. Every other module keeps its hierarchy, as the flow's
# hierarchical synthesis gives it.
setattr -mod -set keep_hierarchy 1 port_mux* %n
flatten $::env(DESIGN_NAME)
setattr -mod -unset keep_hierarchy *
