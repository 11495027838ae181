# Usage: CHECK_ODB=... [CHECK_SDC=...] [CHECK_PARASITICS=placement|global_route] openroad -no_init -exit scripts/check_clock_tree.tcl
set insertion_limit 350.0
set skew_limit 80.0
set port_spread_limit 20.0
set odb_file $::env(CHECK_ODB)
set sdc_file constraints/dsc_func.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set sdc_file $::env(CHECK_SDC)
}
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# VIEWS
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_db $odb_file
set block [ord::get_db_block]

# CONSTRAINTS
# Latencies are read without the derates of the SDC.
read_sdc $sdc_file
unset_timing_derate
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted from the routed wires. A database without routing is refused unless placement or global-route
# estimates are asked for, which serve only to try the check before the design is routed.
set clock_net [[$block findBTerm clk] getNet]
set routed [expr {$clock_net ne "NULL" && [$clock_net getWire] ne "NULL"}]
set estimate [expr {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) in {placement global_route}}]
if {$routed && !$estimate} {
    set check_work build/checks
    if {[info exists ::env(CHECK_WORK)]} {
        set check_work $::env(CHECK_WORK)
    }
    file mkdir $check_work
    set spef_file $check_work/[file rootname [file tail $odb_file]].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
    puts "parasitics: extracted from the routed wires"
} elseif {$estimate} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics [dict get {placement -placement global_route -global_routing} $::env(CHECK_PARASITICS)]
    puts "parasitics: estimated from $::env(CHECK_PARASITICS); these figures do not sign anything off"
} else {
    fail "$odb_file has no routed clock nets to extract"
}

# SINKS
proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# Arrival of the active edge at a register clock pin, less the time of that edge at the clock source, in ps.
proc latency {pin {side max}} {
    set rf [expr {[regexp {^(DFFL|SDFL)} [get_property [get_cells -of_objects $pin] ref_name]] ? "fall" : "rise"}]
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
    if {$path eq "NULL" || ![regexp {(\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        error "no propagated clock arrives at [get_full_name $pin]"
    }
    set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    return [list $clock [expr {([$path arrival] - $edge_time) * 1e12}]]
}

# Clock pins of the registers and of the macros on one clock, as {registers macros}. Clock gates are no sinks.
proc sinks {clock_name} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pin [clock_pin [get_cells [$inst getName]]]
        if {$pin eq ""} {
            fail "macro [$inst getName] has no clock pin"
        } elseif {$clock_name eq "clk" && ![llength [get_property $pin clocks]]} {
            fail "no clock reaches [get_full_name $pin]"
        } elseif {[lsearch -exact [get_property $pin clocks] [get_clocks $clock_name]] >= 0} {
            dict set macros [get_full_name $pin] $pin
        }
    }
    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock_name] {
        set name [get_full_name $pin]
        if {![dict exists $macros $name] && ![regexp {^ICG} [get_property [get_cells -of_objects $pin] ref_name]]} {
            dict set registers $name $pin
        }
    }
    return [list [dict values $registers] [dict values $macros]]
}

# Late latencies of a set of pins, as {count least most earliest first last}: earliest is the least early
# latency, and first and last name the sinks of the least and the most late one.
proc spread {pins clock_name} {
    set least ""
    set most ""
    set earliest ""
    set first ""
    set last ""
    foreach pin $pins {
        if {[catch {latency $pin min} result]} {
            fail $result
            continue
        }
        set early [lindex $result 1]
        if {[catch {latency $pin max} result]} {
            fail $result
            continue
        }
        lassign $result clock time
        if {$clock ne $clock_name} {
            fail "[get_full_name $pin] is clocked by $clock, not $clock_name"
            continue
        }
        if {$least eq "" || $time < $least} {
            set least $time
            set first [get_full_name $pin]
        }
        if {$most eq "" || $time > $most} {
            set most $time
            set last [get_full_name $pin]
        }
        set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    }
    return [list [llength $pins] $least $most $earliest $first $last]
}

