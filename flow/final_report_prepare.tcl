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
# The clock trunk and balance steps give a buffer and its output net one name, which a Verilog netlist
# can't hold, so such nets take a suffix here.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        set name [$net getName]_net
        if {[$block findNet $name] ne "NULL"} {
            error "final_report_prepare.tcl: net $name exists already"
        }
        $net rename $name
        incr renamed
    }
}
puts "final_report_prepare.tcl: $renamed nets renamed apart from their instances"
