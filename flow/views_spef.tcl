# Read-back of the hand-off netlist and SPEF

set views_dir $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)

# Read the slow corner, the cells' abstracts and the netlist
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_verilog $views_dir/$name.v
link_design $name

# Annotate the routes
read_spef $views_dir/${name}_slow.spef
with_output_to_variable text {report_parasitic_annotation -report_unannotated}

puts "SPEF check"
puts [format "%-22s %d instances, %d nets" "Netlist" [llength [get_cells *]] [llength [get_nets *]]]

# Accept only unannotated drivers without a load, which have no wire
set floating 0
set faults 0
foreach line [split $text \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  # Take a port's net by its name, which the netlist gives it
  if {[llength [get_pins -quiet $pin]]} {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
  } elseif {[llength [get_ports -quiet $pin]]} {
    set net [get_nets -quiet $pin]
  } else {
    puts "FAIL  $pin is neither a pin nor a port"
    incr faults
    continue
  }
  set loads {}
  if {[llength $net] && $net ne "NULL"} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    puts "FAIL  $pin drives a load but has no parasitics"
    incr faults
  } else {
    incr floating
  }
}
if {![regexp {Found (\d+) partially unannotated} $text -> partial]} {
  puts "FAIL  no annotation summary"
  exit 1
}
puts [format "%-22s %d drivers without a load and without parasitics, %d partly annotated" "SPEF" $floating $partial]
if {$faults || $partial} {
  puts "SPEF check: faults"
  exit 1
}
puts "SPEF check: netlist linked and every driven net annotated"
