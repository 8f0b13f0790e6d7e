# Clock trees and timing repair

source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(FLOW_OUT_DIR)
set db [ord::get_db]

source [file join [file dirname [info script]] clock_balance.tcl]

# Estimate clock wires on the layer that the trees will take
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Take the banks off their clock until the register trees stand, or the builder gives them a macro tree of their own
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_NAME)} {
    [$inst findITerm clk] disconnect
  }
}

# Feed the ungated sinks of clk_line from one buffer beside the gates, so that the trunk drives the four gates and that buffer alone
set line_mux [$block findInst $::env(CTS_LINE_MUX)]
set trunk [[$line_mux findITerm Y] getNet]
set gates {}
foreach region $::env(CTS_REGIONS) {
  lappend gates [$block findInst u_gate_$region.u_cell]
}
set ungated_root [odb::dbInst_create $block [$db findMaster $::env(CTS_ROOT_BUFFER)] clock_line_ungated_root]
set ungated [odb::dbNet_create $block clock_line_ungated]
foreach iterm [$trunk getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [lsearch $gates [$iterm getInst]] < 0} {
    $iterm disconnect
    $iterm connect $ungated
  }
}
[$ungated_root findITerm A] connect $trunk
[$ungated_root findITerm Y] connect $ungated
set gate_box [[lindex $gates end] getBBox]
$ungated_root setLocation [$gate_box xMax] [$gate_box yMin]
$ungated_root setPlacementStatus PLACED
detailed_placement

# Size up the regional gates, which the RTL gives as the smallest cell; they keep their places beside the trunk
foreach region $::env(CTS_REGIONS) {
  set gate [$block findInst u_gate_$region.u_cell]
  $gate swapMaster [$db findMaster $::env(CTS_GATE_CELL)]
  $gate setPlacementStatus PLACED
}

# Find the clock gates behind the regional gates, on the ungated root and on the other root muxes
set subgate_feeds [list $ungated]
foreach gate $gates {
  lappend subgate_feeds [[$gate findITerm GCLK] getNet]
}
foreach mux $::env(CTS_OTHER_MUXES) {
  lappend subgate_feeds [[[$block findInst $mux] findITerm Y] getNet]
}
set subgates {}
set subgate_places {}
foreach feed $subgate_feeds {
  foreach iterm [$feed getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [is_clock_gate $inst] && [lsearch $gates $inst] < 0} {
      lappend subgates $inst
      lappend subgate_places [expr {[lsearch $gates [[driver_of $feed] getInst]] >= 0 ? $::env(CTS_SUBGATE_PLACE) \
        : $::env(CTS_SUBGATE_ROOT_PLACE)}]
    }
  }
}

