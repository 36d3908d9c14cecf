# Floorplan and scan targets of a placed AVTS database
#
# Run as: openroad -exit -no_splash -db build/flow/5_dpl.odb scripts/check_floorplan.tcl
# The checks read the flow's settings from flow/ in the working directory.
#
# Fault test (make check-floorplan-fault): with AVTS_FLOORPLAN_FAULT=1 the
# script first turns u_coef_a to R90 and moves ahb_hsel to the south edge,
# in memory only. The macros, keepouts and pins checks must then fail. With
# AVTS_OUTLINE_FAULT=1 the die is made one row taller and the register of
# u_coef_a dout1[0] is moved 200 um away, and the outline and read_registers
# checks must fail. With AVTS_SCAN_FAULT=1 the middle flop of chain 7 is cut
# out of its chain and spare_00_sdfrtp_a is clocked from that flop's clock
# net, and the scan_chains check must name both.

set failures 0

proc result {name passed text} {
    global failures
    if {$passed} {
        puts [format "PASS  %-18s %s" $name $text]
    } else {
        puts [format "FAIL  %-18s %s" $name $text]
        incr failures
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL  database           no design loaded (give the placed database with -db)"
    exit 1
}

# Macros by unit, with row, column and the port that faces the central band
set expected {
    u_jitter0   north 1 0
    u_jitter1   south 1 0
    u_hist_even north 2 1
    u_hist_odd  south 2 1
    u_coef_a    north 3 1
    u_coef_b    south 3 1
    u_out_fifo  north 4 0
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set units {}
foreach {unit row column port} $expected {
    foreach inst $macros {
        if {[regexp "(^|\[./\])$unit\[./\]" [$inst getName]]} {
            dict set units $unit $inst
        }
    }
}

# Fault injection
if {[info exists ::env(AVTS_FLOORPLAN_FAULT)] && $::env(AVTS_FLOORPLAN_FAULT)} {
    puts "fault: u_coef_a turned R90, ahb_hsel moved to the south edge"
    set victim [dict get $units u_coef_a]
    set status [$victim getPlacementStatus]
    $victim setPlacementStatus PLACED
    $victim setOrient R90
    $victim setPlacementStatus $status
    place_pin -pin_name ahb_hsel -layer met2 -location {1400 0.6} -pin_size {0.14 1.2}
}
if {[info exists ::env(AVTS_OUTLINE_FAULT)] && $::env(AVTS_OUTLINE_FAULT)} {
    puts "fault: die one row taller, the register of u_coef_a dout1\[0\] 200 um away"
    set dout [[dict get $units u_coef_a] findITerm {dout1[0]}]
    foreach load [[$dout getNet] getITerms] {
        if {[$load isInputSignal]} {
            lassign [[$load getInst] getLocation] x y
            [$load getInst] setLocation $x [expr {$y - round([ord::microns_to_dbu 200])}]
        }
    }
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + round([ord::microns_to_dbu 2.72])}]]
}

