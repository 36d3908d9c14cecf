# avts placement, repaired at the slow corner

set_thread_count $::env(THREADS)

set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set flow $::env(FLOW_DIR)
set scripts [file dirname [info script]]

# Design and slow corner
read_db $flow/3_pdn.odb
read_liberty $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $::env(AVTS_VIEWS)/${sram}_TT_1p8V_25C.lib
}
read_sdc $::env(AVTS_SDC)
source $platform/setRC.tcl
source $scripts/dont_use.tcl
source $scripts/scan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# Tie cells, one per load
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks npc.2, so it keeps
# a site free on each side through every legalisation.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Scan flops
avts_scan_replace

# Port buffers
# Case analysis hides test_mode from buffer_ports and repair_design, so it
# is freed until the electrical repair is done. The tool defaults to a delay
# buffer (clkdlybuf4s15_1), so buf_4 is named.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Each lane data input reaches exactly one flop, through its port buffer
proc capture_path {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set cells {}
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} {
            error "$port fans out to [llength $loads] cells before its capture flop"
        }
        set inst [lindex $loads 0]
        lappend cells $inst
        if {![string match *__buf_* [[$inst getMaster] getName]]} {
            return $cells
        }
        set net [[$inst findITerm X] getNet]
    }
}

# Global placement
# The density target is well above the block's average so that each unit
# stays packed beside its macros and pins. Routability mode stays off: on a
# flat block with SRAMs it inflated every cell and then overflowed.
global_placement -timing_driven -density 0.5

# SRAM read registers
# The SRAM Liberty allows a dout pin only 27.6 fF at tt and ff, where the
# global placer left some read registers 100 um or more away in the band.
# Each register is set just outside the macro edge, facing its pin, before
# the chains are stitched, and legalisation takes it from there.
set read_registers 0
set removed_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        # Timing-driven placement keeps the buffers of its virtual repair,
        # and one between pin and register has no purpose once they stand
        # together, so it is taken out.
        while {1} {
            set loads {}
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [$load getInst]
                }
            }
            set register [lindex $loads 0]
            if {[llength $loads] != 1 || ![regexp {__buf_[0-9]+$} [[$register getMaster] getName]]} {
                break
            }
            set buffered [[$register findITerm X] getNet]
            foreach load [$buffered getITerms] {
                if {[$load isInputSignal]} {
                    $load disconnect
                    $load connect [$iterm getNet]
                }
            }
            odb::dbInst_destroy $register
            odb::dbNet_destroy $buffered
            incr removed_buffers
        }
        if {[llength $loads] != 1 || [$register findITerm CLK] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] does not drive a register alone"
        }
        set box [$iterm getBBox]
        set master [$register getMaster]
        set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
        if {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax]} {
            set y [expr {[$macro yMin] - round([ord::microns_to_dbu 2.0]) - [$master getHeight]}]
        } else {
            set y [expr {[$macro yMax] + round([ord::microns_to_dbu 2.0])}]
        }
        $register setLocation $x $y
        incr read_registers
    }
}
puts "SRAM read registers set beside their pins: $read_registers, buffers taken out: $removed_buffers"

