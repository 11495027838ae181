# CLOCK BALANCE ON THE ROUTED DATABASE
# The clock tree stage balances the sinks on placement estimates, and the routed wires can part them again.
# On route-13 the check of the clock tree read the fill port registers 4.6 ps apart on placement estimates
# and 29.5 ps apart once routed: the net from the fill tree's centre buffer to its east edge buffer went
# round the east bank column, up to y = 116 um and back (88 um of M5 on a net whose pins all lie at
# y = 74 um), and arrived 32.5 ps after its driver with 104 ps of slew, where the west one took 12.4 ps.
# The bank clock pins, which the tree stage put 30 ps before the latest register, came out 242 to 266 ps
# against registers up to 331 ps, 88.6 ps of skew over every sink against the 80 ps limit.
#
# eco.tcl sources this file in each round, after the wires are taken off, when ECO_CLOCK_BALANCE is 1. It
# reads the clock arrivals on the extracted parasitics and only adds delay, so insertion does not grow:
# - FILL PORT EDGES: when the mean arrivals of the west and east fill port registers differ by more than
#   ECO_FILL_SPREAD_GOAL ps, the earlier edge gets delay cells between its edge buffer and its branch
#   buffers. The net from the centre keeps its pins, so the incremental global route leaves its route as it
#   is, and the edge that it slows stays slow.
# - EARLY SINKS: every other register or SRAM clock pin more than ECO_CLOCK_SKEW_GOAL ps before the latest
#   sink gets delay cells on its leaf net, brought to 5 ps inside that goal.
# Each delay cell is placed at its driver, and its size and threshold are chosen from the candidates below
# by the arrival that the timer then reads, with the changed nets on placement estimates (the clock wire
# taken as M5, where global routing puts nets that clock no register) and every other net on the extracted
# parasitics. A size whose loads see more than the clock slew target at the typical corner is not taken.
# One cell that is still early gets another before it, up to four.

set ::balance_candidates {}
foreach size {2 3 4 4f 6f 8 10 12f 16f 24} {
    foreach flavour {L R SL} {
        set cell [get_lib_cells -quiet */BUFx${size}_ASAP7_75t_$flavour]
        if {$cell ne ""} {
            lappend ::balance_candidates [get_name [lindex $cell 0]]
        }
    }
}

# SPEF WITHOUT SOME NETS
# A copy of the extracted SPEF without the nets named, so that reading it over placement estimates leaves
# those nets on their estimates. Names are compared without escapes, which both SPEF and the database use.
proc balance_spef_without {spef nets out} {
    set skip [dict create]
    foreach name $nets {
        dict set skip [string map {\\ {}} $name] 1
    }
    set in [open $spef]
    set channel [open $out w]
    set names [dict create]
    set section ""
    set skipping 0
    set skipped 0
    while {[gets $in line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} {
            set section map
        } elseif {[string match {\*D_NET *} $line]} {
            set section nets
            set key [lindex [split $line] 1]
            set name [string map {\\ {}} [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
            set skipping [dict exists $skip $name]
            incr skipped $skipping
        } elseif {$section eq "map" && [regexp {^(\*[0-9]+) (.*)$} $line -> key name]} {
            dict set names $key $name
        }
        if {!$skipping} {
            puts $channel $line
        } elseif {[string match {\*END*} $line]} {
            set skipping 0
        }
    }
    close $in
    close $channel
    return $skipped
}

# Nets whose pins differ from the routed database's, and nets that it did not have.
proc balance_changed_nets {} {
    set changed {}
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $::routed_nets $name] || [dict get $::routed_nets $name] ne [net_pins $net]} {
            lappend changed $name
        }
    }
    return $changed
}

# Changed nets on placement estimates, with clock wires as M5, and all others as extracted, at the slow and
# typical corners.
proc balance_parasitics {} {
    set changed [balance_changed_nets]
    set spef $::env(RESULTS_DIR)/${::input}_balance.spef
    set skipped [balance_spef_without $::env(RESULTS_DIR)/$::input.spef $changed $spef]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    foreach corner {slow typical} {
        read_spef -corner $corner $spef
    }
    file delete $spef
    source $::env(PLATFORM_DIR)/setRC.tcl
    puts "eco_clock_balance.tcl: [llength $changed] changed nets on estimates, $skipped left out of the SPEF"
}

proc balance_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# A group is {name sinks net loads target}: the sink pins whose mean is brought to the target (ps), and the
# loads of the net that the delay cell takes from the driver.
proc balance_insert {group index} {
    lassign $group name sinks net_name loads target
    set net [$::block findNet $net_name]
    set driver [eco_driver $net]
    lassign [$driver getAvgXY] found x y
    set buffer_name eco_clock_balance_$index
    insert_buffer -net [get_nets $net_name] -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0] \
        -load_pins [lmap iterm $loads {eco_sta_pin $iterm}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
    # insert_buffer appends a number to both names, so the cell is found as the new driver of the loads.
    set output_net [[lindex $loads 0] getNet]
    set buffer [[eco_driver $output_net] getInst]
    if {[$output_net getName] eq $net_name || ![string match ${buffer_name}* [$buffer getName]]} {
        error "eco_clock_balance.tcl: insert_buffer put no $buffer_name before a load of $net_name"
    }
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    return $buffer
}

