utl::set_metrics_stage "hold_swap__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set block [ord::get_db_block]
set flow_dir [file dirname [info script]]
source [file join $flow_dir eco_split.tcl]
set summary_file $::env(REPORTS_DIR)/5_5_hold_swap.rpt

# HOLD BY THRESHOLD SWAPS
# Each ECO round repairs hold on estimated wires and then routes every net again, which took 10 to 18 ps of
# hold back on short scan paths (route-8). What is left after the last round is mended without new routing:
# a cell on a failing hold path becomes its slower threshold twin (SLVT to LVT, LVT to RVT), which has the
# same layout. A cell is swapped only where every path through it keeps the setup margin.

# CONSTRAINTS AND PARASITICS
# The SDC is read again on the extracted timing, as in the ECO stage, so that port budgets count from the
# same reference register as sign-off.
# OpenRCX reorders the wires that it extracts, and the GDS written from such a database lacked 14 M2
# wires that the database held (route-8), so the wires are put back from copies once STA has read the SPEF.
set ::clock_tree_built 1
set wires [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set copy [odb::dbWire_create $block 0]
        $copy append $wire
        dict set wires [$net getName] $copy
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_5_hold_swap.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
dict for {name copy} $wires {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered 0
    $net destroyParasitics
}
source $::env(DSC_SDC)
set_propagated_clock [all_clocks]

proc slower_twin {master_name} {
    if {[regexp {^(.*_ASAP7_75t_)SL$} $master_name -> stem]} {
        set twin ${stem}L
    } elseif {[regexp {^(.*_ASAP7_75t_)L$} $master_name -> stem]} {
        set twin ${stem}R
    } else {
        return ""
    }
    if {[get_lib_cells -quiet */$twin] eq ""} {
        return ""
    }
    return $twin
}

proc worst_slack {kind} {
    set worst {}
    foreach corner $::env(CORNERS) {
        lappend worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $kind]]
    }
    return [tcl::mathfunc::min {*}$worst]
}

# The setup slack (ps) of the worst path through any output of an instance.
proc output_setup_slack {inst_name} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
        set worst [expr {min($worst, [sta::time_sta_ui [get_property $pin slack_max]])}]
    }
    return $worst
}

set rows {}
lappend rows [format "before: setup %.1f ps, hold %.1f ps, %d hold endpoints failing" \
    [worst_slack max] [worst_slack min] [sta::endpoint_violation_count min]]
set swaps {}
for {set pass 1} {$pass <= 5 && [worst_slack min] < 0} {incr pass} {
    set done 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
            -slack_max 0 -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
            if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port] || [sta::is_clock $pin]} {
                continue
            }
            set inst_name [get_full_name [$pin instance]]
            set master_name [get_property [$pin instance] ref_name]
            set twin [slower_twin $master_name]
            if {$twin eq "" || [output_setup_slack $inst_name] < $::env(ECO_SETUP_MARGIN)} {
                continue
            }
            replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$twin] 0]
            lappend swaps "$inst_name $master_name -> $twin"
            incr done
            break
        }
    }
    if {!$done} {
        break
    }
}
lappend rows [format "after: setup %.1f ps, hold %.1f ps, %d hold endpoints failing" \
    [worst_slack max] [worst_slack min] [sta::endpoint_violation_count min]]

# SUMMARY
set channel [open $summary_file w]
puts $channel "Hold by threshold swaps on the routed database, OpenRCX parasitics at each corner\n"
puts $channel [join $rows \n]
puts $channel "setup margin kept: $::env(ECO_SETUP_MARGIN) ps"
puts $channel "cells swapped: [llength $swaps]"
foreach swap $swaps {
    puts $channel "  $swap"
}
close $channel
set channel [open $summary_file]
puts [read $channel]
close $channel

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
