# Power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and the M5 and M6 mesh
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513

# Carry the M6 mesh up through M7 straps to the M8 and M9 straps that are the block's supply pins.
# A direct M5 to M8 stack leaves M6 and M7 pads as tall as the M8 strap, which break the kit's
# M6 width and V7 enclosure rules.
set top_width $::env(PDN_TOP_WIDTH)
set top_pitch $::env(PDN_TOP_PITCH)
set top_spacing [expr {$top_pitch / 2.0 - $top_width}]
set m7_width $::env(PDN_M7_WIDTH)
set m7_spacing [expr {$top_pitch / 2.0 - $m7_width}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $top_pitch -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts, or V6 breaks the kit's spacing rule and the M8 to M9 arrays fail the GDS check
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the banks' M4 supply pins from the M5 straps over them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $::env(MACRO_NAME) \
  -halo [list {*}$::env(MACRO_PLACE_HALO)]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Check that every supply shape is joined
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
