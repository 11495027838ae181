set block [ord::get_db_block]

# ROUGH PLACEMENT
# Every pin is placed in the floorplan, so the stock step skips this placement. The chains are ordered
# by location, so the cells are placed here first, against the fixed pins.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# CLOCK OF EACH SCAN FLOP
# Traced back from the CLK pin through clock gates to the port.
proc clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [[$driver getInst] findITerm CLK]
        } elseif {[string match BUF* $master]} {
            set iterm [[$driver getInst] findITerm A]
        } else {
            return ""
        }
    }
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    switch -- $port {
        clk {lappend core_flops $inst}
        ring_clk_in {lappend ring_flops $inst}
        default {error "scan_stitch.tcl: [$inst getName] is clocked from '$port', not from clk or ring_clk_in"}
    }
}

# RING CHAIN ENABLE
# The swap gave every scan flop scan_en, which is timed on clk. The ring flops move to scan_en_ring, which
# is timed on ring_clk, because scan_en could reach them only as a crossing under the 1 ns bound.
set ring_enable [$block findBTerm scan_en_ring]
if {$ring_enable eq "NULL"} {
    error "scan_stitch.tcl: no port scan_en_ring"
}
set ring_enable_net [$ring_enable getNet]
if {$ring_enable_net eq "NULL"} {
    set ring_enable_net [odb::dbNet_create $block scan_en_ring]
    $ring_enable connect $ring_enable_net
}
foreach inst $ring_flops {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $ring_enable_net
}

# ORDER BY LOCATION
# A snake through bands of 2.16 um (eight rows), upward or downward, alternating direction in x.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {insts direction} {
    set band [ord::microns_to_dbu 2.16]
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        if {$direction eq "down"} {
            set row [expr {-$row}]
        }
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [keep_gated_together [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]]
}

# Flops behind one clock gate follow each other, at the place of the first of them. Interleaved by location,
# the tag store's shift paths crossed between gated branches at almost every stage, and hold repair put about
# 1,050 buffers on them in the crowded north, where global routing then overflowed (run route-5).
proc keep_gated_together {order} {
    set slots {}
    set members [dict create]
    foreach inst $order {
        set clock [[$inst findITerm CLK] getNet]
        set gate ""
        if {$clock ne "NULL"} {
            foreach iterm [$clock getITerms] {
                if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                    set gate [$clock getName]
                }
            }
        }
        if {$gate eq ""} {
            lappend slots [list flop $inst]
        } else {
            if {![dict exists $members $gate]} {
                lappend slots [list gate $gate]
            }
            dict lappend members $gate $inst
        }
    }
    set result {}
    foreach slot $slots {
        lassign $slot kind item
        if {$kind eq "flop"} {
            lappend result $item
        } else {
            lappend result {*}[dict get $members $item]
        }
    }
    return $result
}

# Falling-edge flops lead their chain, so that every flop adds one cycle of shift.
# Each chain climbs its western half and comes back down its eastern half, so it starts and ends in the south.
proc chain_order {insts} {
    set falling {}
    set rising {}
    foreach inst $insts {
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend falling [list [lindex [centre $inst] 0] $inst]
        } else {
            lappend rising [list [lindex [centre $inst] 0] $inst]
        }
    }
    set rising [lsort -integer -index 0 $rising]
    set half [expr {[llength $rising] / 2}]
    set west [lmap entry [lrange $rising 0 [expr {$half - 1}]] {lindex $entry 1}]
    set east [lmap entry [lrange $rising $half end] {lindex $entry 1}]
    set order [concat [snake [lmap entry $falling {lindex $entry 1}] up] [snake $west up] [snake $east down]]

    # A chain never ends on the first stage of a synchronizer, which would put a metastable node on scan_out.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match *sync_first* [[lindex $order $last] getName]]} {
        set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
        incr last -1
    }
    return $order
}

# Chains 0 to 7 share the clk flops in eight slices from west to east, and chain 8 takes the ring flops.
set core_flops [lmap entry [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [centre $inst] 0] $inst}]] {lindex $entry 1}]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $count / 8}]
    set last [expr {($chain + 1) * $count / 8 - 1}]
    lappend chains [chain_order [lrange $core_flops $first $last]]
}
lappend chains [chain_order $ring_flops]

# STITCH
# SDFH and SDFL have only QN, so each stage inverts the shifted bit.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach order $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $net
        }
    }

    # The RTL ties scan_out low; the tie cell goes once the port moves to the chain.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }

    set length [llength $order]
    set clock [expr {$chain == 8 ? "ring_clk" : "clk"}]
    puts $report "chain $chain clock $clock length $length scan_out [expr {$length % 2 ? "inverted" : "true"}]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
    puts "scan_stitch.tcl: chain $chain on $clock, $length flops"
    incr chain
}
close $report
