# ==============================================================================
# port_timing.tcl              Port arcs measured as a timing model states them
# ==============================================================================
# Sourced by handoff_views.tcl and model_compare.tcl. The figures follow the
# timing model's definitions, with the clock edge at the clock port at 0:
#   input setup   data delay to the register minus its clock latency plus setup
#   input hold    clock latency minus data delay plus hold
#   output late   latest arrival at the port, clock latency included
#   output early  earliest arrival at the port
# Each is the worst over the port's paths to or from one clock.

proc port_worst_slack {side args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Writes one line per port, clock, figure and transition to handle, for
# arcs given as {port clock direction} triples. The session must hold no
# port delays of its own, and clock uncertainty is set to 0.
proc port_margins {arcs handle label} {
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }
  set by_clock {}
  foreach arc $arcs {
    lassign $arc port clock direction
    dict lappend by_clock $clock [list $port $direction]
  }

  dict for {clock ports} $by_clock {
    set period [get_property [get_clocks $clock] period]
    foreach entry $ports {
      lassign $entry port direction
      if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
      } else {
        set_output_delay 0 -clock $clock [get_ports $port]
      }
    }
    foreach entry $ports {
      lassign $entry port direction
      foreach edge {rise fall} {
        if {$direction eq "input"} {
          set setup [port_worst_slack max -${edge}_from [get_ports $port] -to [get_clocks $clock]]
          set hold  [port_worst_slack min -${edge}_from [get_ports $port] -to [get_clocks $clock]]
          set figures [list setup [expr {$setup eq "" ? "" : $period - $setup}] \
                            hold  [expr {$hold eq "" ? "" : -$hold}]]
        } else {
          set late  [port_worst_slack max -from [get_clocks $clock] -${edge}_to [get_ports $port]]
          set early [port_worst_slack min -from [get_clocks $clock] -${edge}_to [get_ports $port]]
          set figures [list late  [expr {$late eq "" ? "" : $period - $late}] \
                            early $early]
        }
        foreach {kind value} $figures {
          if {$value ne ""} {
            puts $handle [join [list $label $port $clock $kind $edge [format %.5f $value]] \t]
          }
        }
      }
    }
    foreach entry $ports {
      lassign $entry port direction
      if {$direction eq "input"} {
        unset_input_delay -clock $clock [get_ports $port]
      } else {
        unset_output_delay -clock $clock [get_ports $port]
      }
    }
  }
}
