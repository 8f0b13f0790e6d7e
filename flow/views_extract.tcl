# Extraction of the final routes for hand-off

set views_dir $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)

# Read the final layout from its DEF
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(VIEWS_DEF)

# Give each cut layer the kit's resistance per cut
# The technology LEF has none, and the kit's wire settings give them in kilohms, so they are read from
# there and set in ohms on the database, where the extractor takes them.
set tech [ord::get_db_tech]
set settings [open $::env(SET_RC_TCL)]
set cuts 0
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    puts [format "cut %-4s %6.2f ohm" $layer [expr {$kilohms * 1000.0}]]
    incr cuts
  }
}
close $settings
if {$cuts == 0} {
  puts "Error: no via resistance in $::env(SET_RC_TCL)"
  exit 1
}

# Extract with the platform's rules, which hold one model for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views_dir/${name}_slow.spef
file copy -force $views_dir/${name}_slow.spef $views_dir/${name}_fast.spef
puts "Extraction: $views_dir/${name}_slow.spef and ${name}_fast.spef"