# Outline
# The die area limit is the specification's goal in signoff/avts.limits.toml
set limit ""
set handle [open signoff/avts.limits.toml]
set limits [read $handle]
close $handle
regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits -> limit
if {$limit eq ""} {
    result outline 0 "no die_area_um2 goal in signoff/avts.limits.toml"
    set limit 0
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_area [expr {$die_width * $die_height}]
set aspect [expr {$die_width / $die_height}]
result outline [expr {$limit > 0 && $die_area <= $limit && abs($aspect / 1.5 - 1.0) <= 0.02}] \
    [format "%.2f x %.2f um, %.0f um2 (at most %.0f), aspect %.3f (1.5 +-2%%, long side east-west)" \
        $die_width $die_height $die_area $limit $aspect]

# Utilization, for the record
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "      %-18s %.1f%% of the core with macros, standard cells %.0f um2 at %.1f%% of the area beside the macros" \
    utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# Macro places and orientations
set problems {}
if {[llength $macros] != 7} {
    lappend problems "[llength $macros] macros, not 7"
}
foreach {unit row column port} $expected {
    if {![dict exists $units $unit]} {
        lappend problems "$unit has no macro"
        continue
    }
    set inst [dict get $units $unit]
    if {[$inst getOrient] ni {R0 MX}} {
        lappend problems "$unit is [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$unit is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend problems "$unit is outside the core"
    }
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    if {($row eq "north") != ([$box yMin] > $middle)} {
        lappend problems "$unit is not in the $row row"
    }
}
foreach row {north south} {
    set line {}
    foreach {unit unit_row column port} $expected {
        if {$unit_row eq $row && [dict exists $units $unit]} {
            lappend line [list $unit [[[dict get $units $unit] getBBox] xMin] [[[dict get $units $unit] getBBox] xMax]]
        }
    }
    for {set i 1} {$i < [llength $line]} {incr i} {
        lassign [lindex $line [expr {$i - 1}]] west_unit west_x0 west_x1
        lassign [lindex $line $i] east_unit east_x0 east_x1
        if {[um [expr {$east_x0 - $west_x1}]] < 60.0} {
            lappend problems [format "%s and %s stand %.1f um apart (60)" $west_unit $east_unit [um [expr {$east_x0 - $west_x1}]]]
        }
    }
}
set stacks {}
foreach {unit row column port} $expected {
    if {[dict exists $units $unit]} {
        dict lappend stacks $column [[dict get $units $unit] getBBox]
    }
}
dict for {column boxes} $stacks {
    if {[llength $boxes] == 2} {
        lassign $boxes upper lower
        set overlap [expr {min([$upper xMax], [$lower xMax]) - max([$upper xMin], [$lower xMin])}]
        if {$overlap < [$lower getDX] / 2} {
            lappend problems "the macros of column $column are not stacked"
        }
    }
}
result macros [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems ", "] : "7 SRAMs in two rows of four columns, R0 or MX, fixed"}]

# Band ports
# The read data of a port (dout0 or dout1) marks its edge of the macro
set problems {}
foreach {unit row column port} $expected {
    if {![dict exists $units $unit]} {
        continue
    }
    set inst [dict get $units $unit]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[string match "dout$port*" [[$iterm getMTerm] getName]]} {
            set sum [expr {$sum + [lindex [$iterm getAvgXY] 2]}]
            incr count
        }
    }
    set centre [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0}]
    if {!$count || ($row eq "north") != ($sum / $count < $centre)} {
        lappend problems "$unit port $port faces away from the band"
    }
}
result band_ports [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems ", "] : "each SRAM turns its band port (jitter and FIFO 0, history and coefficients 1) to the band"}]

# SRAM read registers
# Manhattan distance from each connected dout pin to its register's D pin
set farthest 0
set far_pin ""
set registers 0
set problems {}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set register NULL
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
                set register $load
            }
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$register eq "NULL"} {
            lappend problems "$pin drives no register"
            continue
        }
        incr registers
        lassign [$iterm getAvgXY] found px py
        lassign [$register getAvgXY] found rx ry
        set distance [um [expr {abs($px - $rx) + abs($py - $ry)}]]
        if {$distance > $farthest} {
            set farthest $distance
            set far_pin $pin
        }
    }
}
if {$farthest > 40.0} {
    lappend problems [format "%s is %.1f um from its register (40)" $far_pin $farthest]
}
result read_registers [expr {![llength $problems] && $registers > 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : [format "%d dout pins, each register within %.1f um (40), farthest at %s" $registers $farthest $far_pin]}]

