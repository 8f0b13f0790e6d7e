# Hold cell breakdown, one mode at one corner

set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set step $::env(HOLD_STEP)
set out_dir $::env(HOLD_DIR)
set spef $::env(HOLD_SPEF)
set session ${mode}_$corner
set hold_pattern HB*xp67*

proc say {message} {
  puts "hold_breakdown: $::session: $message"
  flush stdout
}

proc fail {message} {
  puts "hold_breakdown: FAIL, $::session: $message"
  exit 1
}

# Refuse missing inputs before loading anything
foreach {what file} [list database $::env(FLOW_INPUT_DB) SPEF $spef constraints $::env(FLOW_SDC)] {
  if {$file eq "" || ![file isfile $file] || ![file readable $file]} {
    fail "$what '$file' not found"
  }
}
if {$step eq "report" && ![file readable $::env(HOLD_SELECT)]} {
  fail "selection '$::env(HOLD_SELECT)' not found"
}

say "loading $::env(FLOW_INPUT_DB) with the $corner cells"
source [file join [file dirname [info script]] .. flow setup.tcl]

# Time against the built tree on the sign-off parasitics
# The port budgets take their reference pin from the clock arrivals, so the routes are read before the
# constraints, as the stand-alone constraints of the views are written.
say "reading $spef"
read_spef $spef
set ::clock_tree_built 1
say "reading $::env(FLOW_SDC) against the built tree"
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
say [format "worst hold slack %.3f ps" [sta::worst_slack -min]]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Write the path reports that the classification picked, through the head cell of each chain
if {$step eq "report"} {
  set channel [open $::env(HOLD_SELECT)]
  set selected [split [string trim [read $channel]] \n]
  close $channel
  file mkdir $out_dir/paths
  set written 0
  foreach line $selected {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] tag head
    set pin [get_pins -quiet $head/Y]
    if {[llength $pin] != 1} {
      fail "no pin $head/Y for $tag"
    }
    with_output_to_variable text {
      report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins} -digits 3 -through $pin
    }
    if {![string match "*slack (*" $text]} {
      fail "no hold path through $head for $tag"
    }
    set report [open $out_dir/paths/$tag.rpt w]
    puts $report "Hold path through the chain headed by $head, $mode mode at the $corner corner"
    puts $report ""
    puts -nonewline $report $text
    close $report
    incr written
  }
  say "wrote $written path reports to $out_dir/paths"
  exit 0
}

# Tell buffers and inverters by their Liberty cells
proc repeater {master} {
  if {![info exists ::repeater_of($master)]} {
    set cell [get_lib_cells -quiet */$master]
    set ::repeater_of($master) [expr {[llength $cell] >= 1 && \
      ([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])}]
  }
  return $::repeater_of($master)
}

proc clock_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc signal_terms {inst direction} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend terms $iterm
    }
  }
  return $terms
}

proc term_name {iterm} {
  return [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Find the driver of a net: an output pin, an input port, or nothing
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

proc drives_port {inst direction} {
  foreach iterm [signal_terms $inst $direction] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq $direction} {
        return [$bterm getName]
      }
    }
  }
  return ""
}

# Trace a register's clock pin back through repeaters and clock gates to its root mux or port.
# Returns the functional domain and, on clk_line, the region of the gate or spine tap it sits behind.
proc clock_region {inst} {
  set iterm [clock_term $inst]
  if {$iterm eq ""} {
    return [list none none]
  }
  set net [$iterm getNet]
  set region ""
  set domain unknown
  set steps 0
  while {$net ne "NULL" && [incr steps] < 200} {
    set name [$net getName]
    if {$region eq "" && [regexp {^clock_tap_([a-z]+)$} $name -> tap]} {
      set region $tap
    }
    if {$region eq "" && $name eq "clock_line_ungated"} {
      set region ungated
    }
    lassign [driver $net] kind term
    if {$kind eq "port"} {
      set domain [$term getName]
      break
    }
    if {$kind ne "pin"} {
      break
    }
    set source [$term getInst]
    set source_name [$source getName]
    if {[regexp {^u_mux_(line|cli|apb)\.} $source_name -> root]} {
      set domain [dict get {line clk_line cli clk_cli apb pclk} $root]
      break
    }
    if {[regexp {^u_gate_([a-z]+)\.} $source_name -> gate]} {
      set region $gate
    }
    set next [clock_term $source]
    if {$next eq "" && [repeater [[$source getMaster] getName]]} {
      set next [lindex [signal_terms $source INPUT] 0]
    }
    if {$next eq ""} {
      break
    }
    set net [$next getNet]
  }
  if {$domain ne "clk_line"} {
    set region $domain
  } elseif {$region eq ""} {
    set region ungated
  }
  return [list $domain $region]
}

