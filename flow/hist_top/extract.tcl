set build $::env(TOP_BUILD)
set corner $::env(CORNER)
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# The routed database is extracted for the repair round, the antenna-clean one for the last setup repair, and
# the final one for sign-off.
if {$::env(EXTRACT_SOURCE) in {route antenna}} {
    if {$::env(EXTRACT_SOURCE) eq "route"} {
        read_db $build/8_route.odb
        set spef $build/8_route_$corner.spef
    } else {
        read_db $build/8_2_antenna.odb
        set spef $build/8_2_antenna_$corner.spef
    }

    # A SPEF name such as clock_split_54:14 is read as a pin when an instance shares the net's name, which
    # leaves that clock net half annotated. Such nets get the final stage's suffix before extraction, and
    # the repair rounds rename them alike (the repair round's long-net buffers share their nets' names).
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename [$net getName]_net
        }
    }
} else {
    read_db $build/10_final.odb
    set spef $build/hist_top_$corner.spef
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
