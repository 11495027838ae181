# Usage: tclsh scripts/check_flow_cases.tcl RESULTS_DIR SDC [CASE_PATTERN]
# Feeds every bad input in tests/cases/flow to its check and fails unless the check fails with the expected words.
# A .tcl case damages a copy of the placed database (or of the floorplan database with '# database: floorplan'),
# a .sdc case replaces the constraints and a .mk case replaces the flow settings.
lassign $argv results_dir sdc_file pattern
if {$pattern eq ""} {
    set pattern *
}
set work build/flow/cases
if {[info exists ::env(CASES_WORK)]} {
    set work $::env(CASES_WORK)
}
file mkdir $work
set placed $results_dir/3_place.odb
set floorplan $results_dir/2_1_floorplan.odb
set missed 0

proc header {file key} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line "^# $key: (.*)\$" $text -> value]} {
        return [string trim $value]
    }
    return ""
}

proc run_check {check placed floorplan sdc config} {
    set ::env(PLACED_ODB) $placed
    set ::env(FLOORPLAN_ODB) $floorplan
    set ::env(FLOW_SDC) $sdc
    set ::env(FLOW_CONFIG) $config
    set failed [catch {exec openroad -no_init -no_splash -exit -threads 4 scripts/check_$check.tcl 2>@1} output]
    return [list $failed $output]
}

foreach case [lsort [glob tests/cases/flow/$pattern]] {
    set name [file rootname [file tail $case]]
    set check [header $case check]
    set expect [header $case expect]
    set case_placed $placed
    set case_floorplan $floorplan
    set case_sdc $sdc_file
    set case_config flow/config.mk

    switch -- [file extension $case] {
        .tcl {
            set target [expr {[header $case database] eq "floorplan" ? $floorplan : $placed}]
            set damaged $work/$name.odb
            set script [open $work/$name.damage.tcl w]
            puts $script "read_db $target\nsource $case\nwrite_db $damaged"
            close $script
            exec openroad -no_init -no_splash -exit $work/$name.damage.tcl >& $work/$name.damage.log
            if {$target eq $floorplan} {
                set case_floorplan $damaged
            } else {
                set case_placed $damaged
            }
        }
        .sdc {set case_sdc $case}
        .mk {set case_config $case}
    }

    lassign [run_check $check $case_placed $case_floorplan $case_sdc $case_config] failed output
    set log [open $work/$name.log w]
    puts $log $output
    close $log
    if {$failed && [string first $expect $output] >= 0} {
        puts "caught  $name: [lindex [lsearch -inline -all [split $output \n] *$expect*] 0]"
    } else {
        puts "MISSED  $name: check_$check did not fail with '$expect' (see $work/$name.log)"
        incr missed
    }
}

if {$missed} {
    puts "check_flow_cases: $missed cases missed"
    exit 1
}
puts "check_flow_cases: every case caught"
