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
set spef $out_dir/dsc_$corner.spef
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
# The first model gives each east output's transition into its west twin's capacitance, and the second
# is written with those transitions on the west inputs, as a neighbouring copy drives them.
set first $work_dir/dsc_${corner}_first.lib
write_timing_model -library_name dsc_$corner -cell_name dsc $first
set slews $work_dir/dsc_${corner}_slews.tcl
puts [exec $::env(PYTHON) scripts/views_input_slew.py $first $::env(VIEWS_PINS) $slews]
source $slews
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

# FORWARDED CLOCK
# write_timing_model's table for the forwarded clock falls behind this netlist and SPEF as the load on the
# port grows (3 ps at 23 fF, 10 ps at 46 fF, 24 ps at 92 fF), as if the port net kept the reduction made
# for one load (a load set after timing is treated so until the SPEF is read again). The arc is timed
# again, late and without derates, at each load that a top can put on the port, with the SPEF read after
# every load, and views_liberty.py puts these arrivals into the model. With ideal clocks the file stays
# empty and the arc is kept as written.
lassign [split $::env(VIEWS_FORWARD) =] forward_out forward_in
set forward [open $work_dir/dsc_${corner}_forward.txt w]
if {$::clock_tree_built} {
    set forward_clock ""
    foreach clock [all_clocks] {
        if {[get_full_name [lindex [get_property $clock sources] 0]] eq $forward_in} {
            set forward_clock [get_name $clock]
        }
    }
    if {$forward_clock eq ""} {
        error "views: no clock on $forward_in"
    }
    foreach {index load} [exec $::env(PYTHON) scripts/views_forward.py $work_dir/dsc_${corner}_raw.lib $forward_out] {
        set_load $load [get_ports $forward_out]
        read_spef $spef
        sta::worst_slack_cmd max
        set arrivals [port_arrivals [get_ports $forward_out]]
        set times {}
        foreach edge {rise fall} {
            set key [list $forward_clock $edge $edge]
            if {![dict exists $arrivals $key max]} {
                error "views: no $edge arrival of $forward_clock at $forward_out"
            }
            lappend times [expr {[dict get $arrivals $key max] - [[sta::find_clock $forward_clock] time $edge] * 1e12}]
        }
        puts $forward [format "%.5f %.3f %.3f" $index {*}$times]
    }
}
close $forward
