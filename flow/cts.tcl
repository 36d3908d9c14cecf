# avts clock trees: designed core_clk trunk and spine, stock trees for the rest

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
read_db $flow/5_dpl.odb
read_sdc $::env(AVTS_SDC)
source $platform/setRC.tcl
set_dont_use {*probe_p_8 *probec_p_8 *lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set db [ord::get_db]

# Floorplan geometry
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macros [list [$inst getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set middle [expr {($core_y0 + $core_y1) / 2}]

set north {}
set south {}
foreach macro $macros {
    if {[lindex $macro 2] > $middle} {
        lappend north $macro
    } else {
        lappend south $macro
    }
}
set north [lsort -real -index 1 $north]
set band_y0 [tcl::mathfunc::max {*}[lmap macro $south {lindex $macro 4}]]
set band_y1 [tcl::mathfunc::min {*}[lmap macro $north {lindex $macro 2}]]
set north_top [tcl::mathfunc::max {*}[lmap macro $north {lindex $macro 4}]]
set spine_y [expr {($band_y0 + $band_y1) / 2}]

# Column channels, west to east, from the north row
set channels {}
for {set i 1} {$i < [llength $north]} {incr i} {
    lappend channels [expr {([lindex $north [expr {$i - 1}] 3] + [lindex $north $i 1]) / 2}]
}
if {[llength $channels] != 3} {
    error "expected four macro columns in the north row, found [llength $north]"
}
lassign $channels channel_west channel_trunk channel_east

set clock_port [$block findBTerm core_clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
if {abs($pin_x - $channel_trunk) > 40} {
    error "core_clk pin at x $pin_x um is not over the channel at $channel_trunk um"
}

# Designed buffers
# Each is a clkbuf_16 set on the row grid, legalised and fixed before the
# leaves are built.
set clock_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set site_width 0.46
set row_height 2.72
set core_x0 [ord::dbu_to_microns [$core xMin]]
set designed {}

proc add_clock_buffer {name x y input} {
    global block clock_buffer site_width row_height core_x0 core_y0 designed
    set inst [odb::dbInst_create $block $clock_buffer $name]
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lappend designed $inst
    return $output
}

# Sinks of core_clk, taken off the port net before the buffers go in
set port_net [$clock_port getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "core_clk sink [[$iterm getInst] getName] has no location"
    }
    lappend sinks [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $iterm disconnect
}

# Trunk
# The root sits just inside the core under the pin and drives the whole
# trunk down the channel, about 0.95 mm. A repeater halfway down would add
# a stage of about 0.4 ns at ss and save far less in edge rate.
set trunk_net [add_clock_buffer core_clk_root $pin_x [expr {$core_y1 - 8}] $port_net]

# Spine
# Three drivers stand where the trunk meets the middle of the band, one for
# each column channel, and each runs its own segment of the spine.
set spine_nets {}
foreach side {west trunk east} {
    dict set spine_nets $side [add_clock_buffer core_clk_spine_$side $channel_trunk $spine_y $trunk_net]
}

# Taps
# Each tap starts at the spine on its column channel. A sink goes to the
# strip of its nearest channel, and within it to the north row, the band or
# the south row. The band holds most registers, so it is cut by x into taps
# of about 200 sinks, which keeps each leaf tree to three levels.
# SRAM clock pins get taps of their own, because the tree builder hangs
# macros straight off the root of a leaf net, ahead of the registers.
# SRAM and clock gate taps stand one level up, on the trunk at the spine,
# since the macro pins and a gate's subtree come late otherwise. Registers
# above the north row get taps beside the root. From the spine their nets
# ran round the SRAMs and came out 0.3 ns later than estimated.
set strip_west [expr {($channel_west + $channel_trunk) / 2}]
set strip_east [expr {($channel_trunk + $channel_east) / 2}]
set groups {}
foreach sink $sinks {
    lassign $sink iterm x y
    set side [expr {$x < $strip_west ? "west" : ($x > $strip_east ? "east" : "trunk")}]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        set zone sram
    } elseif {[string match *dlclkp* [$master getName]]} {
        set zone gate
    } elseif {$y > $north_top} {
        set zone top
    } elseif {$y > $band_y1} {
        set zone north
    } elseif {$y < $band_y0} {
        set zone south
    } else {
        set zone band
    }
    dict lappend groups $side,$zone $sink
}

set band_tap_size 200
set taps {}
foreach side {west trunk east} x $channels {
    set members {}
    foreach zone {top north sram gate south} {
        if {[dict exists $groups $side,$zone]} {
            dict set members $zone [dict get $groups $side,$zone]
        }
    }
    if {[dict exists $groups $side,band]} {
        set band [lsort -real -index 1 [dict get $groups $side,band]]
        set bins [expr {int(ceil([llength $band] / double($band_tap_size)))}]
        set size [expr {int(ceil([llength $band] / double($bins)))}]
        for {set bin 0} {$bin < $bins} {incr bin} {
            dict set members band$bin [lrange $band [expr {$bin * $size}] [expr {($bin + 1) * $size - 1}]]
        }
    }
    dict for {zone group} $members {
        set name core_clk_tap_${side}_$zone
        if {$zone in {gate sram}} {
            set net [add_clock_buffer $name $channel_trunk $spine_y $trunk_net]
        } elseif {$zone eq "top"} {
            set offset [dict get {west -12 trunk 0 east 12} $side]
            set net [add_clock_buffer $name [expr {$pin_x + $offset}] [expr {$core_y1 - 8 - $row_height}] $trunk_net]
        } else {
            set net [add_clock_buffer $name $x $spine_y [dict get $spine_nets $side]]
        }
        set pins {}
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm connect $net
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set taps $name $pins
    }
}
global_connect

# Stock roots
# Each other clock gets a clkbuf_16 at its pin, so that the port drives one
# short net and a gate can later be hung near the top of its tree.
# A root above the north row gets a second clkbuf_16 on the port net for
# the registers of that strip. Reached from the band, the hclk net to the
# u_coef_a read registers ran round the macro and came 0.3 ns late. It
# can't hang on the root's net, where the tree builder takes it for a macro.
set stock_clocks {lane0_clk lane1_clk lane2_clk usb_clk hclk}
set core_x1 [ord::dbu_to_microns [$core xMax]]
set top_roots {}
foreach name $stock_clocks {
    set port [$block findBTerm $name]
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [expr {min(max($x, $core_x0 + 8), $core_x1 - 16)}]
    set y [expr {min(max($y, $core_y0 + 8), $core_y1 - 8)}]
    set port_net [$port getNet]
    set loads [$port_net getITerms]
    foreach iterm $loads {
        $iterm disconnect
    }
    set root_net [add_clock_buffer ${name}_root $x $y $port_net]
    set top_net ""
    if {$y > $north_top} {
        set top_net [add_clock_buffer ${name}_top [expr {$x - 12}] [expr {$y - $row_height}] $port_net]
        lappend top_roots ${name}_top_net
    }
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found sink_x sink_y
        set master [[$iterm getInst] getMaster]
        if {$top_net ne "" && [ord::dbu_to_microns $sink_y] > $north_top \
                && ![$master isBlock] && ![string match *dlclkp* [$master getName]]} {
            $iterm connect $top_net
        } else {
            $iterm connect $root_net
        }
    }
}
global_connect

# The designed buffers are legalised and fixed before the leaves go in
detailed_placement
foreach inst $designed {
    $inst setPlacementStatus FIRM
}

# Stock trees and leaves
# Every clock gate output is listed too, since a gated net gets no tree
# of its own otherwise.
set clock_nets [lmap tap [dict keys $taps] {format %s_net $tap}]
foreach name $stock_clocks {
    lappend clock_nets ${name}_root_net
}
lappend clock_nets {*}$top_roots
foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend clock_nets [$gated getName]
        }
    }
}

