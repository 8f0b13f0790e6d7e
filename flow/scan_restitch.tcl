# Scan chains along the clock trees

# Name the clock port and the clk_line region behind a register's clock net
proc scan_clock_source {net} {
  set region ""
  while {1} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $region]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $region]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {$region eq ""} {
      if {[regexp {^u_gate_(\w+)\.u_cell$} $name -> found] || [regexp {^clock_spine_tap_(\w+)$} $name -> found]} {
        set region $found
      } elseif {$name eq "clock_line_ungated_root"} {
        set region ungated
      }
    }
    switch -glob [[$inst getMaster] getName] {
      ICG*    {set pin CLK}
      AO22*   {set pin A1}
      BUF*    -
      INV*    -
      CKINV*  -
      HB*     {set pin A}
      default {return [list "" $region]}
    }
    set net [[$inst findITerm $pin] getNet]
  }
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order points along a short open path from a start point, and towards an end point when one is given:
# nearest neighbour first, then segment reversals while they shorten the path
proc scan_short_path {points start {end ""}} {
  set left {}
  for {set index 0} {$index < [llength $points]} {incr index} {
    lappend left $index
  }
  set order {}
  set here $start
  while {[llength $left] > 0} {
    set best 0
    set best_distance Inf
    set position 0
    foreach index $left {
      set distance [scan_distance $here [lindex $points $index]]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $position
      }
      incr position
    }
    set index [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $index
    set here [lindex $points $index]
  }

  set count [llength $order]
  for {set pass 0} {$pass < 6} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 1} {incr i} {
      set before [expr {$i == 0 ? $start : [lindex $points [lindex $order [expr {$i - 1}]]]}]
      set first [lindex $points [lindex $order $i]]
      set old_in [scan_distance $before $first]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set last [lindex $points [lindex $order $j]]
        if {$j == $count - 1} {
          if {$end eq ""} {
            set gain [expr {$old_in - [scan_distance $before $last]}]
          } else {
            set gain [expr {$old_in + [scan_distance $last $end] - [scan_distance $before $last] - [scan_distance $first $end]}]
          }
        } else {
          set after [lindex $points [lindex $order [expr {$j + 1}]]]
          set gain [expr {$old_in + [scan_distance $last $after] - [scan_distance $before $last] - [scan_distance $first $after]}]
        }
        if {$gain > 1e-6} {
          set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
          set first [lindex $points [lindex $order $i]]
          set old_in [scan_distance $before $first]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

proc scan_mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc scan_inst_point {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Cut a sequence of units into chains of at most limit flops, preferring cuts on region borders, then on leaf
# cluster borders. Each unit is {weight region cluster ...}. Returns the unit count of each chain.
proc scan_cut {units chains limit} {
  set total 0
  set cumulative [list 0]
  foreach unit $units {
    incr total [lindex $unit 0]
    lappend cumulative $total
  }
  set count [llength $units]

  # Price a cut ahead of each unit: a region border left inside a chain costs most, a split cluster a little
  set price [list 0]
  for {set i 1} {$i < $count} {incr i} {
    set previous [lindex $units [expr {$i - 1}]]
    set next [lindex $units $i]
    if {[lindex $previous 1] ne [lindex $next 1]} {
      lappend price -1000
    } elseif {[lindex $previous 2] ne [lindex $next 2]} {
      lappend price 0
    } else {
      lappend price 1
    }
  }

  # Find the cheapest cuts, each in the window that leaves the other chains room
  set states [dict create 0 [list 0 {}]]
  for {set k 1} {$k < $chains} {incr k} {
    set low [expr {$total - $limit * ($chains - $k)}]
    set high [expr {$limit * $k}]
    set next_states [dict create]
    for {set i 1} {$i < $count} {incr i} {
      set at [lindex $cumulative $i]
      if {$at < $low || $at > $high} {
        continue
      }
      set best ""
      dict for {from state} $states {
        set length [expr {$at - [lindex $cumulative $from]}]
        if {$from >= $i || $length > $limit} {
          continue
        }
        set cost [expr {[lindex $state 0] + [lindex $price $i]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost [concat [lindex $state 1] $i]]
        }
      }
      if {$best ne ""} {
        dict set next_states $i $best
      }
    }
    set states $next_states
  }
  set best ""
  dict for {from state} $states {
    if {$total - [lindex $cumulative $from] <= $limit && ($best eq "" || [lindex $state 0] < [lindex $best 0])} {
      set best $state
    }
  }
  if {$best eq ""} {
    error "no cut of $total flops into $chains chains of at most $limit"
  }
  set sizes {}
  set from 0
  foreach cut [concat [lindex $best 1] $count] {
    lappend sizes [expr {$cut - $from}]
    set from $cut
  }
  return $sizes
}

# Count the region borders left inside the chains for a region order, with cuts in their windows
proc scan_order_crossings {sizes chains limit} {
  set total [tcl::mathop::+ {*}$sizes]
  set borders {}
  set sum 0
  foreach size [lrange $sizes 0 end-1] {
    incr sum $size
    lappend borders $sum
  }
  set crossings 0
  set states [dict create 0 0]
  for {set k 1} {$k < $chains} {incr k} {
    set low [expr {$total - $limit * ($chains - $k)}]
    set high [expr {$limit * $k}]
    set inside [lmap border $borders {expr {$border >= $low && $border <= $high ? $border : [continue]}}]
    set next_states [dict create]
    for {set at $low} {$at <= $high} {incr at} {
      set miss [expr {[llength $inside] > 0 && [lsearch -integer $inside $at] < 0}]
      dict for {from cost} $states {
        if {$at - $from <= $limit && (![dict exists $next_states $at] || $cost + $miss < [dict get $next_states $at])} {
          dict set next_states $at [expr {$cost + $miss}]
        }
      }
    }
    set states $next_states
  }
  set best Inf
  dict for {from cost} $states {
    if {$total - $from <= $limit} {
      set best [expr {min($best, $cost)}]
    }
  }
  foreach border $borders {
    set covered 0
    for {set k 1} {$k < $chains} {incr k} {
      if {$border >= $total - $limit * ($chains - $k) && $border <= $limit * $k} {
        set covered 1
      }
    }
    incr crossings [expr {!$covered}]
  }
  return [expr {$crossings + $best}]
}

proc scan_permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [scan_permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

# Restitch every chain on the built clock trees: consecutive flops share a leaf buffer, each leaf cluster is
# taken in one run, clusters follow a short path through their region, and the regions of clk_line are taken
# in the order that leaves the fewest region borders inside chains
proc restitch_scan_chains {out_dir} {
  set block $::block
  set chain_count $::env(SCAN_CHAINS)
  set chain_limit $::env(SCAN_CHAIN_MAX)

  # Collect the scan flops with their domain, region and leaf cluster
  set flops {}
  set sources [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set leaf [$clock_net getName]
    if {![dict exists $sources $leaf]} {
      lassign [scan_clock_source $clock_net] port found
      if {$port eq ""} {
        error "no clock port found behind [$inst getName]"
      }
      if {$found eq ""} {
        set found $port
      }
      dict set sources $leaf [list $port $found]
    }
    lassign [dict get $sources $leaf] domain($inst) region($inst)
    set cluster($inst) $leaf
    set point($inst) [scan_inst_point $inst]
    lappend flops $inst
  }

  # Keep each synchronizer's first stage directly ahead of its next stage
  foreach inst $flops {
    if {[regexp {^(.*)\.(sync|reset)_last\M} [$inst getName] -> prefix kind]} {
      set last_of($prefix,$kind) $inst
    }
  }
  set next_stage [dict create]
  foreach inst $flops {
    if {[regexp {^(.*)\.(sync|reset)_first\M} [$inst getName] -> prefix kind]} {
      if {![info exists last_of($prefix,$kind)]} {
        error "synchronizer [$inst getName] has no next stage"
      }
      if {$domain($last_of($prefix,$kind)) ne $domain($inst)} {
        error "synchronizer [$inst getName] spans two domains"
      }
      dict set next_stage $inst $last_of($prefix,$kind)
    }
  }
  set paired [lsort [dict values $next_stage]]

  # Group the units by domain, region and leaf cluster; a synchronizer pair goes with its first stage
  set members [dict create]
  foreach inst $flops {
    if {[lsearch -sorted $paired $inst] >= 0} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $next_stage $inst]} {
      lappend unit [dict get $next_stage $inst]
    }
    dict lappend members [list $domain($inst) $region($inst) $cluster($inst)] $unit
  }
  set domain_flops [dict create]
  foreach inst $flops {
    dict incr domain_flops $domain($inst)
  }
  set domains [lsort [dict keys $domain_flops]]

  # Share the chains out as the placement stitch does
  set needed 0
  foreach name $domains {
    set count [dict get $domain_flops $name]
    set domain_chains($name) [expr {max(1, ($count + $chain_limit - 1) / $chain_limit)}]
    incr needed $domain_chains($name)
  }
  if {$needed > $chain_count} {
    error "the domains need $needed chains of at most $chain_limit flops, and only $chain_count exist"
  }
  for {set spare [expr {$chain_count - $needed}]} {$spare > 0} {incr spare -1} {
    set longest [lindex [lsort -real -decreasing -index 1 [lmap name $domains {
      list $name [expr {double([dict get $domain_flops $name]) / $domain_chains($name)}]}]] 0 0]
    incr domain_chains($longest)
  }

  # Measure each leaf cluster: place and clock arrival
  set cluster_regions [dict create]
  foreach inst $flops {
    set leaf $cluster($inst)
    if {![info exists cluster_arrival($leaf)]} {
      set cluster_arrival($leaf) [late_arrival [$inst findITerm CLK]]
      set cluster_points($leaf) {}
      dict lappend cluster_regions "$domain($inst) $region($inst)" $leaf
    }
    lappend cluster_points($leaf) $point($inst)
  }
  foreach leaf [array names cluster_points] {
    set cluster_center($leaf) [scan_mean_point $cluster_points($leaf)]
  }

  puts "Scan restitch"
  set chains {}
  foreach name $domains {
    set regions [lsort [lmap key [dict keys $cluster_regions] {
      expr {[lindex $key 0] eq $name ? [lindex $key 1] : [continue]}}]]
    set region_size [dict create]
    foreach inst $flops {
      if {$domain($inst) eq $name} {
        dict incr region_size $region($inst)
      }
    }
    foreach key $regions {
      set region_center($key) [scan_mean_point [lmap leaf [dict get $cluster_regions "$name $key"] {
        set cluster_center($leaf)}]]
    }

    # Take the regions in the order with the fewest borders inside chains, then the shortest way between them
    set best ""
    foreach order [scan_permutations $regions] {
      set crossings [scan_order_crossings [lmap key $order {dict get $region_size $key}] $domain_chains($name) $chain_limit]
      set way 0.0
      foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        set way [expr {$way + [scan_distance $region_center($from) $region_center($to)]}]
      }
      if {$best eq "" || $crossings < [lindex $best 0] || $crossings == [lindex $best 0] && $way < [lindex $best 1]} {
        set best [list $crossings $way $order]
      }
    }
    set order [lindex $best 2]
    puts [format "  %-9s %5d flops in %2d chains, regions %s" $name [dict get $domain_flops $name] $domain_chains($name) \
      [join [lmap key $order {format "%s %d" $key [dict get $region_size $key]}] ", "]]

    # Start at the cluster farthest from the next region, or from the middle of a domain with one region
    set leaves [dict get $cluster_regions "$name [lindex $order 0]"]
    set away [expr {[llength $order] > 1 ? $region_center([lindex $order 1]) : $region_center([lindex $order 0])}]
    set here [lindex [lsort -real -decreasing -index 1 [lmap leaf $leaves {
      list $leaf [scan_distance $cluster_center($leaf) $away]}]] 0 0]
    set here $cluster_center($here)

    # Walk each region's clusters along a short path, and each cluster's units from the end of the last one
    set sequence {}
    foreach key $order next_key [lrange $order 1 end] {
      set leaves [dict get $cluster_regions "$name $key"]
      set exit [expr {$next_key eq "" ? "" : $region_center($next_key)}]
      set leaf_order [scan_short_path [lmap leaf $leaves {set cluster_center($leaf)}] $here $exit]
      set leaves [lmap index $leaf_order {lindex $leaves $index}]
      foreach leaf $leaves next_leaf [lrange $leaves 1 end] {
        set toward [expr {$next_leaf ne "" ? $cluster_center($next_leaf) : $exit}]
        set plain {}
        set bridges {}
        # A leaf can hold only second stages whose first stage hangs on another leaf, and so no unit of its own
        set units_here [expr {[dict exists $members [list $name $key $leaf]] ? [dict get $members [list $name $key $leaf]] : {}}]
        foreach unit $units_here {
          if {$cluster([lindex $unit end]) eq $leaf} {
            lappend plain $unit
          } else {
            lappend bridges $unit
          }
        }

        # Take the synchronizer pairs whose second stage hangs on another leaf last, on the way out
        foreach units [list $plain $bridges] {
          set unit_order [scan_short_path [lmap unit $units {set point([lindex $unit 0])}] $here $toward]
          foreach index $unit_order {
            set unit [lindex $units $index]
            lappend sequence [list [llength $unit] $key $leaf $unit]
            set here $point([lindex $unit end])
          }
        }
      }
    }

    # Cut the walk into the domain's chains
    set start 0
    foreach size [scan_cut $sequence $domain_chains($name) $chain_limit] {
      set insts {}
      foreach unit [lrange $sequence $start [expr {$start + $size - 1}]] {
        lappend insts {*}[lindex $unit 3]
      }
      lappend chains [list $name $insts]
      incr start $size
    }
  }

  # Turn each chain so that its region crossings and cluster changes launch from the later clock, where the
  # estimate differs by more than a few picoseconds, and otherwise to start at the end nearer its scan input.
  # The estimate is the tree stage's latest arrival, which can read the other way on the routes.
  set ordered {}
  foreach chain $chains {
    lassign $chain name insts
    set center [scan_mean_point [lmap inst $insts {set point($inst)}]]
    lappend ordered [list [lindex $center 0] $name $insts]
  }
  set ordered [lsort -real -index 0 $ordered]
  set rows {}
  set summary {}
  set crossing_links {}
  set index 0
  foreach chain $ordered {
    lassign $chain center_x name insts
    set forward 0.0
    set backward 0.0
    foreach from [lrange $insts 0 end-1] to [lrange $insts 1 end] {
      set skew [expr {$cluster_arrival($cluster($to)) - $cluster_arrival($cluster($from))}]
      set forward [expr {$forward + max(0.0, $skew)}]
      set backward [expr {$backward + max(0.0, -$skew)}]
    }
    set in_buffer($index) [$block findInst scan_in_buffer_$index]
    if {$in_buffer($index) eq "NULL"} {
      error "scan_in\[$index\] has no buffer to reuse"
    }
    set in_point [scan_inst_point $in_buffer($index)]
    if {abs($forward - $backward) > 5.0} {
      set turn [expr {$backward < $forward}]
    } else {
      set turn [expr {[scan_distance $point([lindex $insts end]) $in_point] < [scan_distance $point([lindex $insts 0]) $in_point]}]
    }
    if {$turn} {
      set insts [lreverse $insts]

      # Put each synchronizer pair back in its own order
      set fixed {}
      for {set i 0} {$i < [llength $insts]} {incr i} {
        set inst [lindex $insts $i]
        set next [lindex $insts [expr {$i + 1}]]
        if {$next ne "" && [dict exists $next_stage $next] && [dict get $next_stage $next] eq $inst} {
          lappend fixed $next $inst
          incr i
        } else {
          lappend fixed $inst
        }
      }
      set insts $fixed
    }
    lappend summary [list $index $name $insts]

    # Collect the crossings between regions
    foreach from [lrange $insts 0 end-1] to [lrange $insts 1 end] {
      if {$region($from) ne $region($to)} {
        lappend crossing_links [list $index $from $to]
      }
    }
    incr index
  }

  # Gather the buffers that repair put on the old links, back from each scan input and each scan output buffer
  set old_buffers {}
  set out_buffers {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set out_driver [driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
    if {$out_driver eq "" || ![string match BUF* [[[$out_driver getInst] getMaster] getName]]} {
      error "scan_out\[$index\] has no buffer to reuse"
    }
    lappend out_buffers [$out_driver getInst]
  }
  set ends [lmap inst $flops {$inst findITerm SI}]
  lappend ends {*}[lmap inst $out_buffers {$inst findITerm A}]
  foreach end $ends {
    set net [$end getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_in_buffer_* [$inst getName]]
        || [lsearch -exact $out_buffers $inst] >= 0} {
        break
      }
      lappend old_buffers $inst
      set net [[$inst findITerm A] getNet]
    }
  }
  foreach end $ends {
    $end disconnect
  }

  # Remove the link buffers that now drive nothing
  set removed 0
  set left [lsort -unique $old_buffers]
  while {1} {
    set next_left {}
    set dropped 0
    foreach inst $left {
      set output [[$inst findITerm Y] getNet]
      set loads 0
      if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
          incr loads [expr {[$iterm getIoType] eq "INPUT"}]
        }
        incr loads [llength [$output getBTerms]]
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        set dropped 1
      } else {
        lappend next_left $inst
      }
    }
    set left $next_left
    if {!$dropped} {
      break
    }
  }

  # Link each chain from its scan input buffer through its flops to its scan output buffer
  foreach entry $summary out_buffer $out_buffers {
    lassign $entry index name insts
    set link [[$in_buffer($index) findITerm Y] getNet]
    set position 0
    foreach inst $insts {
      [$inst findITerm SI] connect $link
      set link [[$inst findITerm QN] getNet]
      lappend rows [list $index $position [string map {\\ {}} [$inst getName]] $name yes]
      incr position
    }
    [$out_buffer findITerm A] connect $link
  }

  # Write the chain order; every link leaves a flop by its inverted output
  set table [open $out_dir/chains.tsv w]
  puts $table "chain\tposition\tinstance\tdomain\tinverting"
  foreach row $rows {
    puts $table [join $row \t]
  }
  close $table

  # Report each chain's length, regions, crossings and clusters; a synchronizer pair on two leaves is left
  # out of the cluster visits, since its stages must stay together
  set bridge_stages [dict create]
  dict for {first last} $next_stage {
    if {$cluster($first) ne $cluster($last)} {
      dict set bridge_stages $first 1
      dict set bridge_stages $last 1
    }
  }
  puts "  chain domain    flops  crossings  clusters  revisited  shared  regions"
  set total_crossings 0
  set total_revisits 0
  set shared_clusters 0
  set chain_clusters {}
  foreach entry $summary {
    lassign $entry index name insts
    set crossings 0
    set visited [dict create]
    set revisits 0
    set regions [list $region([lindex $insts 0])]
    set previous ""
    foreach inst $insts {
      set leaf $cluster($inst)
      if {[dict exists $bridge_stages $inst]} {
        continue
      }
      if {$leaf ne $previous} {
        if {[dict exists $visited $leaf]} {
          incr revisits
        }
        dict set visited $leaf 1
      }
      set previous $leaf
    }
    foreach from [lrange $insts 0 end-1] to [lrange $insts 1 end] {
      if {$region($from) ne $region($to)} {
        incr crossings
        lappend regions $region($to)
      }
    }
    lappend chain_clusters [dict keys $visited]
    incr total_crossings $crossings
    incr total_revisits $revisits
    set first_leaf($index) $cluster([lindex $insts 0])
    set last_leaf($index) $cluster([lindex $insts end])
    set entries($index) [list $name [llength $insts] $crossings [dict size $visited] $revisits [join $regions >]]
  }
  set owners [dict create]
  foreach leaves $chain_clusters {
    foreach leaf $leaves {
      dict incr owners $leaf
    }
  }
  dict for {leaf count} $owners {
    incr shared_clusters [expr {$count > 1}]
  }
  foreach entry $summary {
    set index [lindex $entry 0]
    lassign $entries($index) name length crossings clusters revisits regions
    set shared [llength [lmap leaf [lindex $chain_clusters $index] {expr {[dict get $owners $leaf] > 1 ? $leaf : [continue]}}]]
    puts [format "  %5d %-9s %5d %10d %9d %10d %7d  %s" $index $name $length $crossings $clusters $revisits $shared $regions]
  }
  puts [format "  %d flops in %d chains, longest %d, %d region crossings, %d leaf clusters, %d visited more than once, %d shared by two chains" \
    [llength $rows] [llength $summary] [tcl::mathfunc::max {*}[lmap entry $summary {llength [lindex $entry 2]}]] \
    $total_crossings [dict size $owners] $total_revisits $shared_clusters]
  puts "  [expr {[dict size $bridge_stages] / 2}] synchronizer pairs span two leaf clusters"
  puts "  removed $removed buffers of the old links"

  # List the crossings with the estimated capture arrival less the launch arrival; hold repair mends them on the routes
  puts "Scan region crossings, capture less launch clock on the tree stage's estimate"
  foreach link $crossing_links {
    lassign $link index from to
    puts [format "  chain %2d  %-9s -> %-9s %6.1f um  estimate %+5.1f ps  %s -> %s" $index $region($from) $region($to) \
      [scan_distance $point($from) $point($to)] [expr {$cluster_arrival($cluster($to)) - $cluster_arrival($cluster($from))}] \
      [$from getName] [$to getName]]
  }

  # Check every chain: its length and domain, and every scan input linked
  set domain_count [dict create]
  foreach entry $summary {
    lassign $entry index name insts
    if {[llength $insts] > $chain_limit} {
      error "scan chain $index holds [llength $insts] flops, over $chain_limit"
    }
    foreach inst $insts {
      if {$domain($inst) ne $name} {
        error "scan chain $index mixes $name and $domain($inst)"
      }
    }
  }
  if {[llength $summary] != $chain_count || [llength $rows] != [llength $flops]} {
    error "the restitch made [llength $summary] chains of [llength $rows] flops, not $chain_count of [llength $flops]"
  }
  set open_links 0
  foreach inst $flops {
    set link [[$inst findITerm SI] getNet]
    if {$link eq "NULL" || $link eq [[$inst findITerm QN] getNet] || [driver_of $link] eq ""} {
      incr open_links
    }
  }
  if {$open_links} {
    error "$open_links scan inputs unlinked"
  }
}
