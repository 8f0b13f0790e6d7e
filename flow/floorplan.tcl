# Floorplan of snowbell_rfa

source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(FLOW_OUT_DIR)
set db [ord::get_db]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Measure the synthesized cells, and what the scan swap will add to them
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  set scan_twin($plain) $scan
}
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp {^(\w+x\d+)_ASAP7_75t_(\w+)$} [$master getName] -> base vt] && [info exists scan_twin($base)]} {
    set twin [$db findMaster "$scan_twin($base)_ASAP7_75t_$vt"]
    set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    incr flop_count
  }
}

# Size the core from the cells after repair, the banks and the utilization target
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set ratio $::env(CORE_ASPECT_RATIO)
set later_cells [expr {round($::env(GROWTH_BANK_HOLD_CELLS) + $::env(GROWTH_SCAN_HOLD_PER_FLOP) * $flop_count + $::env(GROWTH_TREE_CELLS))}]
set later_area [expr {$later_cells * $::env(GROWTH_CELL_AREA)}]
set repair_area [expr {$cell_area * $::env(GROWTH_REPAIR_PCT) / 100.0}]
set grown_area [expr {$cell_area + $scan_growth + $later_area + $repair_area}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[um [$tap getWidth]] * [um [$tap getHeight]]}]

# Taps depend on the outline, so the size is found in two rounds
set tap_estimate 0.0
for {set round 0} {$round < 2} {incr round} {
  set core_area [expr {($grown_area + $tap_estimate + $macro_area) / $utilization}]
  set core_height [expr {sqrt($core_area * $ratio)}]
  set core_width [expr {$core_area / $core_height}]
  set tap_estimate [expr {$core_height / $row_height * ($core_width / $::env(TAP_DISTANCE) / 2.0 + 2) * $tap_area}]
}
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
}
set rows [expr {int(ceil($core_height / $row_height - 1e-9))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_height / $ratio / $site_width))}]
set core_width [expr {$sites * $site_width}]

puts "Floorplan figures"
puts [format "  synthesized cells        %8d  %10.1f um2" $cell_count $cell_area]
puts [format "  scan swap of %5d flops          %10.1f um2" $flop_count $scan_growth]
puts [format "  hold, scan and tree      %8d  %10.1f um2" $later_cells $later_area]
puts [format "  repair allowance %4.1f%%             %10.1f um2" $::env(GROWTH_REPAIR_PCT) $repair_area]
puts [format "  taps, estimate                     %10.1f um2" $tap_estimate]
puts [format "  banks                              %10.1f um2" $macro_area]
puts [format "  core at %4.1f%%   %8.2f x %6.2f um  %10.1f um2  aspect %.3f:1" \
  $::env(CORE_UTILIZATION) $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_width / $core_height}]]

# Make the die and the rows; the margins keep the die at the core's aspect
set margin_y $::env(DIE_MARGIN_Y)
set margin_x [expr {$margin_y / $ratio}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $margin_x}]
set die_uy [expr {$core_uy + $margin_y}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(MAKE_TRACKS)
puts [format "  die      %8.3f x %7.3f um, core from (%.3f %.3f)" $die_ux $die_uy $core_lx $core_ly]

# Find the banks by their cell; a bank of two SRAMs lists its lower half first
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_NAME) && [regexp {u_bank\d} [$inst getName] bank]} {
    if {[lsearch $banks $bank] < 0} {
      lappend banks $bank
      set bank_inst($bank) {}
    }
    lappend bank_inst($bank) $inst
  }
}
if {[llength $banks] != 8} {
  error "found [llength $banks] banks of $::env(MACRO_NAME), expected 8"
}
foreach bank $banks {
  set halves [lmap inst $bank_inst($bank) {$inst getName}]
  if {[llength $halves] == 2 && ![string match *.u_low [lindex $halves 0]]} {
    set bank_inst($bank) [lreverse $bank_inst($bank)]
  }
}

# Place the banks in one row flush with the south core edge, each pair MY, channel, R0
set macro_master [$db findMaster $::env(MACRO_NAME)]
set bank_width [um [$macro_master getWidth]]
set bank_height [um [$macro_master getHeight]]

