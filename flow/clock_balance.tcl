# CLOCK BALANCE
# The tree builder leaves its regions up to 100 ps apart, with the earliest leaves behind clock gates. Sinks
# that are clocked early are moved behind a delay buffer of their own, one leaf net at a time, and again if
# still early. Nothing is made faster, so insertion does not grow. The fill port registers get a tree of
# their own first.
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
proc delay_groups {groups target prefix {rounds 3} {off_macros 0}} {
    set block [ord::get_db_block]
    set buffer_delay 20.0
    for {set round 0} {$round < $rounds} {incr round} {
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
            if {$off_macros} {
                place_off_macros $buffer {*}[pin_location [sta::sta_to_db_pin [lindex $pins 0]]]
            } else {
                $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
                $buffer setPlacementStatus PLACED
            }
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

proc register_clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        set found ""
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                set found $pin
            }
        }
        if {$found eq ""} {
            error "clock_balance.tcl: [get_full_name $cell] has no register clock pin"
        }
        lappend pins $found
    }
    return $pins
}

set west_pins [register_clock_pins [get_fanout -from [get_ports fill_in_*] -endpoints_only -only_cells -flat]]
set east_pins [register_clock_pins [get_fanin -to [get_ports fill_out_*] -startpoints_only -only_cells -flat]]
set fill_pins [concat $west_pins $east_pins]
set fill_names [lmap pin $fill_pins {get_full_name $pin}]
set register_skew [spread_of $register_pins]
set fill_spread [spread_of $fill_pins]

# FILL PORT TREE
# Abutted copies time fill_out_* of one copy against fill_in_* of the next, so these registers must clock
# within 20 ps of each other. Balanced by delay buffers at their leaves, they read 15.8 ps apart after the
# tree and 23.0 ps once routed (route-7), since their leaves differed in wire and load. They now get a tree
# of their own, built alike on both edges, so that both halves see the same stages and wires under any
# parasitics. A buffer midway between the edges drives one buffer at each edge, which drives two branch
# buffers along the edge, each with half of the edge's leaf buffers of at most fill_leaf_size registers.
# The tree hangs from the root through a chain of delay buffers, as long as brings the registers to the
# latest of their former leaves. The chain is common to both edges and adds nothing to their spread.
set fill_leaf_size 20
set fill_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set fill_edge_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]

proc centre_of {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# A buffer at the centre of the given input pins, which it then drives. Returns the buffer.
proc fill_buffer {name master iterms} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    place_off_macros $buffer {*}[centre_of $iterms]
    return $buffer
}

# A gated fill port register would lose its gate here.
set groups [dict create]
foreach pin $fill_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
        error "clock_balance.tcl: [get_full_name $pin] is not clocked by a buffer"
    }
    dict lappend groups [$net getName] $pin
}
set fill_target [tcl::mathfunc::max {*}[lmap {name pins} $groups {mean_arrival $pins}]]

set fill_leaves 0
set edge_inputs {}
foreach {edge pins} [list west $west_pins east $east_pins] {
    set leaf_inputs {}
    set index 0
    foreach part [split_sinks [lmap pin $pins {sta::sta_to_db_pin $pin}] $fill_leaf_size] {
        set leaf [fill_buffer fill_clock_leaf_${edge}_$index $fill_master $part]
        lappend leaf_inputs [$leaf findITerm A]
        incr index
        incr fill_leaves
    }
    set branch_inputs {}
    set index 0
    foreach part [split_sinks $leaf_inputs [expr {([llength $leaf_inputs] + 1) / 2}]] {
        set branch [fill_buffer fill_clock_branch_${edge}_$index $fill_master $part]
        lappend branch_inputs [$branch findITerm A]
        incr index
    }
    set edge_buffer [fill_buffer fill_clock_edge_$edge $fill_edge_master $branch_inputs]
    lappend edge_inputs [$edge_buffer findITerm A]
}
set centre [fill_buffer fill_clock_centre $fill_edge_master $edge_inputs]
set centre_input [$centre findITerm A]
$centre_input connect [[$::clock_root findITerm Y] getNet]

# Former leaves of the fill port registers left with no load are removed.
set emptied 0
dict for {name pins} $groups {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {[llength [net_loads $net]] || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr emptied
}
estimate_parasitics -placement

set fill_mean [mean_arrival $fill_pins]
set chain 0
set step 20.0
while {$fill_target - $fill_mean > 0.5 * $step && $chain < 8} {
    set input_net [$centre_input getNet]
    set buffer [fill_buffer fill_clock_chain_$chain $::clock_balance_master [list $centre_input]]
    [$buffer findITerm A] connect $input_net
    estimate_parasitics -placement
    set mean [mean_arrival $fill_pins]
    set step [expr {max($mean - $fill_mean, 1.0)}]
    set fill_mean $mean
    incr chain
}
puts [format "clock_balance.tcl: fill port tree of %d leaves and %d delay buffers, %d former leaves removed; fill port registers %.1f -> %.1f ps apart, mean %.1f ps against %.1f ps (slow corner, before legalization)" \
    $fill_leaves $chain $emptied $fill_spread [spread_of $fill_pins] $fill_mean $fill_target]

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

puts [format "clock_balance.tcl: %d delay buffers at early leaves; register skew %.1f -> %.1f ps, fill port registers %.1f ps apart (slow corner, before legalization)" \
    $::clock_balance_buffers $register_skew [spread_of $register_pins] [spread_of $fill_pins]]

# SRAM CLOCK PINS
# Each SRAM clock pin is brought to the target that clock_tree_finish.tcl set for it, one delay buffer at a
# time beside the pin. The buffers go behind the SRAM's clock gate, so that they switch only in the cycles
# that reach the SRAM.
set sram_cells {}
foreach cell [get_cells *] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend sram_cells $cell
    }
}
set sram_pins [register_clock_pins $sram_cells]
set groups [dict create]
foreach pin $sram_pins {
    dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
}
set before [lmap pin $sram_pins {get_property $pin arrival_max_rise}]
set buffers_before $::clock_balance_buffers
delay_groups $groups $::sram_clock_target clock_balance_sram 6 1
estimate_parasitics -placement
set after [lmap pin $sram_pins {get_property $pin arrival_max_rise}]
puts [format "clock_balance.tcl: %d delay buffers at SRAM clock pins; SRAMs %.1f to %.1f ps -> %.1f to %.1f ps against %.1f ps (slow corner, before legalization)" \
    [expr {$::clock_balance_buffers - $buffers_before}] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $::sram_clock_target]