repair_clock_inverters
clock_tree_synthesis -clk_nets $clock_nets \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -balance_levels -apply_ndr none
set_propagated_clock [all_clocks]

# SRAM clock pins get a clkbuf_4 each beside the pin, against the antenna
# rule (flow/sram_buffers.tcl): a leaf net that runs from a tap to two SRAMs
# put up to 6 times the allowed met3 on a clock pin in a routed trial.
source [file join [file dirname [info script]] sram_buffers.tcl]
set sram_clock_buffers [avts_sram_buffers clock sky130_fd_sc_hd__clkbuf_4 sram_clock_]
set_dont_touch [get_nets [lmap inst $sram_clock_buffers {format %s_net [$inst getName]}]]
puts "SRAM clock buffers: [llength $sram_clock_buffers]"

# Leaf spans
# The tree builder joined read registers on opposite edges of the band into
# one leaf (route5: 12 sinks over 685 um under one clkbuf_16 at u_coef_b),
# and the far ones missed the 150 ps clock slew limit at tt. The sinks of
# each leaf are split along its long side wherever they lie more than
# 100 um apart or a group would span 200 um. Every further group gets a
# copy of the leaf driver beside it, so the depth of the tree is unchanged.
proc leaf_groups {sinks} {
    set points {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend points [list $sink $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set gap [ord::microns_to_dbu 100]
    set span [ord::microns_to_dbu 200]
    set groups {}
    set group {}
    foreach point [lsort -integer -index $axis $points] {
        set position [lindex $point $axis]
        if {[llength $group] && ($position - $last > $gap || $position - $first > $span)} {
            lappend groups $group
            set group {}
        }
        if {![llength $group]} {
            set first $position
        }
        lappend group $point
        set last $position
    }
    lappend groups $group
    return $groups
}

proc place_at_centre {inst group} {
    global block core site_width row_height
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
    set site [ord::microns_to_dbu $site_width]
    set row [ord::microns_to_dbu $row_height]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row * $row}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Sinks on branch nets
# The tree builder can leave a register on a net that also drives the next
# level of buffers, so it is clocked a whole stage before the rest of its
# tree (u_coef_b/read0_pending on an hclk branch, 0.55 ns early in rtl2b).
# Such sinks get a copy of the net's buffers of their own, placed at their
# centre, so they sit as deep in the tree as their neighbours.
set sink_drivers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set stage ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match clkload* [$inst getName]]} {
            continue
        }
        if {[regexp {__(clkbuf|buf)_[0-9]+$} [$master getName]]} {
            set stage $master
        } elseif {![regexp {__(clkinv|inv|dlclkp|sdlclkp)_} [$master getName]] && ![$master isBlock]} {
            lappend sinks $iterm
        }
    }
    if {$stage eq "" || ![llength $sinks]} {
        continue
    }
    set name [$net getName]_sinks
    set driver [odb::dbInst_create $block $stage $name]
    set sink_net [odb::dbNet_create $block ${name}_net]
    $sink_net setSigType CLOCK
    [$driver findITerm A] connect $net
    [$driver findITerm X] connect $sink_net
    set points {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend points [list $sink $x $y]
        puts "sink [[$sink getInst] getName] moved from [$net getName] to ${name}_net"
        $sink disconnect
        $sink connect $sink_net
    }
    place_at_centre $driver $points
    incr sink_drivers
}
puts "buffers added for sinks on branch nets: $sink_drivers"

