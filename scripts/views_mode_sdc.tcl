# Usage: VIEWS_ODB=... VIEWS_LIBS="..." VIEWS_SPEF=... VIEWS_MODE=func VIEWS_CLOCKS=... VIEWS_DIR=...
#        openroad -no_init -exit scripts/views_mode_sdc.tcl
# The hand-off constraints are written back by the timer, so that the port delays carry the reference pin
# that the mean clock arrival chose on this layout and the file needs no helper of ours.
set mode $::env(VIEWS_MODE)
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built [expr {$::env(VIEWS_CLOCKS) eq "propagated"}]
source constraints/dsc_$mode.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
write_sdc -no_timestamp $::env(VIEWS_DIR)/work/dsc_$mode.sdc
