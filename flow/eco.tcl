# avts ECO round on the routed block: repair the last slew, load and timing misses and reroute what moved

set_thread_count $::env(STAGE_THREADS)

set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set flow $::env(FLOW_DIR)
set views $::env(AVTS_VIEWS)

# Corners and design
define_corners slow fast
read_liberty -corner slow $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty -corner slow $views/${sram}_TT_1p8V_25C.lib
    read_liberty -corner fast $views/${sram}_TT_1p8V_25C.lib
}
read_db $flow/8_drt.odb
set ::clock_tree_built 1
read_sdc $::env(AVTS_SDC)
# The scan enable is left free, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use {*probe_p_8 *probec_p_8 *lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Extracted parasitics
# They come from a session of their own (flow/extract.tcl): after an
# extraction in this session, the router stopped on non-orthogonal wires
# (DRT-1010) of nets the ECO had not touched.
foreach corner {slow fast} {
    read_spef -corner $corner $flow/8_drt_$corner.spef
}

set block [ord::get_db_block]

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

set setup_before [worst_slack max]
set hold_before [worst_slack min]

# Cells before the edits
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Edits
# Slew and capacitance first: the global-route estimate under-counted the
# long nets, and the extracted ones break the limits. Hold endpoints that
# repair_timing leaves (RSZ-0064) can be named in ECO_HOLD_PINS, and each
# gets a delay cell of its own.
repair_design -slew_margin 10 -cap_margin 15 -verbose

# Buffers far from a slow driver
# Placement's repair can put a net's buffer at its load end, so that a
# complex gate with a weak rising output drives the whole wire itself, and
# no size of either cell helps (rtl2b: u_reader/_2323_, an a2111oi_4, took
# 0.88 ns into 100 um of wire to its buf_2 on the lane 1 to reader crossing
# bound). On each path under the setup margin, a gate whose only load is a
# buffer 40 um away or more gets that buffer beside it, at least a buf_4,
# which then drives the wire. This comes before sizing, whose repairs can
# hide such a path behind its neighbours. The moved nets keep their
# extracted parasitics in this session, so sizing still sees them slow.
set moved_buffers {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.1] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate)} [[$driver getMaster] getName]]} {
            continue
        }
        set loads {}
        foreach iterm [[sta::sta_to_db_net [get_nets -of_objects $pin]] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            continue
        }
        set buffer [[lindex $loads 0] getInst]
        if {![regexp {__buf_[0-9]+$} [[$buffer getMaster] getName]] || $buffer in $moved_buffers} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [ord::dbu_to_microns [expr {abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y)}]]
        if {$distance < 40} {
            continue
        }
        puts [format "buffer %s moved %.1f um to its driver %s (%s)" [$buffer getName] $distance \
            [$driver getName] [[$driver getMaster] getName]]
        $buffer setLocation $driver_x $driver_y
        if {[regexp {__buf_(1|2)$} [[$buffer getMaster] getName]]} {
            $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
        }
        lappend moved_buffers $buffer
    }
}
puts "buffers moved to their drivers: [llength $moved_buffers]"

# Setup repair only sizes cells and swaps pins. Rebuffering and cloning build
# each net's tree from the global routes, and a net that the router finished
# can lack one (RSZ-0074 on lane2_entries[153] in rtl2a). The 0.1 ns margin
# covers the gap to sign-off's own extraction: rtl2a's round left +0.048 ns
# here, and sign-off read -0.006 ns on the same crossing paths.
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 0.05 -verbose
if {[info exists ::env(ECO_HOLD_PINS)]} {
    set count 0
    foreach pin $::env(ECO_HOLD_PINS) {
        insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [get_pins $pin] \
            -buffer_name eco_hold_$count -net_name eco_hold_${count}_net
        incr count
    }
}

# New and resized cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
            || $inst in $moved_buffers} {
        lappend changed $inst
    }
}

# Place the changed cells only
# Every other cell is locked around the legaliser and released after it.
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Reroute the touched nets
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET} && $net ni $touched} {
            lappend touched $net
        }
    }
}