proc register_region {inst} {
  set name [$inst getName]
  if {![info exists ::region_of($name)]} {
    set ::region_of($name) [clock_region $inst]
  }
  return $::region_of($name)
}

# Find the hold cells in the database
set block [ord::get_db_block]
# Free spare delay cells, whose input is still on their cluster's tie, are no hold cells
set hold_cells {}
set instances 0
set free_spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![$master isEndCap] && ![string match FILLER* [$master getName]] \
    && ![string match DECAP* [$master getName]]} {
    incr instances
  }
  if {[string match $hold_pattern [[$inst getMaster] getName]]} {
    set input [lindex [signal_terms $inst INPUT] 0]
    if {[string match spare_* [$inst getName]] && $input ne "" && [$input getNet] ne "NULL"
        && [string match spare_*_low [[$input getNet] getName]]} {
      incr free_spares
      continue
    }
    lappend hold_cells $inst
    set is_hold([$inst getName]) 1
  }
}
set database_count [llength $hold_cells]
say "$database_count hold cells ($hold_pattern) among $instances placed cells, $free_spares free spare delay cells left out"
if {$database_count == 0} {
  fail "no hold cells in $::env(FLOW_INPUT_DB)"
}

# Link each hold cell to the hold cells it drives
foreach inst $hold_cells {
  set name [$inst getName]
  set input [lindex [signal_terms $inst INPUT] 0]
  set output [lindex [signal_terms $inst OUTPUT] 0]
  if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    fail "hold cell $name is not connected"
  }
  set input_term($name) $input
  set output_net($name) [$output getNet]
  set children($name) {}
  set parent($name) ""
  lassign [driver [$input getNet]] kind term
  if {$kind eq "pin" && [info exists is_hold([[$term getInst] getName])]} {
    set parent($name) [[$term getInst] getName]
  }
}
foreach inst $hold_cells {
  set name [$inst getName]
  if {$parent($name) ne ""} {
    lappend children($parent($name)) $name
  }
}

# Describe what drives a chain's head
proc head_driver {net} {
  lassign [driver $net] kind term
  if {$kind eq "port"} {
    return [list port [$term getName]]
  }
  if {$kind eq "none"} {
    return [list none -]
  }
  set inst [$term getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [list bank [term_name $term]]
  }
  if {[repeater [$master getName]]} {
    set port [drives_port $inst INPUT]
    if {$port ne ""} {
      return [list port_buffer "[term_name $term]<-$port"]
    }
  }
  if {[clock_term $inst] ne ""} {
    return [list register [term_name $term]]
  }
  return [list logic [term_name $term]]
}

# Describe one load of a chain's nets
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return bank
  }
  if {[repeater [$master getName]] && [drives_port $inst OUTPUT] ne ""} {
    return port_buffer
  }
  if {[clock_term $inst] ne ""} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return scan_in
    }
    return register
  }
  return logic
}

# Walk each chain from its head, so that every cell is counted once
set chains {}
set counted 0
foreach inst $hold_cells {
  set head [$inst getName]
  if {$parent($head) ne ""} {
    continue
  }
  set members {}
  set queue [list $head]
  while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    lappend members $name
    set chain_of($name) $head
    lappend queue {*}$children($name)
  }
  incr counted [llength $members]
  lappend chains $head
  set members_of($head) $members
}
if {$counted != $database_count} {
  fail "the chains hold $counted cells, the database $database_count; some hold cells drive each other in a loop"
}
say "[llength $chains] chains"

# Slack and early arrival at a pin, in ps; empty where the pin is not timed
proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc worst_slack {pin} {
  set values {}
  foreach property {slack_min_rise slack_min_fall} {
    set value [pin_value $pin $property]
    if {$value ne ""} {
      lappend values $value
    }
  }
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

proc cell_delay {name} {
  set delays {}
  foreach edge {rise fall} {
    set in [pin_value [get_pins $name/A] arrival_min_$edge]
    set out [pin_value [get_pins $name/Y] arrival_min_$edge]
    if {$in ne "" && $out ne ""} {
      lappend delays [expr {$out - $in}]
    }
  }
  return [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : ""}]
}

proc field {value {format %.3f}} {
  return [expr {$value eq "" ? "-" : [format $format $value]}]
}

