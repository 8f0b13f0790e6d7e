# Revision 1 on spare cells

# Sourced by the change stage. Every object is found from the registers that the change names, and the
# equivalence check against the patched RTL proves the result.

proc fanout_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Cells reached from a net through at most depth cells
proc forward_cells {net depth} {
  set found {}
  set front [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach item $front {
      foreach inst [fanout_cells $item] {
        if {[lsearch -exact $found $inst] < 0} {
          lappend found $inst
          set out [output_net $inst]
          if {$out ne "NULL" && [[$inst getMaster] findMTerm SI] eq "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Nets that feed a pin through at most depth cells
proc backward_nets {net depth} {
  set found {}
  set front [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach item $front {
      if {[lsearch -exact $found $item] >= 0} {
        continue
      }
      lappend found $item
      set driver [eco_driver $item]
      if {$driver eq "" || [[[$driver getInst] getMaster] findMTerm SI] ne "NULL"} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return $found
}

# Keep lock through failed FAW checks when CONTROL.miss_limit is 0
# The comparator of the miss count with the limit ends in the gate that also takes the loss of signal
# and feeds the lock-loss event, the one of the limit's fan-out nearest to that event's register. That gate takes the failed check on the terms of the comparison; those
# terms get the failed check only while the limit is not 0. The limit's registers give their inverted
# value, so a three-input NAND of them is 1 for any limit but 0.
set limit_nets [lmap bit {0 1 2} {[[eco_cell "u_counters_line.cfg_miss_limit\[$bit\]\$_DFFE_PP_"] findITerm QN] getNet}]
set event_flop [eco_cell "u_framer.ev_lock_loss\$_DFF_P_"]
set event_cone [backward_nets [[$event_flop findITerm D] getNet] 3]
set loss_gates {}
foreach inst [forward_cells [lindex $limit_nets 2] 2] {
  set place [lsearch -exact $event_cone [output_net $inst]]
  if {$place >= 0} {
    lappend loss_gates [list $place $inst]
  }
}
if {[llength $loss_gates] == 0} {
  error "eco: no gate joins the miss comparison to the lock-loss event"
}
set loss_gate [lindex [lsort -integer -index 0 $loss_gates] 0 1]
set limit_cone {}
foreach net $limit_nets {
  foreach inst [forward_cells $net 2] {
    lappend limit_cone [output_net $inst]
  }
}
array set pins_on {}
foreach iterm [$loss_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [lsearch -exact $limit_cone [$iterm getNet]] < 0} {
    lappend pins_on([$iterm getNet]) $iterm
  }
}
set miss_nets [lmap net [array names pins_on] {if {[llength $pins_on($net)] >= 2} {set net} else continue}]
if {[llength $miss_nets] != 1} {
  error "eco: [llength $miss_nets] nets take more than one term of [$loss_gate getName]"
}
set miss_net [lindex $miss_nets 0]
puts "  loss gate [$loss_gate getName] ([[$loss_gate getMaster] getName]), failed check on [$miss_net getName],\
  pins [lmap iterm $pins_on($miss_net) {[$iterm getMTerm] getName}]"

lassign [eco_center $loss_gate] x y
set limit_set [eco_spare NAND3x1_ASAP7_75t_R $x $y]
set miss_counted [eco_spare AND2x2_ASAP7_75t_R $x $y]
set limit_net [eco_net eco1_miss_limit_set]
set counted_net [eco_net eco1_miss_counted]
foreach pin {A B C} net $limit_nets {
  eco_connect [$limit_set findITerm $pin] $net
}
eco_connect [$limit_set findITerm Y] $limit_net
eco_connect [$miss_counted findITerm A] $miss_net
eco_connect [$miss_counted findITerm B] $limit_net
eco_connect [$miss_counted findITerm Y] $counted_net
foreach iterm $pins_on($miss_net) {
  eco_connect $iterm $counted_net
}

# Read 1 in the lowest bit of ID
# The ID read is the term that every read-data bit which is 1 in ID shares and no bit that is 0 in ID
# has. It is added to bit 0 ahead of that bit's hold delay cells.
set revision0 0x5B7A0100
set one_cones {}
set zero_cones {}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [eco_cell "u_apb_regs.apb_prdata\[$bit\]\$_DFF_P_"]
  set cone [backward_nets [[$flop findITerm D] getNet] 6]
  if {($revision0 >> $bit) & 1} {
    lappend one_cones $cone
  } else {
    lappend zero_cones {*}$cone
  }
}
set read_terms {}
foreach net [lindex $one_cones 0] {
  set shared 1
  foreach cone [lrange $one_cones 1 end] {
    if {[lsearch -exact $cone $net] < 0} {
      set shared 0
    }
  }
  if {$shared && [lsearch -exact $zero_cones $net] < 0} {
    lappend read_terms [list [llength [fanout_cells $net]] $net]
  }
}
set read_terms [lsort -integer -decreasing -index 0 $read_terms]
if {[llength $read_terms] == 0 || [lindex $read_terms 0 0] < [llength $one_cones]} {
  error "eco: no ID read term feeds all [llength $one_cones] bits"
}
set read_net [lindex $read_terms 0 1]
puts "  ID read term [$read_net getName], [lindex $read_terms 0 0] loads"

# Walk back from bit 0 through its hold delay cells to its logic
set bit0 [eco_cell "u_apb_regs.apb_prdata\[0\]\$_DFF_P_"]
set load [$bit0 findITerm D]
set logic_net [$load getNet]
while {1} {
  set driver [eco_driver $logic_net]
  if {$driver eq "" || ![string match {HB*} [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set load [[$driver getInst] findITerm A]
  set logic_net [$load getNet]
}
puts "  bit 0 logic [$logic_net getName], first load [[$load getInst] getName]"

lassign [eco_center [$load getInst]] x y
set id_bit [eco_spare OR2x2_ASAP7_75t_R $x $y]
set id_net [eco_net eco1_id_revision]
eco_connect [$id_bit findITerm A] $logic_net
eco_connect [$id_bit findITerm B] $read_net
eco_connect [$id_bit findITerm Y] $id_net
eco_connect $load $id_net
