# avts floorplan: outline, macros, channels, taps and pins

set_thread_count $::env(THREADS)

set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set flow $::env(FLOW_DIR)
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Views and netlist
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
    read_lef $::env(AVTS_VIEWS)/$sram.lef
    read_liberty $::env(AVTS_VIEWS)/${sram}_TT_1p8V_25C.lib
}
read_liberty $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog $flow/synth.v
link_design avts
read_sdc $::env(AVTS_SDC)

# Sizes and margins, in um
# The core is sized for 46% utilization counting the macros, at 1.5:1. The
# outer channel lies between each macro row and the core edge, and carries
# the macro ports that face away from the central band. The west and east
# channels share what the four columns leave of the width.
set core_width    2806.0
set core_height   1862.0
set edge_margin   10.0
set outer_channel 70.0
set west_channel  48.0
set column_gap    60.0
set macro_halo    10.0

# Columns step by whole strap pitches, so that every SRAM's west supply
# strips line up with a pair of block straps. The grid stage reads the
# pitch back from the database.
set strap_pitch 27.525

# SRAM top edges go 0.8 um above a multiple of the 6.9 um routing cell.
# Edges 2.5 and 3.6 um above it overflowed in global routing.
set gcell_pitch      6.9
set gcell_top_offset 0.8

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc gcell_top {value} {
    global gcell_pitch gcell_top_offset
    return [expr {round(($value - $gcell_top_offset) / $gcell_pitch) * $gcell_pitch + $gcell_top_offset}]
}

