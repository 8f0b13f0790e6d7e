# Fill and final views

source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(FLOW_OUT_DIR)
set route_dir [file dirname $::env(FLOW_INPUT_DB)]

# Fill every gap in the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Carry the route's overflow and marker counts over; fillers add no metal but the rails
file copy -force $route_dir/overflow.txt $out_dir/overflow.txt
file copy -force $route_dir/drc.rpt $out_dir/drc.rpt

# Save the final database, its DEF and a netlist without the cells that have no logic
puts "Final"
report_design_area
write_db $out_dir/$::env(DESIGN_NAME).odb
write_def $out_dir/$::env(DESIGN_NAME).def
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [string match FILLER* [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out_dir/$::env(DESIGN_NAME).v
