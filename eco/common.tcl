# OBJECTS
proc only_inst {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        puts "FAIL [llength $found] instances match $pattern"
        exit 1
    }
    return [lindex $found 0]
}

# WIRE SHAPES
# Each shape of a routed net as {via VIA X Y} or {rect LAYER XMIN YMIN XMAX YMAX}.
proc wire_shapes {wire} {
    set shapes {}
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getVia]
                }
                set origin [$shape cget -point]
                lappend shapes [list via $via [$origin getX] [$origin getY]]
            } else {
                lappend shapes [list rect [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}
