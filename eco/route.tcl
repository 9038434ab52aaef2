set out $::env(ECO_TOP)
set reports $out/reports
file mkdir $reports

read_db $out/eco_patched.odb
set block [ord::get_db_block]
source eco/common.tcl

set handle [open $out/changed_nets.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle

# PIN ACCESS
# Taken while every net is still regular: with most nets special, pin_access crashes while writing its
# access points back (dbITerm::setAccessPoint).
set_routing_layers -signal met1-met3
pin_access -min_access_points $::env(ECO_ACCESS_POINTS)

# HELD NETS
# The router moves any regular net near its work, and FIXED wires do not stop it, so every other net is made
# special here, with its wires copied shape for shape. This database is scratch: only the changed nets'
# wiring leaves it.
set held 0
foreach net [$block getNets] {
    if {[$net getName] in $changed || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set copy [odb::dbSWire_create $net ROUTED]
        foreach item [wire_shapes $wire] {
            lassign $item kind object x1 y1 x2 y2
            if {$kind eq "via"} {
                odb::dbSBox_create $copy $object $x1 $y1 STRIPE
            } else {
                set direction [expr {$x2 - $x1 >= $y2 - $y1 ? 1 : 2}]
                odb::dbSBox_create $copy $object $x1 $y1 $x2 $y2 STRIPE $direction
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "route: $held nets held as special, [llength $changed] to route"

# ROUTE
# met1 to met3 only, so that the change needs no new mask above via2. The release route's guides are
# cleared first, as the router refuses a guide above its top layer.
foreach net [$block getNets] {
    $net clearGuides
}
set_routing_layers -signal met1-met3
global_route -verbose -allow_congestion
detailed_route -no_pin_access -verbose 1 -output_drc $reports/eco_route_drc.rpt -output_maze $reports/eco_route_maze.log

write_def $out/eco_scratch.def
