# Usage: tclsh scripts/check_own_cases.tcl DATABASE CASE...
# Damages a copy of DATABASE with each case, runs the case's check on it and fails unless the check fails
# with the expected words. The same check is also run on DATABASE itself, and a case whose words appear
# there too proves nothing and counts as missed.
set cases [lassign $argv database]
set work build/checks/cases
if {[info exists ::env(CASES_WORK)]} {
    set work $::env(CASES_WORK)
}
file mkdir $work
set floorplan [file join [file dirname $database] 2_1_floorplan.odb]
set missed 0

proc header {file key} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line "^# $key: (.*)\$" $text -> value]} {
        return [string trim $value]
    }
    error "$file has no '# $key:' line"
}

proc run_check {check odb} {
    set ::env(CHECK_ODB) $odb
    set ::env(PLACED_ODB) $odb
    set ::env(FLOORPLAN_ODB) $::floorplan
    set failed [catch {exec openroad -no_init -no_splash -exit -threads 4 scripts/check_$check.tcl 2>@1} output]
    return [list $failed $output]
}

set clean [dict create]
foreach case $cases {
    set name [file rootname [file tail $case]]
    set check [header $case check]
    set expect [header $case expect]

    if {![dict exists $clean $check]} {
        dict set clean $check [lindex [run_check $check $database] 1]
        set log [open $work/clean_$check.log w]
        puts $log [dict get $clean $check]
        close $log
    }

    set damaged $work/$name.odb
    set script [open $work/$name.damage.tcl w]
    puts $script "read_db $database\nsource $case\nwrite_db $damaged"
    close $script
    if {[catch {exec openroad -no_init -no_splash -exit $work/$name.damage.tcl >& $work/$name.damage.log}]} {
        puts "MISSED  $name: the case does not apply (see $work/$name.damage.log)"
        incr missed
        continue
    }

    lassign [run_check $check $damaged] failed output
    set log [open $work/$name.log w]
    puts $log $output
    close $log
    file delete $damaged
    if {[string first $expect [dict get $clean $check]] >= 0} {
        puts "MISSED  $name: check_$check says '$expect' on the undamaged database too"
        incr missed
    } elseif {$failed && [string first $expect $output] >= 0} {
        foreach line [split $output \n] {
            if {[string first $expect $line] >= 0} {
                puts "caught  $name: $line"
                break
            }
        }
    } else {
        puts "MISSED  $name: check_$check did not fail with '$expect' (see $work/$name.log)"
        incr missed
    }
}

if {$missed || ![llength $cases]} {
    puts "check_own_cases: $missed of [llength $cases] cases missed"
    exit 1
}
puts "check_own_cases: every case caught"