# Drive each far region from a spine: a buffer beside its gate and a wire on the upper layers to a buffer amid
# the region's registers, from which the region's tree is built. A long spine is cheaper per micron than the
# tree's own branches. It keeps the least width, because the kit's next width on M6 and M7 needs cuts as wide
# as the metal, which the router does not build.
set region_trees [dict create]
foreach region $::env(CTS_SPINE_REGIONS) {
  set gate [$block findInst u_gate_$region.u_cell]
  set gated [[$gate findITerm GCLK] getNet]
  set driver [odb::dbInst_create $block [$db findMaster $::env(CTS_SPINE_DRIVER)] clock_spine_driver_$region]
  set spine [odb::dbNet_create $block clock_spine_$region]
  set tap_buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_SPINE_BUFFER)] clock_spine_tap_$region]
  set tap [odb::dbNet_create $block clock_tap_$region]

  # Move the registers to the tap, and put its buffer at their mean place, or just above a bank there
  set total_x 0.0
  set total_y 0.0
  set count 0
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set places [list [[$iterm getInst] getLocation]]
      if {[lsearch $subgates [$iterm getInst]] >= 0} {
        set places [gated_places [$iterm getInst]]
      }
      foreach place $places {
        lassign $place x y
        set total_x [expr {$total_x + $x}]
        set total_y [expr {$total_y + $y}]
        incr count
      }
      $iterm disconnect
      $iterm connect $tap
    }
  }
  set tap_x [expr {round($total_x / $count)}]
  set tap_y [expr {round($total_y / $count)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && $tap_x > [$box xMin] && $tap_x < [$box xMax] && $tap_y > [$box yMin] \
      && $tap_y < [$box yMax]} {
      set tap_y [expr {[$box yMax] + $dbu}]
    }
  }

  # Wire and place the spine
  [$driver findITerm A] connect $gated
  [$driver findITerm Y] connect $spine
  [$tap_buffer findITerm A] connect $spine
  [$tap_buffer findITerm Y] connect $tap
  set gate_box [$gate getBBox]
  $driver setLocation [$gate_box xMax] [$gate_box yMin]
  $driver setPlacementStatus PLACED
  $tap_buffer setLocation $tap_x $tap_y
  $tap_buffer setPlacementStatus PLACED
  set_net_routing -layers $::env(CTS_SPINE_LAYERS) [get_nets [$spine getName]]

  # Split the spine with repeaters evenly along it, since its delay grows with the square of its length
  set repeaters $::env(CTS_SPINE_REPEATERS)
  for {set index 1} {$index <= $repeaters} {incr index} {
    set share [expr {double($index) / ($repeaters + 1)}]
    set x [expr {round([$gate_box xMax] + $share * ($tap_x - [$gate_box xMax]))}]
    set y [expr {round([$gate_box yMin] + $share * ($tap_y - [$gate_box yMin]))}]
    set repeater [odb::dbInst_create $block [$db findMaster $::env(CTS_SPINE_DRIVER)] clock_spine_repeater_${region}_$index]
    set segment [odb::dbNet_create $block clock_spine_${region}_$index]
    [$tap_buffer findITerm A] disconnect
    [$repeater findITerm A] connect [[$driver findITerm Y] getNet]
    [$repeater findITerm Y] connect $segment
    [$tap_buffer findITerm A] connect $segment
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set_net_routing -layers $::env(CTS_SPINE_LAYERS) [get_nets [$segment getName]]
    set driver $repeater
  }
  dict set region_trees $region [$tap getName]
  puts [format "Spine %-9s %5d registers, tap at (%.1f, %.1f)" $region $count [um $tap_x] [um $tap_y]]
}

# Size up the gates below the roots, and handle each by its setting. With leaf_level, its registers stay on the
# root's tree while the tree is built, and the gate is split among them afterwards. The other settings serve the
# entry gate trials: beside the root with a tree of the builder's behind it (tap), the same fed from the spine's
# wire (spine), amid its registers as a sink of the tree (registers), or in copies behind the leaf buffers of its
# registers (leaves).
set subgate_trees {}
set tap_fed {}
set leaf_fed [dict create]
set grafted [dict create]
foreach subgate $subgates place $subgate_places {
  $subgate swapMaster [$db findMaster $::env(CTS_SUBGATE_CELL)]
  set places [gated_places $subgate]
  set output [[$subgate findITerm GCLK] getNet]
  if {$place in {tap spine}} {
    set feeder [[driver_of [[$subgate findITerm CLK] getNet]] getInst]
    set box [$feeder getBBox]
    $subgate setLocation [$box xMax] [$box yMin]
    if {$place eq "spine" && [string match clock_spine_tap_* [$feeder getName]]} {
      [$subgate findITerm CLK] disconnect
      [$subgate findITerm CLK] connect [[$feeder findITerm A] getNet]
    }
    lappend tap_fed $subgate
    lappend subgate_trees [$output getName]
  } elseif {$place eq "leaf_level"} {
    set feed [[$subgate findITerm CLK] getNet]
    set box [[[driver_of $feed] getInst] getBBox]
    $subgate setLocation [$box xMax] [$box yMin]
    set registers {}
    foreach iterm [$output getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $feed
        lappend registers $iterm
      }
    }
    [$subgate findITerm CLK] disconnect
    dict set grafted $subgate [list $feed $registers]
  } elseif {$place eq "registers"} {
    $subgate setLocation {*}[mean_place $places]
    lappend subgate_trees [$output getName]
  } elseif {$place eq "leaves"} {
    set feed [[$subgate findITerm CLK] getNet]
    set registers {}
    foreach iterm [$output getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $feed
        lappend registers $iterm
      }
    }
    [$subgate findITerm CLK] disconnect
    dict set leaf_fed $subgate $registers
  } else {
    error "[$subgate getName] is to be placed by $place, not spine, leaf_level, tap, registers or leaves"
  }
  $subgate setPlacementStatus PLACED
  lassign [$subgate getLocation] x y
  puts [format "Second-level gate %s, %s, %d registers, %s, at (%.1f, %.1f)" [$subgate getName] \
    $::env(CTS_SUBGATE_CELL) [llength $places] $place [um $x] [um $y]]
}
detailed_placement
estimate_parasitics -placement

