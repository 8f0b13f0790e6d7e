# Leakage by threshold flavour at one corner

proc progress {message} {
  puts "leakage: $message"
  flush stdout
}

proc fail {message} {
  puts "leakage: FAIL: $message"
  exit 1
}

# Check the inputs
foreach name {LEAKAGE_CORNER LEAKAGE_LIBS LEAKAGE_LEFS LEAKAGE_DEF LEAKAGE_SDC LEAKAGE_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(LEAKAGE_CORNER)
foreach file [concat $::env(LEAKAGE_LIBS) $::env(LEAKAGE_LEFS) [list $::env(LEAKAGE_DEF) $::env(LEAKAGE_SDC)]] {
  if {![file isfile $file]} { fail "$file is missing" }
}

# Read the layout with one corner's libraries
progress "$corner: [llength $::env(LEAKAGE_LIBS)] libraries"
suppress_message STA 1212
foreach lib $::env(LEAKAGE_LIBS) { read_liberty $lib }
foreach lef $::env(LEAKAGE_LEFS) { read_lef $lef }
read_def $::env(LEAKAGE_DEF)
read_sdc $::env(LEAKAGE_SDC)

# Sum each instance's leakage by flavour
set sums [dict create L 0.0 R 0.0 SL 0.0 macro 0.0]
set counts [dict create L 0 R 0 SL 0 macro 0]
set unknown {}
set instances 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
    lappend unknown $master
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
  } elseif {[string match fakeram* $master]} {
    set flavour macro
  } else {
    lappend unknown $master
    continue
  }
  set power [sta::instance_power $cell [sta::cmd_corner]]
  if {[llength $power] < 3} { fail "no power figures for [get_full_name $cell]" }
  dict set sums $flavour [expr {[dict get $sums $flavour] + [lindex $power 2]}]
  dict incr counts $flavour
  incr instances
}
set unknown [lsort -unique $unknown]
foreach master $unknown {
  if {![string match TAPCELL* $master] && ![string match FILLER* $master]} {
    fail "cell $master has no threshold flavour or no timing view"
  }
}
if {$instances == 0} { fail "no instance was read" }

# Write the table in mW
set total [expr {[dict get $sums L] + [dict get $sums R] + [dict get $sums SL] + [dict get $sums macro]}]
set table [open $::env(LEAKAGE_TABLE) w]
foreach flavour {L R SL macro} {
  puts $table [format "%s\t%s\t%d\t%.6f" $corner $flavour [dict get $counts $flavour] [expr {1000.0 * [dict get $sums $flavour]}]]
}
puts $table [format "%s\ttotal\t%d\t%.6f" $corner $instances [expr {1000.0 * $total}]]
close $table
progress [format "%s: %d instances, %.3f mW of leakage" $corner $instances [expr {1000.0 * $total}]]
