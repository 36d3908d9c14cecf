# avts spare cells for metal-only ECOs

# One group: instance suffix, master, row within the group. Inputs are tied
# low and RESET_B high by the group's own conb_1, and outputs stay open.
set ::avts_spare_group {
    sdfrtp_a sdfrtp_1 0  mux2 mux2_1 0  dlygate dlygate4sd3_1 0
    sdfrtp_b sdfrtp_1 1  xor2 xor2_1 1  buf buf_4 1  tie conb_1 1
    nand2_a nand2_1 2  nand2_b nand2_1 2  nor2_a nor2_1 2  nor2_b nor2_1 2
    inv_a inv_2 2  inv_b inv_2 2  a21oi a21oi_1 2  o21ai o21ai_1 2
    diode_a diode_2 2  diode_b diode_2 2
}

# Group size in um, and the clearance kept to macros, lane strips and the
# core edge
set ::avts_spare_size {20.0 8.16}
set ::avts_spare_clearance 8.0

# Registers, as name and centre in um, spares left out
proc avts_spare_registers {block} {
    set registers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
            continue
        }
        if {[$inst findITerm CLK] eq "NULL" || ([$inst findITerm Q] eq "NULL" && [$inst findITerm Q_N] eq "NULL")} {
            continue
        }
        set box [$inst getBBox]
        lappend registers [list [$inst getName] \
            [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    return $registers
}

# Boxes in um that no group may touch: macros and lane strips
proc avts_spare_keepouts {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        }
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        }
    }
    return $boxes
}

