# VIOLATIONS FROM A CHECK_ANTENNAS REPORT
# Returns a dict from net name to the worst ratio of partial area to required ratio on any of its pins, with
# that pin and its required ratio.
proc antenna_violations {report} {
    set worst {}
    set file [open $report]
    set net ""
    set pin ""
    set ratio 0
    foreach line [split [read $file] "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            set net $name
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {Partial area ratio:\s+([\d.]+)} $line -> value]} {
            set ratio $value
        } elseif {[regexp {Required ratio:\s+([\d.]+).*\(VIOLATED\)} $line -> required]} {
            if {$required > 0} {
                set excess [expr {$ratio / $required}]
                if {![dict exists $worst $net] || [lindex [dict get $worst $net] 0] < $excess} {
                    dict set worst $net [list $excess $pin $required]
                }
            }
        }
    }
    close $file
    return $worst
}

# The report escapes brackets in the names of flattened buses, and the database keeps some names so.
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\\ {}} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "antenna: no [string tolower $kind] $name"
}

proc net_has_diode {net} {
    foreach iterm [$net getITerms] {
        if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc nets_with_diodes {violations} {
    set nets {}
    foreach name [dict keys $violations] {
        if {[net_has_diode [find_object Net $name]]} {
            lappend nets $name
        }
    }
    return $nets
}

# Violating nets whose worst pin is a data input of an SRAM or a partition with at least min_slack of setup
# slack, which add_antenna_cells then buffers at that pin
proc block_pin_nets {violations min_slack} {
    set nets {}
    dict for {name worst} $violations {
        set pin_name [lindex $worst 1]
        set split [string last / $pin_name]
        set inst [find_object Inst [string range $pin_name 0 [expr {$split - 1}]]]
        if {![[$inst getMaster] isBlock] || [[find_object Net $name] getSigType] eq "CLOCK"} continue
        set pin [get_pins -quiet [string map {\\ {}} $pin_name]]
        if {[llength $pin] != 1} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack >= $min_slack} {
            lappend nets $name
        }
    }
    return $nets
}

# GLOBAL-ROUTE WIRES
# repair_antennas judges a net without detailed wires on wires that it makes from the global route, and
# leaves them in the database. The router then takes such a net for routed and drops its wires at the end
# (ODB-0232, not routed). The nets without wires before the repair, and those of every new or moved cell,
# lose their wires again after it.
# A net counts by all its terminals, ports included. Counted by cell pins alone, an input port's net with
# one buffer pin kept such wires, and the repair round's detailed route stopped on it with DRT-0206 (the
# continued build at 09efea8, ts0_zone[1], whose buffer the repair had resized and moved).
proc unwired_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" \
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

# INCREMENTAL ROUTE ON A ROUTED DATABASE
# Without -allow_congestion the incremental global route rips up and routes again every net that passes a
# gcell which the changed nets overflow, and destroys those nets' detailed wires. In make signoff at commit
# 37b9afb the repair round's incremental route took the 113 released nets to 210 without wires, and its
# antenna step to 351. One of them, net2636 into u_lane2/cfg_rebase_min[12], had been routed over 963 um,
# mostly on met3; its new global route and detailed route took 2,477 um, mostly on met1 and met2, and its slew
# at ss reached 2.23 ns against the 1.5 ns limit, while the path through cfg_rebase_min[6] into u_lane3 missed
# setup by 0.156 ns. With the flag, the same route left 114 nets without wires and 10 gcells over capacity,
# which the detailed router resolves. The log gives the count before and after each such route.
proc end_incremental_keep_wires {args} {
    set before [dict size [unwired_nets]]
    global_route -end_incremental -allow_congestion {*}$args
    puts "antenna: incremental route on a routed database, [dict size [unwired_nets]] nets without wires\
      after it, $before before"
}

# The incremental route marks the guides of every net that it routes as congested while any gcell is over
# capacity, even with -allow_congestion, and the detailed router then refuses the whole database (DRT-0352;
# the repair round's route on the database of make signoff at 37b9afb marked 2,896 guides of 139 nets for
# 10 gcells over). The guides are written again unmarked before each detailed route, which then resolves
# those gcells, as -allow_congestion intends. Returns the number of guides written again.
proc unmark_congested_guides {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set congested 0
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                set congested 1
                break
            }
        }
        if {!$congested} continue
        set specs {}
        foreach guide [$net getGuides] {
            lappend specs [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isJumper] \
              [$guide isConnectedToTerm]]
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach spec $specs {
            lassign $spec layer via_layer box jumper connected
            set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $connected
            incr count
        }
    }
    puts "antenna: $count guides marked congested written again unmarked"
    return $count
}

