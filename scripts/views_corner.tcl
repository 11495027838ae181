# Usage: VIEWS_ODB=... VIEWS_CORNER=ss VIEWS_LIBS="..." VIEWS_SDC=... VIEWS_PARASITICS=extracted|estimated
#        VIEWS_CLOCKS=propagated|ideal VIEWS_PINS=dsc.pins VIEWS_DIR=... PYTHON=python3 openroad -no_init -exit scripts/views_corner.tcl
# One corner a session: with several corners loaded, write_timing_model gives every view the slow
# clock-to-output.
set corner $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_DIR)
set work_dir $out_dir/work
file mkdir $work_dir
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# PARASITICS
# ASAP7 has one set of extraction rules, so the three corners get the same RC and differ in their cells.
set spef $work_dir/dsc_$corner.spef
switch $::env(VIEWS_PARASITICS) {
    extracted {
        set routed 0
        foreach net [$block getNets] {
            if {[$net getWire] ne "NULL"} {
                incr routed
            }
        }
        if {$routed == 0} {
            error "views: [$block getName] has no routed net; pass VIEWS_PARASITICS=estimated for a placed database"
        }
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef
    }
    estimated {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement -spef_file $spef
    }
    default {
        error "views: VIEWS_PARASITICS must be extracted or estimated"
    }
}

# CONSTRAINTS
# A routed database has its clock tree, and its clocks are propagated.
set ::clock_tree_built [expr {$::env(VIEWS_CLOCKS) eq "propagated"}]
source $::env(VIEWS_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The SPEF is read after the constraints. The mean clock arrival has timed the design with the SDC's port
# loads by then, and the reduced parasitics would keep those loads when write_timing_model sets them aside
# (15 ps too late on a clock-to-output arc).
read_spef $spef

# MODEL
# The first model gives each west input's capacitance. Each east twin is then timed with that load and the
# transition at its pin is set on the west input, as a neighbouring copy drives it, before the second model
# is written. The first model's table holds only the driving cell's own transition. Behind a long port wire
# the edge at the pin is far slower (fill_out_data[12] on route-6, 2.7 kOhm and 14 fF: 96 ps against 67 ps
# falling at SS), and the model's input arcs of that bit were 6 to 9 ps early.
set first $work_dir/dsc_${corner}_first.lib
write_timing_model -library_name dsc_$corner -cell_name dsc $first
set twins $work_dir/dsc_${corner}_twins.txt
puts [exec $::env(PYTHON) scripts/views_input_slew.py $first $::env(VIEWS_PINS) $twins]
set file [open $twins]
set pairs [split [string trim [read $file]] \n]
close $file
set saved_loads {}
foreach pair $pairs {
    lassign $pair west east load
    dict set saved_loads $east [expr {[sta::port_ext_pin_cap [get_ports $east] max] / [sta::unit_scale capacitance]}]
    set_load $load [get_ports $east]
}
read_spef $spef
sta::worst_slack_cmd max
set slews $work_dir/dsc_${corner}_slews.tcl
set file [open $slews w]
foreach pair $pairs {
    lassign $pair west east load
    foreach rf {rise fall} {
        puts $file [format "set_input_transition -%s %.2f \[get_ports {%s}\]" $rf [get_property [get_ports $east] slew_max_$rf] $west]
    }
}
close $file
dict for {east load} $saved_loads {
    set_load $load [get_ports $east]
}
source $slews

# The SPEF is read again, so that the port nets are reduced without the loads above.
read_spef $spef
write_timing_model -library_name dsc_$corner -cell_name dsc $work_dir/dsc_${corner}_raw.lib

# SUMMARY
report_tns
report_worst_slack -max
report_worst_slack -min

# INPUT CAPACITANCE
# write_timing_model gives each input one capacitance, its wire and the largest capacitance of its pins,
# while flat timing takes the smallest pin capacitance in the early analysis. Each input's range of pin
# capacitance is written out, for a capacitance range in the model (views_capacitance.py). Without it the
# next copy's ring clock came about 3 ps late at SS in early analysis.
set inputs [open $work_dir/dsc_${corner}_inputs.txt w]
foreach port [all_inputs] {
    set net [get_nets -quiet [get_full_name $port]]
    if {![llength $net]} {
        continue
    }
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "views: no pin capacitance on [get_full_name $port]"
    }
    if {$high eq ""} {
        set high $low
    }
    puts $inputs [format "%s %.4f %.4f" [get_full_name $port] $low $high]
}
close $inputs

