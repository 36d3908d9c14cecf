# avts ECO round on the routed block: repair the last slew, load and timing misses and reroute what moved
#
# The stage runs two rounds, each in a session of its own after an
# extraction of its input (flow/extract.tcl): 8_drt to 9_eco1, then 9_eco1
# to 9_eco. ECO_IN and ECO_OUT name the databases of this round. The second
# round sizes on parasitics extracted after the first round's reroute, in
# which the nets of moved buffers and resized cells have their new wires.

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
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
# New cells and nets take the round's tag, since a name may not start with a digit
set eco_tag [string map {9_eco1 eco1 9_eco eco2} $eco_out]
read_db $flow/$eco_in.odb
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
    read_spef -corner $corner $flow/${eco_in}_$corner.spef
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

# Inverted inputs taken in
# An or2 whose late input comes from an inverter, through buffers or not,
# becomes a nand2 of that inverter's input and of an inverted copy of its
# other input; an and2 so fed becomes a nor2 in the same way. The function
# is the same, and the path loses the inverter, its buffers and the or2's
# own internal inverter. The inverter and its buffers stay for their other
# loads. In rtl2b the lane to reader crossing paths ended in _2429_ (nand2),
# _3140_ (inv_6), place4105 (buf_8) and _4008_ (or2_4) into the read
# enable, 0.90 ns of the 6 ns bound, and sizing left them 0.03 ns over it.
# The new cells take the place of the old gate and the legaliser moves them
# to free sites; the nets they touch are rerouted below.
set rewrite_candidates {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.1] {
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"
                && [regexp {__(or2|and2)_[0-9]+$} [get_property [get_cells -of_objects $pin] ref_name]]} {
            set name [get_full_name [get_cells -of_objects $pin]]
            if {![dict exists $rewrite_candidates $name]} {
                dict set rewrite_candidates $name [get_property $previous lib_pin_name]
            }
        }
        set previous $pin
    }
}
set rewired_nets {}
set rewrite_index 0
dict for {name late_name} $rewrite_candidates {
    set gate [$block findInst $name]
    set gate_master [[$gate getMaster] getName]
    regexp {__(or2|and2)_([0-9]+)$} $gate_master -> kind drive
    set late_net [[$gate findITerm $late_name] getNet]
    set other_net [[$gate findITerm [dict get {A B B A} $late_name]] getNet]
    set out_net [[$gate findITerm X] getNet]
    # Walk back through buffers to an inverter
    set net $late_net
    set source ""
    for {set step 0} {$step < 4} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set driver_master [[$driver getMaster] getName]
        if {[regexp {__(inv|clkinv)_[0-9]+$} $driver_master]} {
            set source [[$driver findITerm A] getNet]
            break
        }
        if {![regexp {__(buf|clkbuf)_[0-9]+$} $driver_master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$source eq ""} {
        continue
    }
    set new_kind [dict get {or2 nand2 and2 nor2} $kind]
    set new_drive [expr {$drive >= 4 ? 4 : ($drive >= 2 ? 2 : 1)}]
    lassign [$gate getLocation] gate_x gate_y
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_2] ${eco_tag}_invert_$rewrite_index]
    set inverted [odb::dbNet_create $block ${eco_tag}_invert_${rewrite_index}_net]
    $inverted setSigType SIGNAL
    set replacement [odb::dbInst_create $block \
        [[ord::get_db] findMaster sky130_fd_sc_hd__${new_kind}_$new_drive] ${eco_tag}_demorgan_$rewrite_index]
    foreach inst [list $inverter $replacement] {
        $inst setLocation $gate_x $gate_y
        $inst setPlacementStatus PLACED
    }
    puts [format "%s (%s), late input %s from an inverter of %s: now %s (%s) and %s" \
        $name $gate_master $late_name [$source getName] [$replacement getName] \
        [[$replacement getMaster] getName] [$inverter getName]]
    odb::dbInst_destroy $gate
    [$inverter findITerm A] connect $other_net
    [$inverter findITerm Y] connect $inverted
    [$replacement findITerm A] connect $source
    [$replacement findITerm B] connect $inverted
    [$replacement findITerm Y] connect $out_net
    foreach net [list $late_net $other_net $out_net $source] {
        if {$net ni $rewired_nets} {
            lappend rewired_nets $net
        }
    }
    incr rewrite_index
}
puts "gates rewritten with inverted inputs: $rewrite_index"

# Setup repair only sizes cells and swaps pins. Rebuffering, cloning and
# buffer removal build each net's tree from the global routes, and a net
# that the router finished can lack one (RSZ-0074: on lane2_entries[153] in
# rtl2a, and in rtl2c's second round on u_reader/net4072 by buffer removal).
# The 0.1 ns margin covers what the round's session can't see: the new wires
# of moved buffers and rewritten gates, read from the next extraction.
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -verbose
if {[info exists ::env(ECO_HOLD_PINS)]} {
    set count 0
    foreach pin $::env(ECO_HOLD_PINS) {
        insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [get_pins $pin] \
            -buffer_name ${eco_tag}_hold_$count -net_name ${eco_tag}_hold_${count}_net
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
set touched $rewired_nets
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
if {[file exists $flow/${eco_out}_unroute.txt]} {
    set channel [open $flow/${eco_out}_unroute.txt]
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
global_route -end_incremental -congestion_report_file $flow/reports/${eco_out}_congestion.rpt

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $flow/reports/${eco_out}_drc.rpt -verbose 1

# Rerouted long nets can break the antenna rule again. On a detailed route
# the repair takes one iteration, and the margin of the route stage: with 5
# and 30 on route5 it flagged 42 nets for 1 violation and the reroute of
# their diodes started at 455 markers.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    detailed_route -output_drc $flow/reports/${eco_out}_drc.rpt -verbose 1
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
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] ${eco_tag}_antenna_split_$index]
            set split [odb::dbNet_create $block ${eco_tag}_antenna_split_${index}_net]
            $split setSigType SIGNAL
            $buffer setLocation [expr {($driver_x + $gate_x) / 2}] [expr {($driver_y + $gate_y) / 2}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $split
            $gate disconnect
            $gate connect $split
            puts "antenna: $pin_name now behind ${eco_tag}_antenna_split_$index"
            lappend split_nets $split
            incr index
            incr antenna_splits
        }
        lappend split_nets $net
    }
    global_connect
    set locked {}
    foreach inst [$block getInsts] {
        if {![string match ${eco_tag}_antenna_split_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
    global_route -end_incremental -congestion_report_file $flow/reports/${eco_out}_congestion.rpt
    detailed_route -output_drc $flow/reports/${eco_out}_drc.rpt -verbose 1
}
set_thread_count $::env(STAGE_THREADS)

global_connect

write_db $flow/$eco_out.odb

# Report
# The slack after is on estimated parasitics for the touched nets; finish
# extracts the whole block again.
set drc 0
if {[file exists $flow/reports/${eco_out}_drc.rpt]} {
    set channel [open $flow/reports/${eco_out}_drc.rpt]
    set drc [regexp -all {violation type} [read $channel]]
    close $channel
}

set report [open $flow/reports/$eco_out.txt w]
puts $report [format "buffers moved     %d" [llength $moved_buffers]]
puts $report [format "gates rewritten   %d (inverted inputs taken in)" $rewrite_index]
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
    $flow/reports/$eco_out.png
