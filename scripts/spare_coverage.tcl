# Spare-cell reach to the registers and units, and lane strips kept clear

source [file join [file dirname [info script]] report_setup.tcl]

set reach_limit 150.0
set unit_radius 200.0
set unit_groups 4
set units {u_ahb u_lane0 u_lane1 u_lane2 u_stamp}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "no database: give the final database with -db"
}

proc um {dbu} {
    return [expr {$dbu / double([$::block getDbUnitsPerMicron])}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

set failures 0
proc fail {message} {
    incr ::failures
    say "FAIL  $message"
}

# Group centres, each the mean of the group's cell centres, with the cell count
proc mean {points index} {
    return [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point $index}]] / [llength $points]}]
}

proc spare_centres {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
            dict lappend cells $group [centre $inst]
        }
    }
    return [dict map {group points} $cells {list [mean $points 0] [mean $points 1] [llength $points]}]
}

# Fault run: the groups within 400 um of the north-east corner of the central
# band are deleted in memory, and the spare cell nearest the east side of the
# lane 1 strip is moved into it. The band lies between the macro rows.
if {[report_env AVTS_SPARE_FAULT 0]} {
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set band_y1 [$core yMax]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$box yMin] > $middle} {
            set band_y1 [expr {min($band_y1, [$box yMin])}]
        }
    }
    set corner_x [um [$core xMax]]
    set corner_y [um $band_y1]
    set deleted {}
    dict for {group centre} [spare_centres $block] {
        lassign $centre x y
        if {abs($x - $corner_x) + abs($y - $corner_y) <= 400.0} {
            foreach side {low high} {
                set net [$block findNet ${group}_$side]
                if {$net ne "NULL"} {
                    $net setDoNotTouch 0
                }
            }
            foreach inst [$block getInsts] {
                if {[string match ${group}_* [$inst getName]]} {
                    $inst setDoNotTouch 0
                    odb::dbInst_destroy $inst
                }
            }
            lappend deleted $group
        }
    }
    puts "fault: [llength $deleted] groups deleted near [format {%.1f %.1f} $corner_x $corner_y] ([join $deleted {, }])"

    set strip [lindex [[$block findRegion lane1] getBoundaries] 0]
    set victim NULL
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[string match spare_* [$inst getName]] && [$box xMin] >= [$strip xMax] &&
            [$box yMin] >= [$strip yMin] && [$box yMax] <= [$strip yMax] &&
            ($victim eq "NULL" || [$box xMin] < [[$victim getBBox] xMin])} {
            set victim $inst
        }
    }
    if {$victim eq "NULL"} {
        error "fault: no spare cell east of the lane1 strip"
    }
    lassign [$victim getLocation] x y
    $victim setPlacementStatus PLACED
    $victim setLocation [expr {[$strip xMax] - [[$victim getMaster] getWidth] / 2}] $y
    puts "fault: [$victim getName] moved [format %.1f [um [expr {$x - [lindex [$victim getLocation] 0]}]]] um west into the lane1 strip"
}

set centres [spare_centres $block]

# Registers and unit cells
set registers {}
set unit_cells [dict create {*}[concat {*}[lmap unit $units {list $unit {}}]]]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [string match spare_* $name]} {
        continue
    }
    if {[$inst findITerm CLK] ne "NULL" && ([$inst findITerm Q] ne "NULL" || [$inst findITerm Q_N] ne "NULL")} {
        lappend registers [list $name {*}[centre $inst]]
    }
    set unit [lindex [split $name /] 0]
    if {[dict exists $unit_cells $unit] && [string first / $name] > 0} {
        dict lappend unit_cells $unit [centre $inst]
    }
}

say "Spare coverage report"
say [format "%-12s %s" design [$block getName]]
say [format "%-12s %d groups of %d cells, %d registers" spares [dict size $centres] \
    [tcl::mathop::+ 0 {*}[lmap {group centre} $centres {lindex $centre 2}]] [llength $registers]]
say [format "%-12s nearest group within %.0f um of every register, at least %d groups within %.0f um of each unit, none in a lane strip" \
    limits $reach_limit $unit_groups $unit_radius]
say [format "%-12s x plus y, between cell centres and the mean of a group's cell centres" distances]
say

if {[dict size $centres] == 0} {
    fail "no spare groups in the database"
}
if {[llength $registers] == 0} {
    fail "no registers in the database"
}

# Farthest register from its nearest group
set worst ""
foreach register $registers {
    lassign $register name x y
    set nearest ""
    dict for {group centre} $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $group $distance]
        }
    }
    if {$nearest ne "" && ($worst eq "" || [lindex $nearest 1] > [lindex $worst 2])} {
        set worst [list $name {*}$nearest]
    }
}
set rows {}
if {$worst ne ""} {
    lassign $worst name group distance
    set verdict [expr {$distance <= $reach_limit ? "PASS" : "FAIL"}]
    lappend rows [list "farthest register" [format %.1f $distance] [format "at most %.0f" $reach_limit] $verdict "$name to $group"]
    if {$verdict eq "FAIL"} {
        fail [format "farthest register %s is %.1f um from %s, over %.0f um" $name $distance $group $reach_limit]
    }
}

# Groups near each unit
foreach unit $units {
    set points [dict get $unit_cells $unit]
    if {[llength $points] == 0} {
        fail "$unit: no cells named $unit/*"
        continue
    }
    set x [mean $points 0]
    set y [mean $points 1]
    set near {}
    dict for {group centre} $centres {
        if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $unit_radius} {
            lappend near $group
        }
    }
    set verdict [expr {[llength $near] >= $unit_groups ? "PASS" : "FAIL"}]
    lappend rows [list "$unit groups" [llength $near] "at least $unit_groups" $verdict \
        [format "centroid %.1f %.1f of %d cells" $x $y [llength $points]]]
    if {$verdict eq "FAIL"} {
        fail [format "%s: %d groups within %.0f um of its centroid %.1f %.1f, fewer than %d" \
            $unit [llength $near] $unit_radius $x $y $unit_groups]
    }
}

# Lane strips
set strips {}
foreach region [$block getRegions] {
    if {[regexp {^lane[0-2]$} [$region getName]]} {
        dict set strips [$region getName] [$region getBoundaries]
    }
}
set inside {}
foreach lane {lane0 lane1 lane2} {
    if {![dict exists $strips $lane]} {
        fail "no region $lane in the database"
    }
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict for {lane boundaries} $strips {
        foreach strip $boundaries {
            if {[$box xMin] < [$strip xMax] && [$box xMax] > [$strip xMin] &&
                [$box yMin] < [$strip yMax] && [$box yMax] > [$strip yMin]} {
                lappend inside "[$inst getName] lies in the $lane strip"
            }
        }
    }
}
set verdict [expr {[llength $inside] == 0 && [dict size $strips] == 3 ? "PASS" : "FAIL"}]
lappend rows [list "spares in lane strips" [llength $inside] "none" $verdict "[dict size $strips] strips"]
foreach entry [lrange $inside 0 9] {
    fail "$entry"
}
if {[llength $inside] > 10} {
    fail "[llength $inside] spare cells in lane strips in all"
}

# Table
if {$failures} {
    say
}
say [format "%-22s %8s  %-12s %-6s %s" check value limit result detail]
foreach row $rows {
    say [format "%-22s %8s  %-12s %-6s %s" {*}$row]
}
say

if {$failures} {
    say "spare coverage report: FAIL ($failures)"
    exit 1
}
say "spare coverage report: PASS"