# The candidate that brings the group's mean nearest its target, among those whose loads meet the clock slew
# target at the typical corner. Returns {master mean}.
proc balance_choose {buffer sinks target slew_target} {
    set best ""
    set best_mean ""
    set output_net [[$buffer findITerm Y] getNet]
    foreach master $::balance_candidates {
        replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$master] 0]
        set slew 0.0
        foreach iterm [eco_loads $output_net] {
            set slew [expr {max($slew, [eco_pin_slew [eco_sta_pin $iterm] [sta::find_scene typical]])}]
        }
        if {$slew > $slew_target} {
            continue
        }
        set mean [balance_mean $sinks]
        if {$best eq "" || abs($mean - $target) < abs($best_mean - $target)} {
            set best $master
            set best_mean $mean
        }
    }
    if {$best eq ""} {
        error "eco_clock_balance.tcl: no delay cell at [$buffer getName] meets $slew_target ps of clock slew"
    }
    replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$best] 0]
    return [list $best $best_mean]
}

proc balance_clock {slew_target} {
    set skew_goal $::env(ECO_CLOCK_SKEW_GOAL)
    set fill_goal $::env(ECO_FILL_SPREAD_GOAL)
    set lines {}
    balance_parasitics

    # SINKS
    set sinks {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![regexp {^ICG} [get_property [$pin instance] ref_name]]} {
            lappend sinks $pin
        }
    }
    set west [register_clock_pins [get_fanout -from [get_ports fill_in_*] -endpoints_only -only_cells -flat]]
    set east [register_clock_pins [get_fanin -to [get_ports fill_out_*] -startpoints_only -only_cells -flat]]
    set fill_names [dict create]
    foreach pin [concat $west $east] {
        dict set fill_names [get_full_name $pin] 1
    }
    set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set west_mean [balance_mean $west]
    set east_mean [balance_mean $east]
    lappend lines [format "before: sinks %.1f to %.1f ps, fill port means west %.1f ps, east %.1f ps (slow corner, derated)" \
        $earliest $latest $west_mean $east_mean]

    # GROUPS
    set groups {}
    if {abs($west_mean - $east_mean) > $fill_goal} {
        set early [expr {$west_mean < $east_mean ? "west" : "east"}]
        set edge [$::block findInst fill_clock_edge_$early]
        if {$edge eq "NULL"} {
            error "eco_clock_balance.tcl: no fill_clock_edge_$early"
        }
        set net [[$edge findITerm Y] getNet]
        lappend groups [list "fill $early edge" [set $early] [$net getName] [eco_loads $net] \
            [expr {max($west_mean, $east_mean)}]]
    }
    set floor [expr {$latest - $skew_goal}]
    set leaves [dict create]
    foreach pin $sinks arrival $arrivals {
        if {$arrival < $floor && ![dict exists $fill_names [get_full_name $pin]]} {
            dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
        }
    }
    dict for {net_name pins} $leaves {
        lappend groups [list "leaf $net_name" $pins $net_name [lmap pin $pins {sta::sta_to_db_pin $pin}] \
            [expr {$floor + 5.0}]]
    }
    if {![llength $groups]} {
        lappend lines "no group needed delay"
        return $lines
    }

    # DELAY CELLS
    # Each pass puts one more cell in front of every group that is still early.
    set index 0
    set open $groups
    set cells [dict create]
    for {set pass 1} {$pass <= 4 && [llength $open]} {incr pass} {
        set inserted {}
        foreach group $open {
            lappend inserted $group [balance_insert $group $index]
            incr index
        }
        balance_parasitics
        set open {}
        foreach {group buffer} $inserted {
            lassign $group name pins net_name loads target
            lassign [balance_choose $buffer $pins $target $slew_target] master mean
            dict lappend cells $name $master
            if {$target - $mean > 3.0} {
                # The next cell goes between the driver and this one.
                lappend open [list $name $pins $net_name [list [$buffer findITerm A]] $target]
            }
        }
    }
    foreach group $groups {
        lassign $group name pins net_name loads target
        lappend lines [format "%s: %d sinks, mean %.1f ps against %.1f ps, delay cells %s" $name [llength $pins] \
            [balance_mean $pins] $target [join [dict get $cells $name] " "]]
    }
    set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
    lappend lines [format "after: sinks %.1f to %.1f ps, fill port means west %.1f ps, east %.1f ps (estimated on changed nets)" \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [balance_mean $west] [balance_mean $east]]
    return $lines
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
            error "eco_clock_balance.tcl: [get_full_name $cell] has no register clock pin"
        }
        lappend pins $found
    }
    return $pins
}
