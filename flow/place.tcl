# Placement

source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(FLOW_OUT_DIR)

# Keep signals on M2 to M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place globally, driven by timing and routability
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Add the spare cells among the placed logic
source [file join [file dirname [info script]] spares.tcl]

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
global_connect

# Legalize
detailed_placement
improve_placement
check_placement

# Check that the supplies reach every cell and that every endpoint is timed
check_power_grid -net VDD
check_power_grid -net VSS
check_setup -verbose -unconstrained_endpoints -no_clock > $out_dir/check_setup.rpt

# Report timing at the slow corner, with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  > $out_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $out_dir/setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_design_area > $out_dir/area.rpt

# Count placed cells, taps apart
set cells 0
set cell_area 0.0
set taps 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set summary [open $out_dir/summary.rpt w]
puts $summary [format "placed cells   %d (taps %d more)" $cells $taps]
puts $summary [format "cell area      %.1f um2" $cell_area]
puts $summary [format "slvt share     %.1f%%" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "wns            %.1f ps" [sta::worst_slack -max]]
puts $summary [format "tns            %.1f ps" [sta::total_negative_slack -max]]
close $summary
report_wns
report_tns

write_db $out_dir/$::env(DESIGN_NAME).odb
write_def $out_dir/$::env(DESIGN_NAME).def
write_verilog $out_dir/$::env(DESIGN_NAME).v

# Route globally, after the database is saved, to find crowded places
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt
set summary [open $out_dir/summary.rpt a]
if {[file exists $out_dir/congestion.rpt] && [file size $out_dir/congestion.rpt] > 0} {
  puts $summary "overflow       yes, see congestion.rpt"
} else {
  puts $summary "overflow       none"
}
close $summary
