# ==============================================================================
# final_report.tcl             Notch obstructions freed for the final DEF
# ==============================================================================

# The notch leaves system-reserved well and layer obstructions, which the
# stock final step cannot delete before it writes the DEF (ODB-1111). They
# are released here; the final database is written before they go.
set released 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
    incr released
  }
}
utl::info FLW 970 "Released $released system-reserved obstructions"