# Keep-outs
# A macro's keep-out is the distance to the nearest standard-cell row
set rows {}
foreach row [$block getRows] {
    lappend rows [$row getBBox]
}
set problems {}
set nearest 1e9
foreach inst $macros {
    set box [$inst getBBox]
    set gap 1e9
    foreach row $rows {
        set dx [expr {max(0, [$row xMin] - [$box xMax], [$box xMin] - [$row xMax])}]
        set dy [expr {max(0, [$row yMin] - [$box yMax], [$box yMin] - [$row yMax])}]
        set gap [expr {min($gap, max($dx, $dy))}]
    }
    set nearest [expr {min($nearest, $gap)}]
    if {[um $gap] < 1.0} {
        lappend problems "[$inst getName] has rows within [format %.2f [um $gap]] um"
    }
}
set channels 0
foreach row {north south} {
    set line {}
    foreach {unit unit_row column port} $expected {
        if {$unit_row eq $row && [dict exists $units $unit]} {
            lappend line [dict get $units $unit]
        }
    }
    for {set i 1} {$i < [llength $line]} {incr i} {
        set west [[lindex $line [expr {$i - 1}]] getBBox]
        set east [[lindex $line $i] getBBox]
        set x0 [$west xMax]
        set x1 [$east xMin]
        set y0 [expr {max([$west yMin], [$east yMin])}]
        set y1 [expr {min([$west yMax], [$east yMax])}]
        if {$x1 <= $x0 || $y1 <= $y0} {
            continue
        }
        set covered 0.0
        foreach blockage [$block getBlockages] {
            set b [$blockage getBBox]
            set w [expr {min($x1, [$b xMax]) - max($x0, [$b xMin])}]
            set h [expr {min($y1, [$b yMax]) - max($y0, [$b yMin])}]
            if {$w > 0 && $h > 0} {
                set covered [expr {$covered + double($w) * $h}]
            }
        }
        set share [expr {$covered / (double($x1 - $x0) * ($y1 - $y0))}]
        if {$share < 0.5} {
            lappend problems [format "channel %s of the %s row is %.0f%% blocked" $i $row [expr {100 * $share}]]
        }
        incr channels
    }
}
result keepouts [expr {![llength $problems] && $channels == 5}] \
    [expr {[llength $problems] ? [join $problems ", "] : [format "rows keep %.1f um or more from every macro, %d channels blocked" [um $nearest] $channels]}]

# Pin sides
set sides {
    west  {lane*}
    east  {vid_* aud_* usb_*}
    north {ahb_* hclk hresetn core_clk core_rst_n}
    south {test_mode scan_en scan_in* scan_out*}
}
set problems {}
set layers_used {}
set ahb_x {}
set core_clock_x {}
foreach term [$block getBTerms] {
    set name [$term getName]

    # Supply pins are the met4 straps, which run the whole height
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    set box [$term getBBox]
    set pins [$term getBPins]
    if {![llength $pins] || [$term getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend problems "$name is not placed"
        continue
    }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            dict set layers_used [[$shape getTechLayer] getName] 1
        }
    }
    set distances [dict create \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {$wanted eq ""} {
        lappend problems "$name has no side"
    } elseif {$side ne $wanted} {
        lappend problems "$name is on the $side edge, not $wanted"
    }
    if {[string match ahb_* $name]} {
        lappend ahb_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {$name eq "core_clk"} {
        set core_clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
if {[dict exists $units u_coef_a] && [llength $ahb_x]} {
    set column [[dict get $units u_coef_a] getBBox]
    set spread [lsort -integer $ahb_x]
    if {[lindex $spread 0] < [$column xMin] - 60000 || [lindex $spread end] > [$column xMax] + 60000} {
        lappend problems "AHB pins run beyond column 3"
    }
}
if {[dict exists $units u_hist_even] && [dict exists $units u_coef_a] && $core_clock_x ne ""} {
    if {$core_clock_x < [[[dict get $units u_hist_even] getBBox] xMax] || $core_clock_x > [[[dict get $units u_coef_a] getBBox] xMin]} {
        lappend problems "core_clk is not over the channel between columns 2 and 3"
    }
}
result pins [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] ", "] : "[llength [$block getBTerms]] ports on their edges, AHB over column 3, core_clk over the channel of columns 2 and 3"}]

