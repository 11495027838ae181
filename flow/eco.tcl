utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl

# ROUNDS
# The first round starts from the routed database, and each later one from the round before it.
set round $::env(ECO_ROUND)
if {$round == 1} {
    set input 5_3_fillcell
    load_design 5_3_fillcell.odb 5_1_grt.sdc
} else {
    set input 5_4_eco_[expr {$round - 1}]
    load_design $input.odb $input.sdc
}
set output 5_4_eco_$round
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set summary_file $::env(REPORTS_DIR)/$output.rpt
set flow_dir [file dirname [info script]]
source [file join $flow_dir net_names.tcl]
source [file join $flow_dir eco_split.tcl]
name_nets_apart eco.tcl

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival, which the SDC finds on the timing
# that is loaded when it is read. The copy written at the clock tree stage holds the register chosen on
# placement estimates there, and route-7's ECO timed vox_ready against it at +13.0 ps, where sign-off, which
# reads the SDC on its own extraction, found -4.4 ps. The SDC is therefore read again on each extraction.
set ::clock_tree_built 1
proc constrain {} {
    uplevel #0 [list source $::env(DSC_SDC)]
    set_propagated_clock [all_clocks]
}

# SLEW TARGETS (ps)
# Clock pins are held to their limit at the typical corner, data pins to theirs at the slow corner, each with
# the stage's margin.
set clock_slew_target [expr {$::env(ECO_CLOCK_SLEW_LIMIT) * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set data_slew_target [expr {$::env(ECO_SLEW_LIMIT) * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]

# STEP TIMES
set step_times {}
proc timed_step {name script} {
    puts "eco.tcl: step $name"
    set start [clock milliseconds]
    uplevel #0 $script
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    lappend ::step_times $name $seconds
    puts [format "eco.tcl: step %s took %.1f s" $name $seconds]
}

# WIRES
# Copies of the routed wires, kept unattached while the nets are changed and put back afterwards.
proc copy_wires {} {
    set wires [dict create]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set copy [odb::dbWire_create $::block 0]
            $copy append $wire
            dict set wires [$net getName] $copy
        }
    }
    return $wires
}

proc restore_wires {wires {changed {}}} {
    set restored 0
    dict for {name copy} $wires {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [dict exists $changed $name]} {
            odb::dbWire_destroy $copy
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $copy attach $net
        $net setWireOrdered 0
        $net destroyParasitics
        incr restored
    }
    return $restored
}

# EXTRACTION AT EVERY CORNER
# The rules hold one model, so one extraction serves both corners. OpenRCX reorders the wires that it
# extracts, and the detailed router then finds pins of untouched nets unconnected (thousands of violations
# on a plain reroute), so the wires are put back from copies once STA has read the SPEF.
define_process_corner -ext_model_index 0 X
proc extract_corners {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    file delete $::env(DESIGN_NAME).totCap
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# TIMING SUMMARY
set timing_rows {}
proc timing_row {label} {
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        set setup [sta::worst_slack_scene $scene max]
        set hold [sta::worst_slack_scene $scene min]
        set tns [sta::total_negative_slack_scene_cmd $scene max]
        lappend ::timing_rows [format "%-28s %-5s %9.1f %10.1f %9.1f" $label $corner \
            [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
    }
    lappend ::timing_rows [format "%-28s %-5s %d setup and %d hold endpoints failing" $label all \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# SLVT SHARE
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
    return [format "%d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]
}

# BEFORE
set slvt_before [slvt_share]
timed_step "extract before" {
    set routed_wires [copy_wires]
    extract_corners $input
}
timed_step "report before" {
    constrain
    timing_row "routed, before ECO"
    set stage $input
    source [file join $flow_dir stage_report.tcl]
}

# NETS OVER THEIR SLEW TARGET, AS EXTRACTED
timed_step "find slew misses" {
    set clock_slew_nets [eco_clock_slew_nets [sta::find_scene typical] $clock_slew_target]
    set data_slew_nets [eco_data_slew_nets [sta::find_scene slow] $data_slew_target]
    puts "eco.tcl: [dict size $clock_slew_nets] clock nets over $clock_slew_target ps at typical,\
        [dict size $data_slew_nets] data nets over $data_slew_target ps at slow"
    set clock_sizes [dict create]
    if {$round > 1} {
        dict for {name slew} $clock_slew_nets {
            set size [eco_clock_driver_size $name $clock_slew_target [sta::find_scene typical]]
            if {$size ne ""} {
                dict set clock_sizes [[[eco_driver [$block findNet $name]] getInst] getName] $size
            }
        }
    }
}

# SNAPSHOT
# Cells and net connections as routed, so that the nets whose pins change or move can be found later.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

timed_step "remove fillers" {
    remove_fillers
}

set routed_cells [dict create]
set routed_nets [dict create]
timed_step "snapshot" {
    foreach inst [$block getInsts] {
        dict set routed_cells [$inst getName] [cell_state $inst]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set routed_nets [$net getName] [net_pins $net]
        }
    }
}

# REPAIR
# With detailed wires in place the resizer stops on the route of a net that it never touched (RSZ-0074), or
# crashes when incremental global routing is off, and the global router's usage underflows (GRT-0229) when
# repair is timed on its own routes. Every wire is therefore taken off and repair runs as after global
# routing, on placement estimates for the nets that it changes and on the extracted parasitics, read again
# over the estimates, for all others.
timed_step "take off wires" {
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net destroyParasitics
    }
}

timed_step "start incremental route" {
    if {![grt::have_routes]} {
        error "eco.tcl: the database holds no global routes"
    }
    global_route -start_incremental
}

# CLOCK SLEW
# Route-7 had 114 clock pins over 60 ps at the typical corner, on the ring's one leaf net of 31 registers
# across 134 um, on four nets above the leaves with 12 to 16 loads over 30 to 40 um, and on tag store gates
# with 13 registers over 45 to 70 um. Their drivers' own slews were 33 to 61 ps, so most of the slew is in
# the wire. In the first round each such net is split between copies of its driver (eco_split.tcl). The new
# nets are timed on estimates until the next extraction, which put a gate copy 20 ps later than its
# original on route-8 and broke hold inside tag store entries, so later rounds only size drivers up.
set clock_copies 0
set clock_resized [dict size $clock_sizes]
if {$round > 1} {
    timed_step "size clock drivers" {
        dict for {name size} $clock_sizes {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
        }
        puts "eco.tcl: $clock_resized clock drivers sized up on [dict size $clock_slew_nets] clock nets"
    }
}
if {$round == 1} {
    timed_step "split clock nets" {
        set index 0
        dict for {name slew} $clock_slew_nets {
            incr clock_copies [eco_split_clock_net $name $slew $clock_slew_target $index]
            incr index
        }
        puts "eco.tcl: $clock_copies driver copies on [dict size $clock_slew_nets] clock nets"
    }
}

# CLOCK BALANCE
# Only in the settings' levels (flow/eco_clock_balance.tcl).
set balance_lines {}
if {$::env(ECO_CLOCK_BALANCE)} {
    source [file join $flow_dir eco_clock_balance.tcl]
    timed_step "balance clock" {
        set balance_lines [balance_clock $clock_slew_target]
        foreach line $balance_lines {
            puts "eco.tcl: clock balance: $line"
        }
    }
}

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$input.spef
}
constrain

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# The first whole sign-off run of route-4 found 696 pins over the 320 ps slew limit at SS, behind an
# INVx8 that drives 63 loads, so slew and capacitance are repaired first. Both keep a margin below their
# limits, because the nets that repair rebuilds are timed on placement estimates (route-6 repaired to the
# limit itself and ended with three pins up to 329.2 ps once extracted).
timed_step "repair design" {
    repair_design -verbose -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}
timing_row "after design repair, estimated"

# DATA SLEW
# The resizer times the nets that it may change on placement estimates. Route-7's net _025511_ (an INVx8 to
# 14 loads over 65 x 34 um) read 344 ps as extracted and passed repair on its estimate. Each net that was over
# the target as extracted and that repair left as it was gets a buffer for its farther half.
timed_step "split data nets" {
    set data_buffers 0
    set index 0
    dict for {name pins} $data_slew_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [eco_net_pins $net] eq $pins} {
            incr data_buffers [eco_split_data_net $name $::env(ECO_SLEW_BUFFER) $index]
        }
        incr index
    }
    puts "eco.tcl: $data_buffers buffers on [dict size $data_slew_nets] data nets over the target as extracted"
}