# EARLY CLOCK-TO-OUTPUT
# write_timing_model gives every clock-to-output arc its late arrival, which a hold check at the top then
# takes as well, while flat timing takes the early one (min pin capacitances). The difference of each
# output, clock edge and transition is written out without derates, for the early copy of the model.
proc port_arrivals {port} {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    set arrivals {}
    foreach rf {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $rf $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {(?:^|\s)[v^](?:min|max) (\S+) ([v^])(?:\s|$)} [$path tag] -> clock mark]} {
                    continue
                }
                if {![llength [get_clocks -quiet $clock]]} {
                    continue
                }
                set key [list $clock [expr {$mark eq "^" ? "rise" : "fall"}] $rf]
                set time [expr {[$path arrival] * 1e12}]
                if {![dict exists $arrivals $key $side]} {
                    dict set arrivals $key $side $time
                } elseif {$side eq "max"} {
                    dict set arrivals $key $side [expr {max($time, [dict get $arrivals $key $side])}]
                } else {
                    dict set arrivals $key $side [expr {min($time, [dict get $arrivals $key $side])}]
                }
            }
            $paths finish
        }
    }
    return $arrivals
}

unset_timing_derate
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set early [open $work_dir/dsc_${corner}_early.txt w]
foreach port [all_outputs] {
    set name [get_full_name $port]
    dict for {key sides} [port_arrivals $port] {
        if {[dict exists $sides min] && [dict exists $sides max]} {
            lassign $key clock edge rf
            set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
            puts $early [format "%s %s %s %s %.3f" $name $source $edge $rf [expr {[dict get $sides max] - [dict get $sides min]}]]
        }
    }
}
close $early
if {![file size $work_dir/dsc_${corner}_early.txt]} {
    error "views: no clocked output found for the early model"
}

# OUTPUT ARCS
# write_timing_model builds each clock-to-output table from the arrival at the pin with no load, plus the
# driving cell's own delay and transition at each load, as if the cell drove the pin directly. A port wire
# between the two is left out, so the edge at the pin is too fast and a load on the pin adds too little
# delay (for the forwarded clock, a BUFx2 behind 1.1 kOhm, 3 ps at 23 fF, 10 ps at 46 fF, 24 ps at 92 fF).
# Every clocked output is therefore timed again, late and without derates, at each load that a top can put
# on it, and views_liberty.py puts the arrivals and transitions at the pin into the model. The SPEF is read
# after every load, because a load set after timing is otherwise kept in the reduced port net. With ideal
# clocks the forwarded clock keeps its arc as written.
lassign [split $::env(VIEWS_FORWARD) =] forward_out forward_in
set points {}
foreach {port index load} [exec $::env(PYTHON) scripts/views_loads.py $work_dir/dsc_${corner}_raw.lib] {
    if {$port ne $forward_out || $::clock_tree_built} {
        dict lappend points $port [list $index $load]
    }
}
set rounds 0
dict for {port loads} $points {
    set rounds [expr {max($rounds, [llength $loads])}]
}
set timed [open $work_dir/dsc_${corner}_outputs.txt w]
for {set round 0} {$round < $rounds} {incr round} {
    dict for {port loads} $points {
        set_load [lindex $loads [expr {min($round, [llength $loads] - 1)}] 1] [get_ports $port]
    }
    read_spef $spef
    sta::worst_slack_cmd max
    dict for {port loads} $points {
        if {$round >= [llength $loads]} {
            continue
        }
        set index [lindex $loads $round 0]
        set pin [get_ports $port]
        dict for {key sides} [port_arrivals $pin] {
            if {![dict exists $sides max]} {
                continue
            }
            lassign $key clock edge rf
            set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
            set arrival [expr {[dict get $sides max] - [[sta::find_clock $clock] time $edge] * 1e12}]
            puts $timed [format "%s %s %s %s %s %.3f %.3f" $port $index $source $edge $rf $arrival [get_property $pin slew_max_$rf]]
        }
    }
}
close $timed
