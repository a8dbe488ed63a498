# Power grid: followpins, M8 and M9 straps, and via stacks down to the macros' M4 stripes

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# Each M8 strap lies midway between two rails, clear of the via stacks that join both rails to M9. A wider
# strap over a rail would block that rail's stacks along the whole row, since both run east-west.
add_pdn_stripe -grid core -layer M8 -width $core_m8_width -pitch $core_m8_pitch \
    -spacing [expr {$core_m8_pitch / 2 - $core_m8_width}] -offset [expr {$core_m8_pitch + $row_height / 2}] -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
# Cuts at 0.114 um keep V6 and V8 within the deck's spacing; the tool's default arrays are denser. Four cuts a
# row keep the stacks' M7 pads under the deck's 0.64 um width limit for M7, which the full strap width breaks.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns $stack_cuts
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Upright macros: their M4 stripes run east-west, under the M9 straps
define_pdn_grid -name upright_macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo $macro_row_halo -default
add_pdn_connect -grid upright_macros -layers {M4 M9} -cut_pitch 0.114 -max_columns $stack_cuts

# Turned slot memory: its M4 stripes run north-south, beside the M9 straps, so M8 straps cross it. Four cuts a
# column keep the stacks' pads within the deck's width limits.
define_pdn_grid -name turned_macros -voltage_domains CORE -macro -orient {R90 R270 MXR90 MYR90} -halo $macro_row_halo -default
add_pdn_stripe -grid turned_macros -layer M8 -width $strap_width -pitch $turned_macro_strap_pitch -spacing 1.0 -offset 1.0
add_pdn_connect -grid turned_macros -layers {M4 M8} -cut_pitch 0.114 -max_rows $stack_cuts
add_pdn_connect -grid turned_macros -layers {M8 M9} -cut_pitch 0.114

pdngen