timed_step "repair setup" {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}
# One pass leaves endpoints behind (RSZ-0064): 31 of 1,736 on the global-routed design, which a second pass
# of 15 s repaired. Passes are repeated until hold meets its margin at every corner.
proc worst_hold {} {
    set worst {}
    foreach corner $::env(CORNERS) {
        lappend worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    }
    return [tcl::mathfunc::min {*}$worst]
}
timed_step "repair hold" {
    for {set pass 1} {$pass <= 3} {incr pass} {
        repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
        if {[worst_hold] >= $::env(ECO_HOLD_MARGIN)} {
            break
        }
    }
    puts "eco.tcl: hold repair passes: [expr {min($pass, 3)}]"
}
timing_row "after repair, estimated"

# LEGALIZE NEW AND RESIZED CELLS
# Every cell that repair left alone is locked, so that only new and resized cells move and the rest of the
# routing stays valid.
timed_step "detailed placement" {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_cells $name]
            && [lindex [dict get $routed_cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set result [catch {detailed_placement} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$result} {
        error "eco.tcl: detailed placement failed: $message"
    }
    check_placement -verbose
}

# CHANGED NETS
timed_step "find changed nets" {
    set new_cells 0
    set new_buffers 0
    set resized_cells 0
    set moved_cells 0
    set touched_nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $routed_cells $name]} {
            incr new_cells
            if {[[$inst getMaster] getType] eq "CORE" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                incr new_buffers
            }
        } else {
            set before [dict get $routed_cells $name]
            set after [cell_state $inst]
            if {$before eq $after} {
                continue
            }
            if {[lindex $before 0] ne [lindex $after 0]} {
                incr resized_cells
            } else {
                incr moved_cells
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched_nets [$net getName] $net
            }
        }
    }
    set removed_cells [expr {[dict size $routed_cells] + $new_cells - [llength [$block getInsts]]}]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND} || [dict exists $touched_nets $name]} {
            continue
        }
        if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]} {
            dict set touched_nets $name $net
        }
    }
    set cell_line "cells: $new_cells new ($new_buffers buffers), $resized_cells resized, $moved_cells moved,\
        $removed_cells removed"
    puts "eco.tcl: $cell_line"
}