# TREES
# The timer's own summary also brings the clock arrivals up to date for the latencies below.
foreach clock_name {clk ring_clk} {
    report_clock_latency -clock $clock_name
}
foreach clock_name {clk ring_clk} {
    lassign [sinks $clock_name] registers macros
    lassign [spread [concat $registers $macros] $clock_name] count least most earliest first last
    puts "FIGURE ${clock_name}_sinks $count"
    puts "FIGURE ${clock_name}_macro_sinks [llength $macros]"
    if {$count == 0 || $least eq ""} {
        fail "$clock_name reaches no sink"
        continue
    }
    puts [format "FIGURE %s_latency_min_ps %.1f" $clock_name $least]
    puts [format "FIGURE %s_insertion_ps %.1f" $clock_name $most]
    puts [format "FIGURE %s_skew_ps %.1f" $clock_name [expr {$most - $least}]]
    puts [format "FIGURE %s_skew_late_early_ps %.1f" $clock_name [expr {$most - $earliest}]]

    # The SRAM lead is how far the earliest SRAM clock pin comes before the earliest register.
    if {[llength $macros]} {
        lassign [spread $registers $clock_name] register_count register_least register_most
        lassign [spread $macros $clock_name] macro_count macro_least macro_most
        if {$register_least ne "" && $macro_least ne ""} {
            puts [format "FIGURE %s_register_skew_ps %.1f" $clock_name [expr {$register_most - $register_least}]]
            puts [format "FIGURE %s_macro_latency_min_ps %.1f" $clock_name $macro_least]
            puts [format "FIGURE %s_macro_latency_max_ps %.1f" $clock_name $macro_most]
            puts [format "FIGURE %s_sram_lead_ps %.1f" $clock_name [expr {$register_least - $macro_least}]]
        }
    }

    # Skew is judged over every sink, the SRAM clock pins included.
    if {$clock_name eq "clk"} {
        if {$most > $insertion_limit} {
            fail [format "clk insertion delay %.1f ps is over %.0f ps, at %s" $most $insertion_limit $last]
        }
        if {$most - $least > $skew_limit} {
            fail [format "clk skew %.1f ps is over %.0f ps, from %s (%.1f ps) to %s (%.1f ps)" \
                [expr {$most - $least}] $skew_limit $first $least $last $most]
        }
    }
}

# FILL PORT REGISTERS
# Registers at the end of a path from fill_in_* and at the start of a path to fill_out_*, whatever lies
# between them and the pins.
set port_registers [dict create]
foreach {edge cells} [list \
    west [get_fanout -from [get_ports fill_in_*] -endpoints_only -only_cells -flat] \
    east [get_fanin -to [get_ports fill_out_*] -startpoints_only -only_cells -flat]] {
    set pins {}
    foreach cell $cells {
        set pin [clock_pin $cell]
        if {$pin eq ""} {
            fail "[get_full_name $cell] on a fill port path has no register clock pin"
        } else {
            lappend pins $pin
        }
    }
    lassign [spread $pins clk] count least most earliest first last
    puts "FIGURE fill_${edge}_registers $count"
    if {$count == 0 || $least eq ""} {
        fail "no fill port registers found on the $edge edge"
        continue
    }
    puts [format "FIGURE fill_%s_latency_min_ps %.1f" $edge $least]
    puts [format "FIGURE fill_%s_latency_max_ps %.1f" $edge $most]
    dict set port_registers $edge [list $least $most $first $last]
}
if {[dict size $port_registers] == 2} {
    lassign [dict get $port_registers west] west_least west_most west_first west_last
    lassign [dict get $port_registers east] east_least east_most east_first east_last
    lassign [expr {$west_least < $east_least ? [list $west_least $west_first] : [list $east_least $east_first]}] least first
    lassign [expr {$west_most > $east_most ? [list $west_most $west_last] : [list $east_most $east_last]}] most last
    puts [format "FIGURE fill_port_latency_spread_ps %.1f" [expr {$most - $least}]]
    if {$most - $least > $port_spread_limit} {
        fail [format "fill port registers spread over %.1f ps, more than %.0f ps: latest %s (%.1f ps), earliest %s (%.1f ps)" \
            [expr {$most - $least}] $port_spread_limit $last $most $first $least]
    }
}

if {$estimate} {
    fail "parasitics were estimated, not extracted"
}
if {$failures} {
    puts "check_clock_tree: $failures failures"
    exit 1
}
puts "check_clock_tree: clean"