# Time each chain: its ends, the worst hold path through it, and the delay of its cells on that path
file mkdir $out_dir/sessions
set table_file $out_dir/sessions/$session.tsv
set table [open $table_file.new w]
puts $table "# hold_breakdown $mode $corner"
puts $table "# database $::env(FLOW_INPUT_DB) hold_cells $database_count placed_cells $instances"
puts $table [join {chain cells members masters driver_kind driver ends end_kinds end_slack end_pin cell_delay \
  path_slack path_start path_end start_kind end_kind start_clock end_clock path_cells path_delay \
  launch_domain launch_region capture_domain capture_region} \t]
set done 0
set untimed 0
foreach head $chains {
  set members $members_of($head)
  set masters [lmap name $members {string map {_ASAP7_75t_R {} _ASAP7_75t_L {} _ASAP7_75t_SL {}} \
    [[[$block findInst $name] getMaster] getName]}]
  lassign [head_driver [$input_term($head) getNet]] driver_kind driver_name

  # Collect every load outside the chain, and the worst slack among them
  set ends {}
  set end_kinds {}
  set end_slack ""
  set end_pin -
  set cell_total 0.0
  foreach name $members {
    set delay [cell_delay $name]
    if {$delay ne ""} {
      set cell_total [expr {$cell_total + $delay}]
    }
    set net $output_net($name)
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        continue
      }
      set port [$bterm getName]
      lappend ends $port
      lappend end_kinds port
      set slack [worst_slack [get_ports $port]]
      if {$slack ne "" && ($end_slack eq "" || $slack < $end_slack)} {
        set end_slack $slack
        set end_pin $port
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [info exists is_hold([[$iterm getInst] getName])]} {
        continue
      }
      set pin_name [term_name $iterm]
      lappend ends $pin_name
      lappend end_kinds [load_kind $iterm]
      set slack [worst_slack [get_pins $pin_name]]
      if {$slack ne "" && ($end_slack eq "" || $slack < $end_slack)} {
        set end_slack $slack
        set end_pin $pin_name
      }
    }
  }

  # Follow the worst hold path through the head
  set worst ""
  foreach path_end [sta::find_timing_paths -path_delay min -through [get_pins $head/Y] \
    -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  set path_fields [lrepeat 13 -]
  if {$worst ne ""} {
    set first ""
    set last ""
    set on_path 0
    foreach point [$worst points] {
      set pin [$point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if {[llength $inst] == 0 || ![info exists chain_of([get_full_name $inst])] || $chain_of([get_full_name $inst]) ne $head} {
        continue
      }
      if {[get_property $pin direction] eq "input" && $first eq ""} {
        set first [ps [$point arrival]]
      }
      if {[get_property $pin direction] eq "output"} {
        set last [ps [$point arrival]]
        incr on_path
      }
    }
    set start [$worst startpoint]
    set end [$worst endpoint]
    set start_clock [$worst startpoint_clock]
    set end_clock [$worst target_clk]
    set launch {- -}
    set capture {- -}
    set start_kind port
    set end_kind port
    if {![get_property $start is_port]} {
      set start_inst [$block findInst [plain [get_full_name [get_cells -of_objects $start]]]]
      set start_kind [expr {[[$start_inst getMaster] isBlock] ? "bank" : "register"}]
      set launch [register_region $start_inst]
    }
    if {![get_property $end is_port]} {
      set end_term [$block findITerm [plain [get_full_name $end]]]
      set end_kind [load_kind $end_term]
      set capture [register_region [$end_term getInst]]
    }
    set path_fields [list [format %.3f [ps [$worst slack]]] [plain [get_full_name $start]] [plain [get_full_name $end]] \
      $start_kind $end_kind \
      [expr {$start_clock eq "NULL" ? "-" : [get_name $start_clock]}] \
      [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}] \
      $on_path [expr {$first ne "" && $last ne "" ? [format %.3f [expr {$last - $first}]] : "-"}] \
      {*}$launch {*}$capture]
  } else {
    incr untimed
  }
  puts $table [join [list [plain $head] [llength $members] [join [lmap name $members {plain $name}] ,] [join $masters ,] $driver_kind $driver_name \
    [join $ends " "] [join $end_kinds " "] [field $end_slack] $end_pin [format %.3f $cell_total] {*}$path_fields] \t]
  incr done
  if {$done % 1000 == 0} {
    say "timed $done of [llength $chains] chains"
  }
}
puts $table "# end chains [llength $chains] cells $counted"
close $table
file rename -force $table_file.new $table_file
say "$untimed of [llength $chains] chains have no hold path in this mode"
say "wrote $table_file"
