# Worst setup path of each family

source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(FLOW_OUT_DIR)
set built [expr {$::env(FLOW_CLOCKS) eq "propagated"}]
if {$built} {
  set ::clock_tree_built 1
  read_constraints
  propagate_clocks
}
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}

# Name a pin's family by its unit, or by the SRAM half that it belongs to
proc family_of {pin} {
  if {[regexp {^(u_bank\d)\.(u_\w+)/} $pin -> bank half]} {
    return "$half SRAMs"
  }
  if {[regexp {^(u_[a-z_]+)} $pin -> unit]} {
    return $unit
  }
  return "ports"
}

# Take the worst path to each of the many endpoints and keep each family's worst
set families [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 200] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[family_of $start] -> [family_of $end]"
  set slack [get_property $path slack]
  if {![dict exists $families $key] || $slack < [lindex [dict get $families $key] 0]} {
    dict set families $key [list $slack $start $end]
  }
}
set report [open $out_dir/path_families.rpt w]
puts $report [format "%-44s %9s  %s" "Family" "Slack ps" "Worst path"]
foreach entry [lsort -real -index 1 [lmap key [dict keys $families] {list $key [lindex [dict get $families $key] 0]}]] {
  set key [lindex $entry 0]
  lassign [dict get $families $key] slack start end
  puts $report [format "%-44s %9.1f  %s -> %s" $key $slack $start $end]
}

# Report the bank read paths from each half apart
foreach half {u_low u_high u_macro} {
  set clocks [get_pins -quiet u_bank*.$half/clk]
  if {[llength $clocks] == 0} {
    continue
  }
  set paths [find_timing_paths -path_delay max -from $clocks -group_path_count 1]
  foreach path $paths {
    puts $report [format "%-44s %9.1f  %s -> %s" "bank read from $half" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
puts "Path families: $out_dir/path_families.rpt"
