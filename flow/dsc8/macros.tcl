# Macro placement of dsc8: dsc's plan (flow/macros.tcl), with the width budget and the weight table placed
# for eight range lanes.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# MACROS BY QUERY
set banks [dict create]
set tables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
        if {![regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            error "dsc8 macros.tcl: no bank index in [$inst getName]"
        }
        dict set banks $index $inst
    } elseif {$master eq "fakeram7_128x64"} {
        lappend tables $inst
    }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || [llength $tables] != 1} {
    error "dsc8 macros.tcl: expected banks 0 to 7 and one weight table, found banks [dict keys $banks] and [llength $tables] tables"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# WIDTH BUDGET
# Across the bank band, from west to east: west strip, column 0, channel A, column 1, centre, column 2,
# channel B, column 3, east strip. The strips, the centre and channel A keep dsc's widths, and channel B
# takes the rest. On dsc's placement and on dsc8's first trial on dsc's plan, the placer puts the range
# lanes of all four pairs in and around channel B, beside the azimuth stage and the weight reads, while
# channel A holds the walker, the mapper and pair 0's gather slice. So the lanes' growth goes to channel B.
set west_strip 18.0
set centre_gap 12.0
set east_strip 18.0
set channel_a 43.594
set channel_b [expr {$core_width - $west_strip - $centre_gap - $east_strip - 4 * $bank_width - $channel_a}]
if {$channel_b < $channel_a} {
    error "dsc8 macros.tcl: channel B of [format %.2f $channel_b] um is narrower than channel A"
}

# PLACEMENT GRID
# Macro origins lie on the site and row grid, and every y is a multiple of 2.16 um from the die origin,
# which puts the M4 pins on their tracks (0.27 um rows, 0.048 um M4 pitch).
set site_width 0.054
set row_height 0.27
set y_grid 2.16

proc snap {value origin step} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# BANK COLUMNS
# Column p holds the bank pair p, bank p below bank p + 4. Columns 0 and 2 are mirrored (MY) so that their
# pins face east, across a channel, towards the pins of columns 1 and 3. The band is centred in the core
# unless the weight table, its keep-out and a strip of rows between need more room below. The upper bank of a
# column stands 43.2 um above the lower one, the first multiple of 2.16 um above its height.
set table [lindex $tables 0]
set table_width [ord::dbu_to_microns [[$table getMaster] getWidth]]
set table_height [ord::dbu_to_microns [[$table getMaster] getHeight]]
set keep_out $::env(DSC_KEEP_OUT)
set bank_pitch [expr {ceil($bank_height / $y_grid - 0.001) * $y_grid}]
set band_y [snap [expr {$core_y + ($core_height - $bank_pitch - $bank_height) / 2}] 0 $y_grid]
set band_floor [expr {$core_y + $table_height + 2 * $keep_out + $y_grid}]
while {$band_y < $band_floor - 0.001} {
    set band_y [expr {$band_y + $y_grid}]
}
set column_x {}
set x [expr {$core_x + $west_strip}]
foreach step [list [expr {$bank_width + $channel_a}] [expr {$bank_width + $centre_gap}] [expr {$bank_width + $channel_b}] 0] {
    lappend column_x [snap $x $core_x $site_width]
    set x [expr {$x + $step}]
}
set column_orient {MY R0 MY R0}

foreach pair {0 1 2 3} {
    foreach level {0 1} {
        set inst [dict get $banks [expr {$pair + 4 * $level}]]
        set y [expr {$band_y + $level * $bank_pitch}]
        place_macro -macro_name [$inst getName] -location [list [lindex $column_x $pair] $y] \
            -orientation [lindex $column_orient $pair] -exact
        $inst setPlacementStatus LOCKED
    }
}
puts [format "dsc8 macros.tcl: bank band from %.2f to %.2f um, columns at %s um" $band_y [expr {$band_y + $bank_pitch + $bank_height}] [lmap x $column_x {format %.3f $x}]]

# The budget as placed, from the core edges and the lower banks, must add up to the core width and stay
# within a site of the plan at every step.
set edges [list [$core xMin]]
foreach pair {0 1 2 3} {
    set box [[dict get $banks $pair] getBBox]
    lappend edges [$box xMin] [$box xMax]
}
lappend edges [$core xMax]
set placed {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    lappend placed [ord::dbu_to_microns [expr {$right - $left}]]
}
set planned [list $west_strip $bank_width $channel_a $bank_width $centre_gap $bank_width $channel_b $bank_width $east_strip]
puts [format "dsc8 macros.tcl: width budget as placed %s um, sum %.3f of %.3f" [lmap width $placed {format %.3f $width}] \
    [tcl::mathop::+ {*}$placed] $core_width]
if {abs([tcl::mathop::+ {*}$placed] - $core_width) > 0.001} {
    error "dsc8 macros.tcl: width budget does not add up to the core width"
}
foreach width $placed plan $planned {
    if {abs($width - $plan) > $site_width} {
        error "dsc8 macros.tcl: placed width [format %.3f $width] um is more than a site from the planned [format %.3f $plan] um"
    }
}

# WEIGHT TABLE
# The table sits on the south edge of the core below the middle of channel B, where the range lanes and the
# azimuth stage that read it are placed, its pins facing west.
set channel_b_x [expr {[lindex $column_x 2] + $bank_width + $channel_b / 2}]
set table_x [snap [expr {$channel_b_x - $table_width / 2}] $core_x $site_width]
place_macro -macro_name [$table getName] -location [list $table_x $core_y] -orientation R0 -exact
$table setPlacementStatus LOCKED
puts [format "dsc8 macros.tcl: weight table at %.3f %.3f um" $table_x $core_y]