# Routing layers
# Nothing above met4 may carry signals, and the flow must say so, since the
# platform's default top layer is met5.
set problems {}
set settings 0
foreach file [glob -nocomplain flow/*.mk flow/*.tcl] {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach line $lines {
        if {[regexp {^\s*#} $line]} {
            continue
        }
        if {[regexp {(MAX_ROUTING_LAYER|MAX_CLK_ROUTING_LAYER)\s*[?:]?=\s*(\S+)} $line -> key layer]} {
            incr settings
            if {$layer ne "met4" && ![regexp {^met[1-3]$} $layer]} {
                lappend problems "$file sets $key to $layer"
            }
        }
        if {[regexp {set_routing_layers.*-signal\s+(\S+)} $line -> range]} {
            incr settings
            if {![regexp {met[1-4]$} $range]} {
                lappend problems "$file routes signals on $range"
            }
        }
    }
}
if {!$settings} {
    lappend problems "the flow sets no top routing layer"
}
foreach layer [dict keys $layers_used] {
    if {$layer ni {met1 met2 met3 met4}} {
        lappend problems "pins on $layer"
    }
}
result routing_layers [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems ", "] : "met1 to met4 in the flow ($settings settings), pins on [lsort [dict keys $layers_used]]"}]

# Scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_of {net} {
    global clock_port
    if {[info exists clock_port($net)]} {
        return $clock_port($net)
    }
    set found ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set found [$bterm getName]
        }
    }
    if {$found eq ""} {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {dlclkp} $cell]} {
                set found [clock_of [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $cell]} {
                set found [clock_of [[$inst findITerm A] getNet]]
            }
        }
    }
    set clock_port($net) $found
    return $found
}

# Loads of a net, seen through buffers and inverters
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(buf|inv|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads_of [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

# A synchronizer's first stage goes by its name (stage1) or takes its D
# straight from a flop of another clock
proc first_stage {inst} {
    set word {(^|[^A-Za-z0-9_])stage1([^A-Za-z0-9_]|$)}
    set q [$inst findITerm Q]
    if {[regexp $word [$inst getName]] || ($q ne "NULL" && [$q getNet] ne "NULL" && [regexp $word [[$q getNet] getName]])} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        if {[$source findITerm CLK] ne "NULL" && [regexp {__s?e?df} [[$source getMaster] getName]]} {
            return [expr {[clock_of [[$source findITerm CLK] getNet]] ne [clock_of [[$inst findITerm CLK] getNet]]}]
        }
        if {![regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$source getMaster] getName]]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# A spare flop for metal-only fixes goes by its name and has its clock on
# the LO output of a tie cell. Such flops stay off the chains.
proc tied_spare {inst} {
    set pin [$inst findITerm CLK]
    if {![string match spare_* [$inst getName]] || $pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return 0
    }
    set net [$pin getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
        return 0
    }
    set driver [lindex $drivers 0]
    return [expr {[regexp {__conb_[0-9]+$} [[[$driver getInst] getMaster] getName]] && [[$driver getMTerm] getName] eq "LO"}]
}

# Fault injection
# The follower's scan input moves to the victim's, and the victim's scan
# input is left open, so the chain skips the victim without a fork. A
# database without spares gets a bare spare_00_sdfrtp_a for the second fault.
if {[info exists ::env(AVTS_SCAN_FAULT)] && $::env(AVTS_SCAN_FAULT)} {
    set net NULL
    foreach name [list {scan_in[7]} {scan_in\[7\]}] {
        if {[$block findBTerm $name] ne "NULL"} {
            set net [[$block findBTerm $name] getNet]
        }
    }
    set flops {}
    while {$net ne "NULL" && [llength $flops] <= 1000} {
        set next {}
        foreach load [loads_of $net] {
            if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "SCD"} {
                lappend next [$load getInst]
            }
        }
        if {[llength $next] != 1} {
            break
        }
        lappend flops [lindex $next 0]
        set net [[[lindex $next 0] findITerm Q] getNet]
    }
    if {[llength $flops] < 3} {
        puts "fault: chain 7 can't be cut, it has [llength $flops] flops"
    } else {
        set middle [expr {[llength $flops] / 2}]
        set victim [lindex $flops $middle]
        set follower [lindex $flops [expr {$middle + 1}]]
        set chain_net [[$victim findITerm SCD] getNet]
        [$victim findITerm SCD] disconnect
        [$follower findITerm SCD] disconnect
        [$follower findITerm SCD] connect $chain_net

        set spare [$block findInst spare_00_sdfrtp_a]
        if {$spare eq "NULL"} {
            set spare [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__sdfrtp_1] spare_00_sdfrtp_a]
        }
        set pin [$spare findITerm CLK]
        # The tie net is dont_touch, which forbids the reconnection
        if {[$pin getNet] ne "NULL"} {
            [$pin getNet] setDoNotTouch 0
            $pin disconnect
        }
        $pin connect [[$victim findITerm CLK] getNet]
        puts "fault: [$victim getName] taken off chain 7, spare_00_sdfrtp_a clocked from its clock net"
    }
}

set chain_clocks {lane0_clk lane1_clk lane2_clk usb_clk hclk core_clk core_clk core_clk core_clk core_clk core_clk core_clk}
set plain {}
set scan_flops 0
set spares 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {__e?df[a-z]+_[0-9]+$} $cell]} {
        if {[tied_spare $inst]} {
            incr spares
        } else {
            lappend plain [$inst getName]
        }
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set enable [$block findBTerm scan_en]
set enabled {}
if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    foreach load [loads_of [$enable getNet]] {
        if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "SCE"} {
            dict set enabled [[$load getInst] getName] 1
        }
    }
}

set problems {}
set on_chains 0
set chained [dict create]
set table {}
for {set chain 0} {$chain < 12} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set port NULL
    foreach name [list "scan_in\[$chain\]" "scan_in\\\[$chain\\\]"] {
        if {[$block findBTerm $name] ne "NULL"} {
            set port [$block findBTerm $name]
        }
    }
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$port getNet]
    set flops {}
    set end ""
    while {$net ne "NULL" && [llength $flops] <= $scan_flops} {
        set next {}
        foreach load [loads_of $net] {
            if {[string match *dbBTerm* $load]} {
                if {[string match scan_out* [$load getName]]} {
                    set end [$load getName]
                }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                lappend next [$load getInst]
            }
        }
        if {$end ne "" || [llength $next] != 1} {
            if {[llength $next] > 1} {
                lappend problems "chain $chain forks after [llength $flops] flops"
            }
            break
        }
        set inst [lindex $next 0]
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
    }
    set length [llength $flops]
    incr on_chains $length
    foreach inst $flops {
        dict set chained [$inst getName] 1
    }
    if {![regexp "^scan_out\\\\?\\\[$chain\\\\?\\\]$" $end]} {
        lappend problems "chain $chain ends at '[expr {$end eq "" ? "nothing" : $end}]' after $length flops"
    }
    if {$length == 0} {
        continue
    }
    if {$length > 1000} {
        lappend problems "chain $chain holds $length flops (1000)"
    }
    set strangers 0
    set missing_enable 0
    foreach inst $flops {
        if {[clock_of [[$inst findITerm CLK] getNet]] ne $clock} {
            incr strangers
        }
        if {![dict exists $enabled [$inst getName]]} {
            incr missing_enable
        }
    }
    if {$strangers} {
        lappend problems "chain $chain holds $strangers flops from outside $clock"
    }
    if {$missing_enable} {
        lappend problems "chain $chain has $missing_enable flops without scan_en"
    }
    set last [lindex $flops end]
    if {[first_stage $last]} {
        lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend table [format "        %5d  %-9s  %5d  %s" $chain $clock $length [$last getName]]
}
if {[llength $plain]} {
    lappend problems "[llength $plain] flops without scan, such as [lindex $plain 0]"
}

# Scan flops off the chains
set strays {}
set loose_spares {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $chained [$inst getName]]} {
        continue
    }
    if {[tied_spare $inst]} {
        incr spares
    } elseif {[string match spare_* [$inst getName]]} {
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} {
            set clock "open clock"
        } elseif {[clock_of $net] ne ""} {
            set clock [clock_of $net]
        } else {
            set clock "net [$net getName]"
        }
        lappend loose_spares "[$inst getName] ($clock)"
    } else {
        lappend strays [$inst getName]
    }
}
if {[dict size $chained] != $on_chains} {
    lappend problems "[expr {$on_chains - [dict size $chained]}] flops stand twice on the chains"
}
if {[llength $strays]} {
    set strays [lsort -dictionary $strays]
    lappend problems "[llength $strays] of $scan_flops scan flops are on no chain, such as [join [lrange $strays 0 2] {, }]"
}
if {[llength $loose_spares]} {
    set loose_spares [lsort -dictionary $loose_spares]
    lappend problems "[llength $loose_spares] spare flops are off the chains without a tied clock, such as [join [lrange $loose_spares 0 2] {, }]"
}
result scan_chains [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] ", "] : "12 chains, $on_chains flops, each chain in its own domain and at most 1000 long, $spares tied spare flops off the chains"}]
puts "        chain  domain     flops  last flop"
puts [join $table "\n"]

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
