# Hand-off views at one corner

source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(FLOW_OUT_DIR)
set corner $::env(FLOW_CORNER)
set name $::env(DESIGN_NAME)

# Time against the built tree
set ::clock_tree_built 1
read_constraints
propagate_clocks

# Extract the final routes with the platform's rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $out_dir/${name}_$corner.spef
write_spef $spef
read_spef $spef
puts "Views $corner"
report_worst_slack -max
report_worst_slack -min

# Keep the SPEF of the slow corner only, since both corners share one set of rules
if {$corner ne "slow"} {
  file delete $spef
}

# Write the timing model
write_timing_model -library_name ${name}_$corner -cell_name $name $out_dir/${name}_$corner.lib

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef {*}$::env(ABSTRACT_ARGS) $out_dir/$name.lef
}
