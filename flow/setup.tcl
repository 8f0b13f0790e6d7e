# Design setup

set_thread_count $::env(THREADS)

# Read the slow corner, the fast one alone for reports, or both from the clock tree on
set both_corners [expr {[info exists ::env(FLOW_FAST_CORNER)] && $::env(FLOW_FAST_CORNER)}]
if {$both_corners} {
  set lib_files [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)]
} elseif {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) eq "fast"} {
  set lib_files $::env(FAST_LIB_FILES)
} else {
  set lib_files $::env(LIB_FILES)
}
foreach lib $lib_files {
  read_liberty $lib
}

# Read the netlist before the floorplan, the last database after it
if {[info exists ::env(FLOW_INPUT_DB)] && $::env(FLOW_INPUT_DB) ne ""} {
  read_db $::env(FLOW_INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  read_lef $::env(MACRO_LEF)
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(DESIGN_TOP)
}

# Read the functional constraints, and from the clock tree on the shift mode beside them, each mode timed at both corners
proc read_constraints {} {
  if {$::both_corners} {
    read_sdc -mode func $::env(FLOW_SDC)
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  } else {
    read_sdc $::env(FLOW_SDC)
  }
}
read_constraints

# Time every mode's clocks with the delays of the tree
proc propagate_clocks {} {
  if {$::both_corners} {
    foreach mode {shift func} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  } else {
    set_propagated_clock [all_clocks]
  }
}

# Lift case analysis from some ports in every mode, so that repairs see the nets behind them switch
proc release_case_ports {ports} {
  if {$::both_corners} {
    foreach mode {shift func} {
      set_mode $mode
      unset_case_analysis [get_ports $ports]
    }
  } else {
    unset_case_analysis [get_ports $ports]
  }
}

if {$both_corners} {
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
}

# Set wire values; the kit gives M8 and M9 none, which stops the grid analysis
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
