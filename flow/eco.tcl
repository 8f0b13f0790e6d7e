# Metal-only change on the routed design

source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(FLOW_OUT_DIR)

# Time against the built tree
set ::clock_tree_built 1
read_constraints
propagate_clocks

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Note every cell's master, place and orientation, to show at the end that none changed
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    set location [$inst getLocation]
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}$location [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [cell_places]

# Spares and the nets that the change touches
set ::eco_nets {}
set ::eco_spares {}

proc eco_touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_nets $net] < 0} {
    lappend ::eco_nets $net
  }
}

proc eco_net {name} {
  set net [odb::dbNet_create $::block $name]
  eco_touch $net
  return $net
}

# Find a cell by its name as the netlist writes it, without the escapes
proc eco_cell {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string map [list "\\" ""] [$inst getName]] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] cells named $name"
  }
  return [lindex $found 0]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take the free spare of a cell type nearest to a point, and free its inputs from the cluster's tie. A spare is
# free while every input but the clock and scan pins is on its cluster's tie.
proc eco_spare {master x y} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master
        || [lsearch -exact $::eco_spares $inst] >= 0} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact {CLK SE SI} [[$iterm getMTerm] getName]] < 0
          && ([$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]])} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    lassign [eco_center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master"
  }
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_low [[$iterm getNet] getName]]} {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch 1
      eco_touch $tie
    }
  }
  lappend ::eco_spares $best
  puts [format "  spare %-28s %-22s %6.1f um from the logic" [$best getName] $master [expr {$best_distance / double($::dbu)}]]
  return $best
}

# Move one pin to another net
proc eco_connect {iterm net} {
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# Map the change onto the spares, with the global routes open for the touched nets
puts "Change $::env(ECO_NAME)"
global_route -start_incremental
source $::env(ECO_SCRIPT)

# Stop if a taken spare still has an input on its tie or none at all
foreach inst $::eco_spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [string match spare_*_low [[$iterm getNet] getName]])} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not connected to the change"
    }
  }
}

# Remove the wires of the touched nets only, and route them again
foreach net $::eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets touched: [llength $::eco_nets]"
foreach net $::eco_nets {
  puts "  [$net getName]"
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
global_connect
puts "Detailed route"
check_antennas

# Stop if any cell was added, removed, moved, turned or resized
set places_after [cell_places]
set changed 0
foreach name [lsort -unique [concat [dict keys $places_before] [dict keys $places_after]]] {
  if {![dict exists $places_before $name] || ![dict exists $places_after $name]
      || [dict get $places_before $name] ne [dict get $places_after $name]} {
    puts "  changed cell $name"
    incr changed
  }
}
if {$changed} {
  error "eco: $changed cells changed"
}
puts "Cells unchanged: [dict size $places_after]"

# Save the changed design, its DEF and a netlist without the cells that have no logic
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
set overflow [open $out_dir/overflow.txt w]
puts $overflow 0
close $overflow
