set lane_path $::env(LANE_DB)
set top_path $::env(TOP_DB)
set out $::env(SPARES_OUT)
set used_path [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
set revision_pattern {*u_revision_bit*}
set revision_bits 8

set inputs [list $lane_path $top_path]
if {$used_path ne ""} {
    lappend inputs $used_path
}
foreach path $inputs {
    if {![file exists $path]} {
        puts "FAIL cannot read $path"
        exit 2
    }
}
source [file join [file dirname [info script]] spare_cells.tcl]

# CELLS USED BY A METAL-ONLY CHANGE
# A listed spare is left out of the list, while a listed REVISION cell stays in it with a mark.
set used [dict create hist_lane {} hist_top {}]
if {$used_path ne ""} {
    if {[catch {read_spares_used $used_path} entries]} {
        puts "FAIL $entries"
        exit 2
    }
    foreach entry $entries {
        lassign $entry level name kind
        dict set used $level $name $kind
    }
}

proc um {block value} {
    format %.2f [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# A tie output drives the bit's value when its net reaches any other pin.
proc loaded {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach other [$net getITerms] {
        if {[$other getInst] ne [$iterm getInst]} {
            return 1
        }
    }
    return 0
}

# SPARE CELLS
# Every island of a level must hold one cell of each kind, and each cell must pass the spare rule unless the
# change lists it as used. A used cell keeps its name and place, so its island still holds every kind, and
# only the listing leaves it out.
set kinds {flop mux aoi nand tie nor inv buf diode0 diode1}
set rows {}
set problems {}
set found_used {}
set used_spares {}
set revision 0
foreach {level path} [list hist_lane $lane_path hist_top $top_path] {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
    set level_used [dict get $used $level]
    set islands [dict create]
    set level_rows {}
    foreach inst [$block getInsts] {
        lassign [spare_island $inst] island kind
        if {$island eq ""} continue
        set name [$inst getName]
        dict lappend islands $island $kind
        set fault [spare_fault $inst]
        if {[dict exists $level_used $name]} {
            if {$fault eq ""} {
                lappend problems "$level $name: listed as used in $used_path, still a spare on its island's tie cell"
            }
            lappend found_used "$level $name"
            lappend used_spares "$level $name"
            continue
        }
        if {$fault ne ""} {
            lappend problems "$level $name: $fault"
        }
        lassign [$inst getLocation] x y
        lappend level_rows [list [lsearch $kinds $kind] $level $name [[$inst getMaster] getName] $island \
            [um $block $x] [um $block $y] -]
    }
    foreach row [lsort -dictionary -index 4 [lsort -integer -index 0 $level_rows]] {
        lappend rows [lrange $row 1 end]
    }
    if {[dict size $islands] == 0} {
        lappend problems "$level has no spare island"
    }
    dict for {island found} $islands {
        if {[lsort $found] ne [lsort $kinds]} {
            lappend problems "$level island $island holds {[lsort $found]}, planned {[lsort $kinds]}"
        }
    }
    dict set island_counts $level [dict size $islands]

    # REVISION BITS
    # A bit reads 1 from the tie cell's HI output and 0 from LO.
    if {$level eq "hist_top"} {
        set bits {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match $revision_pattern $name]} continue
            set outputs {}
            foreach pin {HI LO} {
                set iterm [$inst findITerm $pin]
                if {$iterm ne "NULL" && [loaded $iterm]} {
                    lappend outputs $pin
                }
            }
            if {[llength $outputs] != 1 || ![regexp {u_revision_bit(\d+)} $name -> bit]} {
                lappend problems "$level $name: value read from {$outputs}, planned exactly one of HI and LO"
                continue
            }
            if {$outputs eq "HI"} {
                set revision [expr {$revision | (1 << $bit)}]
            }
            if {[dict exists $level_used $name]} {
                append outputs *
                lappend found_used "$level $name"
            }
            lassign [$inst getLocation] x y
            lappend bits [list $level $name [[$inst getMaster] getName] revision [um $block $x] [um $block $y] \
                $outputs]
        }
        if {[llength $bits] != $revision_bits} {
            lappend problems "[llength $bits] instances match $revision_pattern in $path, planned $revision_bits"
        }
        lappend rows {*}[lsort -dictionary -index 1 $bits]
    }
}

# Every listed cell must have been found where the list puts it.
dict for {level level_used} $used {
    dict for {name kind} $level_used {
        if {"$level $name" ni $found_used} {
            lappend problems "$level $name: listed in $used_path, no such cell in that level's database"
        }
    }
}

if {[llength $problems] > 0} {
    foreach problem $problems {
        puts "FAIL $problem"
    }
    exit 1
}

# LIST
set file [open $out w]
puts $file "# Generated by scripts/write_spare_list.tcl from $lane_path and $top_path. Do not edit."
puts $file "# Spare cells and REVISION bit cells, with the lower-left corner in um in the level's own database."
puts $file "# A hist_lane spare is in each of u_lane0 to u_lane3. Spare diodes have their pin open."
puts $file [format "# REVISION reads 0x%02X. Each bit reads 1 from the HI output of its cell and 0 from LO." $revision]
if {$used_path ne ""} {
    puts $file "# Cells edited by a metal-only change, as $used_path lists them: REVISION cells are marked *,"
    puts $file "# and the spares used are left out ([expr {[llength $used_spares] ? [join $used_spares {, }] : {none}}])."
}
puts $file [format "%-10s %-28s %-28s %-14s %9s %9s  %s" level instance cell island x y output]
foreach row $rows {
    puts $file [format "%-10s %-28s %-28s %-14s %9s %9s  %s" {*}$row]
}
close $file
puts "spares: [dict get $island_counts hist_lane] islands in hist_lane, [dict get $island_counts hist_top] in hist_top,\
    [llength $used_spares] used and left out, $revision_bits REVISION bits reading [format 0x%02X $revision],\
    [llength $rows] cells listed in $out"
