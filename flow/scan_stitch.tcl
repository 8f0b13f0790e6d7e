# Scan chains

source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(FLOW_OUT_DIR)
set db [ord::get_db]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Trace a clock net back to its port through buffers, clock gates and the root muxes' functional input
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      ICG*    {set pin CLK}
      AO22*   {set pin A1}
      BUF*    -
      INV*    -
      HB*     {set pin A}
      default {return ""}
    }
    set net [[$inst findITerm $pin] getNet]
  }
}

# Collect the scan flops with their domains
set flops {}
array set domain_of_net {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![info exists domain_of_net($key)]} {
    set domain_of_net($key) [clock_port $clock_net]
    if {$domain_of_net($key) eq ""} {
      error "no clock port found behind [$inst getName]"
    }
  }
  set domain($inst) $domain_of_net($key)
  lappend flops $inst
}

# Keep each synchronizer's first stage directly ahead of its next stage, so that it feeds nothing else
array set next_stage {}
foreach inst $flops {
  if {[regexp {^(.*)\.(sync|reset)_last\M} [$inst getName] -> prefix kind]} {
    set last_of($prefix,$kind) $inst
  }
}
set units {}
set paired {}
foreach inst $flops {
  if {[regexp {^(.*)\.(sync|reset)_first\M} [$inst getName] -> prefix kind]} {
    if {![info exists last_of($prefix,$kind)]} {
      error "synchronizer [$inst getName] has no next stage"
    }
    set last $last_of($prefix,$kind)
    if {$domain($last) ne $domain($inst)} {
      error "synchronizer [$inst getName] spans two domains"
    }
    set next_stage($inst) $last
    lappend paired $last
  }
}
set paired [lsort $paired]
foreach inst $flops {
  if {[lsearch -sorted $paired $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set members [list $inst]
  if {[info exists next_stage($inst)]} {
    lappend members $next_stage($inst)
  }
  lappend units [list $x $y [llength $members] $members $domain($inst)]
}

# Count the flops of each domain
array set domain_flops {}
foreach unit $units {
  set name [lindex $unit 4]
  if {![info exists domain_flops($name)]} {
    set domain_flops($name) 0
  }
  incr domain_flops($name) [lindex $unit 2]
}
set domains [lsort [array names domain_flops]]

# Share the chains out: each domain first gets what its size needs, then the longest chains are split
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_MAX)
set needed 0
foreach name $domains {
  set domain_chains($name) [expr {max(1, ($domain_flops($name) + $chain_limit - 1) / $chain_limit)}]
  incr needed $domain_chains($name)
}
if {$needed > $chain_count} {
  error "the domains need $needed chains of at most $chain_limit flops, and only $chain_count exist"
}
for {set spare [expr {$chain_count - $needed}]} {$spare > 0} {incr spare -1} {
  set longest [lindex [lsort -real -decreasing -index 1 [lmap name $domains {
    list $name [expr {double($domain_flops($name)) / $domain_chains($name)}]}]] 0 0]
  incr domain_chains($longest)
}
puts "Scan domains"
foreach name $domains {
  puts [format "  %-10s %6d flops  %2d chains  %6.1f flops a chain" \
    $name $domain_flops($name) $domain_chains($name) [expr {double($domain_flops($name)) / $domain_chains($name)}]]
}

proc unit_weight {units} {
  set total 0
  foreach unit $units {
    incr total [lindex $unit 2]
  }
  return $total
}

# Cut a domain's units into compact groups of equal weight, halving across the longer side each time
proc split_units {units chains} {
  if {$chains == 1} {
    return [list $units]
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $units]
  set first_chains [expr {$chains / 2}]
  set target [expr {round([unit_weight $units] * double($first_chains) / $chains)}]
  set weight 0
  set cut 0
  foreach unit $sorted {
    if {$weight >= $target} {
      break
    }
    incr weight [lindex $unit 2]
    incr cut
  }
  return [concat [split_units [lrange $sorted 0 [expr {$cut - 1}]] $first_chains] \
    [split_units [lrange $sorted $cut end] [expr {$chains - $first_chains}]]]
}

# Order a group in bands along its longer side, each band run the other way from the last
proc serpentine {units} {
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x0}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y0}]
  if {$width >= $height} {
    set along 0
    set across 1
    set span $height
    set start $y0
  } else {
    set along 1
    set across 0
    set span $width
    set start $x0
  }
  set bands [expr {max(1, int(round(sqrt([llength $units] / 4.0))))}]
  set pitch [expr {max($span / $bands, 1e-3)}]
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    set members {}
    foreach unit $units {
      set index [expr {min($bands - 1, int(([lindex $unit $across] - $start) / $pitch))}]
      if {$index == $band} {
        lappend members $unit
      }
    }
    set members [lsort -real -index $along $members]
    if {$band % 2} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
  }
  return $ordered
}

