set block [ord::get_db_block]

# CONSTRAINTS ON THE BUILT TREE
# The SDC sets the port budgets against the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(DSC_SDC)

source [file join [file dirname [info script]] clock_trunk.tcl]

# Detailed placement legalizes the buffers placed here after repair.
proc place_off_macros {buffer x y} {
    set master [$buffer getMaster]
    lassign [off_macros $x $y [$master getWidth] [$master getHeight] [ord::microns_to_dbu 3.0]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# CLOCK GATES
# Each gate goes on the net that drives the leaf buffer of most of its registers, and its registers go back
# behind it, so that they are clocked one gate after that net as the other registers are one leaf buffer
# after it. A leaf buffer left with no register is removed with the tree builder's dummy loads beside it
# (buffers with no output net).
set emptied [dict create]
foreach gate_entry $::clock_gates {
    lassign $gate_entry gate_name net_name registers
    set gate [$block findInst $gate_name]
    set gated_net [$block findNet $net_name]
    set leaf_count [dict create]
    set iterms {}
    foreach register $registers {
        lassign $register inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set leaf_net [$iterm getNet]
        dict incr leaf_count [$leaf_net getName]
        lappend iterms $iterm
    }
    set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_count] 0]
    set leaf_buffer [[[$block findNet $leaf_name] getFirstOutput] getInst]
    if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        error "clock_tree_finish.tcl: registers of $gate_name are clocked by [$leaf_buffer getName], not a buffer"
    }
    [$gate findITerm CLK] connect [[$leaf_buffer findITerm A] getNet]
    foreach iterm $iterms {
        dict set emptied [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect $gated_net
    }
}
set removed 0
foreach leaf_name [dict keys $emptied] {
    set net [$block findNet $leaf_name]
    set dummies {}
    set loaded 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
            lappend dummies $inst
        } else {
            set loaded 1
        }
    }
    set driver [$net getFirstOutput]
    if {$loaded || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    foreach inst [concat $dummies [list [$driver getInst]]] {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    incr removed
}
puts [format "clock_tree_finish.tcl: %d clock gates hung in place of leaf buffers, %d leaf buffers left empty and removed" \
    [llength $::clock_gates] $removed]

# BRANCHES ABOVE THE LEAVES
# A gate's registers lie in more than one leaf cluster as often as not, so that a net above the leaves can
# end up with gates beside most of its leaf buffers. One such net drove 66 loads and 164 fF, and its gates
# saw 123 ps of slew and took 110 ps (variant gate2). Split to 16 loads, the lowest branches still drove
# up to 16 loads, and the copies of their drivers left nets two levels up with up to 12 loads. At global
# route of route-7, nets above the leaves with 9 to 16 loads read up to 43 ps of wire delay and 144 ps of
# slew at their far loads, while those with 4 to 7 read 4 to 11 ps and at most 60 ps. Every net above the
# leaves with more than branch_fanout loads is therefore split by place, with a copy of its driver at the
# centre of each part, from the lowest level up, so that the copies are counted on the net above.
set branch_fanout 8

proc tree_cell {inst} {
    return [regexp {^(BUF|CKINV|INV|ICG)} [[$inst getMaster] getName]]
}

proc drives_register {net} {
    foreach iterm [net_loads $net] {
        if {![tree_cell [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

proc split_clock_net {net limit {span 0.0}} {
    set block [ord::get_db_block]
    set loads [net_loads $net]
    set driver [[$net getFirstOutput] getInst]
    set input_net [[$driver findITerm A] getNet]
    set index 0
    foreach part [split_sinks $loads $limit $span] {
        set sum_x 0
        set sum_y 0
        foreach iterm $part {
            lassign [pin_location $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        set part_driver $driver
        if {$index > 0} {
            set suffix $index
            while {[$block findInst [$driver getName]_part_$suffix] ne "NULL"} {
                incr suffix
            }
            set part_driver [odb::dbInst_create $block [$driver getMaster] [$driver getName]_part_$suffix]
            set part_net [odb::dbNet_create $block [$net getName]_part_$suffix]
            $part_net setSigType CLOCK
            [$part_driver findITerm A] connect $input_net
            [$part_driver findITerm Y] connect $part_net
            foreach iterm $part {
                $iterm disconnect
                $iterm connect $part_net
            }
        }
        place_off_macros $part_driver [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
        incr index
    }
    return [expr {$index - 1}]
}

# Nets by level, from the clk pin down through the buffers.
set levels {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
    lappend levels $frontier
    set next {}
    foreach net $frontier {
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend next [[$inst findITerm Y] getNet]
            }
        }
    }
    set frontier $next
}
set split_nets 0
set branch_copies 0
foreach nets [lreverse $levels] {
    foreach net $nets {
        set driver [$net getFirstOutput]
        set loads [net_loads $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
                [llength $loads] <= $branch_fanout || [drives_register $net]} {
            continue
        }
        incr branch_copies [split_clock_net $net $branch_fanout]
        incr split_nets
    }
}
puts "clock_tree_finish.tcl: $split_nets nets above the leaves split to at most $branch_fanout loads with $branch_copies more drivers"

# RING CLOCK
# The ring clock pin drove about 100 um of wire to the two first buffers of its tree, whose inputs saw
# 197 ps of slew at global route (route-7). A BUFx24 at the pin now drives them. One leaf net of the ring
# registers spanned 134 um and gave its far registers 124 ps of slew, so every leaf net of either clock whose
# registers spread over more than leaf_span um is split into parts of at most leaf_part um on either side.
# Cut by count along the longer side alone, one part of that net still spread over 118 um and gave 64 ps of
# slew at TT at global route (variant mirror2).
set ring_bterm [$block findBTerm ring_clk_in]
set ring_net [$ring_bterm getNet]
set ring_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clock_ring_pin]
set ring_output [odb::dbNet_create $block clock_ring_pin_net]
$ring_output setSigType CLOCK
foreach iterm [net_loads $ring_net] {
    $iterm disconnect
    $iterm connect $ring_output
}
[$ring_buffer findITerm A] connect $ring_net
[$ring_buffer findITerm Y] connect $ring_output
set ring_box [lindex [[lindex [$ring_bterm getBPins] 0] getBoxes] 0]
place_off_macros $ring_buffer [expr {([$ring_box xMin] + [$ring_box xMax]) / 2}] \
    [expr {([$ring_box yMin] + [$ring_box yMax]) / 2}]

set leaf_span 60.0
set leaf_part 40.0
set split_leaves 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" ||
            ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    if {![drives_register $net]} {
        continue
    }
    set loads [net_loads $net]
    set box [$net getTermBBox]
    set span [ord::dbu_to_microns [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]]
    if {$span > $leaf_span} {
        split_clock_net $net [llength $loads] $leaf_part
        incr split_leaves
    }
}
puts "clock_tree_finish.tcl: BUFx24 at ring_clk_in, $split_leaves leaf nets over $leaf_span um split"
estimate_parasitics -placement

# SRAM CLOCK PINS
# Each SRAM is clocked through two buffers and its own clock gate, fed from the first net, going up the tree
# from the registers that drive its inputs, whose arrival lies the three stages' delay at the slow corner
# ahead of a target DSC_SRAM_CLOCK_OFFSET ps before the latest register. clock_balance.tcl then brings each
# SRAM to that target with delay buffers, and hold repair meets the banks' 50 ps input hold. On route-9 the
# SRAMs led their input registers by 80 ps on purpose, so that the tree met that hold, and the skew over every
# sink was 126.4 ps against the 80 ps limit. The gate beside the SRAM's clock pin keeps the 25 fF pin off the
# tree and takes the place of the third buffer, whose input load it matches. The buffers stay LVT, since
# their 130 ps was measured so. The gate is sized up from the RTL's ICGx1 to drive the pin.
set buffer_delay 130
set driver_cell BUFx24_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L
set gate_cell ICGx5_ASAP7_75t_SL

set latest_register 0.0
foreach pin [all_registers -clock clk -clock_pins] {
    if {![regexp {^(fakeram|ICG)} [get_property [$pin instance] ref_name]]} {
        set latest_register [expr {max($latest_register, [get_property $pin arrival_max_rise])}]
    }
}
set ::sram_clock_target [expr {$latest_register - $::env(DSC_SRAM_CLOCK_OFFSET)}]

proc tree_input {pin} {
    foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
        if {[get_property $input lib_pin_name] in {A CLK}} {
            return $input
        }
    }
    return ""
}

# Physical cells without a timing view (taps) make a ref_name filter fail, so the SRAMs are found by odb.
set srams {}
foreach cell [get_cells *] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend srams $cell
    }
}

set tap_limit [expr {$::sram_clock_target - $buffer_delay}]
set sram_report {}
set taps {}
foreach cell $srams {
    set inst [sta::sta_to_db_inst $cell]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set arrivals {}
    set leaf_count [dict create]
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
        # Another SRAM, whose clock pin is off the tree for now, can also start a path here, and so can the
        # SRAM's own gate, whose clock pin is not yet connected.
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {![get_property $pin is_register_clock] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
        dict incr leaf_count [get_full_name [get_nets -of_objects $pin]]
    }
    if {![llength $arrivals]} {
        error "clock_tree_finish.tcl: no register drives [$inst getName]"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # Start at the leaf net that clocks most of the input registers.
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_count] 0]
    set net [get_nets $leaf]
    set tap_arrival ""
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        set tap_arrival [get_property $driver arrival_max_rise]
        if {$tap_arrival <= $tap_limit} {
            break
        }
        set input [tree_input $driver]
        if {$input eq ""} {
            break
        }
        set net [get_nets -of_objects $input]
    }
    lappend taps [list $inst $cell [sta::sta_to_db_net $net]]
    lappend sram_report [format "%-40s registers %4d  mean %6.1f ps  tap %-40s %6.1f ps" \
        [$inst getName] [llength $arrivals] $mean [get_full_name $net] $tap_arrival]
}
if {[llength $sram_report] != [llength $::sram_clock_pins]} {
    error "clock_tree_finish.tcl: hung [llength $sram_report] of [llength $::sram_clock_pins] SRAM clock pins"
}
puts [format "clock_tree_finish.tcl: latest register %.1f ps, SRAM clock target %.1f ps (slow corner, before legalization)" \
    $latest_register $::sram_clock_target]
