# openroad -exit power/split.tcl, with POWER_DIR, ACTIVITY, ODB, SPEF and OUT in the environment
set power_dir $::env(POWER_DIR)
set out $::env(OUT)
set scene [sta::cmd_scene]
file mkdir $out

# LIBERTY OF THE POWER CHECK
# The check read its macro models from its own folder, which a later run may replace, so the copies beside
# power.tcl are read instead.
set handle [open $power_dir/power.tcl]
set script [read $handle]
close $handle
regexp {set ::so::libs (\[list [^\]]*\])} $script -> libs
foreach lib [subst $libs] {
    set copy $power_dir/[file tail $lib]
    if {[file exists $copy]} { set lib $copy }
    read_liberty $lib
}

# DATABASE, PARASITICS, PORTS AND ACTIVITY
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc
namespace eval ::so {}
source $::env(ACTIVITY)

proc plain {object} { string map {\\ {}} [get_full_name $object] }

# INSTANCE POWER AS THE CHECK COMPUTES IT
set table [open $out/base.tsv w]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    puts $table [join [list [plain $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $table

# PINS, ACTIVITY AND CAPACITANCE
set table [open $out/pins.tsv w]
set nets [open $out/nets.tsv w]
foreach net [get_nets *] {
    set name [plain $net]
    puts $nets [join [list $name [$net pin_capacitance $scene max] [$net wire_capacitance $scene max]] \t]
    foreach pin [get_pins -quiet -of_objects $net] {
        set inst [$pin instance]
        set port [$pin liberty_port]
        set cap [expr {$port eq "NULL" ? 0 : [$port capacitance $scene max]}]
        lassign [get_property $pin activity] density duty
        puts $table [join [list $name [plain $inst] [get_property $pin lib_pin_name] \
            [get_property $pin direction] $density $duty $cap] \t]
    }
}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set name [plain $port]
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL"} continue
    lassign $::so::activity($name) density duty
    puts $table [join [list [$net getName] {} $name $direction $density $duty 0] \t]
}
close $table
close $nets

# CLOCK PIN SHARE OF REGISTERS AND MACROS
# The timer gives no internal power per pin. Every other pin of a register or macro is set still, with its
# duty kept for the state conditions of the clock pin's tables, and what remains is the clock pin's power.
set clocked {}
set still {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL" || [string match ICG* [get_property $inst ref_name]]} continue
    set others {}
    set clock 0
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin lib_pin_name] in {CLK clk}} {
            set clock 1
        } else {
            lappend others $pin [lindex [get_property $pin activity] 1]
        }
    }
    if {$clock} {
        lappend clocked $inst
        lappend still {*}$others
    }
}

# Each change of activity starts the propagation again at the next query, so every query comes first.
foreach {pin duty} $still {
    sta::set_power_pin_activity $pin 0 $duty
}
set table [open $out/clock_pins.tsv w]
foreach inst $clocked {
    puts $table [join [list [plain $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $table
puts "split.tcl: [llength $clocked] clocked instances"