proc pin_center {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Cut each domain into its chains
set chains {}
foreach name $domains {
  set domain_units {}
  foreach unit $units {
    if {[lindex $unit 4] eq $name} {
      lappend domain_units $unit
    }
  }
  foreach group [split_units $domain_units $domain_chains($name)] {
    set weight [unit_weight $group]
    if {$weight > $chain_limit} {
      error "a chain of $name holds $weight flops, over $chain_limit"
    }
    set cx [expr {[tcl::mathop::+ {*}[lmap unit $group {lindex $unit 0}]] / [llength $group]}]
    lappend chains [list $cx $name [serpentine $group]]
  }
}

# Give the chains to the ports west to east, and start each at the end nearer its scan input
set chains [lsort -real -index 0 $chains]
set port_buffer [$db findMaster $::env(SCAN_PORT_BUFFER)]
set rows {}
set index 0
foreach chain $chains {
  lassign $chain cx name ordered
  set in_port "scan_in\[$index\]"
  set out_port "scan_out\[$index\]"
  lassign [pin_center $in_port] px py
  set head [lindex $ordered 0]
  set tail [lindex $ordered end]
  if {hypot([lindex $tail 0] - $px, [lindex $tail 1] - $py) < hypot([lindex $head 0] - $px, [lindex $head 1] - $py)} {
    set ordered [lreverse $ordered]
  }
  set members {}
  foreach unit $ordered {
    lappend members {*}[lindex $unit 3]
  }

  # Drive the first scan input from a buffer at the port
  set in_bterm [$block findBTerm $in_port]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $in_port]
    $in_bterm connect $in_net
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
  [$buffer findITerm A] connect $in_net
  set link [odb::dbNet_create $block "scan_in_link_$index"]
  [$buffer findITerm Y] connect $link
  $buffer setLocation [expr {round($px * $dbu)}] [expr {round(($py + 1.0) * $dbu)}]
  $buffer setPlacementStatus PLACED

  # Link each flop's scan input to the output of the one before
  set position 0
  foreach inst $members {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $link
    set link [[$inst findITerm QN] getNet]
    lappend rows [list $index $position [string map {\\ {}} [$inst getName]] $name yes]
    incr position
  }

  # Drive the scan output from the last flop through the port's own buffer, and drop the tie behind it
  set out_bterm [$block findBTerm $out_port]
  set out_driver [driver_of [$out_bterm getNet]]
  if {$out_driver eq "" || ![string match BUF* [[[$out_driver getInst] getMaster] getName]]} {
    error "$out_port has no buffer to reuse"
  }
  set out_input [[$out_driver getInst] findITerm A]
  set placeholder [$out_input getNet]
  $out_input disconnect
  $out_input connect $link
  if {$placeholder ne "NULL" && [llength [$placeholder getITerms]] == 1} {
    set tie [[lindex [$placeholder getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      puts "  removed the tie [$tie getName] that held the scan outputs"
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $placeholder
    }
  }
  puts [format "  chain %2d  %-8s %5d flops  from %s" $index $name [llength $members] [[lindex $members 0] getName]]
  incr index
}
puts "Scan stitch: [llength $rows] flops in $index chains"

# Write the chain order; every link leaves a flop by its inverted output
set table [open $out_dir/chains.tsv w]
puts $table "chain\tposition\tinstance\tdomain\tinverting"
foreach row $rows {
  puts $table [join $row \t]
}
close $table

# Legalize the new buffers, then buffer the long links
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Check that every scan input is linked
set open_links 0
foreach inst $flops {
  set link [[$inst findITerm SI] getNet]
  if {$link eq "NULL" || $link eq [[$inst findITerm QN] getNet] || [driver_of $link] eq "" && [llength [$link getBTerms]] == 0} {
    incr open_links
  }
}
if {$open_links} {
  error "$open_links scan inputs unlinked"
}

# Check that the scan enable reaches every scan flop through a buffer tree
set enables 0
set largest 0
set queue [list [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr enables
    }
  }
  set largest [expr {max($largest, $fanout)}]
}
puts "Scan enable: $enables flop enables, largest fanout $largest"
if {$enables != [llength $flops]} {
  error "the scan enable reaches $enables of [llength $flops] scan flops"
}

# Save the stitched design
write_db $out_dir/$::env(DESIGN_NAME).odb
write_def $out_dir/$::env(DESIGN_NAME).def
