set build $::env(LANE_BUILD)
set corner $::env(CORNER)
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# The routed database is extracted for the repair round, the database before each clock round for that round,
# and the final one for sign-off and the views.
switch $::env(EXTRACT_SOURCE) {
    route {
        read_db $build/8_route.odb
        set spef $build/8_route_$corner.spef
    }
    final {
        read_db $build/10_final.odb
        set spef $build/hist_lane_$corner.spef
    }
    default {
        read_db $build/$::env(EXTRACT_SOURCE).odb
        set spef $build/$::env(EXTRACT_SOURCE)_$corner.spef
    }
}

# VIA RESISTANCE
# The technology LEF gives no cut resistance and the rules hold none, so the PDK's ohms per cut are set here.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# The slow corner takes the maximum RC rules and the fast corner the minimum, as sign-off does.
switch -glob $corner {
    ss_* { set rc max }
    ff_* { set rc min }
    default { set rc nom }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules.$rc.calibre
write_spef $spef
