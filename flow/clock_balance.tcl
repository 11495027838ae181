# CLOCK BALANCE
# The tree builder leaves its regions up to 100 ps apart, with the earliest leaves behind clock gates and
# the fill port registers spread over 50 ps along the two edges. Sinks that are clocked early are moved
# behind a delay buffer of their own, one leaf net at a time, and again if still early. Nothing is made
# faster, so insertion does not grow.
set block [ord::get_db_block]
set delay_cell BUFx6f_ASAP7_75t_L
set ::clock_balance_master [[ord::get_db] findMaster $delay_cell]
set skew_goal 60.0
set ::clock_balance_buffers 0

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc spread_of {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# Groups are {net pins} pairs. Timing is read for all groups before the first edit of a round, since each
# edit invalidates it. A group gets another buffer while its mean lies more than 0.6 of a buffer's
# delay before the target, with the delay first taken as 20 ps and then as measured.
proc delay_groups {groups target prefix} {
    set block [ord::get_db_block]
    set buffer_delay 20.0
    for {set round 0} {$round < 3} {incr round} {
        set next {}
        set buffered {}
        set means [lmap {name pins} $groups {mean_arrival $pins}]
        foreach {name pins} $groups mean $means {
            if {$target - $mean <= 0.6 * $buffer_delay} {
                lappend next $name $pins
                continue
            }
            set index $::clock_balance_buffers
            set buffer [odb::dbInst_create $block $::clock_balance_master ${prefix}_$index]
            set output_net [odb::dbNet_create $block ${prefix}_${index}_net]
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
            lappend next ${prefix}_${index}_net $pins
            lappend buffered $pins $mean
            incr ::clock_balance_buffers
        }
        set groups $next
        if {![llength $buffered]} {
            break
        }
        estimate_parasitics -placement
        set increases {}
        foreach {pins earlier} $buffered {
            lappend increases [expr {[mean_arrival $pins] - $earlier}]
        }
        set buffer_delay [expr {[tcl::mathop::+ {*}$increases] / [llength $increases]}]
    }
}

# SINKS
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {![regexp {^(fakeram|ICG)} [get_property [$pin instance] ref_name]]} {
        lappend register_pins $pin
    }
}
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
        error "clock_balance.tcl: [get_full_name $cell] has no register clock pin"
    }
    lappend fill_pins $found
}
set fill_names [lmap pin $fill_pins {get_full_name $pin}]
set register_skew [spread_of $register_pins]
set fill_spread [spread_of $fill_pins]

# FILL PORT REGISTERS
# Abutted copies time fill_out_* of one copy against fill_in_* of the next, so these registers must clock
# within 20 ps of each other. Their target is their latest leaf.
set groups [dict create]
foreach pin $fill_pins {
    dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
}
set fill_target [tcl::mathfunc::max {*}[lmap {name pins} $groups {mean_arrival $pins}]]
delay_groups $groups $fill_target fill_clock_delay
set fill_buffers $::clock_balance_buffers
estimate_parasitics -placement

# EARLY LEAVES
# Every other leaf is brought to within skew_goal of the latest register.
set latest [tcl::mathfunc::max {*}[lmap pin $register_pins {get_property $pin arrival_max_rise}]]
set groups [dict create]
foreach pin $register_pins {
    if {[get_full_name $pin] ni $fill_names} {
        dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
}
delay_groups $groups [expr {$latest - $skew_goal}] clock_balance_delay
estimate_parasitics -placement

puts [format "clock_balance.tcl: %d delay buffers at the fill port registers and %d at early leaves; register skew %.1f -> %.1f ps, fill port registers %.1f -> %.1f ps apart (slow corner, before legalization)" \
    $fill_buffers [expr {$::clock_balance_buffers - $fill_buffers}] \
    $register_skew [spread_of $register_pins] $fill_spread [spread_of $fill_pins]]
