# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and an M7, M8 and M9 mesh whose M9 straps are the block's supply
# pins. Stacked vias from M5 straight to M8 left M6 pads 1.57 um tall, over the 640 nm M6 width limit (110
# M6.W.2 markers in the first whole sign-off run), so each layer meets the next in a strap of its own.
#
# Each pitch holds a ground and a power strap, ground first. The pitches of M7 to M9 are fitted to the core so
# that the outer straps lie equally far inside opposite edges. With fixed offsets, the last ground straps on
# M7 and M9 lay 21 um inside the east edge, which read 2.41% of static IR drop there (route-6). M8 and M9 carry
# no signals and are twice as dense as M7.
set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# Offset of the first strap for whole pairs centred in the span
proc fitted_offset {span pitch} {
    set pairs [expr {int(($span - 2.0) / $pitch + 0.5)}]
    return [expr {($span - (2 * $pairs - 1) * $pitch / 2.0) / 2.0}]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {20.7 / 2 - 0.544}] -pitch 20.7 \
    -offset [fitted_offset $core_width 20.7] -starts_with GROUND
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 \
    -offset [fitted_offset $core_height 10.8] -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 \
    -offset [fitted_offset $core_width 10.8] -starts_with GROUND

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the cut spacing above M6, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are M4 rails along the macro. The core M5 straps run on over the macros, which
# block only M1 to M4, and take the rails where they cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} \
    -orient {R0 MY MX R180} -halo [lrepeat 4 $::env(DSC_KEEP_OUT)]
add_pdn_connect -grid sram -layers {M4 M5}
