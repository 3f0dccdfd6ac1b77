# ==============================================================================
# detail_route.tcl             Settings before detailed route
# ==============================================================================

source [file join [file dirname [info script]] placement_padding.tcl]

# The stock antenna rounds after detailed route stopped the second pass with
# GRT-0183 (heap underflow in the 3D maze of the incremental global route,
# on a signal net after 198 diodes), which threw away the whole detailed
# route. The rounds run in a stage of their own instead, antenna_rounds.tcl,
# which keeps the routed database of the last round that completed.
set ::env(MAX_REPAIR_ANTENNAS_ITER_DRT) ""