set split_leaves 0
set leaf_copies 0
foreach inst [$block getInsts] {
    if {![regexp {__clkbuf_(4|8|16)$} [[$inst getMaster] getName]] || [string match sram_clock_* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} {
        continue
    }
    set sinks {}
    set leaf 1
    foreach load [$output getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        if {[regexp {__(clkbuf|clkinv|buf|inv|dlclkp|sdlclkp)_} [[[$load getInst] getMaster] getName]]
                && ![string match clkload* [[$load getInst] getName]]} {
            set leaf 0
        }
        lappend sinks $load
    }
    if {!$leaf || [llength $sinks] < 2} {
        continue
    }
    set groups [leaf_groups $sinks]
    if {[llength $groups] < 2} {
        continue
    }
    incr split_leaves
    place_at_centre $inst [lindex $groups 0]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set name [$inst getName]_split$index
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $net
        foreach point $group {
            set sink [lindex $point 0]
            $sink disconnect
            $sink connect $net
        }
        place_at_centre $copy $group
        incr leaf_copies
    }
}
puts "leaves split: $split_leaves, driver copies added: $leaf_copies"

# Branch balance
# The tree builder balances each listed net on its own, so the core_clk
# taps differ by the depth of their leaves, and a gated branch lands a gate
# and a subtree later than the free registers of its clock. The gates of
# the stock trees are moved up to their root buffer. Then each core_clk tap
# and each leaf driver of a stock tree is a branch, and an early branch
# gets clkbuf_2 stages ahead of it, one at a time, until it is within half
# a stage of the latest branch of its clock, as the global route sees them
# (below). Latency is measured at the slow corner.
proc is_clock_stage {inst} {
    return [regexp {__(clkbuf|clkinv|buf|inv|dlclkp|sdlclkp)_} [[$inst getMaster] getName]]
}

