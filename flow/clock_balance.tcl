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

# Delay the earlier trees at their roots until their registers meet the latest tree's mean arrival
proc balance_trees {names estimate} {
  set means {}
  foreach name $names {
    lappend means [mean_arrival [$::block findNet $name]]
  }
  set target [tcl::mathfunc::max {*}$means]
  puts [format "Tree balance, aiming at %.1f ps" $target]
  foreach name $names {
    set net [$::block findNet $name]
    set root [driver_of $net]
    set box [[$root getInst] getBBox]
    set before [mean_arrival $net]
    set mean $before
    set step $::env(CTS_DELAY_STEP)
    set added 0
    while {$target - $mean > $step / 2.0 && $added < 12} {
      insert_buffer -net [[$root getNet] getName] -buffer_cell $::env(CTS_DELAY_CELL) \
        -location [list [um [$box xMax]] [um [$box yMin]]] \
        -buffer_name clock_delay_[string map {. _} $name] -net_name clock_delayed_[string map {. _} $name]
      estimate_parasitics $estimate
      set now [mean_arrival $net]
      set step [expr {max($now - $mean, 1.0)}]
      set mean $now
      incr added
    }
    puts [format "  %-28s %6.1f ps, %2d delay cells, now %6.1f ps" $name $before $added $mean]
  }
}
