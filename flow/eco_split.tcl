# Repairs for the ECO stage that the resizer cannot see: it times the nets that it may change on placement
# estimates, while clock slew and the slew of long data nets follow the routed wires. Each proc here reads
# the slews of the extracted parasitics that are annotated when it is called.

# The larger of the rising and falling slew (ps) at a pin, at one corner.
proc eco_pin_slew {pin scene} {
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max 0 3])}]
    }
    return $slew
}

proc eco_sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc eco_net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
}

# CLOCK NETS OVER A SLEW
# Every net that drives a clock pin (a register's, a clock gate's or a macro's) whose slew at the corner
# exceeds the limit, as a dict of net name to the worst slew on it. Nets that a port drives are left out.
proc eco_clock_slew_nets {scene limit} {
    set found [dict create]
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isClocked]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [eco_driver $net] eq "NULL"} {
                continue
            }
            set slew [eco_pin_slew [eco_sta_pin $iterm] $scene]
            if {$slew > $limit} {
                set name [$net getName]
                if {![dict exists $found $name] || [dict get $found $name] < $slew} {
                    dict set found $name $slew
                }
            }
        }
    }
    return $found
}

# DATA NETS OVER A SLEW
# Every signal net with a load pin over the limit, as a dict of net name to its pins at the time.
proc eco_data_slew_nets {scene limit} {
    set found [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [eco_driver $net] eq "NULL"} {
            continue
        }
        foreach iterm [eco_loads $net] {
            if {[$iterm isClocked]} {
                continue
            }
            if {[eco_pin_slew [eco_sta_pin $iterm] $scene] > $limit} {
                dict set found [$net getName] [eco_net_pins $net]
                break
            }
        }
    }
    return $found
}

# LOAD GROUPS
# The loads in `count` groups of about equal size along the longer side of their bounding box, nearest the
# driver first.
proc eco_load_groups {driver loads count} {
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
        >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set keyed [lmap iterm $loads {list [lindex [$iterm getAvgXY] $axis] $iterm}]
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set groups {}
    set size [expr {double([llength $sorted]) / $count}]
    for {set group 0} {$group < $count} {incr group} {
        lappend groups [lrange $sorted [expr {round($group * $size)}] [expr {round(($group + 1) * $size) - 1}]]
    }
    set here [lindex [$driver getAvgXY] $axis]
    set first [lindex [eco_centroid [lindex $groups 0]] [expr {$axis - 1}]]
    set last [lindex [eco_centroid [lindex $groups end]] [expr {$axis - 1}]]
    if {abs($here - $last) < abs($here - $first)} {
        set groups [lreverse $groups]
    }
    return $groups
}

proc eco_centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# CLOCK NET SPLIT
# The driver, a buffer or a clock gate, is copied for each group of loads but the nearest, with its inputs
# on the same nets, so that every register stays the same number of stages from the root. A wire's delay
# and slew grow with the square of its length, so a net whose worst slew is s against a target t gets
# (s/t)^2 groups, from two to four.
proc eco_split_clock_net {name slew target index} {
    set net [$::block findNet $name]
    set driver [eco_driver $net]
    set inst [$driver getInst]
    set master [$inst getMaster]
    set loads [eco_loads $net]
    set count [expr {min(4, max(2, int(ceil(pow($slew / $target, 2)))), [llength $loads])}]
    if {$count < 2} {
        return 0
    }
    set groups [eco_load_groups $driver $loads $count]
    set added 0
    foreach group [lrange $groups 1 end] {
        set copy_name "eco_clock_split_${index}_$added"
        set copy [odb::dbInst_create $::block $master $copy_name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set copy_net [odb::dbNet_create $::block "${copy_name}_net"]
        $copy_net setSigType [$net getSigType]
        [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
        }
        lassign [eco_centroid $group] x y
        $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        incr added
    }
    return $added
}

# DATA NET SPLIT
# The farther half of the loads goes behind a buffer at their centre.
proc eco_split_data_net {name buffer_cell index} {
    set net [$::block findNet $name]
    set driver [eco_driver $net]
    set loads [eco_loads $net]
    if {[llength $loads] < 2} {
        return 0
    }
    set group [lindex [eco_load_groups $driver $loads 2] 1]
    lassign [eco_centroid $group] x y
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell \
        -load_pins [lmap iterm $group {eco_sta_pin $iterm}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name "eco_slew_split_$index" -net_name "eco_slew_split_${index}_net"
    return 1
}

# THRESHOLD SWAPS ON THE ROUTED DATABASE
# An LVT or RVT cell and its SLVT twin share their layout but for the implant, so a swap needs no new
# routing. Cells on the clock network are left alone.
proc eco_slvt_twin {master_name} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem]} {
        return ""
    }
    set twin ${stem}SL
    if {[get_lib_cells -quiet */$twin] eq ""} {
        return ""
    }
    return $twin
}

proc eco_swap_to_slvt {inst_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        return 0
    }
    set twin [eco_slvt_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [sta::is_clock [eco_sta_pin $iterm]]} {
            return 0
        }
    }
    replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$twin] 0]
    return 1
}

# CLOCK DRIVER SIZES
# A clock net's driver is tried up its ladder one size at a time until the worst load's slew at the corner
# meets the target or the ladder ends, on the extracted parasitics, and is then put back. The size found is
# returned, or nothing, and is set later, before the parasitics are estimated again.
proc eco_clock_driver_size {name target scene} {
    set net [$::block findNet $name]
    set driver [[eco_driver $net] getInst]
    set original [[$driver getMaster] getName]
    if {![regexp {^(BUF|ICG)x([0-9a-z]+)_(ASAP7_75t_.*)$} $original -> kind size flavour]} {
        return ""
    }
    set ladder [dict get {BUF {2 3 4f 6f 8 10 12f 16f 24} ICG {1 2 3 4 5}} $kind]
    set chosen ""
    foreach next [lrange $ladder [expr {[lsearch -exact $ladder $size] + 1}] end] {
        set worst 0.0
        foreach iterm [eco_loads $net] {
            set worst [expr {max($worst, [eco_pin_slew [eco_sta_pin $iterm] $scene])}]
        }
        if {$worst <= $target} {
            break
        }
        set chosen ${kind}x${next}_$flavour
        replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$chosen] 0]
    }
    replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$original] 0]
    return $chosen
}
