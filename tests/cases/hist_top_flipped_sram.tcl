# Bad input for scripts/check_top_floorplan.tcl: the placed top with state memory 1 turned from MX to R0.
set build $::env(TOP_BUILD)
read_db $build/5_place.odb

# The flip keeps the outline where it was, so only the orientation is wrong.
set memory [[ord::get_db_block] findInst u_state_collar1/u_ram/u_macro]
set before [$memory getBBox]
set west [$before xMin]
set south [$before yMin]
$memory setPlacementStatus PLACED
$memory setOrient R0
lassign [$memory getLocation] x y
set after [$memory getBBox]
$memory setLocation [expr {$x + $west - [$after xMin]}] [expr {$y + $south - [$after yMin]}]
$memory setPlacementStatus FIRM

write_db $build/check_flipped_sram.odb