proc stage_loads {inst} {
    set loads {}
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                }
            }
        }
    }
    return $loads
}

proc branch_sinks {input} {
    set inst [$input getInst]
    if {![is_clock_stage $inst]} {
        return [list [$inst getName]/[[$input getMTerm] getName]]
    }
    set pins {}
    foreach load [stage_loads $inst] {
        lappend pins {*}[branch_sinks $load]
    }
    return $pins
}

# Inputs of the drivers below a load whose nets reach a sink directly
proc branch_inputs {input} {
    set inst [$input getInst]
    if {![is_clock_stage $inst]} {
        return [list $input]
    }
    set loads [stage_loads $inst]
    if {[lsearch -exact [lmap load $loads {is_clock_stage [$load getInst]}] 0] >= 0} {
        return [list $input]
    }
    set inputs {}
    foreach load $loads {
        lappend inputs {*}[branch_inputs $load]
    }
    return $inputs
}

proc branch_latency {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    return $latest
}

foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
    if {[llength $clocks] == 1 && [lindex $clocks 0] in $stock_clocks} {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [$block findNet [lindex $clocks 0]_root_net]
    }
}

set branches {}
foreach tap [dict keys $taps] {
    set input [[$block findInst $tap] findITerm A]
    dict set branches $input [list core_clk [branch_sinks $input]]
}
foreach name $stock_clocks {
    set loads [[$block findNet ${name}_root_net] getITerms]
    if {[$block findNet ${name}_top_net] ne "NULL"} {
        lappend loads {*}[[$block findNet ${name}_top_net] getITerms]
    }
    foreach load $loads {
        if {[$load isInputSignal]} {
            foreach input [branch_inputs $load] {
                dict set branches $input [list $name [branch_sinks $input]]
            }
        }
    }
}

set delay_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_2]
set half_stage 0.08
set balance_count 0

# Balance on global-route latencies
# The placement estimate takes nets straight over the SRAMs, so a net that
# must go round one came out up to 0.3 ns late after routing, and most
# others 0.05 to 0.15 ns early. Each branch keeps the offset between its
# routed and placed latency, and stages are added on the placed latency
# plus that offset. Two more routes renew the offsets.
proc route_estimate {} {
    set_routing_layers -signal met1-met4 -clock met3-met4
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3-met4 0.1
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

proc branch_latencies {branches} {
    return [dict map {input branch} $branches {branch_latency [lindex $branch 1]}]
}

proc add_delay_stage {input} {
    global block delay_buffer balance_count
    set feed [$input getNet]
    lassign [[$input getInst] getLocation] x y
    set delay [odb::dbInst_create $block $delay_buffer clock_balance_$balance_count]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_balance_${balance_count}_net]
    $net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm X] connect $net
    $input connect $net
    incr balance_count
}

