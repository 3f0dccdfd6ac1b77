# ==============================================================================
# synth_memories.tcl           Arrays mapped to flip-flops before synthesis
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
