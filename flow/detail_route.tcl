# ==============================================================================
# detail_route.tcl             Settings before detailed route
# ==============================================================================

source [file join [file dirname [info script]] placement_padding.tcl]

# The stock antenna rounds after detailed route stopped the second pass with
# GRT-0183 (heap underflow in the 3D maze of the incremental global route,
# on a signal net after 198 diodes), which threw away the whole detailed
# route. The own rounds (antenna_rounds.tcl, from route_session.tcl after
# the detailed route) write the database after each round instead, and a
# round that stops leaves the last one in place.
set ::env(MAX_REPAIR_ANTENNAS_ITER_DRT) ""