# The stage right ahead of a branch input, or "" if there is none
proc delay_stage_ahead {input} {
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match clock_balance_* [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc remove_delay_stage {input} {
    set stage [delay_stage_ahead $input]
    set net [$input getNet]
    set feed [[$stage findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
    $input connect $feed
}

# Stages go in one round at a time, until each branch is within half a
# stage of its clock's target. The target is the latest branch without a
# stage, taken anew each round and never given one itself: with a fixed
# target, the spine sped up as other taps took stages, and the reference
# branch then took a stage and ended 0.2 to 0.3 ns over the rest. With
# removal allowed, a late branch loses stages, and no branch moves both ways.
proc balance_branches {branches offsets references {removal 0} {window 0.0}} {
    global half_stage
    set ways {}
    for {set round 1} {$round <= 24} {incr round} {
        estimate_parasitics -placement
        set latencies [branch_latencies $branches]
        set targets [dict map {clock reference} $references {
            expr {[dict get $latencies $reference] + [dict get $offsets $reference] - $window}
        }]
        set added 0
        set removed 0
        dict for {input branch} $branches {
            set latency [expr {[dict get $latencies $input] + [dict get $offsets $input]}]
            set early [expr {[dict get $targets [lindex $branch 0]] - $latency}]
            set way [expr {[dict exists $ways $input] ? [dict get $ways $input] : ""}]
            if {$input in [dict values $references]} {
                continue
            }
            if {$early >= $half_stage && $way ne "down"} {
                add_delay_stage $input
                dict set ways $input up
                incr added
            } elseif {$removal && -$early >= 1.5 * $half_stage && $way ne "up" \
                    && [delay_stage_ahead $input] ne ""} {
                remove_delay_stage $input
                dict set ways $input down
                incr removed
            }
        }
        puts "balance round $round: $added stages added, $removed removed, targets [dict map {clock target} $targets {format %.3f $target}]"
        if {$added + $removed == 0} {
            break
        }
        global_connect
    }
    dict for {clock target} $targets {
        puts [format "balance target %-10s %7.3f ns (placed plus offset)" $clock $target]
    }
}

# Per clock, the latest branch that has no stage ahead of it
proc reference_branches {branches routed} {
    set references {}
    dict for {input branch} $branches {
        if {[delay_stage_ahead $input] ne ""} {
            continue
        }
        set clock [lindex $branch 0]
        if {![dict exists $references $clock]
                || [dict get $routed $input] > [dict get $routed [dict get $references $clock]]} {
            dict set references $clock $input
        }
    }
    return $references
}

proc print_branches {title branches placed routed} {
    puts $title
    dict for {input branch} $branches {
        puts [format "branch %-10s %-40s %5d sinks placed %7.3f routed %7.3f ns" [lindex $branch 0] \
            [[$input getInst] getName] [llength [lindex $branch 1]] \
            [dict get $placed $input] [dict get $routed $input]]
    }
}

# The leaves are legalised first, so that the route finds them in place
detailed_placement
route_estimate
set routed [branch_latencies $branches]
estimate_parasitics -placement
set placed [branch_latencies $branches]
print_branches "branches before balance" $branches $placed $routed
set offsets [dict map {input latency} $routed {expr {$latency - [dict get $placed $input]}}]
balance_branches $branches $offsets [reference_branches $branches $routed]

# Two more passes, each on a fresh route, which also take stages out of
# a branch that came out late
foreach pass {2 3} {
    detailed_placement
    route_estimate
    set routed [branch_latencies $branches]
    estimate_parasitics -placement
    set placed [branch_latencies $branches]
    print_branches "branches before balance pass $pass" $branches $placed $routed
    set offsets [dict map {input latency} $routed {expr {$latency - [dict get $placed $input]}}]
    balance_branches $branches $offsets [reference_branches $branches $routed] 1
}

# Leaf balance for core_clk
# Branch balance aligns each tap's latest sink only. Inside a tap the leaf
# nets differ in length, and route8's taps left whole leaves early: on its
# global route every leaf of core_clk_tap_east_band1 came 0.47 to 0.60 ns
# before the latest SRAM clock pin, a tree skew of 0.599 ns against the
# specification's 0.6. Each leaf driver of core_clk is now a branch of its
# own, and a leaf more than the window and half a stage before the latest
# leaf gets stages ahead of its driver. Only the early leaves move, and the
# latest sink stays where it is, so insertion does not grow. The window is
# 0.2 ns because the final extraction spreads the leaves further than this
# route estimate: in rtl2a a spread of 0.433 ns here became a skew of
# 0.597 ns at sign-off.
set leaf_window 0.2
set leaves {}
foreach tap [dict keys $taps] {
    foreach input [branch_inputs [[$block findInst $tap] findITerm A]] {
        dict set leaves $input [list core_clk [branch_sinks $input]]
    }
}
detailed_placement
route_estimate
set routed [branch_latencies $leaves]
estimate_parasitics -placement
set placed [branch_latencies $leaves]
print_branches "core_clk leaves before leaf balance" $leaves $placed $routed
set offsets [dict map {input latency} $routed {expr {$latency - [dict get $placed $input]}}]
set leaf_stages $balance_count
balance_branches $leaves $offsets [reference_branches $leaves $routed] 0 $leaf_window
puts "leaf balance: [expr {$balance_count - $leaf_stages}] stages ahead of core_clk leaves"

# The stage's route is for measuring only: any guides it left in the
# database are dropped, and the routing stage makes its own
foreach net [$block getNets] {
    $net clearGuides
}

# Legalise the balance stages
estimate_parasitics -placement
detailed_placement
set_dont_touch [get_cells [lmap inst $designed {$inst getName}]]

# Timing repair on the built tree
# Port budgets follow the tree, so the constraints are read again now
# that it exists.
set ::clock_tree_built 1
read_sdc $::env(AVTS_SDC)
# The scan enable is left free here, so that shift paths get hold repair
# too. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup_margin 0.05 -hold_margin 0.1 -verbose
detailed_placement
check_placement -verbose
global_connect

write_db $flow/6_cts.odb

# Report
proc clock_slack {clock delay corner} {
    set paths [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        return "   none"
    }
    return [format %7.3f [get_property [lindex $paths 0] slack]]
}

# Rise edge latencies from report_clock_latency, SRAM pins included. The
# spread there counts the early and late derates as well.
proc clock_latency {clock corner} {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -scenes $corner -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $text -> early late skew]} {
        error "no latency report for $clock at $corner"
    }
    return [list $early $late $skew]
}

# Late arrival at every register and SRAM clock pin of a clock, slow
# corner, without the derate spread: the tree's own skew. An SRAM that has
# a port on another clock is listed with both its clock pins.
proc tree_skew {clock} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {$clock ni [lmap source [get_property $pin clocks] {get_name $source}]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e6} {
            lappend arrivals $arrival
        }
    }
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    return [list $early $late [expr {$late - $early}]]
}

