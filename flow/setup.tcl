# Design setup

set_thread_count $::env(THREADS)

# Read the slow corner
foreach lib $::env(LIB_FILES) {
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

read_sdc $::env(FLOW_SDC)

# Set wire values; the kit gives M8 and M9 none, which stops the grid analysis
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
