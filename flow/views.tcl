# Hand-off models and abstract at one corner

source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(FLOW_OUT_DIR)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set name $::env(DESIGN_NAME)

# Time against the built tree on the hand-off routes
set ::clock_tree_built 1
read_constraints
propagate_clocks
read_spef $out_dir/${name}_$corner.spef
puts "Views $mode $corner"
report_worst_slack -max
report_worst_slack -min

# Write the timing model, named by corner, and by mode outside the functional one
set model [expr {$mode eq "func" ? "${name}_$corner" : "${name}_${mode}_$corner"}]
write_timing_model -library_name $model -cell_name $name $out_dir/$model.lib

# Write the abstract once, from the functional slow session
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef {*}$::env(ABSTRACT_ARGS) $out_dir/$name.lef
}
