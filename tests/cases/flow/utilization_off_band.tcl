# check: floorplan
# database: floorplan
# expect: not 54% within 1 point
# One cell in twenty removed takes the utilization to about 52.4%, outside the band but within the two
# points that the check allowed before the outline became a goal.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [incr count] % 20 == 0} {
        odb::dbInst_destroy $inst
    }
}
