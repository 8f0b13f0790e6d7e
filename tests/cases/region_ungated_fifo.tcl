# Client FIFO moved off its gate

read_db $::env(FLOW_INPUT_DB)
set block [ord::get_db_block]

# Hang the FIFO's write-side entries on the clk_line root, ahead of every regional gate.
# Use a clock-tree database, because a routed net would be left open.
set root [[[$block findInst u_mux_line.u_cell] findITerm Y] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {[string match u_cli_fifo.entry_data* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      $clock disconnect
      $clock connect $root
      incr moved
    }
  }
}
if {$moved == 0} {
  error "no FIFO entry flops found to move"
}
puts "region_ungated_fifo: $moved FIFO entry flops moved onto [$root getName]"

write_db $::env(REGION_BAD_DB)
