set flow_root $::env(BWV_ROOT)
set flow_build $::env(BWV_BUILD)

# LIBRARIES
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}

proc read_mode_constraints {mode} {
    read_sdc $::flow_root/constraints/$mode.sdc
    source $::env(SET_RC_TCL)
}

proc write_stage {name} {
    write_db $::flow_build/$name.odb
    puts "FLOW stage $name saved"
}