foreach line $sram_report {
    puts "clock_tree_finish.tcl: $line"
}

# Timing stays valid only until the first edit, so the taps are all chosen before any is made. Each tap
# net takes one driver buffer at the centre of its SRAMs' clock pins. Beside it, each SRAM has a branch
# buffer of its own that drives one wire to the SRAM's gate beside its clock pin. A single buffer for four
# banks drove 130 um of wire and 100 fF of pins, and clocked them 80 to 140 ps later than planned (run
# route-4). One driver for the nine pin buffers drove a shared Steiner tree of 74 fF whose far ends saw
# 437 ps of slew and 143 ps of wire delay at global route (variant grp).
set driver_master [[ord::get_db] findMaster $driver_cell]
set branch_master [[ord::get_db] findMaster $branch_cell]
set gate_master [[ord::get_db] findMaster $gate_cell]
set sram_gates [dict create]
foreach entry $::sram_clock_pins {
    dict set sram_gates {*}$entry
}
set tap_groups [dict create]
foreach tap $taps {
    lassign $tap inst cell net
    dict lappend tap_groups [$net getName] $inst
}
set index 0
set pin_index 0
dict for {net_name insts} $tap_groups {
    set driver [odb::dbInst_create $block $driver_master sram_clock_driver_$index]
    set driven [odb::dbNet_create $block sram_clock_driver_${index}_net]
    $driven setSigType CLOCK
    [$driver findITerm A] connect [$block findNet $net_name]
    [$driver findITerm Y] connect $driven
    set sum_x 0
    set sum_y 0
    set branches {}
    foreach inst $insts {
        set branch [odb::dbInst_create $block $branch_master sram_clock_branch_$pin_index]
        set branched [odb::dbNet_create $block sram_clock_branch_${pin_index}_net]
        $branched setSigType CLOCK
        [$branch findITerm A] connect $driven
        [$branch findITerm Y] connect $branched
        lappend branches $branch
        set gate [$block findInst [dict get $sram_gates [$inst getName]]]
        $gate swapMaster $gate_master
        [$gate findITerm CLK] connect $branched
        [[$gate findITerm GCLK] getNet] setSigType CLOCK
        lassign [[$inst findITerm clk] getAvgXY] found x y
        place_off_macros $gate $x $y
        incr pin_index
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $insts]}]
    set centre_y [expr {$sum_y / [llength $insts]}]
    place_off_macros $driver $centre_x $centre_y
    foreach branch $branches {
        place_off_macros $branch $centre_x $centre_y
    }
    incr index
}
global_connect
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -placement

