# Power of one run by group and clock region

proc progress {message} {
  puts "power_modes: $message"
  flush stdout
}

proc fail {message} {
  puts "power_modes: FAIL: $message"
  exit 1
}

# Check the inputs
foreach name {POWER_RUN POWER_LIBS POWER_LEFS POWER_DEF POWER_SPEF POWER_SDC POWER_VCD POWER_SCOPE POWER_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set run $::env(POWER_RUN)
foreach file [concat $::env(POWER_LIBS) $::env(POWER_LEFS) [list $::env(POWER_DEF) $::env(POWER_SPEF) $::env(POWER_SDC)]] {
  if {![file isfile $file]} { fail "$file is missing" }
}
if {![file isfile $::env(POWER_VCD)] || [file size $::env(POWER_VCD)] == 0} {
  fail "activity record $::env(POWER_VCD) is missing or empty"
}

# Read the layout, the typical libraries and the extracted routes
progress "$run: [llength $::env(POWER_LIBS)] libraries"
# Silence the kit's warning on each timing group of an output port
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
progress "$run: layout $::env(POWER_DEF)"
foreach lef $::env(POWER_LEFS) { read_lef $lef }
read_def $::env(POWER_DEF)
progress "$run: parasitics $::env(POWER_SPEF)"
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)

# Annotate every pin from the simulation record
progress "$run: activity $::env(POWER_VCD), scope $::env(POWER_SCOPE)"
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
set pins 0
set unannotated 0
set origins [dict create]
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ne "vcd"} {
      incr unannotated
      if {$unannotated <= 5} { progress "$run: not annotated ($origin): [get_full_name $pin]" }
    }
  }
}
if {$pins == 0} { fail "$run: no connected pins" }
set annotated_pct [expr {100.0 * ($pins - $unannotated) / $pins}]
progress [format "%s: annotated %d of %d pins (%.2f%%)" $run [expr {$pins - $unannotated}] $pins $annotated_pct]
progress "$run: activity origins: $origins"
# Refuse a record that misses the block, a scope that matches nothing, or one cut short
if {$annotated_pct < 95.0} { fail "$run: only [format %.1f $annotated_pct]% of the pins take their activity from the record" }

report_power

set registers [dict create]
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }
progress "$run: [dict size $registers] registers"

# Clock sources: ports, root muxes, regional gates and their spine taps
set region_of [dict create]
set queue {}
foreach {port region} {clk_line ungated clk_cli clk_cli pclk pclk scan_clk scan_clk} {
  lappend queue [get_nets $port] $region
}
set gates [dict create]
foreach {name region} {u_mux_line.u_cell ungated u_mux_cli.u_cell clk_cli u_mux_apb.u_cell pclk
                       u_gate_ingress.u_cell ingress u_gate_banks.u_cell banks
                       u_gate_decport.u_cell decport u_gate_deframer.u_cell deframer} {
  set inst [get_cells -quiet $name]
  if {$inst eq ""} { fail "clock source $name not found" }
  dict set region_of [get_full_name $inst] $region
  if {[string match u_gate_* $name]} { dict set gates [get_full_name $inst] $region }
  lappend queue [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]] $region
}

# Follow each source through its tree to the registers and banks below it
while {[llength $queue] > 0} {
  set queue_next {}
  foreach {net region} $queue {
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set child [get_cells -of_objects $load]
      set child_name [get_full_name $child]
      if {[dict exists $region_of $child_name]} continue
      dict set region_of $child_name $region
      if {[dict exists $registers $child_name] || [get_property [get_lib_cells -of_objects $child] is_memory]} continue
      set outputs [get_pins -quiet -of_objects $child -filter "direction==output"]
      if {[llength $outputs] > 0} { lappend queue_next [get_nets -quiet -of_objects $outputs] $region }
    }
  }
  set queue $queue_next
}

# Group every instance and write its power
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tgroup\tregion\tinternal_w\tswitching_w\tleakage_w"
set counts [dict create]
foreach inst [get_cells *] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} continue
  set name [get_full_name $inst]
  set group logic
  if {[get_property $cell is_memory]} {
    set group banks
  } elseif {[dict exists $gates $name]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group registers
  } elseif {[dict exists $region_of $name]} {
    set group clock
  }
  set region none
  if {[dict exists $region_of $name]} { set region [dict get $region_of $name] }
  dict incr counts $group
  puts $table [join [list $name [get_property $inst ref_name] $group $region {*}[lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]] \t]
}
close $table
foreach group {clock registers logic banks} {
  if {![dict exists $counts $group]} { fail "$run: no instance in group $group" }
}
progress "$run: [dict get $counts clock] clock tree cells, [dict get $counts registers] registers,\
  [dict get $counts logic] logic cells, [dict get $counts banks] banks"
progress "$run: table $::env(POWER_TABLE)"
