# Synthesis of snowbell_rfa

set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
set sdc_file $::env(SYNTH_SDC)

set_thread_count $::env(THREADS)

# Read the slow corner, LVT first and the bank macro last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)

# Bar the cells that the flow settings name
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register bit with its stored polarity, so that the RTL check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Count cells by unit in a run of its own, with unit borders kept and logic optimised across them
set count_units [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
if {$count_units} {
  set_keep_hierarchy -all -across
}

set parameters {}
foreach pair $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $pair
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc_file

# Kept borders hide the flat register names that the crossing exceptions use, so keep the clocks apart instead
if {$count_units} {
  set groups {}
  foreach clock [all_clocks] {
    lappend groups -group $clock
  }
  set_clock_groups -asynchronous {*}$groups
}

# Keep the instantiated clock gates, clock muxes and reset synchronizers as written
set wrapped [get_cells -quiet -hierarchical {u_gate_* u_mux_* u_rst_*}]
if {[llength $wrapped] > 0} {
  set_dont_touch $wrapped
}

synthesize

# Count cells by unit, then stop
if {$count_units} {
  report_cell_usage > $out_dir/cells_by_unit.rpt
  set units [open $out_dir/units.rpt w]
  set channel [open $out_dir/cells_by_unit.rpt]
  while {[gets $channel line] >= 0} {
    if {[regexp {^=== (\S+) ===} $line -> module]} {
      continue
    }
    if {[regexp {^\s+(\d+)\s+([\d.]+) cells$} $line -> count area]} {
      puts $units [format "%-32s %8d %10.1f" $module $count $area]
    }
  }
  close $channel
  close $units
  report_results
  exit 0
}

# Report the result
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record -flat $out_dir/registers.tsv
report_results

# Count cells by threshold flavour
set flavour_count [dict create L 0 R 0 SL 0]
set total 0
set channel [open $out_dir/cells.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count flavour]} {
    dict incr flavour_count $flavour $count
    incr total $count
  }
}
close $channel
set share [open $out_dir/vt_share.rpt w]
dict for {flavour count} $flavour_count {
  puts $share [format "%-3s %8d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $share

write_netlist -flat $out_dir/$top.v