# The router can stop on a pin without an access point (DRT-1231) far from
# any change, on a net that was not touched (route5: RESET_B of
# u_reader/u_realign_sync/stage2[2], 30 um and more from every changed
# cell). It aborts the session, so make lists such cells from the log and
# runs the round again, and the wires of all their nets are destroyed too.
set unrouted_cells 0
if {[file exists $flow/9_eco_unroute.txt]} {
    set channel [open $flow/9_eco_unroute.txt]
    foreach name [split [string trim [read $channel]] \n] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no cell $name to unroute"
        }
        incr unrouted_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET} && $net ni $touched} {
                lappend touched $net
            }
        }
    }
    close $channel
}

foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $flow/reports/9_eco_congestion.rpt

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $flow/reports/9_eco_drc.rpt -verbose 1

# Rerouted long nets can break the antenna rule again. On a detailed route
# the repair takes one iteration, and the margin of the route stage: with 5
# and 30 on route5 it flagged 42 nets for 1 violation and the reroute of
# their diodes started at 455 markers.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    detailed_route -output_drc $flow/reports/9_eco_drc.rpt -verbose 1
}

# A net that diodes do not mend is split by a buf_4 half way between its
# driver and each gate that breaks the rule. In rtl2b's round a met1 run of
# about 100 um into u_reader/g_lane[1].read_register[2]/D kept a partial
# ratio of 479 against 400 through three rounds, with five diodes beside
# the flop: they joined the net above met1. The gate has 1.25 ns of slack,
# and each half of the wire is well inside the rule.
sta::redirect_string_begin
set antenna_nets [check_antennas -verbose]
set antenna_report [sta::redirect_string_end]
set split_nets {}
set antenna_splits 0
if {$antenna_nets > 0} {
    global_route -start_incremental
    set index 0
    foreach {match name} [regexp -all -inline {Net: ([^\n]+)} $antenna_report] {
        set net [$block findNet [string trim $name]]
        set driver ""
        set gates {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
                lappend gates $iterm
            }
        }
        if {$driver eq "" || ![regexp "Pin: *(\[^\n \]+)" [string range $antenna_report [string first $match $antenna_report] end] -> pin_name]} {
            error "antenna net [$net getName]: no driver or no pin in the report"
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        foreach gate $gates {
            if {"[[$gate getInst] getName]/[[$gate getMTerm] getName]" ne $pin_name} {
                continue
            }
            lassign [$gate getAvgXY] found gate_x gate_y
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] antenna_split_$index]
            set split [odb::dbNet_create $block antenna_split_${index}_net]
            $split setSigType SIGNAL
            $buffer setLocation [expr {($driver_x + $gate_x) / 2}] [expr {($driver_y + $gate_y) / 2}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $split
            $gate disconnect
            $gate connect $split
            puts "antenna: $pin_name now behind antenna_split_$index"
            lappend split_nets $split
            incr index
            incr antenna_splits
        }
        lappend split_nets $net
    }
    global_connect
    set locked {}
    foreach inst [$block getInsts] {
        if {![string match antenna_split_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach net $split_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $flow/reports/9_eco_congestion.rpt
    detailed_route -output_drc $flow/reports/9_eco_drc.rpt -verbose 1
}
set_thread_count $::env(STAGE_THREADS)

global_connect

write_db $flow/9_eco.odb

# Report
# The slack after is on estimated parasitics for the touched nets; finish
# extracts the whole block again.
set drc 0
if {[file exists $flow/reports/9_eco_drc.rpt]} {
    set channel [open $flow/reports/9_eco_drc.rpt]
    set drc [regexp -all {violation type} [read $channel]]
    close $channel
}

set report [open $flow/reports/9_eco.txt w]
puts $report [format "changed cells     %d" [llength $changed]]
puts $report [format "rerouted nets     %d" [llength $touched]]
puts $report [format "unrouted cells    %d (DRT-1231 in earlier attempts)" $unrouted_cells]
puts $report [format "router DRC        %d" $drc]
puts $report [format "antennas          %d nets (%d gates split off)" [check_antennas] $antenna_splits]
puts $report ""
puts $report [format "%-6s %8s %8s" slack before after]
puts $report [format "%-6s %8.3f %8.3f" setup $setup_before [worst_slack max]]
puts $report [format "%-6s %8.3f %8.3f" hold $hold_before [worst_slack min]]
close $report

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $flow/reports/9_eco.png
