# Scan flop swap

set db [ord::get_db]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  set scan_twin($plain) $scan
}
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# Replace each plain flop by its scan twin under the same name
# SI is tied to the flop's own output until the chains are stitched, which gives QN the load it will have then
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  if {![regexp {^(\w+x\d+)_ASAP7_75t_(\w+)$} [$master getName] -> base vt] || ![info exists scan_twin($base)]} {
    lappend kept "[$inst getName] [$master getName]"
    continue
  }
  set name [$inst getName]
  set twin [$db findMaster "$scan_twin($base)_ASAP7_75t_$vt"]
  array unset pin_net
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set pin_net([[$iterm getMTerm] getName]) $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach pin [array names pin_net] {
    [$scan_inst findITerm $pin] connect $pin_net($pin)
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $pin_net(QN)
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
global_connect

puts "Scan swap: $swapped flops became scan flops, [llength $kept] sequential cells kept"
foreach entry $kept {
  puts "  kept $entry"
}