set cells 0
set cell_area 0.0
set clock_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *clkbuf* [$master getName]] || [string match *clkinv* [$master getName]]} {
        incr clock_cells
    }
}

set report [open $flow/reports/6_cts.txt w]
puts $report [format "cells            %d (no taps), %d clock buffers and inverters" $cells $clock_cells]
puts $report [format "cell area        %.0f um2" $cell_area]
puts $report ""
puts $report "clock latency at the registers and SRAM pins, with derates, ns"
puts $report "spread is the latest late-derated less the earliest early-derated arrival, not the skew"
puts $report [format "%-10s %-6s %7s %7s %7s" clock corner min max spread]
foreach clock [all_clocks] {
    foreach corner {slow fast} {
        puts $report [format "%-10s %-6s %7s %7s %7s" [get_name $clock] $corner {*}[clock_latency $clock $corner]]
    }
}
puts $report ""
puts $report "tree skew, late arrivals at the slow corner, ns"
puts $report [format "%-10s %7s %7s %7s" clock min max skew]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $report [format "%-10s %7.3f %7.3f %7.3f" $name {*}[tree_skew $name]]
}
puts $report ""
puts $report "worst slack, ns"
puts $report [format "%-10s %-6s %7s %7s" clock corner setup hold]
foreach clock [all_clocks] {
    foreach corner {slow fast} {
        set name [get_name $clock]
        puts $report [format "%-10s %-6s %s %s" $name $corner [clock_slack $name max $corner] [clock_slack $name min $corner]]
    }
}
puts $report ""
puts $report "core_clk designed buffers, um"
foreach inst $designed {
    lassign [$inst getLocation] x y
    puts $report [format "%-26s %9.2f %9.2f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $report ""
puts $report "core_clk taps, latest sink at the slow corner"
dict for {tap pins} $taps {
    set below [branch_sinks [[$block findInst $tap] findITerm A]]
    puts $report [format "%-28s %5d sinks %7.3f ns" $tap [llength $below] [branch_latency $below]]
}
puts $report ""
set stages [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_balance_*]]
puts $report "balance stages (clkbuf_2) $stages"
close $report

# Picture with the clock cells filled and the rest in outline
set hidden {Nets/Signal Nets/Power Nets/Ground Nets/Reset Nets/Scan Instances/StdCells/Combinational
    Instances/StdCells/Sequential {Instances/StdCells/Buffers/Inverters/Timing opt.}
    Instances/StdCells/Buffers/Inverters/Netlist {Instances/Physical/Fill cell}
    Instances/Physical/Welltap Instances/Physical/Antenna}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $flow/reports/6_cts.png