# Stack an upper half flipped in y on the lower one, so that the clock pins of a pair meet at mid-channel. The
# flip moves its pins by their offset from the SRAM's edge, so it stands at the first height where its clock
# pin lies on an M4 track again, and at least the gap that the two SRAMs' M4 obstructions need above the
# lower half.
proc upper_half_y {lower_y} {
  set m4_grid [$::block findTrackGrid [[$::db getTech] findLayer M4]]
  set tracks [$m4_grid getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set origin [lindex $tracks 0]
  set clock_shape [lindex [[lindex [[$::macro_master findMTerm clk] getMPins] 0] getGeometry] 0]
  set pin_from_top [expr {[$::macro_master getHeight] - ([$clock_shape yMin] + [$clock_shape yMax]) / 2}]
  set y [expr {[dbu $lower_y] + [$::macro_master getHeight] + [dbu $::env(BANK_HALF_GAP)]}]
  set step [[$::db getTech] getManufacturingGrid]
  while {($y + $pin_from_top - $origin) % $pitch != 0} {
    incr y $step
  }
  return [um $y]
}
array set flipped {MY R180 R0 MX}

proc place_column {bank x orient} {
  set insts $::bank_inst($bank)
  place_macro -macro_name [[lindex $insts 0] getName] -location [list $x $::core_ly] -orientation $orient
  if {[llength $insts] == 2} {
    place_macro -macro_name [[lindex $insts 1] getName] -location [list $x [upper_half_y $::core_ly]] \
      -orientation $::flipped($orient)
  }
}

# Step the banks on 0.432 um, common to the site width and the M5 pitch, so that straps and rows meet them alike
set grid 0.432
set row_length [expr {4 * (2 * $bank_width + $::env(BANK_CHANNEL))}]
set row_start [expr {$core_lx + $::env(BANK_ROW_X)}]
set row_limit [expr {$core_ux - $::env(BANK_EAST_MARGIN) - $row_length - 4 * $grid}]

# Move the row west where the core is too narrow for the east margin
if {$row_start > $row_limit} {
  puts "  bank row moved west from [format %.2f $row_start] to [format %.2f $row_limit] um to keep the east margin"
  set row_start $row_limit
}
set x [snap_up $row_start $grid]
set halo [list {*}$::env(MACRO_PLACE_HALO)]
set halo_x [lindex $halo 0]
set halo_y [lindex $halo 1]
set bank_spans {}
foreach {west east} $::env(BANK_PAIRS) {
  place_column $west $x MY
  set pair_start $x
  set x [snap_up [expr {$x + $bank_width + $::env(BANK_CHANNEL)}] $grid]
  place_column $east $x R0
  set x [snap_up [expr {$x + $bank_width}] $grid]
  lappend bank_spans [list $pair_start $x]
}
set macros {}
foreach bank $banks {
  lappend macros {*}$bank_inst($bank)
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBox_create $inst [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
  regexp {u_bank\d} [$inst getName] bank
  puts [format "  %-8s %-2s at (%8.3f %7.3f)" [expr {[llength $bank_inst($bank)] > 1 ? [$inst getName] : $bank}] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
# Check that each bank lies inside the core, on the manufacturing grid, clear of the others
set grid_step [[$db getTech] getManufacturingGrid]
set core_box [$block getCoreArea]
foreach inst $macros {
  set bank [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] % $grid_step || [$box yMin] % $grid_step} {
    error "$bank is off the manufacturing grid"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "$bank leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "$bank overlaps [$other getName]"
    }
  }
}

set row_end [um [[[lindex $bank_inst([lindex $::env(BANK_PAIRS) end]) 0] getBBox] xMax]]
puts [format "  bank row from %.3f to %.3f um, %.3f um short of the east core edge" \
  [lindex $bank_spans 0 0] $row_end [expr {$core_ux - $row_end}]]

# Spread a list of pins evenly along one stretch of an edge, in list order
proc place_pin_row {names edge layer from to} {
  global die_ux die_uy
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set grid [$::block findTrackGrid [[$::db getTech] findLayer $layer]]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set track_origin [um [lindex $tracks 0]]
  set track_pitch [um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  switch $layer {
    M4 {set size {0.24 0.024}}
    M5 {set size {0.024 0.24}}
    M7 {set size {0.032 0.32}}
  }
  set depth [expr {[lindex $size [expr {$edge in {west east} ? 0 : 1}]] / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$track_origin + round(($along - $track_origin) / $track_pitch) * $track_pitch}]
    switch $edge {
      west  {set location [list $depth $along]}
      east  {set location [list [expr {$die_ux - $depth}] $along]}
      north {set location [list $along [expr {$die_uy - $depth}]]}
      south {set location [list $along $depth]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bits {name from to} {
  set names {}
  for {set i $from} {$i <= $to} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Place line pins by symbol slot, flag first, with clk_line at mid-height
set middle [expr {($core_ly + $core_uy) / 2.0}]
set line_low {}
set line_high {}
for {set slot 0} {$slot < 64} {incr slot} {
  set slot_pins [list "line_strip\[$slot\]" {*}[bits line_data [expr {8 * $slot}] [expr {8 * $slot + 7}]]]
  if {$slot < 32} {
    lappend line_low {*}$slot_pins
  } else {
    lappend line_high {*}$slot_pins
  }
}
place_pin_row $line_low west $::env(IO_PLACER_H) [expr {$core_ly + 1}] [expr {$middle - 2}]
place_pin_row {line_valid rst_line_n clk_line} west $::env(IO_PLACER_H) [expr {$middle - 1.5}] [expr {$middle + 1.5}]
place_pin_row $line_high west $::env(IO_PLACER_H) [expr {$middle + 2}] [expr {$core_uy - 1}]

# Place decoder output lanes above the bank pair that feeds each lane, lanes 0 and 3 over group A
set lane_spans [list 0 [lindex $bank_spans 0] 3 [lindex $bank_spans 1] 1 [lindex $bank_spans 2] 2 [lindex $bank_spans 3]]
foreach {lane span} $lane_spans {
  lassign $span from to
  set names [bits dec_out_data [expr {128 * $lane}] [expr {128 * $lane + 127}]]
  if {$lane == 0} {
    set names [list dec_out_valid dec_out_sof {*}$names]
    set from [expr {$from - 2}]
  }
  place_pin_row $names north $::env(IO_PLACER_V) $from $to
}

# Place the return port over group B on the layer above, beside the deframer in the north-east
set return_from [lindex $bank_spans 2 0]
place_pin_row [list dec_in_valid dec_in_sof {*}[bits dec_in_data 0 511]] north $::env(IO_PLACER_V_RETURN) \
  $return_from [expr {$core_ux - 1}]

# Place client pins by bit, with clk_cli at mid-height
place_pin_row [bits cli_data 0 256] east $::env(IO_PLACER_H) [expr {$core_ly + 1}] [expr {$middle - 2}]
place_pin_row {cli_valid rst_cli_n clk_cli} east $::env(IO_PLACER_H) [expr {$middle - 1.5}] [expr {$middle + 1.5}]
place_pin_row [bits cli_data 257 513] east $::env(IO_PLACER_H) [expr {$middle + 2}] [expr {$core_uy - 1}]

# Place APB and test pins west of the bank row
set south_pins [list pclk presetn apb_psel apb_penable apb_pwrite {*}[bits apb_paddr 0 11] {*}[bits apb_pwdata 0 31] \
  {*}[bits apb_prdata 0 31] apb_pready apb_pslverr scan_clk scan_mode scan_en {*}[bits scan_in 0 15] {*}[bits scan_out 0 15]]
place_pin_row $south_pins south $::env(IO_PLACER_V) [expr {$core_lx + 1}] [expr {[lindex $bank_spans 0 0] - 2}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: [lrange $unplaced 0 9]"
}

# Insert taps; the halo keeps rows off the banks
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Find the row piece that holds a point
proc row_at {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  error "no row at ([um $x] [um $y]) um"
}

# Find the free place nearest a point in a row, searching in one direction
proc free_x {row width from direction} {
  set box [$row getBBox]
  set origin [$box xMin]
  set step [dbu $::site_width]
  set x [expr {$origin + (($from - $origin) / $step) * $step}]
  set busy {}
  foreach inst [$::block getInsts] {
    set ibox [$inst getBBox]
    if {[$inst isPlaced] && [$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin]} {
      lappend busy [list [$ibox xMin] [$ibox xMax]]
    }
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $busy {
      lassign $span lo hi
      if {$x < $hi && $x + $width > $lo} {
        if {$direction > 0} {
          set x [expr {$origin + (($hi - $origin + $step - 1) / $step) * $step}]
        } else {
          set x [expr {$origin + (($lo - $width - $origin) / $step) * $step}]
        }
        set moved 1
      }
    }
  }
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    error "no room in row [$row getName]"
  }
  return $x
}

# Fix a list of cells in successive rows beside a point
proc place_beside {insts x y direction} {
  set y [dbu $y]
  foreach inst $insts {
    set row [row_at [dbu $x] $y]
    set master [$inst getMaster]
    set from [expr {$direction > 0 ? [dbu $x] : [dbu $x] - [$master getWidth]}]
    set cell_x [free_x $row [$master getWidth] $from $direction]
    $inst setOrient [$row getOrient]
    $inst setLocation $cell_x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    puts [format "  %-28s %-20s at (%7.3f %7.3f)" [$inst getName] [$master getName] [um $cell_x] [um [[$row getBBox] yMin]]]
    set y [expr {$y + [dbu $::row_height]}]
  }
}

proc cells_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp "^${pattern}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_center {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Place each root clock mux beside its clock pin, and the four regional gates together beside clk_line
set clock_cells [concat [cells_of u_mux_line] [cells_of {u_gate_\w+}]]
if {[llength [cells_of {u_gate_\w+}]] != 4} {
  error "found [llength [cells_of {u_gate_\w+}]] regional clock gate cells, expected 4"
}
lassign [pin_center clk_line] pin_x pin_y
place_beside $clock_cells [expr {$core_lx + 0.5}] [expr {$pin_y - 2 * $row_height}] 1
lassign [pin_center clk_cli] pin_x pin_y
place_beside [cells_of u_mux_cli] [expr {$core_ux - 0.5}] $pin_y -1
lassign [pin_center pclk] pin_x pin_y
place_beside [cells_of u_mux_apb] $pin_x [expr {$core_ly + 0.5}] 1

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Swap the flops for scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Place each gate's enable register beside its gate
foreach region {ingress banks decport deframer} {
  set gate [cells_of u_gate_$region]
  set enable {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_clock_control\[./\]en_${region}\\M" [$inst getName]]} {
      lappend enable $inst
    }
  }
  if {[llength $enable] != 1} {
    error "found [llength $enable] enable registers for u_gate_$region"
  }
  set box [[lindex $gate 0] getBBox]
  place_beside $enable [um [$box xMax]] [um [$box yMin]] 1
}

# Save the floorplan
report_design_area
write_db $out_dir/$::env(DESIGN_NAME).odb
write_def $out_dir/$::env(DESIGN_NAME).def