# Group centres
# Candidates lie on a 20 um grid over the free standard-cell area. A greedy
# cover picks the candidate that reaches the most registers not yet within
# REACH um (x plus y) of a group, until every register is. Then each unit
# in UNITS gets groups, nearest to its cells' centroid first, until four lie
# within 200 um of that centroid.
proc avts_spare_centres {block reach units} {
    set core [$block getCoreArea]
    set x0 [ord::dbu_to_microns [$core xMin]]
    set y0 [ord::dbu_to_microns [$core yMin]]
    set x1 [ord::dbu_to_microns [$core xMax]]
    set y1 [ord::dbu_to_microns [$core yMax]]
    lassign $::avts_spare_size width height
    set clear $::avts_spare_clearance
    set keepouts [avts_spare_keepouts $block]
    set step 20.0

    set candidates {}
    for {set x [expr {$x0 + $clear + $width / 2}]} {$x <= $x1 - $clear - $width / 2} {set x [expr {$x + $step}]} {
        for {set y [expr {$y0 + $clear + $height / 2}]} {$y <= $y1 - $clear - $height / 2} {set y [expr {$y + $step}]} {
            set free 1
            foreach box $keepouts {
                lassign $box a b c d
                if {$x + $width / 2 + $clear > $a && $x - $width / 2 - $clear < $c &&
                    $y + $height / 2 + $clear > $b && $y - $height / 2 - $clear < $d} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lappend candidates [list $x $y]
            }
        }
    }

    # Registers in 20 um buckets, for the search around each candidate
    set registers [avts_spare_registers $block]
    set buckets [dict create]
    set index 0
    foreach register $registers {
        lassign $register name x y
        dict lappend buckets [expr {int(floor($x / $step))}],[expr {int(floor($y / $step))}] $index
        incr index
    }
    set span [expr {int(ceil($reach / $step)) + 1}]
    set reaches {}
    set covering [dict create]
    set gain {}
    set candidate 0
    foreach point $candidates {
        lassign $point x y
        set bx [expr {int(floor($x / $step))}]
        set by [expr {int(floor($y / $step))}]
        set reached {}
        for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
            for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
                if {![dict exists $buckets $i,$j]} {
                    continue
                }
                foreach member [dict get $buckets $i,$j] {
                    lassign [lindex $registers $member] name rx ry
                    if {abs($rx - $x) + abs($ry - $y) <= $reach} {
                        lappend reached $member
                        dict lappend covering $member $candidate
                    }
                }
            }
        }
        lappend reaches $reached
        lappend gain [llength $reached]
        incr candidate
    }

    set open [llength $registers]
    set covered [lrepeat $open 0]
    set centres {}
    while {$open > 0} {
        set best -1
        set best_gain 0
        set candidate 0
        foreach value $gain {
            if {$value > $best_gain} {
                set best $candidate
                set best_gain $value
            }
            incr candidate
        }
        if {$best < 0} {
            set stray {}
            foreach register $registers flag $covered {
                if {!$flag} {
                    lappend stray [lindex $register 0]
                }
            }
            error "avts_spares: $open registers lie beyond $reach um of every free place, such as [lindex $stray 0]"
        }
        lappend centres [lindex $candidates $best]
        foreach member [lindex $reaches $best] {
            if {[lindex $covered $member]} {
                continue
            }
            lset covered $member 1
            incr open -1
            foreach other [dict get $covering $member] {
                lset gain $other [expr {[lindex $gain $other] - 1}]
            }
        }
    }
    set cover_groups [llength $centres]

    # Groups beside the units that late fixes touch most
    foreach unit $units {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach inst [$block getInsts] {
            if {[string match $unit/* [$inst getName]]} {
                lassign [$inst getLocation] x y
                set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
                set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
                incr count
            }
        }
        if {$count == 0} {
            error "avts_spares: unit $unit has no cells"
        }
        set ux [expr {$sum_x / $count}]
        set uy [expr {$sum_y / $count}]
        set near 0
        foreach centre $centres {
            lassign $centre x y
            if {abs($x - $ux) + abs($y - $uy) <= 200.0} {
                incr near
            }
        }
        set order [lsort -real -indices [lmap point $candidates {
            expr {abs([lindex $point 0] - $ux) + abs([lindex $point 1] - $uy)}}]]
        foreach candidate $order {
            if {$near >= 4} {
                break
            }
            lassign [lindex $candidates $candidate] x y
            if {abs($x - $ux) + abs($y - $uy) > 200.0} {
                break
            }
            set apart 1
            foreach centre $centres {
                if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) < 40.0} {
                    set apart 0
                    break
                }
            }
            if {$apart} {
                lappend centres [list $x $y]
                incr near
            }
        }
        if {$near < 4} {
            error "avts_spares: only $near groups fit within 200 um of $unit"
        }
    }
    puts "avts_spares: [llength $registers] registers, [llength $candidates] free places,\
        $cover_groups groups for the $reach um reach, [expr {[llength $centres] - $cover_groups}] more beside [join $units {, }]"
    return $centres
}

# Creates one group at each centre, ties it, connects its supplies and
# holds its gates and tie nets. Returns the new instances.
proc avts_spares_create {block centres} {
    set db [ord::get_db]
    set core [$block getCoreArea]
    set site [ord::microns_to_dbu 0.46]
    set row_height [ord::microns_to_dbu 2.72]
    lassign $::avts_spare_size width height
    set created {}
    set held_cells {}
    set held_nets {}
    set group 0
    foreach centre $centres {
        set name [format spare_%02d $group]
        set low [odb::dbNet_create $block ${name}_low]
        set high [odb::dbNet_create $block ${name}_high]
        lappend held_nets ${name}_low ${name}_high

        # Origin on the site and row grid, rows filled from the left
        lassign $centre cx cy
        set ox [expr {[$core xMin] + ([ord::microns_to_dbu [expr {$cx - $width / 2}]] - [$core xMin]) / $site * $site}]
        set oy [expr {[$core yMin] + ([ord::microns_to_dbu [expr {$cy - $height / 2}]] - [$core yMin]) / $row_height * $row_height}]
        set row_x [dict create 0 $ox 1 $ox 2 $ox]
        foreach {suffix cell row} $::avts_spare_group {
            set master [$db findMaster sky130_fd_sc_hd__$cell]
            if {$master eq "NULL"} {
                error "avts_spares: no master sky130_fd_sc_hd__$cell"
            }
            set inst [odb::dbInst_create $block $master ${name}_$suffix]
            set x [dict get $row_x $row]
            if {$suffix eq "tie"} {
                set x [expr {$x + $site}]
            }
            $inst setLocation $x [expr {$oy + $row * $row_height}]
            $inst setPlacementStatus PLACED
            dict set row_x $row [expr {$x + [$master getWidth] + $site}]

            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[$mterm getName] eq "RESET_B"} {
                    $iterm connect $high
                } else {
                    $iterm connect $low
                }
            }
            if {$suffix eq "tie"} {
                [$inst findITerm LO] connect $low
                [$inst findITerm HI] connect $high
            }
            if {![string match sdf* $cell]} {
                lappend held_cells [$inst getName]
            }
            lappend created $inst
        }
        incr group
    }

    # Supplies first, then the hold: the resizer and the tree builder then
    # leave the gates and tie nets alone. The flops stay free, since the
    # tree builder stops on a dont_touch flop (ODB-0370).
    global_connect
    set_dont_touch [get_cells $held_cells]
    set_dont_touch [get_nets $held_nets]
    puts "avts_spares: [llength $centres] groups, [llength $created] cells"
    return $created
}

# Lists each spare as name, master, x and y of its origin in um, and orientation
proc avts_spares_write {block file} {
    set out [open $file w]
    foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        $inst getName}]] {
        set inst [$block findInst $inst]
        lassign [$inst getLocation] x y
        puts $out [format "%-20s %-32s %10.3f %10.3f %s" [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
    }
    close $out
}