# Lane front ends
# Global placement leaves each lane where the pull of its pins balances that
# of the reader, several hundred um in from the west edge. Each lane and its
# reset synchronizer are drawn into a strip beside the lane's own pins, and
# the capture flops with their port buffers are set level with their pins.
# The strips are fences for legalisation only, because the global placer
# miscounts the fixed area inside a region (127,000 um2 in a 27,000 um2
# fence) and then sets a negative density.
set lane_depth 90.0
set site_width 0.46
set row_height 2.72
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set fences {}
foreach lane {0 1 2} {
    set ports [lsort -dictionary [lmap port [get_ports lane${lane}_*] {get_name $port}]]
    set pin_ys {}
    foreach port $ports {
        set box [[$block findBTerm $port] getBBox]
        lappend pin_ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set pin_y0 [tcl::mathfunc::min {*}$pin_ys]
    set pin_y1 [tcl::mathfunc::max {*}$pin_ys]
    set half_step [expr {($pin_y1 - $pin_y0) / ([llength $ports] - 1) / 2}]
    set y0 [expr {$core_y0 + round(($pin_y0 - $half_step - $core_y0) / $row_height) * $row_height}]
    set y1 [expr {$core_y0 + round(($pin_y1 + $half_step - $core_y0) / $row_height) * $row_height}]
    set x1 [expr {$core_x0 + $lane_depth}]

    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $core_x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set group [odb::dbGroup_create $region lane$lane]
    foreach inst [$block getInsts] {
        if {[string match u_lane${lane}/* [$inst getName]] || [string match u_lane${lane}_reset/* [$inst getName]]} {
            $group addInst $inst
        }
    }
    foreach port [lsearch -all -inline -not $ports *_clk] {
        $group addInst [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    }
    lappend fences $group $core_x0 $y0 $x1 $y1

    # Cells are spread by rank, so that the strip fills evenly and
    # legalisation moves them little: by y into bands of equal cell width,
    # then by x within each band, each cell taking its own width of the
    # band. A rank for each axis alone kept the two axes correlated, and
    # route6's lane2 strip packed full rows along its diagonal, where the
    # router stalled at 254 markers. Bands of equal count (route7) still
    # left the flops' bands nearly full. The widest flop and one row are
    # kept clear of the far edges.
    set insts [$group getInsts]
    set count [llength $insts]
    set width [expr {$lane_depth - 15.0}]
    set height [expr {$y1 - $y0 - $row_height}]
    set bands [expr {max(1, int(round(sqrt($count * $height / $width))))}]
    set total 0
    foreach inst $insts {
        incr total [[$inst getMaster] getWidth]
    }
    set band_members {}
    set members {}
    set band 0
    set filled 0
    foreach index [lsort -integer -indices [lmap inst $insts {lindex [$inst getLocation] 1}]] {
        set cell_width [[[lindex $insts $index] getMaster] getWidth]
        if {$filled + $cell_width / 2.0 > double($total) * ($band + 1) / $bands && [llength $members]} {
            dict set band_members $band $members
            set members {}
            incr band
        }
        lappend members $index
        incr filled $cell_width
    }
    dict set band_members $band $members
    dict for {band members} $band_members {
        set y [expr {$y0 + $height * $band / $bands}]
        set band_width 0
        foreach index $members {
            incr band_width [[[lindex $insts $index] getMaster] getWidth]
        }
        set placed 0
        foreach position [lsort -integer -indices [lmap index $members {lindex [[lindex $insts $index] getLocation] 0}]] {
            set inst [lindex $insts [lindex $members $position]]
            set x [expr {$core_x0 + $width * $placed / double($band_width)}]
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            incr placed [[$inst getMaster] getWidth]
        }
    }

    foreach port [lsearch -all -inline $ports lane${lane}_data*] {
        set box [[$block findBTerm $port] getBBox]
        set row [expr {int(([ord::dbu_to_microns [$box yMin]] - $core_y0) / $row_height)}]
        set y [ord::microns_to_dbu [expr {$core_y0 + $row * $row_height}]]
        set x [ord::microns_to_dbu [expr {$core_x0 + 2 * $site_width}]]
        foreach inst [capture_path $port] {
            $inst setLocation $x $y
            set x [expr {$x + [[$inst getMaster] getWidth] + [ord::microns_to_dbu $site_width]}]
        }
    }
}

# Scan chains
avts_scan_stitch $flow/reports/scan_chains.txt

# The chains are stitched after buffer_ports, so scan_en and the scan
# outputs get their port buffers here, on the core edge beside each pin.
# scan_en stays free from here on, as in the later stages, so that repair
# sees its net and the shift paths.
unset_case_analysis [get_ports scan_en]
foreach port [get_ports {scan_en scan_out*}] {
    set bterm [$block findBTerm [get_name $port]]
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 3000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 3000)}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[$bterm getNet] getName] \
        -buffer_name [string map {[ _ ] {}} [get_name $port]]_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
global_connect

# SRAM input buffers, one beside each driven input pin, against the antenna
# rule (flow/sram_buffers.tcl). Their output nets are held, so that no
# repair adds wire between buffer and pin.
source $scripts/sram_buffers.tcl
set sram_buffers [avts_sram_buffers data sky130_fd_sc_hd__buf_2 sram_input_]
set_dont_touch [get_nets [lmap inst $sram_buffers {format %s_net [$inst getName]}]]
puts "SRAM input buffers: [llength $sram_buffers]"

# Spare cells
# The groups follow the registers where global placement left them, and
# legalisation settles them with the rest. 140 um of reach leaves 10 um of
# the specification's 150 um for legalisation and the later stages.
source $scripts/spares.tcl
set spare_units {u_ahb u_lane0 u_lane1 u_lane2 u_stamp}
set spares [avts_spares_create $block [avts_spare_centres $block 140.0 $spare_units]]

# CI takes the design from here (make place-global)
if {[info exists ::env(AVTS_GLOBAL_DB)]} {
    write_db $::env(AVTS_GLOBAL_DB)
    exit
}
write_db $flow/4_gpl.odb

proc clock_slack {group delay} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
        return "   none"
    }
    return [format %7.3f [get_property [lindex $ends 0] slack]]
}

set path_groups [concat [lmap clock [all_clocks] {get_name $clock}] {asynchronous {path delay}}]
estimate_parasitics -placement
set global_slack {}
foreach group $path_groups {
    dict set global_slack $group [clock_slack $group max]
}

# Electrical repair at ss
# Wires are held to 300 um, for the antenna rule more than for slew: with
# the driver's diffusion a gate of 0.16 to 0.25 um2 allows about 260 to
# 440 um of met3 or 180 to 290 um of met4 in one net, and on this die a
# diode raises that by only about 6 % (one routed trial had 206 such nets).
repair_design -max_wire_length 300 -verbose
set_case_analysis 0 [get_ports test_mode]

# Setup repair at ss
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose

# Legalisation
# Repair buffers join no group, and the detailed placer would push any that
# landed inside a fence out of it, so they join the fence they stand in.
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    foreach {group x0 y0 x1 y1} $fences {
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            $group addInst $inst
        }
    }
}
detailed_placement

# Spares stay where legalisation put them, through every later stage
foreach inst $spares {
    $inst setPlacementStatus FIRM
}
avts_spares_write $block $flow/reports/spares_placed.txt

optimize_mirroring
check_placement -verbose
global_connect
write_db $flow/5_dpl.odb

# Timing on placement parasitics
estimate_parasitics -placement
set placed_slack {}
foreach group $path_groups {
    dict set placed_slack $group [clock_slack $group max]
}

# Routing estimate
# Capacity is reduced on the lower layers, where pins and rails crowd, as a
# flat sky130 block with SRAMs needed to route.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1
utl::teeStringBegin
global_route -allow_congestion -verbose
set route_log [utl::teeStringEnd]
estimate_parasitics -global_routing

# Report
set cell_area 0.0
set cells 0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set report [open $flow/reports/5_dpl.txt w]
puts $report [format "cells            %d (no taps)" $cells]
puts $report [format "cell area        %.0f um2" $cell_area]
puts $report [format "utilization      %.1f %% of the core without macros, %.1f %% with taps and macros" \
    [expr {100 * $cell_area / ($core_area - $macro_area)}] \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report ""

# Distances are Manhattan, from the middle of the pin to the middle of the
# flop. The front end's reach is that of its farthest cell from the west edge.
puts $report "lane front ends, um"
puts $report [format "%-6s %6s %9s %6s %7s" lane flops farthest mean reach]
foreach {group x0 y0 x1 y1} $fences {
    set lane [$group getName]
    set distances {}
    foreach port [lmap port [get_ports ${lane}_data*] {get_name $port}] {
        set pin [[$block findBTerm $port] getBBox]
        set flop [[lindex [capture_path $port] end] getBBox]
        lappend distances [ord::dbu_to_microns [expr {
            abs(([$flop xMin] + [$flop xMax] - [$pin xMin] - [$pin xMax]) / 2) +
            abs(([$flop yMin] + [$flop yMax] - [$pin yMin] - [$pin yMax]) / 2)}]]
    }
    set reach 0
    foreach inst [$group getInsts] {
        set reach [expr {max($reach, [[$inst getBBox] xMax])}]
    }
    puts $report [format "%-6s %6d %9.0f %6.0f %7.0f" $lane [llength $distances] \
        [tcl::mathfunc::max {*}$distances] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] \
        [ord::dbu_to_microns $reach]]
}
puts $report ""

puts $report "worst slack at ss_100C_1v60, ns, ideal clocks"
puts $report [format "%-12s %7s %7s %7s %7s" "" setup setup setup hold]
puts $report [format "%-12s %7s %7s %7s %7s" "path group" global placed routed routed]
foreach group $path_groups {
    puts $report [format "%-12s %s %s %s %s" $group [dict get $global_slack $group] \
        [dict get $placed_slack $group] [clock_slack $group max] [clock_slack $group min]]
}
puts $report ""
puts $report [format "violations on the global-route estimate: %d slew, %d capacitance" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $report ""
puts $report "global-route estimate, met1 to met4"
foreach line [split $route_log \n] {
    if {[regexp {^(Layer|-{10}|li1|met[1-4]|Total)} $line]} {
        puts $report $line
    }
}
close $report

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/*} false} $flow/reports/5_dpl.png
