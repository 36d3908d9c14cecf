# avts finish: fill, final database, GDS, netlist and parasitics, and the
# abstract and timing models in sessions of their own

set_thread_count $::env(STAGE_THREADS)

set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set flow $::env(FLOW_DIR)
set views $::env(AVTS_VIEWS)
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set libraries {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib}
set corner_names {slow ss_100C_1v60 fast ff_n40C_1v95}

# Timing model of one corner
# With both corners loaded, the fast model gets the slow clock-to-output and
# hides hold misses at the top, so each model is written in a session of its
# own (VIEW_CORNER set). The constraints are read without the port driving
# cells, which write_timing_model would otherwise count into every arc.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    read_liberty $cell_lib/[dict get $libraries $corner]
    foreach sram $srams {
        read_liberty $views/${sram}_TT_1p8V_25C.lib
    }
    read_db $flow/final.odb

    set source [open $::env(AVTS_SDC)]
    set model_sdc $flow/views_model_$corner.sdc
    set target [open $model_sdc w]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $target $line
        }
    }
    close $source
    close $target

    set ::clock_tree_built 1
    read_sdc $model_sdc
    read_spef $views/avts_$corner.spef
    set_clock_latency -source 0 [all_clocks]

    # At the chip scan_en switches while the clocks run, so the model times
    # it into the scan flops instead of holding it at 0. The reset inputs get
    # their removal checks back as hold arcs. test_mode stays at 0, since it
    # is static in every mode.
    set resets [get_ports {lane0_rst_n lane1_rst_n lane2_rst_n core_rst_n usb_rst_n}]
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -hold -from $resets

    # Ports that reach an SRAM pin
    # The SRAMs have a typical Liberty only, so arcs through them are marked.
    # get_fanin crashes once write_timing_model has run, so this comes first.
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [$inst getName] 1
        }
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[lmap port [get_property $clock sources] {get_name $port}]
    }
    set estimates {}
    foreach port [get_ports *] {
        set name [get_name $port]
        set direction [get_property $port direction]
        if {$name in $clock_ports || $name in {VDD VSS} || $direction ni {input output}} {
            continue
        }
        if {$direction eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
        }
        foreach pin $ends {
            regsub {/[^/]*$} [get_full_name $pin] {} owner
            if {[dict exists $macros $owner]} {
                lappend estimates $name
                break
            }
        }
    }

    set model $flow/views_model_$corner.lib
    write_timing_model -library_name avts_[dict get $corner_names $corner] -cell_name avts $model
    file delete $model_sdc

    set channel [open $model]
    set text [read $channel]
    close $channel
    file delete $model

    # Supply pins as pg_pin, area as the footprint
    regexp {\n *nom_voltage *: *([0-9.]+) *;} $text -> volts
    regsub {(\n *nom_voltage *: *[0-9.]+ *;)} $text "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);" text
    foreach {supply type} {VDD primary_power VSS primary_ground} {
        regsub "\n( *)pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $text \
            "\n\\1pg_pin(\"$supply\") {\n\\1  pg_type : $type;\n\\1  voltage_name : \"$supply\";\n\\1}" text
    }
    set die [$block getDieArea]
    set footprint [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
    regsub {\n( *)area *: *[0-9.]+ *;?} $text [format "\n\\1area : %.3f;" $footprint] text

    foreach name $estimates {
        set start "pin(\"$name\") \{\n"
        set at [string first $start $text]
        set text [string replace $text $at [expr {$at + [string length $start] - 1}] \
            "$start      /* estimate: a path of this pin ends or starts at an SRAM */\n"]
    }
    if {[llength $estimates]} {
        set note "Pins marked as estimates have arcs that start or end at an SRAM, whose Liberty is typical only"
    } else {
        set note "No port arc starts or ends at an SRAM, so none rests on the typical-only SRAM Liberty"
    }
    regsub {comment *: *"";} $text "comment : \"$note\";" text

    set channel [open $views/avts_$corner.lib w]
    puts $channel "/* Generated by flow/finish.tcl (make views) */"
    puts -nonewline $channel $text
    close $channel
    puts "[llength $estimates] ports marked as estimates: $estimates"
    exit
}

# Abstract
# write_abstract_lef covers the whole block on every occupied layer, pins
# included, which leaves the supply straps and edge pins without access at
# the chip. Its obstructions are replaced by met1 to met4 ones with every
# pin cut out at the layer's minimum spacing, which no other net's metal in
# the block can enter. met5 stays free for the chip grid.
if {[info exists ::env(VIEW_ABSTRACT)]} {
    read_db $flow/final.odb
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set obstructed {met1 met2 met3 met4}

    set tool_lef $flow/views_abstract.lef
    write_abstract_lef -bloat_occupied_layers $tool_lef
    set channel [open $tool_lef]
    set lef [read $channel]
    close $channel
    file delete $tool_lef

    set holes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getName] ni $obstructed} {
                    error "[$bterm getName] has a pin on [$layer getName]"
                }
                set space [$layer getSpacing]
                dict lappend holes [$layer getName] [list \
                    [expr {max([$box xMin] - $space, [$die xMin])}] [expr {max([$box yMin] - $space, [$die yMin])}] \
                    [expr {min([$box xMax] + $space, [$die xMax])}] [expr {min([$box yMax] + $space, [$die yMax])}]]
            }
        }
    }

    # Rectangles of the die outside the holes, slab by slab from west to
    # east, each one carried on while the next slab frees the same span
    proc free_rects {die holes} {
        set xs [list [$die xMin] [$die xMax]]
        foreach hole $holes {
            lappend xs [lindex $hole 0] [lindex $hole 2]
        }
        set xs [lsort -integer -unique $xs]
        set rects {}
        set open {}
        foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
            set spans {}
            foreach hole $holes {
                lassign $hole hx0 hy0 hx1 hy1
                if {$hx0 <= $x0 && $hx1 >= $x1} {
                    lappend spans [list $hy0 $hy1]
                }
            }
            set free {}
            set y [$die yMin]
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span y0 y1
                if {$y0 > $y} {
                    lappend free [list $y $y0]
                }
                set y [expr {max($y, $y1)}]
            }
            if {$y < [$die yMax]} {
                lappend free [list $y [$die yMax]]
            }
            set next {}
            foreach span $free {
                dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $x0}]
            }
            dict for {span start} $open {
                if {![dict exists $next $span]} {
                    lappend rects [list $start [lindex $span 0] $x0 [lindex $span 1]]
                }
            }
            set open $next
        }
        dict for {span start} $open {
            lappend rects [list $start [lindex $span 0] [$die xMax] [lindex $span 1]]
        }
        return $rects
    }

    proc lef_um {dbu} {
        return [string trimright [string trimright [format %.3f [ord::dbu_to_microns $dbu]] 0] .]
    }

    set obs "  OBS\n"
    foreach layer $obstructed {
        append obs "    LAYER $layer ;\n"
        set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
        foreach rect [free_rects $die $layer_holes] {
            append obs "      RECT [join [lmap value $rect {lef_um $value}]] ;\n"
        }
    }
    append obs "  END\n"
    if {![regsub {\n  OBS\n.*?\n  END\n} $lef "\n$obs" lef]} {
        error "no OBS section in the abstract"
    }

    set channel [open $views/avts.lef w]
    puts $channel "# Generated by flow/finish.tcl (make views)"
    puts -nonewline $channel $lef
    close $channel
    exit
}

