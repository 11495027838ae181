# check: floorplan
# expect: not scan_en_ring
set block [ord::get_db_block]
set core_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {[string match u_ring.u_link.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        $enable disconnect
        $enable connect $core_enable
        break
    }
}
