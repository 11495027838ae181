# openroad -exit power/macro_clocks.tcl, with POWER_DIR, ODB and OUT in the environment
set power_dir $::env(POWER_DIR)
set out $::env(OUT)
set scene [sta::cmd_scene]

# LIBERTY
# TT standard cells as the power check reads them, and the check's macro models from POWER_DIR.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $power_dir/macro0.lib
read_liberty $power_dir/macro1.lib

# DATABASE AND PLACEMENT PARASITICS
# Clock wires as the clock tree stage estimates them.
read_db $::env(ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_cmd_units -time ns -capacitance pF -resistance kOhm
create_clock -name clk -period 1.0 [get_ports clk]
create_clock -name ring_clk -period 10.0 [get_ports ring_clk_in]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en_ring]
estimate_parasitics -placement

# ACTIVITY
# Only the clocks toggle, clk at 2 transitions a ns. Behind an SRAM's clock gate the clock toggles twice in
# each cycle in which the SRAM is enabled, which on route-11's resident workload are 20.98% of the cycles
# for a bank and 18.75% for the weight table. The gate's enable toggles as the enable register did there,
# into and out of every single-cycle bank access and every three-read run of the weight table.
set_power_activity -global -activity 0.0
set duty_bank 0.209821
set duty_table 0.1875
set enable_density_bank 0.419643
set enable_density_table 0.125

# Every other input of an SRAM is still, so that its internal power is that of its clock pin.
proc still_inputs {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            set_power_activity -pins $pin -activity 0.0 -duty 0.0
        }
    }
}

# SRAMS AND THEIR CLOCK PATHS
set block [ord::get_db_block]
set macros {}
set path_cells {}
set gated 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set cell [get_cells [$inst getName]]
    lappend macros $cell
    still_inputs $cell
    set duty [expr {[string match fakeram7* [[$inst getMaster] getName]] ? $duty_table : $duty_bank}]
    set enable_density [expr {$duty == $duty_table ? $enable_density_table : $enable_density_bank}]

    # The cells between the SRAM and the tap: delay buffers, pin buffer or gate, branch buffer.
    set iterm [$inst findITerm clk]
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set driver_inst [$driver getInst]
        set master [[$driver_inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend path_cells [get_cells [$driver_inst getName]]
            # The timer gives every pin of a clock network its clock's activity and ignores what is set on
            # the pin, so the gate's output is made a clock of its own, at the rate of its enabled cycles.
            set period [expr {1.0 / $duty}]
            create_clock -name gated_$gated -period $period -waveform {0.0 0.5} \
                [get_pins [$driver_inst getName]/GCLK]
            set_power_activity -pins [get_pins [$driver_inst getName]/ENA] -activity $enable_density -duty $duty
            incr gated
            set iterm [$driver_inst findITerm CLK]
        } elseif {[regexp {^(sram_clock|clock_balance_sram)} [$driver_inst getName]]} {
            lappend path_cells [get_cells [$driver_inst getName]]
            set iterm [$driver_inst findITerm A]
        } else {
            break
        }
    }
}
set path_cells [lsort -unique $path_cells]
puts "macro_clocks.tcl: [llength $macros] SRAMs, $gated of them gated, [llength $path_cells] cells on their clock paths"

# POWER
proc power_of {cells scene} {
    set sums {0.0 0.0 0.0 0.0}
    foreach cell $cells {
        set sums [lmap sum $sums part [sta::instance_power $cell $scene] {expr {$sum + $part}}]
    }
    return $sums
}

set channel [open $out/macro_clocks.txt w]
puts $channel "database $::env(ODB)"
puts $channel [format "%-44s %9s %9s %9s %9s %9s" cell internal switching leakage "total mW" "clock /s"]
foreach cell [concat $macros $path_cells] {
    set pin [get_pins -quiet [get_full_name $cell]/clk]
    if {$pin eq ""} {
        set pin [get_pins [get_full_name $cell]/[expr {[string match ICG* [get_property $cell ref_name]] ? "GCLK" : "Y"}]]
    }
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    puts $channel [format "%-44s %9.4f %9.4f %9.4f %9.4f %9.3g" [get_full_name $cell] \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] \
        [lindex [get_property $pin activity] 0]]
}
lassign [power_of $macros $scene] internal switching leakage total
set macro_clock [expr {$internal * 1e3}]
lassign [power_of $path_cells $scene] internal switching leakage total
set path [expr {($internal + $switching) * 1e3}]
puts $channel [format "\nSRAM clock pins (internal)              %8.3f mW" $macro_clock]
puts $channel [format "SRAM clock path cells and their nets    %8.3f mW" $path]
puts $channel [format "sum                                     %8.3f mW" [expr {$macro_clock + $path}]]
puts $channel "\nreport_power, only the clocks toggling"
close $channel
report_power -digits 4 >> $out/macro_clocks.txt
puts [exec tail -n 25 $out/macro_clocks.txt]
