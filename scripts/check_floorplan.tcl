# Usage: PLACED_ODB=... FLOORPLAN_ODB=... [FLOW_CONFIG=...] openroad -no_init -exit scripts/check_floorplan.tcl
set placed_file $::env(PLACED_ODB)
set floorplan_file $::env(FLOORPLAN_ODB)
# FLOW_CONFIG may name several files, read in order, so that a level's settings override dsc's.
set config_file flow/config.mk
if {[info exists ::env(FLOW_CONFIG)]} {
    set config_file $::env(FLOW_CONFIG)
}
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# FLOW SETTINGS
set settings [dict create]
foreach file $config_file {
    set config [open $file]
    foreach line [split [read $config] "\n"] {
        if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
}

foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
        fail "$name must be $expected in $config_file"
    }
}

read_db $placed_file
set keep_out [ord::microns_to_dbu [dict get $settings DSC_KEEP_OUT]]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.3f x %.3f um, aspect %.4f" [um [$die dx]] [um [$die dy]] $aspect]
puts [format "FIGURE die_aspect_ratio %.4f" $aspect]
if {abs($aspect - 1.4) > 0.01} {
    fail [format "die aspect ratio %.3f is not 1.4" $aspect]
}

# UTILIZATION AT THE FLOORPLAN
# Cells and macros of the netlist, after the scan swap and before placement, over the core.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area $utilization]
puts [format "FIGURE floorplan_utilization_pct %.2f" $utilization]
if {abs($utilization - 54.0) > 1.0} {
    fail [format "utilization at the floorplan is %.1f%%, not 54%% within 1 point" $utilization]
}

# MACROS
# Banks stand in four columns with their pins towards the channels: columns 0 and 2 mirrored (MY),
# columns 1 and 3 upright (R0). No macro is turned by 90 degrees.
set banks {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fail "macro [$inst getName] is turned ([$inst getOrient])"
    }
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend banks [list [[$inst getBBox] xMin] $inst]
    }
}
set columns {}
foreach entry [lsort -integer -index 0 $banks] {
    lassign $entry x inst
    dict lappend columns $x $inst
}
if {[dict size $columns] != 4 || [llength $banks] != 8} {
    fail "banks stand in [dict size $columns] columns, not four columns of two"
} else {
    set index 0
    foreach {x insts} $columns {
        set expected [expr {$index % 2 ? "R0" : "MY"}]
        foreach inst $insts {
            if {[$inst getOrient] ne $expected} {
                fail "bank [$inst getName] in column $index is [$inst getOrient], not $expected"
            }
        }
        incr index
    }
}

# KEEP-OUTS
set keep_out_boxes {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keep_out_boxes [list [$macro getName] [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
        [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x_low [$box xMin]
    set y_low [$box yMin]
    set x_high [$box xMax]
    set y_high [$box yMax]
    foreach entry $keep_out_boxes {
        lassign $entry macro_name macro_x_low macro_y_low macro_x_high macro_y_high
        if {$x_low < $macro_x_high && $macro_x_low < $x_high && $y_low < $macro_y_high && $macro_y_low < $y_high} {
            fail "cell [$inst getName] lies in the keep-out of $macro_name"
        }
    }
}

# PORT REGISTERS
# Each register with only buffers and inverters between it and a port lies in the strip of that port's
# edge: west and east of the bank band, or north and south of it, outside the keep-outs.
set band_low [$core yMax]
set band_high [$core yMin]
set band_west [$core xMax]
set band_east [$core xMin]
foreach entry $banks {
    set box [[lindex $entry 1] getBBox]
    set band_low [expr {min($band_low, [$box yMin] - $keep_out)}]
    set band_high [expr {max($band_high, [$box yMax] + $keep_out)}]
    set band_west [expr {min($band_west, [$box xMin] - $keep_out)}]
    set band_east [expr {max($band_east, [$box xMax] + $keep_out)}]
}
set strips [dict create \
    west [list [$core xMin] [$core yMin] $band_west [$core yMax]] \
    east [list $band_east [$core yMin] [$core xMax] [$core yMax]] \
    north [list [$core xMin] $band_high [$core xMax] [$core yMax]] \
    south [list [$core xMin] [$core yMin] [$core xMax] $band_low]]
set port_edges {
    west {fill_in_* ring_in_*}
    east {fill_out_* ring_out_*}
    north {req_*}
    south {vox_*}
}

proc passes {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc registers_after {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        } elseif {[[$iterm getMTerm] getName] eq "D" && [string match SDF* [[$inst getMaster] getName]]} {
            lappend found $inst
        } elseif {[passes $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend found {*}[registers_after [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc register_before {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal]} {
            continue
        } elseif {[string match SDF* [[$inst getMaster] getName]]} {
            return $inst
        } elseif {[passes $inst] && [[$inst findITerm A] getNet] ne "NULL"} {
            return [register_before [[$inst findITerm A] getNet]]
        }
    }
    return ""
}

set port_registers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set edge ""
    dict for {candidate patterns} $port_edges {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set edge $candidate
            }
        }
    }
    if {$edge eq ""} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set registers [registers_after $net]
    } else {
        set registers [register_before $net]
    }
    lassign [dict get $strips $edge] x_low y_low x_high y_high
    foreach inst $registers {
        set box [$inst getBBox]
        incr port_registers
        if {[$box xMin] < $x_low || [$box xMax] > $x_high || [$box yMin] < $y_low || [$box yMax] > $y_high} {
            fail [format "port register %s of %s lies at (%.1f, %.1f) um, outside the %s strip" [$inst getName] \
                [$bterm getName] [um [$box xMin]] [um [$box yMin]] $edge]
        }
    }
}
puts "port registers: $port_registers"

# PIN SIDES
set sides {
    west {fill_in_* ring_in_* ring_clk_in}
    east {fill_out_* ring_out_* ring_clk_out}
    north {req_*}
    south {vox_* scan_* clk rst_n ring_rst_n}
}
set pins [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    fail "supply pin $name has a shape on [[$box getTechLayer] getName], not M9"
                }
            }
        }
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$box eq ""} {
        fail "port $name has no pin"
        continue
    }
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side inside
    }
    dict set pins $name [list $side $layer [$box yMin] [$box yMax] [$box xMin]]
    set expected ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $edge
            }
        }
    }
    if {$side ne $expected} {
        fail "port $name is on the $side edge, not the $expected edge"
    }
    set allowed [expr {$side in {west east} ? {M4 M6} : {M5}}]
    if {$layer ni $allowed} {
        fail "port $name is on $layer, not on [join $allowed { or }]"
    }
}

