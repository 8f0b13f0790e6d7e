# Clock tree measures and balance

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]}]
}

# Find the register and macro clock pins behind a net, through the buffers of its tree
proc tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc late_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# Mean late arrival of the registers behind a net, macros left out; with both modes loaded it is the later
# mode's, which shifts every tree of one root alike
proc mean_arrival {net} {
  set total 0.0
  set count 0
  foreach iterm [tree_sinks $net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [late_arrival $iterm]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Mean late arrival of the registers behind several nets
proc mean_arrival_of {nets} {
  set total 0.0
  set count 0
  foreach net $nets {
    foreach iterm [tree_sinks $net] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set total [expr {$total + [late_arrival $iterm]}]
        incr count
      }
    }
  }
  return [expr {$total / $count}]
}

# Scan clock arrival at a root mux
proc scan_arrival {mux} {
  return [get_property [get_pins [$mux getName]/B1] arrival_max_rise]
}

# Mean latency of the registers behind a list of tree nets, counted from their root mux's output
proc tree_latency {mux nets} {
  set total 0.0
  set count 0
  foreach name $nets {
    foreach iterm [tree_sinks [$::block findNet $name]] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set total [expr {$total + [late_arrival $iterm]}]
        incr count
      }
    }
  }
  return [expr {$total / $count - [get_property [get_pins [$mux getName]/Y] arrival_max_rise]}]
}

# Name the clk_line trees: the ungated root, each spine's tap, and the gates that drive their trees directly
proc line_tree_nets {} {
  set names [list clock_line_ungated]
  foreach region $::env(CTS_REGIONS) {
    if {[$::block findNet clock_tap_$region] ne "NULL"} {
      lappend names clock_tap_$region
    } else {
      lappend names [[[$::block findITerm u_gate_$region.u_cell/GCLK] getNet] getName]
    }
  }
  return $names
}

# Delay the earlier trees at their roots while a further step keeps their registers' mean arrival within a
# tolerance of the latest tree's, less a reserve, so that no tree ends later than the latest. A spine's delay cells go ahead of its driver, where the edges are still sharp. Without
# an estimate the wires stay as they are, which suits a routed design, whose new cells sit beside their drivers.
proc balance_trees {names estimate reserve} {
  set means {}
  foreach name $names {
    lappend means [mean_arrival [$::block findNet $name]]
  }
  set target [expr {[tcl::mathfunc::max {*}$means] - $reserve}]
  puts [format "Tree balance, aiming at %.1f ps" $target]
  foreach name $names {
    set net [$::block findNet $name]
    set before [mean_arrival $net]
    set mean $before
    set step $::env(CTS_DELAY_STEP)
    set added 0
    while {$mean + $step <= $target + $::env(CTS_BALANCE_TOLERANCE) && $added < 12} {
      set root [driver_of $net]
      set box [[$root getInst] getBBox]
      set spine_driver [$::block findInst clock_spine_driver_[string range $name 10 end]]
      if {[string match clock_tap_* $name] && $spine_driver ne "NULL"} {
        set where [list -load_pins [list [$spine_driver getName]/A]]
        set box [$spine_driver getBBox]
      } elseif {[is_clock_repeater [$root getInst]]} {
        set where [list -load_pins [list [[$root getInst] getName]/A]]
      } else {
        set where [list -net [[$root getNet] getName]]
      }
      insert_buffer {*}$where -buffer_cell $::env(CTS_DELAY_CELL) \
        -location [list [um [$box xMax]] [um [$box yMin]]] \
        -buffer_name clock_delay_[string map {. _} $name] -net_name clock_delayed_[string map {. _} $name]
      if {$estimate ne ""} {
        estimate_parasitics $estimate
      }
      set now [mean_arrival $net]
      set step [expr {max($now - $mean, 1.0)}]
      set mean $now
      incr added
    }
    puts [format "  %-28s %6.1f ps, %2d delay cells, now %6.1f ps" $name $before $added $mean]
  }
}

# Delay each bank pair's clock while a further step keeps the pins leading the bank registers by the given time
proc lead_bank_pairs {bank_nets lead estimate} {
  set registers [mean_arrival_of $bank_nets]
  puts [format "Bank clock lead, bank registers at %.1f ps, aiming at %.1f ps" $registers [expr {$registers - $lead}]]
  set index 0
  while {[set buffer [$::block findInst clock_bank_buffer_$index]] ne "NULL"} {
    set pin [lindex [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
      expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}] 0]
    set arrival [late_arrival $pin]
    set before $arrival
    set step $::env(CTS_DELAY_STEP)
    set added 0
    set box [$buffer getBBox]
    while {$arrival + $step <= $registers - $lead + $::env(CTS_BALANCE_TOLERANCE) && $added < 8} {
      insert_buffer -load_pins [list [$buffer getName]/A] -buffer_cell $::env(CTS_DELAY_CELL) \
        -location [list [um [$box xMin]] [um [$box yMin]]] \
        -buffer_name clock_delay_bank_pair_$index -net_name clock_delayed_bank_pair_$index
      if {$estimate ne ""} {
        estimate_parasitics $estimate
      }
      set now [late_arrival $pin]
      set step [expr {max($now - $arrival, 1.0)}]
      set arrival $now
      incr added
    }
    puts [format "  pair %d  %6.1f ps, %2d delay cells, now %6.1f ps" $index $before $added $arrival]
    incr index
  }
}
