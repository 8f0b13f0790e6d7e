# Hold repair on sign-off's extraction of the routed design

source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(FLOW_OUT_DIR)

# Time against the built tree
set ::clock_tree_built 1
read_constraints
propagate_clocks

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Read the routes as sign-off extracts them. The router's own extraction puts the spine and tree wires at
# about a third of their capacitance, so its repair passes ends that sign-off finds short of hold.
read_spef $::env(FLOW_SPEF)
puts [format "Before repair: hold %.2f ps, setup %.2f ps" [sta::worst_slack -min] [sta::worst_slack -max]]

# Pad the ends that miss the margin with the kit's hold cells, and route the nets that changed
unset_dont_use [lmap cell $::env(HOLD_CELLS) {string cat $cell _ASAP7_75t_R}]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
set overflow [open $out_dir/overflow.txt w]
if {[file exists $out_dir/congestion.rpt] && [file size $out_dir/congestion.rpt] > 0} {
  puts $overflow "yes"
  close $overflow
  error "the incremental global route left overflow, see $out_dir/congestion.rpt"
}
puts $overflow 0
close $overflow
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
global_connect
puts "Detailed route"
check_antennas

write_db $out_dir/$::env(DESIGN_NAME).odb
write_def $out_dir/$::env(DESIGN_NAME).def
