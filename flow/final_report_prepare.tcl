# POWER MESH RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the IR drop analysis (PSM-0021). These are the
# values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PARASITICS BY CORNER
# The stock report reads the SPEF once for both corners, which leaves fast-corner hold a few ps off the
# sign-off figure, so each corner reads it here.
rename read_spef read_spef_stock
proc read_spef {args} {
    foreach corner {slow fast} {
        read_spef_stock -corner $corner {*}$args
    }
}

# NET NAMES
source [file join [file dirname [info script]] net_names.tcl]
name_nets_apart final_report_prepare.tcl
