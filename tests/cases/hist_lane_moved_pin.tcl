# Bad input for scripts/check_floorplan.tcl: the placed lane with ts_valid moved to the north edge.
set build $::env(LANE_BUILD)
read_db $build/5_place.odb

set die [[ord::get_db_block] getDieArea]
set top [expr {[$die yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
place_pin -pin_name ts_valid -layer met2 -location [list 360.45 $top]

write_db $build/check_moved_pin.odb
