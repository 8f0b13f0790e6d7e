# Read-back of the abstract and the functional timing models

set views_dir $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
set corners {slow fast}
set faults 0

proc fault {message} {
  puts "FAIL  $message"
  incr ::faults
}

# Read the abstract and both timing models
read_lef $::env(TECH_LEF)
read_lef $views_dir/$name.lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views_dir/${name}_$corner.lib
}

puts "Model check"

# Report the abstract's outline and pins
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
  fault "$name.lef has no macro $name"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]
puts [format "%-22s %s, class %s, %.3f x %.3f um, area %.1f um2" "LEF" $name [$master getType] $width $height \
  [expr {$width * $height}]]
puts [format "%-22s %d signal, supplies %s" "LEF pins" [llength $lef_pins] [join [lsort $supply_pins] {, }]]

# Report each model's area, pins and arcs, and compare its pins with the abstract's
foreach corner $corners {
  set library [sta::find_liberty ${name}_$corner]
  if {$library eq "NULL"} {
    fault "${name}_$corner.lib has no library ${name}_$corner"
    continue
  }
  set cell [$library find_liberty_cell $name]
  if {$cell eq "NULL"} {
    fault "${name}_$corner.lib has no cell $name"
    continue
  }
  set lib_pins {}
  foreach pin [get_lib_pins ${name}_$corner/$name/*] {
    if {![$pin is_bus]} {
      lappend lib_pins [get_name $pin]
    }
  }
  set lib_pins [lsort $lib_pins]
  array unset roles
  foreach arc_set [$cell timing_arc_sets] {
    incr roles([$arc_set role])
  }
  puts [format "%-22s area %.1f um2, %d pins" "Liberty $corner" [get_property [get_lib_cells ${name}_$corner/$name] area] \
    [llength $lib_pins]]
  foreach role [lsort [array names roles]] {
    puts [format "  %-20s %5d arc sets" $role $roles($role)]
  }
  if {$lib_pins ne $lef_pins} {
    set missing [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
    set extra [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
    fault "$corner model and abstract differ in pins: not in the model [lrange $missing 0 4], not in the abstract [lrange $extra 0 4]"
  }
  if {![info exists roles(Reg\ Clk\ to\ Q)] || ![info exists roles(setup)] || ![info exists roles(hold)]} {
    fault "$corner model lacks clock-to-output, setup or hold arcs"
  }
}

# Link one instance of the block, which needs the abstract and the models to agree
set ports {}
set declarations {}
set connections {}
foreach port [get_lib_pins ${name}_slow/$name/*] {
  if {[$port is_bus_bit]} {
    continue
  }
  set port_name [regsub {\[.*} [$port bus_name] {}]
  set range ""
  if {[$port is_bus]} {
    set bits [lmap bit [get_lib_pins ${name}_slow/$name/$port_name\[*\]] {regsub {.*\[(\d+)\]$} [get_name $bit] {\1}}]
    set bits [lsort -integer $bits]
    set range "\[[lindex $bits end]:[lindex $bits 0]\] "
  }
  lappend ports $port_name
  lappend declarations "  [get_property $port direction] $range$port_name;"
  lappend connections "    .$port_name\($port_name\)"
}
set wrapper [open $views_dir/check_top.v w]
puts $wrapper "module views_check_top ([join $ports {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  $name u_block (\n[join $connections ,\n]\n  );"
puts $wrapper "endmodule"
close $wrapper
read_verilog $views_dir/check_top.v
link_design views_check_top

# Report a few arcs at both corners, as min:max at the slow corner, then at the fast one
set samples {
  clk_line clk_line
  clk_line dec_out_valid
  clk_line line_valid
  clk_cli cli_valid
  pclk apb_pready
  pclk apb_psel
}
foreach {from to} $samples {
  with_output_to_variable text [list report_edges -from u_block/$from -to u_block/$to]
  if {![regexp {\^ -> } $text]} {
    fault "no arc from $from to $to: [string trim $text]"
    continue
  }
  puts -nonewline $text

  # Check that the fast model's clock-to-output is below the slow one's
  if {[regexp {Reg Clk to Q} $text]} {
    foreach {- slow_min slow_max fast_min fast_max} [regexp -all -inline {([-\d.]+):([-\d.]+):([-\d.]+):([-\d.]+)} $text] {
      if {$fast_max >= $slow_min} {
        fault "$from to $to: fast clock-to-output $fast_max ps is not below the slow $slow_min ps"
      }
    }
  }
}

if {$faults} {
  puts "Model check: $faults faults"
  exit 1
}
puts "Model check: LEF and both functional models read and linked, no faults"
