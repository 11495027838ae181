# CLOCK GATES
# Each gate drives its registers directly from their centre and takes the place of a leaf buffer. Left to
# the tree builder, the gates formed a tree of their own, with two buffer levels under each gate, and the
# register tree was delayed by about 80 ps to match it (route-6). Here a gate with more than gate_fanout
# registers, or with more than gate_span_fanout registers spread over more than gate_span um, is split into
# copies that share its enable and test enable, each over one part of its registers, and every gate is sized
# to its registers. For the tree builder, the registers of every gate are put on the clock net itself and the
# gate's clock pin is taken off, so that the leaf clusters and the branches above them are built for every
# register. clock_tree_finish.tcl puts the registers back behind their gate.
set block [ord::get_db_block]
set gate_fanout 20
set clock_net [[$block findBTerm clk] getNet]

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# Parts are cut along the longer side of their box, in proportion to the number of parts each side gets. A
# part is cut while it has more than limit sinks or, given a span, while it has more than span_fanout sinks
# and its longer side exceeds span um.
proc split_sinks {sinks limit {span 0.0} {span_fanout 1}} {
    set count [llength $sinks]
    if {$count <= 1} {
        return [list $sinks]
    }
    set placed [lmap iterm $sinks {list $iterm {*}[pin_location $iterm]}]
    set xs [lmap item $placed {lindex $item 1}]
    set ys [lmap item $placed {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set parts [expr {($count + $limit - 1) / $limit}]
    if {$span > 0 && $count > $span_fanout} {
        set longer [ord::dbu_to_microns [expr {max($width, $height)}]]
        set parts [expr {min($count, max($parts, int(ceil($longer / $span))))}]
    }
    if {$parts <= 1} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap item [lsort -integer -index $axis $placed] {lindex $item 0}]
    set first [expr {int(round(double($count) * ($parts / 2) / $parts))}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $limit $span $span_fanout] \
        [split_sinks [lrange $sorted $first end] $limit $span $span_fanout]]
}

proc gate_master {fanout sizes} {
    foreach {limit name} $sizes {
        if {$fanout <= $limit} {
            return [[ord::get_db] findMaster $name]
        }
    }
    return [[ord::get_db] findMaster [lindex $sizes end]]
}

# The SRAMs' gates were taken off the clock net by clock_tree_prepare.tcl and are neither split nor moved.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $clock_net} {
        lappend gates $inst
    }
}

# A tag store gate drove its 13 registers in two groups about 40 um apart from a point between them, and
# its far registers saw up to 85 ps of clock slew at TT at global route (variant mirror2), against 60 ps
# allowed. Gates of more than gate_span_fanout registers are therefore split to parts of at most gate_span
# um, and sized up, since ICGx2 to ICGx5 all have the same clock pin capacitance. Split down to parts of
# one register (835 gates), the added gates gave the gather lines' branches up to 100 ps of slew and 30 ps
# of wire delay, and register skew rose from 60.2 to 85.8 ps.
set gate_span 25.0
set gate_span_fanout 8
set gate_sizes {2 ICGx3_ASAP7_75t_SL 6 ICGx4_ASAP7_75t_SL 20 ICGx5_ASAP7_75t_SL}
set ::clock_gates {}
set copies 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {![llength $sinks]} {
        error "clock_gates.tcl: [$gate getName] drives no register"
    }
    set enable_net [[$gate findITerm ENA] getNet]
    set test_net [[$gate findITerm SE] getNet]
    set index 0
    foreach part [split_sinks $sinks $gate_fanout $gate_span $gate_span_fanout] {
        if {$index == 0} {
            set part_gate $gate
            set part_net $gated_net
        } else {
            set part_gate [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part_$index]
            set part_net [odb::dbNet_create $block [$gated_net getName]_part_$index]
            $part_net setSigType CLOCK
            [$part_gate findITerm ENA] connect $enable_net
            [$part_gate findITerm SE] connect $test_net
            [$part_gate findITerm GCLK] connect $part_net
            foreach iterm $part {
                $iterm disconnect
                $iterm connect $part_net
            }
            incr copies
        }
        $part_gate swapMaster [gate_master [llength $part] $gate_sizes]
        set sum_x 0
        set sum_y 0
        foreach iterm $part {
            lassign [pin_location $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        $part_gate setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
        $part_gate setPlacementStatus PLACED
        [$part_gate findITerm CLK] disconnect
        set registers {}
        foreach iterm $part {
            lappend registers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            $iterm disconnect
            $iterm connect $clock_net
        }
        lappend ::clock_gates [list [$part_gate getName] [$part_net getName] $registers]
        incr index
    }
}
puts [format "clock_gates.tcl: %d gates split into %d, to at most %d registers and %.0f um each, their registers put on the tree" \
    [llength $gates] [llength $::clock_gates] $gate_fanout $gate_span]
