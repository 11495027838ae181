# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, far above M5 and the layers the tree is routed on.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own and clock them well before the registers.
# Each SRAM is clocked by a clock gate of its own, whose clock pin is taken off here and hung on the register
# tree by clock_tree_finish.tcl. The gates are then no longer on the clock net, so clock_gates.tcl leaves
# them alone.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "clock_tree_prepare.tcl: SRAM [$inst getName] has no clock net"
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "clock_tree_prepare.tcl: SRAM [$inst getName] is not clocked by a clock gate"
    }
    set gate [$driver getInst]
    lappend ::sram_clock_pins [list [$inst getName] [$gate getName]]
    [$gate findITerm CLK] disconnect
}
if {[llength $::sram_clock_pins] != 9} {
    error "clock_tree_prepare.tcl: expected nine SRAMs, found [llength $::sram_clock_pins]"
}
puts "clock_tree_prepare.tcl: clock pins of [llength $::sram_clock_pins] SRAMs taken off the tree"

source [file join [file dirname [info script]] clock_gates.tcl]
