# ==============================================================================
# trunk_rule.tcl               Trunk rule back on after global route
# ==============================================================================

# Global routing drops the rule from a net that it cannot fit (GRT-0273), so
# every clock net above the leaf drivers gets it again before detailed
# routing, which then routes it at twice the width and spacing.
set block [ord::get_db_block]
set rule  [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  utl::error FLW 940 "No clock_trunk rule in the database"
}

set pending {}
foreach port {clk_core clk_reg} {
  lappend pending [[$block findBTerm $port] getNet]
}

set restored 0
set visited  {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1

  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|clkdlybuf|buf|bufinv|inv|sdlclkp|dlclkp)_} $master]
        && [[$iterm getMTerm] getName] in {A CLK}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } else {
      incr sinks
    }
  }

  if {$sinks == 0 && [$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule $rule
    incr restored
  }
}
utl::info FLW 941 "Trunk rule restored on $restored clock nets"