# Corners and design
define_corners slow fast
dict for {corner library} $libraries {
    read_liberty -corner $corner $cell_lib/$library
    foreach sram $srams {
        read_liberty -corner $corner $views/${sram}_TT_1p8V_25C.lib
    }
}
read_db $::env(AVTS_FINISH_INPUT)
set ::clock_tree_built 1
read_sdc $::env(AVTS_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]

# Fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect

write_db $flow/final.odb
write_def $flow/final.def

# Netlist without physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views/avts.v

# GDS
# The run-time .lyt names its LEFs by absolute path. The stock one counts
# them from the DEF folder, and a GDS streamed from elsewhere then loses its
# vias with only a warning. Its layer map also sends DEF fill on metal to
# the drawing layer numbers, so met1.FILL to met5.FILL are mapped to the
# kit's fill layers.
set channel [open $platform/sky130hd.lyt]
set lyt [read $channel]
close $channel
set lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef]
foreach sram $srams {
    lappend lefs $views/$sram.lef
}
set lef_files [join [lmap lef $lefs {format <lef-files>%s</lef-files> $lef}] ""]
regsub {<lef-files>.*?</lef-files>} $lyt $lef_files lyt
set fill_map "'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';"
regsub {layer_map\('areaid.analog} $lyt "layer_map($fill_map'areaid.analog" lyt
set channel [open $flow/final.lyt w]
puts -nonewline $channel $lyt
close $channel

set gds_files [list $platform/gds/sky130_fd_sc_hd.gds]
foreach sram $srams {
    lappend gds_files $sram_dir/gds/$sram.gds
}
exec klayout -zz -rd design_name=avts -rd in_def=$flow/final.def -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=$flow/final.gds -rd tech_file=$flow/final.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $flow/logs/final_gds.log

# Constraints
foreach sdc [glob [file dirname $::env(AVTS_SDC)]/avts_*.sdc] {
    file copy -force $sdc $views
}

# Parasitics per corner
# Slow takes the maximum and fast the minimum RC rules of the kit. Cuts take
# the kit's resistances, as in flow/extract.tcl, which the technology LEF
# leaves out. The database and the DEF are written above, without them.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} rules {max min} {
    extract_parasitics -ext_model_file $rcx_rules/rules.openrcx.sky130A.$rules.calibre
    write_spef $views/avts_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $views/avts_$corner.spef
}

# Report
proc clock_slack {clock delay corner} {
    set paths [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        return "   none"
    }
    return [format %7.3f [get_property [lindex $paths 0] slack]]
}

proc clock_latency {clock corner} {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -scenes $corner -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $text -> early late skew]} {
        error "no latency report for $clock at $corner"
    }
    return [list $early $late $skew]
}

set cells 0
set cell_area 0.0
set macro_area 0.0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] in $physical} {
        incr fill
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set report [open $flow/reports/final.txt w]
puts $report [format "cells            %d, with %d fill and tap cells besides" $cells $fill]
puts $report [format "cell area        %.0f um2" $cell_area]
puts $report [format "utilization      %.1f %% of the core with macros, %.1f %% of the free core" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts $report "antenna violations [check_antennas] nets"
puts $report ""
puts $report "worst slack, extracted parasitics, ns"
puts $report [format "%-10s %-6s %7s %7s" clock corner setup hold]
foreach clock [all_clocks] {
    foreach corner {slow fast} {
        set name [get_name $clock]
        puts $report [format "%-10s %-6s %s %s" $name $corner [clock_slack $name max $corner] [clock_slack $name min $corner]]
    }
}
puts $report ""
puts $report "clock latency with derates, extracted parasitics, ns"
puts $report "spread is the latest late-derated less the earliest early-derated arrival at the register and SRAM clock pins, not the skew"
puts $report [format "%-10s %-6s %7s %7s %7s" clock corner min max spread]
foreach clock [all_clocks] {
    foreach corner {slow fast} {
        puts $report [format "%-10s %-6s %7s %7s %7s" [get_name $clock] $corner {*}[clock_latency $clock $corner]]
    }
}
close $report

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $flow/reports/final.png
