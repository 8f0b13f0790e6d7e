# Power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, the M5 and M6 mesh, and M8 and M9 straps that are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_offset 0.513
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $::env(PDN_M6_PITCH) -offset $m6_offset

# Lay each M8 strap in the gap between two M6 pairs, so that the M6 pads of the M5 to M8 stacks touch no M6 strap
set top_width $::env(PDN_TOP_WIDTH)
set top_pitch $::env(PDN_TOP_PITCH)
set top_spacing [expr {$top_pitch / 2.0 - $top_width}]
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set m8_offset [expr {$m6_offset + $m6_pair + ($::env(PDN_M6_PITCH) - $m6_pair - $top_width) / 2.0}]
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the stacked cuts, or V6 and V7 break the kit's spacing rule and the M8 to M9 arrays fail the GDS check
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the banks' M4 supply pins from the M5 straps over them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $::env(MACRO_NAME) \
  -halo [list {*}$::env(MACRO_PLACE_HALO)]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Check that every supply shape is joined
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