# The incremental reroute after about 2,000 hold buffers once ran for an hour in maze routing at global
# route. Ten congestion iterations bound it here, and the detailed router takes any overflow that is left.
# Note that the global router takes the stored guides without their usage, so the changed nets are routed
# on an otherwise empty grid (1.4% usage on dsc) and congestion is seen only by the detailed router.
timed_step "end incremental route" {
    global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

# Routing only the changed nets among the kept wires stops with DRT-1231: on route-4 three times in a row on
# pins of untouched flops, and on route-6 in the first pass on the pin of a net that hold repair had made.
# The access points of the kept cells came out as in the flow's own route, and destroying the wires of the
# net named does not help where that net is new. Every net is therefore routed afresh from its guides, which
# the incremental global route has brought up to date.
timed_step "drop routed wires" {
    dict for {name copy} $routed_wires {
        odb::dbWire_destroy $copy
    }
    set net_line "nets: [dict size $touched_nets] changed, every net routed again from its guides"
    puts "eco.tcl: $net_line"
}

# DETAILED ROUTE
# Arguments as in the flow's own detailed route.
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set arguments [expr {
    [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
    [concat $additional_args {-drc_report_iter_step 5}]
}]
set drc_report $::env(REPORTS_DIR)/${output}_drc.rpt
set route_args [concat [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log] $arguments]

proc route_detailed {} {
    tee -file $::env(LOG_DIR)/${::output}_drt.log route_detailed_once
}
proc route_detailed_once {} {
    detailed_route {*}$::route_args
}

file delete $drc_report
timed_step "detailed route" {
    route_detailed
}

# ANTENNAS
# As in the flow's own detailed route.
timed_step "antennas" {
    set diodes_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] *DIODE*]]
    if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
        set iteration 1
        if {[repair_antennas]} {
            route_detailed
        }
        while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
            repair_antennas
            route_detailed
            incr iteration
        }
    }
    check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.log
    set diodes [expr {[llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] *DIODE*]]
        - $diodes_before}]
}

if {![design_is_routed]} {
    error "eco.tcl: design has unrouted nets"
}
if {![file exists $drc_report]} {
    error "eco.tcl: detailed route wrote no $drc_report"
}
set channel [open $drc_report]
set drc_count [llength [regexp -all -inline -line {^\s*violation type:} [read $channel]]]
close $channel

# FILLERS
timed_step "fillers" {
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
}

# AFTER
timed_step "extract after" {
    set final_wires [copy_wires]
    extract_corners $output
    restore_wires $final_wires
}
timed_step "report after" {
    constrain
    timing_row "after ECO"
    set stage $output
    source [file join $flow_dir stage_report.tcl]
}

