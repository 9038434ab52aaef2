# Bad input for scripts/targets.tcl, sourced after it has read the top: u_lane3 moved 15 um east, which
# widens its channel to u_lane2 past 40 um.
set lane [[ord::get_db_block] findInst u_lane3]
set step [expr {15 * [[ord::get_db_block] getDbUnitsPerMicron]}]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + $step}] $y
$lane setPlacementStatus FIRM
