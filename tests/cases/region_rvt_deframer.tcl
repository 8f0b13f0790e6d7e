# Deframer clock tree in RVT

read_db $::env(FLOW_INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Walk the deframer's tree from its gate and give each LVT buffer and inverter its RVT twin.
# The twins share the footprint and pins, so the routes stay whole.
set queue [list [[[$block findInst u_gate_deframer.u_cell] findITerm GCLK] getNet]]
set swapped 0
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV)\w+_ASAP7_75t_L$} [$master getName]]} {
      continue
    }
    set twin [$db findMaster [regsub {_L$} [$master getName] _R]]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
      error "no RVT twin of the same size for [$master getName]"
    }
    $inst swapMaster $twin
    incr swapped
    lappend queue [[$inst findITerm Y] getNet]
  }
}
if {$swapped == 0} {
  error "no LVT clock buffers found behind u_gate_deframer"
}
puts "region_rvt_deframer: $swapped deframer clock cells swapped to RVT"

write_db $::env(REGION_BAD_DB)
