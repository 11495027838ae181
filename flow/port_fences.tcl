# After global placement, every port register is moved beside its pin, so that boundary paths stay short and
# the pass-through keeps its west and east stages at the edges; detailed placement then legalizes it there.
# A register counts as a port register when only buffers and inverters lie between it and the port. Fences
# (odb regions with groups) made global placement diverge (GPL-0307) and detailed placement take over half
# an hour, so none are used.
#
# The buffers and inverters between an output register and its pin go with the register, just inside it.
# Left where global placement put them, seven fill_out bits of route-6 ran from the register at the east edge
# back 40 um west to the output inverter and buffer and then 43 um east again to the pin (14 fF, 2.7 kOhm on
# fill_out_data[12]), which gives the next copy a slow edge.
set block [ord::get_db_block]
set core [$block getCoreArea]

# EDGES
# A register goes 1.08 um inside the core edge, level with its pin.
set inset [ord::microns_to_dbu 1.08]
set edges {
    west {fill_in_* ring_in_*}
    east {fill_out_* ring_out_*}
    north {req_*}
    south {vox_*}
}

# PORT REGISTERS
proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc passes {iterm} {
    set master [[$iterm getInst] getMaster]
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc registers_after {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lappend found $inst
        } elseif {[passes $iterm]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[registers_after [$output getNet]]
            }
        }
    }
    return $found
}

# Returns the register that drives the net through buffers and inverters, followed by those cells from
# the register to the pin, or nothing.
proc register_before {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            return [list $inst]
        }
        if {[passes $iterm]} {
            set input [$inst findITerm A]
            if {[$input getNet] ne "NULL"} {
                set chain [register_before [$input getNet]]
                if {[llength $chain]} {
                    return [concat $chain [list $inst]]
                }
            }
        }
    }
    return {}
}

# MOVES
dict for {edge patterns} $edges {
    set moved 0
    set followed 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || ![matches [$bterm getName] $patterns]} {
            continue
        }
        set chain {}
        if {[$bterm getIoType] eq "INPUT"} {
            set registers [registers_after $net]
        } else {
            set chain [register_before $net]
            set registers [lrange $chain 0 0]
        }
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        foreach inst $registers {
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
            switch $edge {
                west {set x [expr {[$core xMin] + $inset}]}
                east {set x [expr {[$core xMax] - $inset - $width}]}
                north {set y [expr {[$core yMax] - $inset - $height}]}
                south {set y [expr {[$core yMin] + $inset}]}
            }
            $inst setLocation $x $y
            incr moved
        }

        # Output buffers and inverters, one beside the other, inward from the register
        set previous [lindex $chain 0]
        foreach inst [lrange $chain 1 end] {
            switch $edge {
                west {set x [expr {$x + [[$previous getMaster] getWidth]}]}
                east {set x [expr {$x - [[$inst getMaster] getWidth]}]}
                north {set y [expr {$y - [[$inst getMaster] getHeight]}]}
                south {set y [expr {$y + [[$previous getMaster] getHeight]}]}
            }
            $inst setLocation $x $y
            set previous $inst
            incr followed
        }
    }
    puts "port_fences.tcl: $moved port registers moved to the $edge edge, $followed output buffers and inverters with them"
}
