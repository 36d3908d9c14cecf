# Spare cells of a finished database against the list written at placement

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}

proc finish {summary} {
    if {$::failures} {
        puts "spare check: FAIL, $::failures problems"
        exit 1
    }
    puts "spare check: PASS, $summary"
}

proc um {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no database loaded (give the final database with -db)"
    finish ""
}

# Group template of the flow: suffix, cell and row
source [file join [file dirname [info script]] .. flow spares.tcl]
set template {}
foreach {suffix cell row} $::avts_spare_group {
    dict set template $suffix sky130_fd_sc_hd__$cell
}

# Placed list
set placed {}
set file [expr {[info exists ::env(SPARE_PLACED)] ? $::env(SPARE_PLACED) : ""}]
if {$file eq "" || ![file readable $file]} {
    fail "placed list not found (SPARE_PLACED is '$file')"
    finish ""
}
set channel [open $file]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    if {[string trim $line] eq ""} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields name master x y orient
    if {[llength $fields] != 5 || ![regexp {^spare_\d+_\w+$} $name] ||
        ![string is double -strict $x] || ![string is double -strict $y]} {
        fail "[file tail $file] line $number: unparsed ($line)"
        continue
    }
    dict set placed $name [list $master [format %.3f $x] [format %.3f $y] $orient]
}
close $channel
if {[dict size $placed] == 0} {
    fail "[file tail $file] lists no spares"
    finish ""
}

# The list holds whole groups of the template
set groups {}
dict for {name entry} $placed {
    regexp {^(spare_\d+)_(\w+)$} $name -> group suffix
    if {![dict exists $template $suffix]} {
        fail "$name: [file tail $file] lists a cell the group template does not have"
        continue
    }
    if {[lindex $entry 0] ne [dict get $template $suffix]} {
        fail "$name: [file tail $file] has [lindex $entry 0], the group template [dict get $template $suffix]"
    }
    dict lappend groups $group $suffix
}
dict for {group suffixes} $groups {
    set missing {}
    foreach suffix [dict keys $template] {
        if {$suffix ni $suffixes} {
            lappend missing $suffix
        }
    }
    if {[llength $missing]} {
        fail "$group: [file tail $file] lacks [join $missing {, }]"
    }
}

# Fault run: one gate resized, one cell moved three sites east, one input
# moved to the next group's low net and one spare deleted, in memory only.
# The hold on the cells and nets is lifted for the edit, because odb refuses
# to change a dont_touch cell.
if {[info exists ::env(AVTS_SPARE_FAULT)] && $::env(AVTS_SPARE_FAULT)} {
    set db [ord::get_db]
    foreach name {spare_03_nand2_a spare_05_inv_a spare_07_xor2 spare_09_buf} {
        if {[$block findInst $name] eq "NULL"} {
            error "fault: no instance $name"
        }
        [$block findInst $name] setDoNotTouch 0
    }
    foreach name {spare_07_low spare_08_low spare_09_low} {
        [$block findNet $name] setDoNotTouch 0
    }

    [$block findInst spare_03_nand2_a] swapMaster [$db findMaster sky130_fd_sc_hd__nand2_2]

    set inst [$block findInst spare_05_inv_a]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 3 * [ord::microns_to_dbu 0.46]}] $y
    $inst setPlacementStatus FIRM

    set pin [[$block findInst spare_07_xor2] findITerm B]
    $pin disconnect
    $pin connect [$block findNet spare_08_low]

    odb::dbInst_destroy [$block findInst spare_09_buf]
    puts "fault: spare_03_nand2_a resized, spare_05_inv_a moved, spare_07_xor2/B on spare_08_low, spare_09_buf deleted"
}

# Placement against the list
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set spares [$inst getName] $inst
    }
}
dict for {name entry} $placed {
    lassign $entry master x y orient
    if {![dict exists $spares $name]} {
        fail "$name: in [file tail $file], missing from the database"
        continue
    }
    set inst [dict get $spares $name]
    if {[[$inst getMaster] getName] ne $master} {
        fail "$name: [[$inst getMaster] getName], [file tail $file] has $master"
    }
    lassign [$inst getLocation] at_x at_y
    set found [list [um $at_x] [um $at_y] [$inst getOrient]]
    if {$found ne [list $x $y $orient]} {
        fail "$name: at [join $found], [file tail $file] has $x $y $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name: placement status [$inst getPlacementStatus], not FIRM"
    }
}
foreach name [lsort -dictionary [dict keys $spares]] {
    if {![dict exists $placed $name]} {
        fail "$name: in the database, not in [file tail $file]"
    }
}

# Ties
# Every input but the flops' RESET_B is on the group's low net, clock pins
# included, and only the conb_1 drives anything.
set inputs 0
foreach name [lsort -dictionary [dict keys $spares]] {
    if {![regexp {^(spare_\d+)_(\w+)$} $name -> group suffix]} {
        fail "$name: not named as a cell of a spare group"
        continue
    }
    foreach iterm [[dict get $spares $name] getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        set net [$iterm getNet]
        set on [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$suffix eq "tie" && $pin in {LO HI}} {
            set wanted [dict get {LO low HI high} $pin]
        } elseif {[$mterm getIoType] eq "INPUT"} {
            set wanted [expr {$pin eq "RESET_B" ? "high" : "low"}]
            incr inputs
        } else {
            if {$on ne ""} {
                fail "$name/$pin: drives $on, must be open"
            }
            continue
        }
        if {$on ne "${group}_$wanted"} {
            fail "$name/$pin: [expr {$on eq "" ? "open" : "on $on"}], not ${group}_$wanted"
        }
    }
}

# Tie nets
# Each carries its own group's pins alone, with the conb_1 as its driver
set groups [lsort -dictionary [lsort -unique [lmap name [dict keys $placed] {regsub {^(spare_\d+)_.*} $name {\1}}]]]
foreach group $groups {
    foreach side {low high} pin {LO HI} {
        set net [$block findNet ${group}_$side]
        if {$net eq "NULL"} {
            fail "${group}_$side: no such net"
            continue
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {![string match ${group}_* [[$iterm getInst] getName]]} {
                fail "${group}_$side: reaches $name outside $group"
            }
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                lappend drivers $name
            }
        }
        foreach bterm [$net getBTerms] {
            lappend drivers [$bterm getName]
            fail "${group}_$side: reaches the port [$bterm getName]"
        }
        if {$drivers ne [list ${group}_tie/$pin]} {
            fail "${group}_$side: driven by [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}], not ${group}_tie/$pin alone"
        }
    }
}

finish "[dict size $placed] spares of [llength $groups] groups where [file tail $file] has them, $inputs inputs tied, every output open"