# GUIDES OF THE ROUTED DATABASE
# The incremental route gives the nets that it routes guides through the channel between the partition row
# and the north SRAM row only where it counts room, and it counts that channel's detailed wires as more than
# it holds. Long nets that lose their wires there came back two to five times their span: on the database of
# make signoff at 37b9afb the repair round's route gave net2611 (a resized buf_6 to place2613, 724 um apart)
# guides of 3,664 um through the SRAM row, and its detailed route took 2,977 um, mostly on met1 and met2, so
# that the slew at place2613/A reached 2.83 ns at ss and the path through u_lane3/cfg_rebase_min[6] missed
# setup by 1.91 ns. A net that had guides before the edits and whose pins all still lie in them gets those
# guides back before the detailed route: the route that they come from fitted every net at once. A net that
# an inserted buffer drives takes the old guides of the net that it was cut from (guide_donor). Other new
# nets, and nets with a pin more than two gcells from those guides, keep the incremental route's.
proc snapshot_guides {} {
    set guides {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set boxes {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
              [$guide isJumper] [$guide isConnectedToTerm]]
        }
        if {[llength $boxes] > 0} {
            dict set guides [$net getName] $boxes
        }
    }
    return $guides
}

# Distance from a point to a box, in database units
proc box_distance {x y x0 y0 x1 y1} {
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    return [expr {$dx + $dy}]
}

# The net whose old guides a net to route may take: its own, or for a net that a buffer inserted by the edits
# drives, the first net with old guides upstream through such buffers (a repeater's net runs along the wire
# that it was cut from).
proc guide_donor {net snapshot} {
    for {set step 0} {$step < 8} {incr step} {
        if {[dict exists $snapshot [$net getName]]} {
            return [$net getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [lindex $inputs 0]
    }
    return ""
}

# Signal nets to route get the guides of the routed database back. A pin that a resize or the legalizer moved
# out of its net's old guides by at most patch_reach (15 um, two gcells) gets a patch: boxes over its whole
# shape to the nearest old guide on every layer from li1 up to that guide's, so that the guides stay
# connected. Every other pin gets such boxes over its shape as well, since a pin can reach past the one gcell
# that the old guides hold at its centre.
# Clock nets keep the guides of the incremental route, which keep to the clock layers. On both 2.0 candidate
# builds the repair round's detailed route stopped with DRT-0222 on the output of
# clkbuf_1_1__f_u_bin_collar2/u_test.result_clk, a clock net that had got its old guides back, patched or not.
proc restore_guides {snapshot {patch_reach 15.0}} {
    set tech [ord::get_db_tech]
    set reach [expr {int($patch_reach * [$tech getDbUnitsPerMicron])}]
    set half [expr {[$tech getDbUnitsPerMicron] * 7 / 2}]
    set restored 0
    set patched 0
    set kept 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
        set donor [guide_donor $net $snapshot]
        if {$donor eq ""} continue
        set boxes [dict get $snapshot $donor]
        set patches {}
        set usable 1
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set usable 0
                break
            }
            set nearest {}
            set best -1
            foreach box $boxes {
                lassign $box layer via_layer x0 y0 x1 y1
                set distance [box_distance $x $y $x0 $y0 $x1 $y1]
                if {$best < 0 || $distance < $best} {
                    set best $distance
                    set nearest $box
                }
            }
            if {$best > $reach} {
                set usable 0
                break
            }
            lassign $nearest layer via_layer x0 y0 x1 y1
            set cx [expr {min(max($x, $x0), $x1)}]
            set cy [expr {min(max($y, $y0), $y1)}]
            set pin [$iterm getBBox]
            lappend patches [list [$layer getRoutingLevel] \
              [expr {min([$pin xMin], $cx) - $half}] [expr {min([$pin yMin], $cy) - $half}] \
              [expr {max([$pin xMax], $cx) + $half}] [expr {max([$pin yMax], $cy) + $half}]]
        }
        if {!$usable} {
            incr kept
            continue
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach box $boxes {
            lassign $box layer via_layer x0 y0 x1 y1 jumper connected
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $connected
        }
        foreach patch $patches {
            lassign $patch top x0 y0 x1 y1
            for {set level 1} {$level <= $top} {incr level} {
                set layer [$tech findRoutingLayer $level]
                odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
            }
        }
        incr restored
        if {[llength $patches] > 0} {
            incr patched
        }
    }
    puts "antenna: $restored nets to route get guides from before the edits ($patched with patches\
      for moved pins), $kept keep new ones"
    return $restored
}

