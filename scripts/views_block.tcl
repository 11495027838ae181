# Usage: VIEWS_ODB=... VIEWS_DIR=... openroad -no_init -exit scripts/views_block.tcl
# The views are written into VIEWS_DIR/work, and make gives them their headers in VIEWS_DIR.
set out_dir $::env(VIEWS_DIR)/work
file mkdir $out_dir
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# ABSTRACT AND NETLIST
# Taps, fillers and decaps have no Liberty view and no logic, so the netlist leaves them out.
write_abstract_lef $out_dir/dsc.lef

# The writer obstructs every layer, the implants and M9 over the supply pins included. Obstructions stay on
# the signal layers M1 to M7 alone, so that the SoC reaches the M9 supply pins and M8 stays power-only.
set handle [open $out_dir/dsc.lef]
set lines [split [read $handle] \n]
close $handle
set kept {}
set in_obstruction 0
set keep_layer 1
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set keep_layer 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set keep_layer [regexp {^M[1-7]$} $layer]
    }
    if {!$in_obstruction || $keep_layer} {
        lappend kept $line
    }
}
set handle [open $out_dir/dsc.lef w]
puts -nonewline $handle [join $kept \n]
close $handle
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out_dir/dsc.v

# PIN ORDER
# One line a pin: edge, place in the order along the edge (west and east from the south, north and south
# from the west), layer and offset of the pin's centre from the die's lower left corner along that edge.
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set units [$block getDbUnitsPerMicron]
set pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes {}
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {[llength $boxes] != 1} {
        error "views: pin [$term getName] has [llength $boxes] shapes, expected one"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == $die_x0} {
        set edge west
        set offset [expr {$y - $die_y0}]
    } elseif {[$box xMax] == $die_x1} {
        set edge east
        set offset [expr {$y - $die_y0}]
    } elseif {[$box yMax] == $die_y1} {
        set edge north
        set offset [expr {$x - $die_x0}]
    } elseif {[$box yMin] == $die_y0} {
        set edge south
        set offset [expr {$x - $die_x0}]
    } else {
        error "views: pin [$term getName] does not touch the die edge"
    }
    lappend pins [list $edge $offset [$term getName] [[$box getTechLayer] getName]]
}

set out [open $out_dir/dsc.pins w]
puts $out [format "%-6s %5s  %-24s %-5s %10s" edge order pin layer offset_um]
set count 0
foreach edge {west east north south} {
    set order 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge offset name layer
        puts $out [format "%-6s %5d  %-24s %-5s %10.3f" $edge $order $name $layer [expr {double($offset) / $units}]]
        incr order
        incr count
    }
}
close $out
puts "views: $count pins in $out_dir/dsc.pins"
