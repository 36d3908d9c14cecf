# avts finish: fill, final database, GDS and the hand-off views

set_thread_count $::env(STAGE_THREADS)

set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set flow $::env(FLOW_DIR)
set views $::env(AVTS_VIEWS)
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set libraries {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib}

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
    write_timing_model -library_name avts_$corner -cell_name avts $views/avts_$corner.lib
    file delete $model_sdc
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

# Abstract
write_abstract_lef -bloat_occupied_layers $views/avts.lef

# Pin order, by edge and position
set pins {}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
        lappend pins [list west $y [$bterm getName] $layer $x $y]
    } elseif {[$box xMax] == [$die xMax]} {
        lappend pins [list east $y [$bterm getName] $layer $x $y]
    } elseif {[$box yMax] == [$die yMax]} {
        lappend pins [list north $x [$bterm getName] $layer $x $y]
    } else {
        lappend pins [list south $x [$bterm getName] $layer $x $y]
    }
}
set channel [open $views/avts.pins w]
puts $channel [format "%-6s %-20s %-5s %9s %9s" edge pin layer x y]
foreach pin [lsort -index 0 [lsort -real -index 1 $pins]] {
    lassign $pin edge position name layer x y
    puts $channel [format "%-6s %-20s %-5s %9.3f %9.3f" $edge $name $layer $x $y]
}
close $channel

# Constraints
foreach sdc [glob [file dirname $::env(AVTS_SDC)]/avts_*.sdc] {
    file copy -force $sdc $views
}

# Parasitics per corner
# Slow takes the maximum and fast the minimum RC rules of the kit.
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
puts $report [format "%-10s %-6s %7s %7s %7s" clock corner min max skew]
foreach clock [all_clocks] {
    foreach corner {slow fast} {
        puts $report [format "%-10s %-6s %7s %7s %7s" [get_name $clock] $corner {*}[clock_latency $clock $corner]]
    }
}
close $report

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $flow/reports/final.png