# THRESHOLD SWAPS
# What the reroute took back is mended without new routing: a cell on a path below the setup margin, or a
# driver of a pin over its slew limit, becomes its SLVT twin, which has the same layout but for the implant.
proc worst_setup {} {
    set worst {}
    foreach corner $::env(CORNERS) {
        lappend worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    }
    return [tcl::mathfunc::min {*}$worst]
}
timed_step "threshold swaps" {
    set swaps 0
    for {set pass 1} {$pass <= 5 && [worst_setup] < $::env(ECO_SWAP_MARGIN)} {incr pass} {
        set done 0
        foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $::env(ECO_SWAP_MARGIN) -sort_by_slack] {
            foreach pin [[$path_end path] pins] {
                if {[sta::pin_direction $pin] eq "output" && ![$pin is_top_level_port]} {
                    incr done [eco_swap_to_slvt [get_full_name [$pin instance]]]
                }
            }
        }
        incr swaps $done
        if {!$done} {
            break
        }
    }
    set slew_swaps 0
    dict for {name pins} [eco_data_slew_nets [sta::find_scene slow] $::env(ECO_SLEW_LIMIT)] {
        incr slew_swaps [eco_swap_to_slvt [[[eco_driver [$block findNet $name]] getInst] getName]]
    }
    puts "eco.tcl: $swaps cells to SLVT for setup, $slew_swaps drivers for slew"
}
timing_row "after threshold swaps"

# LEFT OVER
timed_step "slew left" {
    set clock_slew_left [dict size [eco_clock_slew_nets [sta::find_scene typical] $::env(ECO_CLOCK_SLEW_LIMIT)]]
    set data_slew_left [dict size [eco_data_slew_nets [sta::find_scene slow] $::env(ECO_SLEW_LIMIT)]]
}

# SUMMARY
set channel [open $summary_file w]
puts $channel "ECO on the routed database, OpenRCX parasitics at each corner (ps)\n"
puts $channel [format "%-28s %-5s %9s %10s %9s" stage corner "setup WNS" "setup TNS" "hold WNS"]
puts $channel [join $timing_rows \n]
puts $channel "\nmargins: setup $::env(ECO_SETUP_MARGIN) ps, hold $::env(ECO_HOLD_MARGIN) ps,\
    slew $::env(ECO_SLEW_MARGIN)%, capacitance $::env(ECO_CAP_MARGIN)%"
puts $channel $cell_line
puts $channel "round $round, from $input"
puts $channel "clock nets over $clock_slew_target ps at typical: [dict size $clock_slew_nets], $clock_copies driver copies, $clock_resized drivers sized up"
puts $channel "data nets split: $data_buffers buffers for [dict size $data_slew_nets] nets over $data_slew_target ps at slow"
foreach line $balance_lines {
    puts $channel "clock balance: $line"
}
puts $channel "threshold swaps after the reroute: $swaps for setup, $slew_swaps for slew"
puts $channel "left over the limits: $clock_slew_left clock nets over $::env(ECO_CLOCK_SLEW_LIMIT) ps at typical,\
    $data_slew_left data nets over $::env(ECO_SLEW_LIMIT) ps at slow"
puts $channel "SLVT: before $slvt_before, after [slvt_share]"
puts $channel $net_line
puts $channel "antenna diodes added: $diodes"
puts $channel "detailed route violations: $drc_count"
puts $channel "\nstep times (s)"
foreach {name seconds} $step_times {
    puts $channel [format "%-24s %8.1f" $name $seconds]
}
close $channel
set channel [open $summary_file]
puts [read $channel]
close $channel

# MISSES
# The stage runs another round while any of these is left.
set setup_misses [sta::endpoint_violation_count max]
set hold_misses [sta::endpoint_violation_count min]
set channel [open $::env(RESULTS_DIR)/$output.misses w]
if {$setup_misses + $hold_misses + $clock_slew_left + $data_slew_left == 0} {
    puts $channel "misses: none"
} else {
    puts $channel "misses: setup $setup_misses, hold $hold_misses, clock slew $clock_slew_left, data slew $data_slew_left"
}
close $channel

if {$drc_count > 0} {
    write_db $::env(RESULTS_DIR)/$output-failed.odb
    error "eco.tcl: $drc_count routing violations remain, see $drc_report"
}

write_db $::env(RESULTS_DIR)/$output.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc
