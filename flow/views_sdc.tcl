# Hand-off constraints of one mode at one corner

set views_dir $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set source_sdc $::env(VIEWS_SOURCE_SDC)
set output_sdc $views_dir/${mode}_$corner.sdc

# Read the corner's cells, the final netlist and its routes
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_verilog $views_dir/$name.v
link_design $name
read_spef $views_dir/${name}_$corner.spef

# Read the committed constraints against the built tree
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
read_spef $views_dir/${name}_$corner.spef

# Split the committed file around its port budgets
# They run from the comment above the helper's source line to the resets or crossings heading, and every
# port delay must stand in that stretch, so that the rest can be copied as it is.
set channel [open $source_sdc]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set helper [lsearch -regexp $lines {^source .*sdc\.tcl}]
if {$helper < 0} {
  puts "Error: $source_sdc sources no helper for its port budgets"
  exit 1
}
set first $helper
while {$first > 0 && [string match "#*" [lindex $lines $first-1]]} {
  incr first -1
}
set last [lsearch -start $helper -regexp $lines {^# (Resets|Clock crossings)}]
if {$last < 0} {
  set last [llength $lines]
}
while {[string trim [lindex $lines $last-1]] eq ""} {
  incr last -1
}
set outside [concat [lrange $lines 0 $first-1] [lrange $lines $last end]]
foreach line $outside {
  if {[regexp {set_input_delay|set_output_delay|at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
    puts "Error: $source_sdc has a port budget outside its budget section: $line"
    exit 1
  }
}
foreach line [lrange $lines $first $last-1] {
  if {[regexp {^\s*(create_|set_max_delay|set_min_delay|set_false_path|set_multicycle|set_case|set_load|set_driving|set_timing_derate|set_clock_|set_disable)} $line]} {
    puts "Error: $source_sdc has a constraint other than a port budget among them: $line"
    exit 1
  }
}

# Read back the port delays as the timer holds them
set written $views_dir/${mode}_${corner}_read.sdc
write_sdc -no_timestamp -digits 6 $written
set channel [open $written]
set delays {}
set references {}
foreach line [split [read $channel] \n] {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
          $line -> direction value clock side reference port]} {
    puts "Error: port delay not in the expected form: $line"
    exit 1
  }
  dict set delays $direction $port $clock $side $value
  dict set references $clock $reference
}
close $channel
file delete $written
if {![dict size $delays]} {
  puts "Error: no port delay with a reference pin; the tree was not seen"
  exit 1
}

# Find the early and late arrival at each clock's reference register
set arrivals {}
dict for {clock reference} $references {
  set early [get_property [get_pins $reference] arrival_min_rise]
  set late [get_property [get_pins $reference] arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "Error: no rising arrival of $clock at $reference"
    exit 1
  }
  dict set arrivals $clock [list $early $late $reference]
  puts [format "%-10s %-48s early %8.3f late %8.3f" $clock $reference $early $late]
}

# Group the ports that share a clock and both delays, in the timer's units like the arrivals
set groups {}
foreach direction {input output} {
  if {![dict exists $delays $direction]} {
    continue
  }
  dict for {port clocks} [dict get $delays $direction] {
    if {[dict size $clocks] != 1} {
      puts "Error: $port has delays against [dict keys $clocks]"
      exit 1
    }
    dict for {clock sides} $clocks {
      # Move an input's launch later by the arrival, and an output's capture
      lassign [dict get $arrivals $clock] early late
      set sign [expr {$direction eq "input" ? 1 : -1}]
      set max [expr {[dict get $sides max] + $sign * $late}]
      set min [expr {[dict get $sides min] + $sign * $early}]
      dict lappend groups [list $direction $clock $max $min] $port
    }
  }
}

# Name a group's ports by bus where a whole bus is in it
proc port_pattern {ports} {
  set buses {}
  set names {}
  foreach port [lsort -dictionary $ports] {
    if {[regexp {^(.*)\[\d+\]$} $port -> bus]} {
      dict lappend buses $bus $port
    } else {
      lappend names $port
    }
  }
  dict for {bus bits} $buses {
    if {[llength [get_ports -quiet $bus\[*\]]] == [llength $bits]} {
      lappend names "$bus\[*\]"
    } else {
      lappend names {*}$bits
    }
  }
  if {[lsort [lmap port [get_ports $names] {get_full_name $port}]] ne [lsort $ports]} {
    puts "Error: the pattern $names does not name exactly its ports"
    exit 1
  }
  return $names
}

# Write the budgets as delays from each clock's edge at its port
set budget_lines [list \
  "# Port budgets" \
  "# The budgets count from the mean clock arrival at the port registers. That arrival is taken at the" \
  "# register nearest the mean on the final tree at the $corner corner, late for -max and early for -min." \
  "# It is added to each input's budget and taken from each output's, so that every delay below counts" \
  "# from the clock's edge at its port. Arrivals in ps:"]
dict for {clock arrival} $arrivals {
  lassign $arrival early late reference
  lappend budget_lines [format "#   %-9s early %7.1f, late %7.1f, at %s" $clock $early $late $reference]
}
foreach key [lsort -index 1 [dict keys $groups]] {
  lassign $key direction clock max min
  lassign [dict get $arrivals $clock] early late
  set ports [port_pattern [dict get $groups $key]]
  set lead [expr {$direction eq "input" ? "Inputs" : "Outputs"}]
  set budget [expr {$direction eq "input" ? $max - $late : $max + $late}]
  lappend budget_lines "" [format "# %s on %s, %.0f ps budget" $lead $clock $budget]
  lappend budget_lines [format "set_%s_delay -clock %s -max %.3f \[get_ports {%s}\]" $direction $clock $max [join $ports]]
  lappend budget_lines [format "set_%s_delay -clock %s -min %.3f \[get_ports {%s}\]" $direction $clock $min [join $ports]]
}

# Resolve the periods, which the committed text takes from variables with defaults, to this layout's numbers
set period_start [lsearch -regexp $lines {^proc period_setting }]
set period_end [lsearch -regexp $lines {^set client_period }]
if {$period_start < 0 || $period_end < $period_start || $period_end >= $first} {
  puts "Error: $source_sdc has no period settings ahead of its port budgets"
  exit 1
}
uplevel #0 [join [lrange $lines $period_start $period_end] \n]
while {$period_start > 0 && [string match "#*" [lindex $lines $period_start-1]]} {
  incr period_start -1
}
set periods [list {$line_period} $::line_period {$client_period} $::client_period]
set head [concat [lrange $lines 1 $period_start-1] \
  [list "# Periods of this layout in ps: line $::line_period, client $::client_period"] \
  [lrange $lines $period_end+1 $first-1]]

# Resolve the derated SRAM's name the same way
set sram_line [lsearch -regexp $head {^set derated_sram }]
if {$sram_line < 0} {
  puts "Error: $source_sdc names no derated SRAM ahead of its port budgets"
  exit 1
}
uplevel #0 [lindex $head $sram_line]
set head [lreplace $head $sram_line $sram_line]
lappend periods {$derated_sram} $::derated_sram
set head [lmap line $head {string map $periods $line}]
set tail [lmap line [lrange $lines $last end] {string map $periods $line}]
foreach line [concat $head $tail] {
  if {[regexp {period_setting|\$line_period|\$client_period|\$derated_sram|::env} $line]} {
    puts "Error: a period setting is left in the hand-off text: $line"
    exit 1
  }
}

# Write the file: committed text with the periods and budgets resolved and the tree's clocks propagated
set channel [open $output_sdc w]
puts $channel [lindex $lines 0]
puts $channel "# Generated by flow/views_sdc.tcl from $source_sdc on the final layout at the $corner corner."
puts $channel "# Do not edit. It stands alone and sources no helper."
foreach line $head {
  puts $channel $line
}
puts $channel "# Time the clocks through the built tree"
puts $channel "set_propagated_clock \[all_clocks\]"
puts $channel ""
puts $channel [join $budget_lines \n]
foreach line $tail {
  puts $channel $line
}
close $channel
puts "Constraints $mode $corner: $output_sdc, [dict size $groups] port groups"