# Build a tree behind each regional gate and the ungated buffer, and one each from the client and APB muxes
set line_trees [list clock_line_ungated]
foreach gate $gates region $::env(CTS_REGIONS) {
  if {![dict exists $region_trees $region]} {
    dict set region_trees $region [[[$gate findITerm GCLK] getNet] getName]
  }
  lappend line_trees [dict get $region_trees $region]
}
set other_trees {}
foreach mux $::env(CTS_OTHER_MUXES) {
  lappend other_trees [[[[$block findInst $mux] findITerm Y] getNet] getName]
}
set clock_cells {}
foreach cell $::env(CTS_BUFFERS) {
  lappend clock_cells ${cell}_ASAP7_75t_L
}

# Keep the gates beside a tap off it while the trees are built, so that the tap's tree takes them in at no level
set tap_nets {}
foreach subgate $tap_fed {
  lappend tap_nets [[$subgate findITerm CLK] getNet]
  [$subgate findITerm CLK] disconnect
}
clock_tree_synthesis -buf_list $clock_cells -clk_nets [concat $line_trees $subgate_trees $other_trees] {*}$::env(CTS_TOOL_ARGS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
foreach subgate $tap_fed net $tap_nets {
  [$subgate findITerm CLK] connect $net
}

# Take the registers of each gate beside a root off the tree that was built with them, and drive them from copies
# of the gate, one at each cluster of them, where the tree had its leaf buffers. A spine feeds the copies through
# a buffer of its own beside its tap, so that their clock pins do not load the tap that drives the region's tree,
# and through one level of buffers, each for a few copies. The copies then stand in the tree's last level and the
# gated registers keep its depth. Buffers of the region's tree left without loads are removed.
set gate_feeds [dict create]
dict for {subgate info} $grafted {
  lassign $info feed registers
  set output [[$subgate findITerm GCLK] getNet]
  set emptied {}
  foreach iterm $registers {
    lappend emptied [$iterm getNet]
    $iterm disconnect
    $iterm connect $output
  }
  foreach net [lsort -unique $emptied] {
    remove_unloaded $net
  }

  # Feed the copies of every gate on one root from a buffer of their own beside it, on a spine's wire where the
  # root is a spine's tap
  if {![dict exists $gate_feeds [$feed getName]]} {
    set feeder [[driver_of $feed] getInst]
    set source $feed
    set name [string map {. _} [$feed getName]]
    if {[regexp {^clock_spine_tap_(\w+)$} [$feeder getName] -> region]} {
      set source [[$feeder findITerm A] getNet]
      set name $region
    }
    set gate_tap [odb::dbInst_create $block [$db findMaster $::env(CTS_SPINE_BUFFER)] clock_gate_feed_$name]
    set root [odb::dbNet_create $block clock_gate_tap_$name]
    [$gate_tap findITerm A] connect $source
    [$gate_tap findITerm Y] connect $root
    set box [$feeder getBBox]
    $gate_tap setLocation [$box xMin] [$box yMax]
    $gate_tap setPlacementStatus PLACED
    dict set gate_feeds [$feed getName] $root
  }
  set root [dict get $gate_feeds [$feed getName]]
  set copies [clone_gate $subgate $::env(CTS_SUBGATE_CLUSTER)]
  foreach copy $copies {
    [$copy findITerm CLK] connect $root
  }
  puts [format "Second-level gate %s in %d copies at its register clusters" [$subgate getName] [llength $copies]]
}

# Build a tree from each new root to its copies
set copy_roots [lmap root [dict values $gate_feeds] {$root getName}]
if {[llength $copy_roots] > 0} {
  clock_tree_synthesis -buf_list $clock_cells -clk_nets $copy_roots {*}$::env(CTS_TOOL_ARGS) \
    -sink_clustering_size $::env(CTS_SUBGATE_FANOUT)
}

# Where a region's tree now starts with one buffer, drive that buffer's loads from the tap itself, since the
# buffer is a level that the builder added for registers that have left the tree
foreach feed [dict keys $gate_feeds] {
  set net [$block findNet $feed]
  set repeaters [lmap iterm [$net getITerms] {
    expr {[$iterm getIoType] eq "INPUT" && [is_clock_repeater [$iterm getInst]] ? [$iterm getInst] : [continue]}}]
  if {[llength $repeaters] == 1} {
    set lone [lindex $repeaters 0]
    set below [[$lone findITerm Y] getNet]
    foreach iterm [$below getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    puts [format "Removed %s, the lone tree buffer on %s" [$lone getName] $feed]
    odb::dbInst_destroy $lone
    odb::dbNet_destroy $below
  }
}

# Give each gate taken off the tree a copy on every leaf net that reaches its registers, and move those registers
# behind the copy. The leaf buffer then drives a few copies where it drove many registers, which wins back part of
# the copy's delay. Copies in place of the leaf buffers came out slower, since the level above then drives them all.
dict for {subgate registers} $leaf_fed {
  set groups [dict create]
  foreach iterm $registers {
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set index 0
  dict for {leaf_name iterms} $groups {
    if {$index == 0} {
      set copy $subgate
      set output [[$subgate findITerm GCLK] getNet]
    } else {
      set copy [odb::dbInst_create $block [$subgate getMaster] [$subgate getName]_copy_$index]
      set output [odb::dbNet_create $block [[[$subgate findITerm GCLK] getNet] getName]_copy_$index]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$subgate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $output
    }
    [$copy findITerm CLK] connect [$block findNet $leaf_name]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    $copy setLocation {*}[mean_place [lmap iterm $iterms {[$iterm getInst] getLocation}]]
    $copy setPlacementStatus PLACED
    incr index
  }
  puts [format "Second-level gate %s in %d copies at the leaves" [$subgate getName] $index]
}
if {[dict size $leaf_fed] + [dict size $grafted] > 0} {
  detailed_placement
}
estimate_parasitics -placement

# Hang each bank pair's clock pins on one buffer in its pin channel, fed from the bank tree where the arrival
# puts the banks the lead ahead of the bank registers; delay cells in the channel then cover the rest of hold.
# The search stops at second-level gates, which would gate the banks' clock too.
set bank_nets [list [$block findNet [dict get $region_trees banks]]]
set bank_registers [mean_arrival_of $bank_nets]
set bank_target [expr {$bank_registers - $::env(CTS_BANK_LEAD)}]
set candidates {}
set queue $bank_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue current]
  lappend candidates $current
  foreach iterm [$current getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [is_clock_repeater [$iterm getInst]]} {
      lappend queue [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set bank_buffer [$db findMaster $::env(CTS_BANK_BUFFER)]

# Find a bank's SRAM clock pins, one or two by its wrapper
proc bank_clock_pins {bank} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_NAME) && [string match $bank.* [$inst getName]]} {
      lappend pins [$inst findITerm clk]
    }
  }
  if {[llength $pins] == 0} {
    error "no $::env(MACRO_NAME) in $bank"
  }
  return $pins
}
puts [format "Bank clocks, bank registers at %.1f ps, aiming at %.1f ps" $bank_registers $bank_target]
set pair_index 0
foreach {west east} $::env(BANK_PAIRS) {
  set west_pins [bank_clock_pins $west]
  set east_pins [bank_clock_pins $east]
  set pins [concat $west_pins $east_pins]
  set west_x [tcl::mathfunc::max {*}[lmap pin $west_pins {[$pin getBBox] xMax}]]
  set east_x [tcl::mathfunc::min {*}[lmap pin $east_pins {[$pin getBBox] xMin}]]
  set x [expr {($west_x + $east_x) / 2}]
  set y [expr {[tcl::mathfunc::min {*}[lmap pin $pins {[$pin getBBox] yMin}]] - $dbu}]
  set buffer [odb::dbInst_create $block $bank_buffer clock_bank_buffer_$pair_index]
  set pair_net [odb::dbNet_create $block clock_bank_pair_$pair_index]
  [$buffer findITerm Y] connect $pair_net
  foreach pin $pins {
    $pin connect $pair_net
  }
  $buffer setLocation [expr {$x - [$bank_buffer getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED

  # Feed it from the nearest net of the tree that is early enough for the stage delay seen so far,
  # then delay it up to the aim
  set stage $::env(CTS_BANK_STAGE_DELAY)
  for {set round 0} {$round < 3} {incr round} {
    set ranked {}
    set late {}
    foreach net $candidates {
      set driver [driver_of $net]
      set source_arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
      set spare [expr {$bank_target - $stage - $source_arrival}]
      if {$spare < 0} {
        lappend late [list [expr {-$spare}] $net $source_arrival]
        continue
      }
      set driver_box [[$driver getInst] getBBox]
      set distance [expr {abs([um [$driver_box xMin]] - [um $x]) + abs([um [$driver_box yMin]] - [um $y])}]
      lappend ranked [list [expr {$spare + 0.3 * $distance}] $net $source_arrival]
    }

    # Take the earliest net when none leaves room for the stage, and let the balancing below catch up
    if {[llength $ranked] == 0} {
      set ranked $late
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] score source source_arrival
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $source
    estimate_parasitics -placement
    set arrival [late_arrival [lindex $pins 0]]
    if {$arrival <= $bank_target + $::env(CTS_DELAY_STEP) / 2.0} {
      break
    }
    set stage [expr {$arrival - $source_arrival}]
  }
  set step $::env(CTS_DELAY_STEP)
  set added 0
  while {$bank_target - $arrival > $step / 2.0 && $added < 12} {
    insert_buffer -load_pins [list [[$buffer findITerm A] getName]] -buffer_cell $::env(CTS_DELAY_CELL) \
      -location [list [um $x] [um $y]] -buffer_name clock_delay_bank_pair_$pair_index -net_name clock_delayed_bank_pair_$pair_index
    estimate_parasitics -placement
    set now [late_arrival [lindex $pins 0]]
    set step [expr {max($now - $arrival, 1.0)}]
    set arrival $now
    incr added
  }
  puts [format "  %-8s %-8s from %-40s %2d delay cells, at %6.1f ps" $west $east [$source getName] $added $arrival]
  incr pair_index
}
detailed_placement
estimate_parasitics -placement

# Delay the earlier clk_line trees at their roots until all meet the latest, so that the gates keep one trunk arrival
balance_trees [line_tree_nets 0] -placement $::env(CTS_BALANCE_RESERVE)

# Delay the tree of the gate copies on each other root until it meets that root's own tree
foreach mux $::env(CTS_OTHER_MUXES) {
  set root [[[$block findInst $mux] findITerm Y] getNet]
  set copies [$block findNet clock_gate_tap_[string map {. _} [$root getName]]]
  if {$copies ne "NULL"} {
    balance_trees [list [$root getName] [$copies getName]] -placement 0
  }
}
detailed_placement
estimate_parasitics -placement

# Lay the scan clock to the three root muxes as branches of repeaters, with delay cells at the head of each branch
# so that in shift every domain's registers see scan_clk about as late as the latest domain's. Otherwise the
# register-to-register paths between domains, which shift mode times, fail hold by the difference of the trees.
set scan_port [$block findBTerm $::env(SCAN_CLOCK_PORT)]
set scan_net [$scan_port getNet]
set muxes [concat [list $line_mux] [lmap mux $::env(CTS_OTHER_MUXES) {$block findInst $mux}]]
set old_repeaters {}
set queue [list $scan_net]
while {[llength $queue] > 0} {
  set queue [lassign $queue current]
  foreach iterm [$current getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [is_clock_repeater [$iterm getInst]]} {
      lappend old_repeaters [$iterm getInst]
      lappend queue [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
foreach mux $muxes {
  [$mux findITerm B1] disconnect
}
foreach inst $old_repeaters {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && $output ne $scan_net} {
    odb::dbNet_destroy $output
  }
}
set repeater [$db findMaster $::env(CTS_SCAN_REPEATER)]
set pin_box [[lindex [$scan_port getBPins] 0] getBBox]
set scan_root [odb::dbNet_create $block scan_clock_root]
set port_buffer [odb::dbInst_create $block $repeater scan_clock_port_buffer]
[$port_buffer findITerm A] connect $scan_net
[$port_buffer findITerm Y] connect $scan_root
$port_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + $dbu}]
$port_buffer setPlacementStatus PLACED
set scan_cells [list $port_buffer]
set branch_heads {}
foreach mux $muxes {
  set tag [lindex [split [$mux getName] .] 0]
  set target [$mux findITerm B1]
  set target_box [$target getBBox]
  set x0 [$pin_box xMin]
  set y0 [$pin_box yMax]
  set x1 [expr {([$target_box xMin] + [$target_box xMax]) / 2}]
  set y1 [expr {([$target_box yMin] + [$target_box yMax]) / 2}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pitch [expr {round($::env(CTS_SCAN_REPEATER_PITCH) * $dbu)}]
  set net $scan_root
  set head ""
  for {set step 1} {$step * $pitch < $length} {incr step} {
    set along [expr {$step * $pitch}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
    }
    set cell [odb::dbInst_create $block $repeater scan_clock_repeater_${tag}_$step]
    set next [odb::dbNet_create $block scan_clock_${tag}_$step]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $next
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend scan_cells $cell
    if {$head eq ""} {
      set head $cell
    }
    set net $next
  }
  $target connect $net
  if {$head eq ""} {
    set head $mux
  }
  lappend branch_heads [list $mux $head]
}
detailed_placement
estimate_parasitics -placement

# Measure each domain's tree from its mux, and the scan clock at each mux, which shift mode alone times
set tree_nets [dict create [$line_mux getName] [line_tree_nets]]
foreach mux [lrange $muxes 1 end] name $other_trees {
  dict set tree_nets [$mux getName] [list $name]
}
set scan_total {}
foreach mux $muxes {
  lappend scan_total [expr {[scan_arrival $mux] + [tree_latency $mux [dict get $tree_nets [$mux getName]]]}]
}
set scan_target [tcl::mathfunc::max {*}$scan_total]
puts [format "Scan clock balance, aiming at %.1f ps" $scan_target]
foreach pair $branch_heads {
  lassign $pair mux head
  set latency [tree_latency $mux [dict get $tree_nets [$mux getName]]]
  set arrival [scan_arrival $mux]
  set before $arrival
  set step $::env(CTS_DELAY_STEP)
  set added 0
  while {$scan_target - $latency - $arrival > $step / 2.0 && $added < 40} {
    set box [$head getBBox]
    set cell [insert_buffer -load_pins [list [$head getName]/[expr {$head eq $mux ? "B1" : "A"}]] \
      -buffer_cell $::env(CTS_DELAY_CELL) -location [list [um [$box xMin]] [um [$box yMin]]] \
      -buffer_name scan_clock_delay -net_name scan_clock_delayed]
    set head [$block findInst [get_full_name $cell]]
    lappend scan_cells $head
    estimate_parasitics -placement
    set now [scan_arrival $mux]
    set step [expr {max($now - $arrival, 1.0)}]
    set arrival $now
    incr added
  }
  puts [format "  %-20s tree %6.1f ps, scan clock %6.1f ps, %2d delay cells, now %6.1f ps" \
    [$mux getName] $latency $before $added [expr {$arrival + $latency}]]
}

# Keep repairs off the scan clock, which functional timing sees as a plain net
foreach cell $scan_cells {
  set_dont_touch [get_cells [$cell getName]]
  set_dont_touch [get_nets [[[$cell findITerm Y] getNet] getName]]
}
set_dont_touch [get_nets [$scan_net getName]]
detailed_placement
estimate_parasitics -placement

# Restitch the scan chains along the built trees
source [file join [file dirname [info script]] scan_restitch.tcl]
restitch_scan_chains $out_dir

# Time against the built tree, so that the port budgets follow the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
propagate_clocks
estimate_parasitics -placement
puts "Before repair"
report_worst_slack -max
report_worst_slack -min

# Buffer every port that switches; buffer_ports passes by the scan controls, which case analysis holds
buffer_ports -buffer_cell $::env(PORT_BUFFER)
foreach port $::env(PORT_BUFFER_HELD) {
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
      -location [list [um [$box xMin]] [expr {[um [$box yMax]] + 1.0}]] \
      -buffer_name ${port}_buffer -net_name ${port}_buffered
  }
}

# Keep each port's own buffer through the repairs, which would take one out of a reset path with slack to spare
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    set_dont_touch [get_cells [[[lindex $iterms 0] getInst] getName]]
  }
}

# Repair slew and load with the scan controls free, since case analysis hides their buffer trees, then setup and hold
# in both modes at both corners
release_case_ports $::env(PORT_BUFFER_HELD)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
read_constraints
propagate_clocks
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Free the kit's delay cells for hold alone; synthesis bars them with the other weak cells
unset_dont_use [lmap cell $::env(HOLD_CELLS) {string cat $cell _ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement
global_connect

# Report the repaired timing
estimate_parasitics -placement
puts "After repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  > $out_dir/hold_paths.rpt

# Save the tree
write_db $out_dir/$::env(DESIGN_NAME).odb
write_def $out_dir/$::env(DESIGN_NAME).def