# The clock pin is at the southwest corner and the resets beside it.
foreach {name reach} {clk 10 rst_n 20 ring_rst_n 20} {
    set offset [um [expr {[lindex [dict get $pins $name] 4] - [$die xMin]}]]
    if {$offset > $reach} {
        fail "port $name is [format %.1f $offset] um from the west end of the south edge, more than $reach"
    }
}

# EAST AND WEST TWINS
set twins 0
set unmatched 0
dict for {name pin} $pins {
    if {[lindex $pin 0] ne "west"} {
        continue
    }
    set twin [string map {fill_in_ fill_out_ ring_in_ ring_out_ ring_clk_in ring_clk_out} $name]
    if {![dict exists $pins $twin]} {
        fail "west port $name has no east twin $twin"
        incr unmatched
        continue
    }
    lassign $pin side layer low high
    lassign [dict get $pins $twin] twin_side twin_layer twin_low twin_high
    incr twins
    if {$layer ne $twin_layer || $low != $twin_low || $high != $twin_high} {
        fail "port $twin ($twin_layer at [um $twin_low]) does not match $name ($layer at [um $low])"
        incr unmatched
    }
}
puts "FIGURE pin_twins $twins"
puts "FIGURE pin_twins_unmatched $unmatched"

# SCAN CHAINS
# Traced from scan_in to scan_out through SI and QN: nine chains, 0 to 7 on clk and scan_en and 8 on ring_clk
# and scan_en_ring, holding every scan flop once, and none ending on the first stage of a synchronizer.
proc source_port {iterm} {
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
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
}

proc scan_load {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[scan_load [$output getNet]]
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
                return 1
            }
        }
    }
    return 0
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set chained 0
for {set chain 0} {$chain < 9} {incr chain} {
    set expected_clock [expr {$chain == 8 ? "ring_clk_in" : "clk"}]
    set expected_enable [expr {$chain == 8 ? "scan_en_ring" : "scan_en"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out "scan_out\[$chain\]"
    set net [$scan_in getNet]
    set length 0
    set last ""
    while {$net ne "NULL" && ![reaches_port $net $scan_out]} {
        set next [scan_load $net]
        if {[llength $next] != 1} {
            fail "chain $chain splits or stops after $length flops ([llength $next] scan inputs on [$net getName])"
            break
        }
        set last [lindex $next 0]
        if {[dict get $scan_flops [$last getName]]} {
            fail "chain $chain passes [$last getName] a second time"
            break
        }
        dict set scan_flops [$last getName] 1
        set clock [source_port [$last findITerm CLK]]
        if {$clock ne $expected_clock} {
            fail "chain $chain holds [$last getName], clocked from '$clock', not $expected_clock"
        }
        set enable [source_port [$last findITerm SE]]
        if {$enable ne $expected_enable} {
            fail "chain $chain holds [$last getName], enabled from '$enable', not $expected_enable"
        }
        incr length
        set net [[$last findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
        fail "chain $chain ends after $length flops without reaching $scan_out"
    }
    if {$last ne "" && [string match *sync_first* [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    incr chained $length
    puts "chain $chain on $expected_clock: $length flops, scan_out [expr {$length % 2 ? "inverted" : "true"}]"
}
dict for {name seen} $scan_flops {
    if {!$seen} {
        fail "scan flop $name is in no chain"
    }
}
puts "scan flops: [dict size $scan_flops], in chains: $chained"

# SUPPLY LAYERS
# Signal routing is judged once it exists. Here the supplies must reach M8 and M9.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    foreach layer {M8 M9} {
        if {$layer ni $layers} {
            fail "supply [$net getName] has no straps on $layer"
        }
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: clean"