# REPAIR
repair_timing_helper

set result [catch {detailed_placement} message]
if {$result} {
    error "clock_tree_finish.tcl: detailed placement after repair failed: $message"
}
check_placement -verbose
estimate_parasitics -placement

# CLOCK LAYERS
# The floorplan held clock nets above the leaves to M4 and up, and global routing put the trunk and most
# branches on M4 and M5 (about 20 ohm/um) and a few long branches partly on M2 and M3. On route-7 the two
# trunk nets read 14 and 27 ps of wire delay and the root 88 ps of input slew. These nets now route on M5 to
# M7. Global routing applies the clock layer range, which the database keeps, only to clock nets that clock
# no register, so leaf nets keep the signal layers. Nets that drive clock gates count as nets above the
# leaves there, and route on M5 to M7 too.
set_routing_layers -clock M5-M7

# Only nets whose pins span more than wide_span um get the rule. With it on all 174 nets above the leaves
# (variant mirror1), long data nets over the gather lines lost their M5 and M6 tracks, ran on M3 at twice
# their length and missed setup by up to 180 ps at global route, while the branches below the root had less
# than 7 ps of wire delay each.
# The rule doubles spacing and keeps the layers' own width. The LEF allows M5 to M7 only 1, 5, 9 and more
# times their minimum width. Double-width M5 joined to its vias is not a rectangle, and route-9's first try
# was left with 207 RECTONLY violations on it after 20 router iterations. Double-width M6 routed clean, but
# the sign-off deck found three M6.W.3 markers (an even multiple of the minimum width) on route-9's second.
set wide_span 60.0
create_ndr -name clock_wide -spacing {M5:M7 *2}
set rule [$block findNonDefaultRule clock_wide]
set upper 0
set wide 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![llength [net_loads $net]] || [drives_register $net]} {
        continue
    }
    incr upper
    set box [$net getTermBBox]
    if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] > $wide_span} {
        $net setNonDefaultRule $rule
        incr wide
    }
}
puts "clock_tree_finish.tcl: $upper clock nets above the leaves on M5 to M7, $wide of them over $wide_span um with rule clock_wide"

# REPORT
set stage 4_cts
source [file join [file dirname [info script]] stage_report.tcl]
set channel [open $::env(REPORTS_DIR)/4_cts_dsc.rpt a]
puts $channel "\nSRAM clock taps (slow corner)"
foreach line $sram_report {
    puts $channel $line
}
puts $channel "\nClock nets above the leaves on M5 to M7: $upper, with rule clock_wide: $wide"
close $channel
