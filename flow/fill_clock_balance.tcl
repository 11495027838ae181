# FILL PORT REGISTERS
# Abutted copies time fill_out_* of one copy against fill_in_* of the next, so the registers at both edges
# must clock within 20 ps of each other. The tree builder balances them only as well as any other sinks, and
# regions of the tree differ by up to 50 ps along an edge. The fill port registers of each leaf net that
# clocks them early are moved behind a buffer of their own, and again, until every group lies within about
# half a buffer of the latest one. Leaves behind a clock gate are left alone.
set block [ord::get_db_block]
set delay_cell BUFx6f_ASAP7_75t_L
set rounds 3

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc gated_leaf {net} {
    while {1} {
        set driver [leaf_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
}

proc fill_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

# GROUPS BY LEAF NET
set fill_pins {}
foreach cell [concat \
    [get_fanout -from [get_ports fill_in_*] -endpoints_only -only_cells -flat] \
    [get_fanin -to [get_ports fill_out_*] -startpoints_only -only_cells -flat]] {
    set found ""
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            set found $pin
        }
    }
    if {$found eq ""} {
        error "fill_clock_balance.tcl: [get_full_name $cell] has no register clock pin"
    }
    lappend fill_pins $found
}
set groups [dict create]
set gated 0
foreach pin $fill_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[gated_leaf $net]} {
        incr gated
        continue
    }
    dict lappend groups [$net getName] $pin
}
set before [fill_arrivals $fill_pins]

# DELAY BUFFERS
# The target is the latest group, so that insertion does not grow. A group gets another buffer while it
# lies more than 0.6 of a buffer's delay early, first taken as 20 ps and then as measured.
set master [[ord::get_db] findMaster $delay_cell]
set added 0
set buffer_delay 20.0
estimate_parasitics -placement

proc group_means {groups} {
    set means [dict create]
    dict for {name pins} $groups {
        set arrivals [fill_arrivals $pins]
        dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    return $means
}

set means [group_means $groups]
set target [tcl::mathfunc::max {*}[dict values $means]]
for {set round 0} {$round < $rounds} {incr round} {
    set next [dict create]
    set buffered [dict create]
    dict for {name pins} $groups {
        if {$target - [dict get $means $name] <= 0.6 * $buffer_delay} {
            dict set next $name $pins
            continue
        }
        set buffer [odb::dbInst_create $block $master fill_clock_delay_$added]
        set output_net [odb::dbNet_create $block fill_clock_$added]
        $output_net setSigType CLOCK
        [$buffer findITerm A] connect [$block findNet $name]
        [$buffer findITerm Y] connect $output_net
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            $iterm disconnect
            $iterm connect $output_net
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
        $buffer setPlacementStatus PLACED
        dict set next fill_clock_$added $pins
        dict set buffered fill_clock_$added [dict get $means $name]
        incr added
    }
    set groups $next
    if {![dict size $buffered]} {
        break
    }
    estimate_parasitics -placement
    set means [group_means $groups]
    set increases {}
    dict for {name earlier} $buffered {
        lappend increases [expr {[dict get $means $name] - $earlier}]
    }
    set buffer_delay [expr {[tcl::mathop::+ {*}$increases] / [llength $increases]}]
}

set after [fill_arrivals $fill_pins]
puts [format "fill_clock_balance.tcl: %d fill port registers (%d behind clock gates, left alone), %d delay buffers, spread %.1f -> %.1f ps (slow corner, before legalization)" \
    [llength $fill_pins] $gated $added \
    [expr {[tcl::mathfunc::max {*}$before] - [tcl::mathfunc::min {*}$before]}] \
    [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}]]
