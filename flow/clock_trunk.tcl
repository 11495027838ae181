# CLOCK TRUNK
# The tree builder leaves the root buffer near the centre of the sinks, and its repair buffers the long net
# from the clk pin with small SLVT buffers. The first of them sat 50 um from the pin, so that the port's
# driver took 48 ps to reach it (base-5 placement). The trunk is rebuilt here from a BUFx24 at the pin and
# one more every 130 um. Cell delay, not wire, dominates each stage on M5 to M7, where
# clock_tree_finish.tcl puts the trunk with a wide rule.
set block [ord::get_db_block]
set trunk_cell BUFx24_ASAP7_75t_SL
set trunk_step 130.0
set clock_bterm [$block findBTerm clk]
set pin_net [$clock_bterm getNet]

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# OLD TRUNK
# Single-load buffers from the pin down to the first buffer with more than one load, which is the root.
set old_buffers {}
set net $pin_net
while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} {
        error "clock_trunk.tcl: net [$net getName] has [llength $loads] loads before the root buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    set output_net [[$buffer findITerm Y] getNet]
    if {![string match BUF* [[$buffer getMaster] getName]] || $output_net eq "NULL"} {
        error "clock_trunk.tcl: [$buffer getName] on the trunk is not a buffer"
    }
    if {[llength [net_loads $output_net]] > 1} {
        set root $buffer
        break
    }
    lappend old_buffers $buffer
    set net $output_net
}
set ::clock_root $root
set root_input [$root findITerm A]
foreach buffer $old_buffers {
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$buffer getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
}
$root_input connect $pin_net

# NEW TRUNK
# Buffers sit on the straight line from the pin to the root, each moved off any macro, so that detailed
# placement only has to nudge them.
set pin_box [lindex [[lindex [$clock_bterm getBPins] 0] getBoxes] 0]
set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set start_y [expr {[$pin_box yMax] + [ord::microns_to_dbu 1.0]}]
lassign [$root getLocation] end_x end_y
set length [ord::dbu_to_microns [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]]
set count [expr {max(1, int(ceil($length / $trunk_step)))}]
set master [[ord::get_db] findMaster $trunk_cell]
set halo [ord::microns_to_dbu 2.16]

proc off_macros {x y width height halo} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x_min [expr {[$box xMin] - $halo - $width}]
        set x_max [expr {[$box xMax] + $halo}]
        set y_min [expr {[$box yMin] - $halo - $height}]
        set y_max [expr {[$box yMax] + $halo}]
        if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
            set moves [list [expr {$x - $x_min}] [list $x_min $y] [expr {$x_max - $x}] [list $x_max $y] \
                [expr {$y - $y_min}] [list $x $y_min] [expr {$y_max - $y}] [list $x $y_max]]
            return [lindex [lsort -stride 2 -index 0 -integer $moves] 1]
        }
    }
    return [list $x $y]
}

set drive_net $pin_net
set trunk_buffers {}
for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set x [expr {int($start_x + $fraction * ($end_x - $start_x))}]
    set y [expr {int($start_y + $fraction * ($end_y - $start_y))}]
    lassign [off_macros $x $y [$master getWidth] [$master getHeight] $halo] x y
    set buffer [odb::dbInst_create $block $master clock_trunk_$index]
    set output_net [odb::dbNet_create $block clock_trunk_${index}_net]
    $output_net setSigType CLOCK
    $root_input disconnect
    [$buffer findITerm A] connect $drive_net
    [$buffer findITerm Y] connect $output_net
    $root_input connect $output_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend trunk_buffers $buffer
    set drive_net $output_net
}
puts [format "clock_trunk.tcl: %d buffers removed, %d x %s placed over %.0f um from the pin to %s" \
    [llength $old_buffers] $count $trunk_cell $length [$root getName]]