proc clear_wires {nets} {
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# DIODES FOR ONE PIN
# Where the pin's wire reaches no diffusion (required ratio 400 or less), one diode already lifts the allowed
# side-area ratio to about 2,770, but the router may join it above the violating layer, so the pin gets two
# diodes for every time its ratio exceeds the required one, and one more, up to ten. Where the driver's
# diffusion is joined already, a diode_2 (0.4347 um2) adds only about 174, so the count aims 10% under the
# limit, up to 30.
proc diode_count {excess required} {
    if {$required <= 400} {
        return [expr {min(10, 2 * int(ceil($excess)) + 1)}]
    }
    return [expr {min(30, max(1, int(ceil(($excess * $required * 1.1 - $required) / 174.0))))}]
}

# Violating nets whose worst pin is on a standard cell and needs more than the ten diodes that repair_antennas
# places beside a gate in one round
proc heavy_nets {violations} {
    set nets {}
    dict for {name worst} $violations {
        lassign $worst excess pin_name required
        set split [string last / $pin_name]
        set inst [find_object Inst [string range $pin_name 0 [expr {$split - 1}]]]
        if {![[$inst getMaster] isBlock] && [diode_count $excess $required] > 10} {
            lappend nets $name
        }
    }
    return $nets
}

# DIODES BESIDE PARTITION OUTPUTS
# One diode_2 at each output pin of a partition whose net reaches a cell or port of the top, placed at the pin
# and left to the caller's legalization and incremental route. Returns the number of diodes.
proc partition_output_diodes {prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set count 0
    foreach inst [lsort -command compare_names [$block getInsts]] {
        if {[[$inst getMaster] getName] ne "hist_lane"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "antenna: no location for [$inst getName]/[[$iterm getMTerm] getName]"
            }
            set diode [odb::dbInst_create $block $master ${prefix}_$count]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            incr count
        }
    }
    global_connect
    return $count
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# EXTRA DIODES AND PIN BUFFERS
# repair_antennas adds no diode to a net that already has one (GRT-0243), which leaves the nets whose
# detailed route came out longer than their global route. A violating data pin of an SRAM or a partition
# gets a buf_2 beside it that drives the pin alone. Its 0.06 um2 of gate area then no longer collects the long met4 wire into the macro
# row, where diodes beside the pin lowered the ratio only by about half a round. Any other such net gets the
# diodes of diode_count beside the violating pin.
# Only the new cells and the conb_1 cells may move in legalization, and the nets on every cell that moved
# lose their wires, so that the next detailed route connects them. On a routed database (routed 1) the
# incremental route keeps the wires of every other net (end_incremental_keep_wires). Returns the number of
# new cells.
proc add_antenna_cells {violations nets_with_diodes prefix {routed 0}} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
    set before [cell_snapshot]
    set count 0
    global_route -start_incremental
    dict for {name worst} $violations {
        if {$name ni $nets_with_diodes} continue
        lassign $worst excess pin_name required
        set net [find_object Net $name]
        set split [string last / $pin_name]
        set inst [find_object Inst [string range $pin_name 0 [expr {$split - 1}]]]
        set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        lassign [$iterm getAvgXY] found x y
        if {[[$inst getMaster] isBlock] && [$net getSigType] ne "CLOCK"} {
            set buffer [odb::dbInst_create $block $buffer_master ${prefix}_buffer_$count]
            set pin_net [odb::dbNet_create $block ${prefix}_net_$count]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            $iterm disconnect
            $iterm connect $pin_net
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $pin_net
            incr count
            puts "antenna: $name, buffer beside $pin_name (ratio [format %.2f $excess] of the required)"
            continue
        }
        set diodes [diode_count $excess $required]
        for {set index 0} {$index < $diodes} {incr index} {
            set diode [odb::dbInst_create $block $diode_master ${prefix}_$count]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            incr count
        }
        puts "antenna: $name, $diodes diodes beside $pin_name (ratio [format %.2f $excess] of the required)"
    }
    global_connect
    legalize_changed $before sky130_fd_sc_hd__conb_1
    release_wires [changed_nets $before]
    if {$routed} {
        end_incremental_keep_wires
    } else {
        global_route -end_incremental
    }
    return $count
}

# ANTENNA ROUNDS ON A ROUTED DATABASE
# Up to max_rounds rounds, each followed by a detailed route, until no net is over the rule. Every
# detailed_route call routes what lost its wires, and only those nets can carry new violations. The margin is
# the repair round's, so that routed nets that pass keep their wires. Each round writes its check to
# reports/<label>_round<n>.rpt and its count to the summary channel. Returns the number of nets over the rule
# after the last round; the caller decides whether that fails.
proc antenna_rounds {max_rounds label route_options summary} {
    set reports $::env(TOP_BUILD)/reports
    for {set round 1} {$round <= $max_rounds} {incr round} {
        check_antennas -report_file $reports/${label}_round$round.rpt
        set violations [antenna_violations $reports/${label}_round$round.rpt]
        puts $summary "$label round $round: [dict size $violations] nets over the rule"
        flush $summary
        if {[dict size $violations] == 0} break
        set with_diodes [nets_with_diodes $violations]
        set before_diodes [cell_snapshot]
        set round_guides [snapshot_guides]
        add_antenna_cells $violations [lsort -unique [concat $with_diodes [heavy_nets $violations]]] \
          ${label}${round}_diode 1
        # As in the repair round: nets that have no wires ahead of repair_antennas lose the wires that it
        # makes from the global route (ODB-0232 otherwise).
        set unwired [unwired_nets]
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10 -diode_only
        global_connect
        clear_wires [dict merge $unwired [changed_nets $before_diodes]]
        puts "antenna: $label round $round, [dict size [unwired_nets]] nets without wires before its detailed route"
        restore_guides $round_guides
        unmark_congested_guides
        detailed_route {*}$route_options
        if {![design_is_routed -verbose]} {
            error "hist_top: nets are left unrouted by $label round $round"
        }
    }
    check_antennas -report_file $reports/$label.rpt
    set left [dict size [antenna_violations $reports/$label.rpt]]
    puts $summary "$label after the last round: $left nets over the rule"
    flush $summary
    return $left
}
