# openroad -exit power/names.tcl, with DATABASES (stage=file pairs) and OUT in the environment
foreach pair $::env(DATABASES) {
    lassign [split $pair =] stage file
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set handle [open $::env(OUT)/$stage.names w]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        puts $handle "[$inst getName]\t[[$inst getMaster] getName]"
    }
    close $handle
    odb::dbDatabase_destroy $db
}
