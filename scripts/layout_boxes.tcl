# Usage: PLACED_ODB=... BOXES=out.txt openroad -no_init -exit scripts/layout_boxes.tcl
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Fillers, decaps and taps are left out, so that a routed layout shows its logic. Cells that drive a clock
# net are drawn apart.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    set kind cell
    if {[$master isBlock]} {
        set kind macro
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set kind clock
            }
        }
    }
    set box [$inst getBBox]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
