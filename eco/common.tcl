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

# CONNECTIVITY
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    puts "FAIL no driver on [$net getName]"
    exit 2
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_cell {inst kind} {
    string match "sky130_fd_sc_hd__${kind}_*" [[$inst getMaster] getName]
}

proc load_insts {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

# INPUT HOLD
# The sequencer's next frame-held state is formed as a nor2 of frame_held and frame_end, frame_end as the
# inverse of a nand2 of the sync pin registers, and the readout state is one flop of the one-hot state with
# an inverter beside it. Gives the nets of not held_next and not readout, or stops.
proc hold_inputs {block} {
    set held_q [[[only_inst $block {u_sequencer/frame_held$*}] findITerm Q] getNet]
    set frame_q [[[only_inst $block {u_sequencer/frame_q$*}] findITerm Q] getNet]
    set subframe_q [[[only_inst $block {u_sequencer/subframe_q$*}] findITerm Q] getNet]
    set readout_q [[[only_inst $block {u_sequencer/state\\\[4\\\]$*}] findITerm Q] getNet]

    set frame_end NULL
    foreach inst [load_insts $frame_q] {
        if {![is_cell $inst nand2] || [[[$inst findITerm A] getNet] getName] ni [list [$frame_q getName] [$subframe_q getName]]} continue
        if {[[[$inst findITerm B] getNet] getName] ni [list [$frame_q getName] [$subframe_q getName]]} continue
        foreach next [load_insts [output_net $inst]] {
            if {[is_cell $next inv]} {
                set frame_end [output_net $next]
            }
        }
    }
    if {$frame_end eq "NULL"} {
        puts "FAIL no frame_end net (inverted nand2 of frame_q and subframe_q) in u_sequencer"
        exit 1
    }

    set not_held_next NULL
    foreach inst [load_insts $held_q] {
        if {![is_cell $inst nor2]} continue
        set inputs [list [[$inst findITerm A] getNet] [[$inst findITerm B] getNet]]
        if {$frame_end in $inputs} {
            set not_held_next [output_net $inst]
        }
    }
    set not_readout NULL
    foreach inst [load_insts $readout_q] {
        if {[is_cell $inst inv] && [string match u_sequencer/* [$inst getName]]} {
            set not_readout [output_net $inst]
        }
    }
    if {$not_held_next eq "NULL" || $not_readout eq "NULL"} {
        puts "FAIL no nor2 of frame_held and frame_end, or no inverter of the readout state, in u_sequencer"
        exit 1
    }
    return [list $not_held_next $not_readout]
}

# UPPER LAYERS
# Metal layers above met3 that a net's wire uses.
proc upper_layers {net} {
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $found
    }
    foreach item [wire_shapes $wire] {
        lassign $item kind object
        if {$kind eq "via"} {
            set layers [list [[$object getBottomLayer] getName] [[$object getTopLayer] getName]]
        } else {
            set layers [list [$object getName]]
        }
        foreach layer $layers {
            if {$layer in {met4 met5}} {
                lappend found $layer
            }
        }
    }
    return [lsort -unique $found]
}
