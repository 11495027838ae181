set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc port_names {patterns} {
    set block [ord::get_db_block]
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend group [$bterm getName]
            }
        }
        if {![llength $group]} {
            error "pins.tcl: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# WEST AND EAST
# Each east pin takes the layer and track of its west twin. Pins alternate between M4 and M6, so every
# layer keeps 1.152 um between its own pins (24 M4 tracks, 18 M6 tracks).
set side_pitch 0.576
set west_ring [port_names {ring_in_valid ring_in_data* ring_clk_in}]
set west_fill [port_names {fill_in_valid fill_in_beat* fill_in_tag* fill_in_data*}]

proc place_twins {names first_y pitch die_width} {
    set index 0
    foreach name $names {
        set twin [string map {fill_in_ fill_out_ ring_in_ ring_out_ ring_clk_in ring_clk_out} $name]
        set layer [expr {$index % 2 ? "M6" : "M4"}]
        set y [expr {$first_y + $index * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
        place_pin -pin_name $twin -layer $layer -location [list $die_width $y] -force_to_die_boundary
        incr index
    }
}

# The ring sits below the bank band and the fill bus spans it.
place_twins $west_ring 12.0 $side_pitch $die_width
set fill_span [expr {[llength $west_fill] * $side_pitch}]
place_twins $west_fill [expr {($die_height - $fill_span) / 2}] $side_pitch $die_width

# NORTH AND SOUTH
set top_pitch 1.152

proc place_row {names first_x pitch y} {
    set index 0
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list [expr {$first_x + $index * $pitch}] $y] -force_to_die_boundary
        incr index
    }
}

set north [port_names {req_valid req_ready req_addr*}]
place_row $north [expr {($die_width - [llength $north] * $top_pitch) / 2}] $top_pitch $die_height

# The clock enters at the southwest corner, where the SoC spine taps each copy, and the resets beside it.
place_row [port_names {clk rst_n ring_rst_n}] 3.0 $top_pitch 0
place_row [port_names {scan_en scan_en_ring scan_in* scan_out*}] 8.0 $top_pitch 0

set south [port_names {vox_valid vox_ready vox_data*}]
place_row $south [expr {($die_width - [llength $south] * $top_pitch) / 2}] $top_pitch 0

# CHECK
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength [$bterm getBPins]]} {
        error "pins.tcl: port [$bterm getName] has no pin"
    }
}