# Outline
set site_width 0.46
set row_height 2.72
set core_x0 [snap_up $edge_margin $site_width]
set core_y0 [snap_up $edge_margin $row_height]
set core_x1 [expr {$core_x0 + [snap_up $core_width $site_width]}]
set core_y1 [expr {$core_y0 + [snap_up $core_height $row_height]}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/make_tracks.tcl

# Macros
# Columns follow the data west to east, north row first. Each macro turns
# (R0 or MX) so that the named port faces the central band. Port 0 lies on
# the bottom edge of an unturned SRAM and port 1 on its top edge.
set columns {
    {{u_jitter0   0} {u_jitter1   0}}
    {{u_hist_even 1} {u_hist_odd  1}}
    {{u_coef_a    1} {u_coef_b    1}}
    {{u_out_fifo  0} {}}
}

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc find_macro {unit} {
    global macros
    foreach inst $macros {
        if {[string match "*${unit}\[./\]u_macro" [$inst getName]]} {
            return $inst
        }
    }
    error "no SRAM macro under $unit"
}

set north_top [gcell_top [expr {$core_y1 - $outer_channel}]]
set placed {}
set column_x [snap_up [expr {$core_x0 + $west_channel}] $site_width]
foreach column $columns {
    set column_width 0
    foreach row {north south} entry $column {
        if {$entry eq ""} {
            continue
        }
        lassign $entry unit band_port
        set inst [find_macro $unit]
        set width  [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
        if {$row eq "north"} {
            set y [expr {$north_top - $height}]
            set orient [expr {$band_port == 0 ? "R0" : "MX"}]
        } else {
            set top [gcell_top [expr {$core_y0 + $outer_channel + $height}]]
            set y [expr {$top - $height}]
            set orient [expr {$band_port == 0 ? "MX" : "R0"}]
        }
        place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        lappend placed [list $unit $row $inst $column_x $y $width $height $orient]
        set column_width [expr {max($column_width, $width)}]
    }
    set column_x [expr {$column_x + [snap_up [expr {$column_width + $column_gap}] $strap_pitch]}]
}
odb::dbDoubleProperty_create $block avts_strap_pitch $strap_pitch

if {[llength $placed] != [llength $macros]} {
    error "placed [llength $placed] of [llength $macros] SRAM macros"
}
set last [lindex $placed end]
set east_channel [expr {$core_x1 - [lindex $last 3] - [lindex $last 5]}]
if {$east_channel < $column_gap / 2} {
    error "the macro columns leave only $east_channel um at the east edge"
}

# Channel blockages
# Soft blockages keep logic out of the gaps between columns so that the
# macro pins there stay reachable. Buffers may still go in.
set rows {}
foreach entry $placed {
    lassign $entry unit row inst x y width height
    dict lappend rows $row [list $x [expr {$x + $width}] $y [expr {$y + $height}]]
}
dict for {row boxes} $rows {
    set boxes [lsort -real -index 0 $boxes]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        lassign [lindex $boxes [expr {$i - 1}]] west_x0 west_x1 west_y0 west_y1
        lassign [lindex $boxes $i] east_x0 east_x1 east_y0 east_y1
        create_blockage -soft -region [list $west_x1 [expr {min($west_y0, $east_y0)}] \
            $east_x0 [expr {max($west_y1, $east_y1)}]]
    }
}

# Taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Each group is spread evenly over its stretch of edge, in bit order. West
# and east pins are on met3, north and south pins on met2.
set band_y0 $core_y0
set band_y1 $core_y1
foreach entry $placed {
    lassign $entry unit row inst x y width height
    if {$row eq "south"} {
        set band_y0 [expr {max($band_y0, $y + $height + $macro_halo)}]
    } else {
        set band_y1 [expr {min($band_y1, $y - $macro_halo)}]
    }
}

proc place_pin_group {side from to names} {
    global die_x1 die_y1
    set names [lsort -dictionary $names]
    set count [llength $names]
    if {$count == 0} {
        error "no ports for the $side edge between $from and $to"
    }
    set step [expr {($to - $from) / $count}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $side {
            west  {set layer met3; set size {1.2 0.3}; set location [list 0.6 [expr {0.34 + 0.68 * round(($position - 0.34) / 0.68)}]]}
            east  {set layer met3; set size {1.2 0.3}; set location [list [expr {$die_x1 - 0.6}] [expr {0.34 + 0.68 * round(($position - 0.34) / 0.68)}]]}
            north {set layer met2; set size {0.14 1.2}; set location [list [expr {0.23 + 0.46 * round(($position - 0.23) / 0.46)}] [expr {$die_y1 - 0.6}]]}
            south {set layer met2; set size {0.14 1.2}; set location [list [expr {0.23 + 0.46 * round(($position - 0.23) / 0.46)}] 0.6]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        set position [expr {$position + $step}]
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# Lane pins, west, one stretch per lane across the central band
set lane_span [expr {($band_y1 - $band_y0) / 3}]
foreach lane {0 1 2} {
    set from [expr {$band_y1 - ($lane + 1) * $lane_span}]
    place_pin_group west $from [expr {$from + $lane_span}] \
        [port_names [list lane${lane}_clk lane${lane}_rst_n lane${lane}_data*]]
}

# Video and stamps east across the band, usb and audio east below it
place_pin_group east $band_y0 $band_y1 [port_names {vid_*}]
place_pin_group east [expr {$core_y0 + $outer_channel}] [expr {$band_y0 - $macro_halo}] \
    [port_names {usb_* aud_*}]

# AHB pins north above column 3
set coef_a [lsearch -inline -index 0 $placed u_coef_a]
set coef_x0 [lindex $coef_a 3]
set coef_x1 [expr {$coef_x0 + [lindex $coef_a 5]}]
place_pin_group north $coef_x0 $coef_x1 [port_names {hclk hresetn ahb_*}]

# Core clock and reset north over the channel between columns 2 and 3
set hist_even [lsearch -inline -index 0 $placed u_hist_even]
set gap_x0 [expr {[lindex $hist_even 3] + [lindex $hist_even 5]}]
place_pin_group north $gap_x0 $coef_x0 [port_names {core_clk core_rst_n}]

# Test pins south, under the central columns
set hist_odd [lsearch -inline -index 0 $placed u_hist_odd]
place_pin_group south [lindex $hist_odd 3] $coef_x1 [port_names {test_mode scan_en scan_in* scan_out*}]

set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a side: $unplaced"
}

write_db $flow/2_floorplan.odb

# Report
proc clock_slack {clock delay} {
    set ends [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
        return "   none"
    }
    return [format %7.3f [get_property [lindex $ends 0] slack]]
}

set cell_area 0.0
set cells 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set sides {}
foreach term [$block getBTerms] {
    set box [$term getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
    if {$x < 1.0} {
        dict incr sides west
    } elseif {$x > $die_x1 - 2.0} {
        dict incr sides east
    } elseif {$y > $die_y1 - 2.0} {
        dict incr sides north
    } else {
        dict incr sides south
    }
}

set report [open $flow/reports/2_floorplan.txt w]
puts $report [format "die           %.2f x %.2f um" $die_x1 $die_y1]
puts $report [format "core          %.2f %.2f to %.2f %.2f, %.3f mm2" $core_x0 $core_y0 $core_x1 $core_y1 [expr {$core_area / 1e6}]]
puts $report [format "central band  %.2f to %.2f, %.1f um" $band_y0 $band_y1 [expr {$band_y1 - $band_y0}]]
puts $report [format "east channel  %.2f um" $east_channel]
puts $report [format "macros        %.3f mm2" [expr {$macro_area / 1e6}]]
puts $report [format "cells         %d, %.0f um2 (no taps)" $cells $cell_area]
puts $report [format "utilization   %.1f %% of the core without macros" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts $report "ports         [lsort -stride 2 -index 0 $sides]"
puts $report ""
puts $report [format "%-12s %-6s %-7s %10s %10s %10s" unit row orient x y top]
foreach entry $placed {
    lassign $entry unit row inst x y width height orient
    puts $report [format "%-12s %-6s %-7s %10.3f %10.3f %10.3f" $unit $row $orient $x $y [expr {$y + $height}]]
}
puts $report ""
puts $report "worst slack at ss_100C_1v60 before placement (no wires), ns"
puts $report [format "%-12s %7s %7s" clock setup hold]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $report [format "%-12s %s %s" $name [clock_slack $name max] [clock_slack $name min]]
}
close $report

save_image -width 1600 $flow/reports/2_floorplan.png
