# check: clock_tree
# expect: to u_output.vox_data[0]$_DFF_P_/CLK (
# A chain of delay cells goes ahead of the clock pin of the register that launches vox_data[0], away from the fill ports.
set db [ord::get_db]
set block [ord::get_db_block]
set net [[$block findBTerm {vox_data[0]}] getNet]
while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {[$driver findITerm CLK] ne "NULL"} {
        break
    }
    set net [[$driver findITerm A] getNet]
}
set clock [$driver findITerm CLK]
set net [$clock getNet]
$clock disconnect
set location [$driver getLocation]
for {set index 0} {$index < 6} {incr index} {
    set delay [odb::dbInst_create $block [$db findMaster HB4xp67_ASAP7_75t_L] late_clock_$index]
    $delay setLocation {*}$location
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$index]
    [$delay findITerm Y] connect $net
}
$clock connect $net
