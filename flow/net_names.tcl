# NET NAMES
# A net that shares its name with an instance can't be held by a Verilog netlist, and a SPEF node of such a
# net (name:index) reads back as a pin of the instance, so the net loses its parasitics. Databases built
# before the clock steps named their nets apart have such nets, and they take a suffix here.
proc name_nets_apart {script} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            set name [$net getName]_net
            if {[$block findNet $name] ne "NULL"} {
                error "$script: net $name exists already"
            }
            $net rename $name
            incr renamed
        }
    }
    puts "$script: $renamed nets renamed apart from their instances"
    return $renamed
}
