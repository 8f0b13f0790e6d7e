# Stand-alone timing of the hand-off views against sign-off

set views_dir $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set facts_file $::env(VIEWS_SIGNOFF_FACTS)
set tolerance $::env(VIEWS_TOLERANCE_PS)
set sdc $views_dir/${mode}_$corner.sdc
set faults 0

proc fault {message} {
  puts "FAIL  $message"
  incr ::faults
}

# Refuse constraints that reach for the sign-off helper, and leave it undefined
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp -line {^\s*(source|.*at_mean_arrival|.*mean_clock_arrival|.*/opt/signoff).*$} $text line]} {
  puts "Error: $sdc does not stand alone: $line"
  exit 1
}
foreach command {at_mean_arrival mean_clock_arrival} {
  proc $command {args} "error \"$command is not available to the hand-off constraints\""
}
unset -nocomplain ::env(SIGNOFF_SDC_DIR)

# Read the hand-off netlist, routes and constraints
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
read_sdc $sdc
read_spef $views_dir/${name}_$corner.spef

# Take every endpoint's slack in ps, and the worst of each check
set ends {}
set roles {}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set slack [expr {[$end slack] * 1e12}]
    set role [$end check_role]
    set key [list $side $role [get_full_name [$end pin]]]
    if {![dict exists $ends $key] || $slack < [dict get $ends $key]} {
      dict set ends $key $slack
    }
    if {![dict exists $roles $role] || $slack < [dict get $roles $role]} {
      dict set roles $role $slack
    }
  }
}
set figures [dict create \
  "setup wns" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  "setup tns" [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  "hold wns" [expr {[sta::worst_slack_cmd min] * 1e12}] \
  "hold tns" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
dict for {role slack} $roles {
  dict set figures "worst $role" $slack
}

# Read the sign-off run's slack of the same mode and corner, given there in ns
if {![file readable $facts_file]} {
  puts "Error: no sign-off timing at $facts_file"
  exit 1
}
set channel [open $facts_file]
set signoff_ends {}
set signoff {}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    worst {
      lassign $fields - side slack
      dict set signoff [expr {$side eq "max" ? "setup wns" : "hold wns"}] [expr {$slack * 1000.0}]
    }
    slack {
      lassign $fields - side role port slack pin
      set slack [expr {$slack * 1000.0}]
      set key [list $side $role $pin]
      if {![dict exists $signoff_ends $key] || $slack < [dict get $signoff_ends $key]} {
        dict set signoff_ends $key $slack
      }
      if {![dict exists $signoff "worst $role"] || $slack < [dict get $signoff "worst $role"]} {
        dict set signoff "worst $role" $slack
      }
    }
  }
}
close $channel
foreach side {max min} {
  set total 0.0
  dict for {key slack} $signoff_ends {
    if {[lindex $key 0] eq $side && $slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  dict set signoff [expr {$side eq "max" ? "setup tns" : "hold tns"}] $total
}

# Compare each figure, and then every endpoint
puts "Timing of the hand-off views, $mode at the $corner corner, against $facts_file"
puts [format "%-24s %10s %10s %8s  %s" figure sign-off views diff result]
foreach figure [lsort -unique [concat [dict keys $figures] [dict keys $signoff]]] {
  if {![dict exists $signoff $figure] || ![dict exists $figures $figure]} {
    set side [expr {[dict exists $signoff $figure] ? "views" : "sign-off"}]
    puts [format "%-24s %10s %10s %8s  MISSING" $figure \
      [expr {[dict exists $signoff $figure] ? [format %.3f [dict get $signoff $figure]] : "-"}] \
      [expr {[dict exists $figures $figure] ? [format %.3f [dict get $figures $figure]] : "-"}] -]
    fault "$figure is missing from the $side"
    continue
  }
  set difference [expr {[dict get $figures $figure] - [dict get $signoff $figure]}]
  set result [expr {abs($difference) <= $tolerance ? "same" : "DIFFERS"}]
  puts [format "%-24s %10.3f %10.3f %8.3f  %s" $figure [dict get $signoff $figure] [dict get $figures $figure] $difference $result]
  if {$result ne "same"} {
    fault "$figure differs by [format %.3f $difference] ps"
  }
}
set largest 0.0
set compared 0
set missing 0
dict for {key slack} $signoff_ends {
  if {![dict exists $ends $key]} {
    incr missing
    if {$missing <= 5} {
      fault "endpoint $key is not timed in the views"
    }
    continue
  }
  incr compared
  set difference [expr {abs([dict get $ends $key] - $slack)}]
  if {$difference > $largest} {
    set largest $difference
    set worst_key $key
  }
}
set extra [expr {[dict size $ends] - $compared}]
puts [format "endpoints                %d compared, %d only in sign-off, %d only in the views, largest difference %.3f ps%s" \
  $compared $missing $extra $largest [expr {$largest > 0 ? " at [lindex $worst_key 2] ([lrange $worst_key 0 1])" : ""}]]
if {$missing || $extra} {
  fault "$missing endpoints only in sign-off, $extra only in the views"
}
if {$largest > $tolerance} {
  fault "an endpoint differs by [format %.3f $largest] ps"
}
if {$compared == 0} {
  fault "no endpoint compared"
}

if {$faults} {
  puts "Views timing $mode $corner: $faults faults"
  exit 1
}
puts "Views timing $mode $corner: every figure within $tolerance ps of sign-off"
