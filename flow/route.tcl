# avts routing: global route on met1 to met4, antenna repair, detailed route

set_thread_count $::env(STAGE_THREADS)

set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set flow $::env(FLOW_DIR)

# Corners and design
define_corners slow fast
read_liberty -corner slow $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty -corner slow $::env(AVTS_VIEWS)/${sram}_TT_1p8V_25C.lib
    read_liberty -corner fast $::env(AVTS_VIEWS)/${sram}_TT_1p8V_25C.lib
}
read_db $flow/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(AVTS_SDC)
# The scan enable is left free, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use {*probe_p_8 *probec_p_8 *lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]

# SRAM antenna views
# The router protects a macro input only if the macro LEF gives it a gate
# area, and the kit LEFs give none. The run-time copy must carry one.
set bare {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $bare} {
        continue
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && ![$mterm hasDefaultAntennaModel]} {
            lappend bare [$master getName]
            break
        }
    }
}
if {[llength $bare] > 0} {
    utl::error FLW 701 "SRAM inputs without ANTENNAGATEAREA in the run-time LEF of $bare"
}

# Global routing
# met5 belongs to the chip grid. Capacity is cut most on the lower layers,
# where pins and rails crowd, as a flat sky130 block with SRAMs needed.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1

proc route_or_stop {args} {
    global flow
    if {[catch {global_route {*}$args} message]} {
        write_db $flow/7_grt_failed.odb
        utl::error FLW 702 "global routing overflows ($message), see $flow/reports/7_grt_congestion.rpt and 7_grt_failed.odb"
    }
}

route_or_stop -congestion_report_file $flow/reports/7_grt_congestion.rpt -verbose

# Repair on routed parasitics
# On route5 this repair left no slew or load miss on the estimate, yet the
# reroute of the repaired nets and the antenna diodes put 21 drivers up to
# 42% over their load and 78 pins over the slew limit at ss once extracted.
# Most were buffers in the outer channels whose nets go round an SRAM to
# the band. The margins are there to absorb that.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 30
repair_timing -setup_margin 0.05 -hold_margin 0.1 -verbose
detailed_placement
route_or_stop -end_incremental -congestion_report_file $flow/reports/7_grt_congestion.rpt

# Antennas
set antennas_before [check_antennas]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
estimate_parasitics -global_routing

write_db $flow/7_grt.odb

# Report
proc clock_slack {clock delay corner} {
    set paths [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc slack_table {report} {
    puts $report [format "%-10s %-6s %7s %7s" clock corner setup hold]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach corner {slow fast} {
            set row [format "%-10s %-6s" $name $corner]
            foreach delay {max min} {
                set slack [clock_slack $name $delay $corner]
                if {$slack eq ""} {
                    append row "    none"
                } else {
                    append row [format " %7.3f" $slack]
                }
            }
            puts $report $row
        }
    }
    puts $report [format "%-17s %7.3f %7.3f" "all paths" [worst_slack max] [worst_slack min]]
}

proc worst_slack {delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc latency_table {report} {
    puts $report "spread is the latest late-derated less the earliest early-derated arrival, not the skew"
    puts $report [format "%-10s %-6s %7s %7s %7s" clock corner min max spread]
    foreach clock [all_clocks] {
        foreach corner {slow fast} {
            sta::redirect_string_begin
            report_clock_latency -clocks $clock -scenes $corner -digits 3
            set text [sta::redirect_string_end]
            if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $text -> early late skew]} {
                error "no latency report for [get_name $clock] at $corner"
            }
            puts $report [format "%-10s %-6s %7s %7s %7s" [get_name $clock] $corner $early $late $skew]
        }
    }
}

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    return $area
}

# Markers in a router or congestion report; no file means none
proc marker_count {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return [regexp -all {violation type} $text]
}

set global_antennas [check_antennas]
set report [open $flow/reports/7_grt.txt w]
puts $report "congested routing cells  [marker_count $flow/reports/7_grt_congestion.rpt]"
puts $report "antenna violations       $antennas_before nets before repair, $global_antennas after (on global routes)"
puts $report [format "cell area                %.0f um2, no taps" [cell_area]]
puts $report [format "electrical misses        %d slew, %d capacitance (global-route estimate, ss)" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $report ""
puts $report "worst slack, global route parasitics, ns"
slack_table $report
puts $report ""
puts $report "clock latency with derates, ns"
latency_table $report
close $report
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $flow/reports/7_grt.png

# Stop a run that is far from timing
# Detailed routing takes most of the run, and a little slack is still won
# or lost in it, but not this much. ROUTE_ALWAYS=1 routes on with a warning,
# for a run that must reach the GDS and sign-off whatever its timing.
set setup_floor -0.5
set hold_floor -0.1
set setup [worst_slack max]
set hold [worst_slack min]
if {$setup < $setup_floor || $hold < $hold_floor} {
    set message [format "timing far from met after global routing (setup %.3f ns, hold %.3f ns), see %s" \
        $setup $hold $flow/reports/7_grt.txt]
    if {[info exists ::env(ROUTE_ALWAYS)] && $::env(ROUTE_ALWAYS)} {
        utl::warn FLW 704 $message
    } else {
        utl::error FLW 703 $message
    }
}

# Detailed routing
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
    -output_drc $flow/reports/8_drt_drc.rpt -drc_report_iter_step 5 -verbose 1

# Antennas left by detailed routing
# Each round of diodes costs another detailed route, so at most three.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    detailed_route \
        -output_drc $flow/reports/8_drt_drc.rpt -verbose 1
}
write_db $flow/8_drt.odb
set_thread_count $::env(STAGE_THREADS)
global_connect
write_db $flow/8_drt.odb

# Report
set report [open $flow/reports/8_drt.txt w]
puts $report "router DRC violations    [marker_count $flow/reports/8_drt_drc.rpt]"
puts $report "antenna violations       [check_antennas] nets"
puts $report [format "cell area                %.0f um2, no taps" [cell_area]]
puts $report [format "electrical misses        %d slew, %d capacitance (global-route estimate, ss)" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $report ""
puts $report "worst slack, global route parasitics, ns"
slack_table $report
puts $report ""
puts $report "clock latency with derates, ns"
latency_table $report
close $report

# Picture of the clock wiring
set hidden {Nets/Signal Nets/Power Nets/Ground Nets/Reset Nets/Scan Instances/StdCells/Combinational
    Instances/StdCells/Sequential {Instances/StdCells/Buffers/Inverters/Timing opt.}
    Instances/StdCells/Buffers/Inverters/Netlist {Instances/Physical/Fill cell}
    Instances/Physical/Welltap Instances/Physical/Antenna}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $flow/reports/8_drt_clocks.png
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $flow/reports/8_drt.png
