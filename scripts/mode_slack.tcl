# Worst setup and hold slack per clock in one mode and corner, on a placed or routed database.
# Environment: SLACK_DB (database), SLACK_SDC (mode's SDC), SLACK_PARASITICS (placement, global_route or a SPEF file), SLACK_CORNER (ss or ff)

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_db $::env(SLACK_DB)
set corner [expr {[info exists ::env(SLACK_CORNER)] ? $::env(SLACK_CORNER) : "ss"}]
set corner_name [dict get {ss ss_100C_1v60 ff ff_n40C_1v95} $corner]
read_liberty $cell_lib/sky130_fd_sc_hd__$corner_name.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty [file dirname $::env(SLACK_DB)]/views/${sram}_TT_1p8V_25C.lib
}
if {[llength [get_cells -quiet -hierarchical *clkbuf*]] > 0} {
    set ::clock_tree_built 1
}
read_sdc $::env(SLACK_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set parasitics [expr {[info exists ::env(SLACK_PARASITICS)] ? $::env(SLACK_PARASITICS) : "placement"}]
if {[file isfile $parasitics]} {
    read_spef $parasitics
} elseif {$parasitics eq "global_route"} {
    global_route
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

puts "database   $::env(SLACK_DB)"
puts "sdc        $::env(SLACK_SDC)"
puts "parasitics $parasitics, $corner_name"
puts [format "%-10s %8s %8s" clock setup hold]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set result [list $name]
    foreach delay {max min} {
        set paths [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1]
        lappend result [expr {[llength $paths] ? [format %8.3f [get_property [lindex $paths 0] slack]] : "    none"}]
    }
    puts [format "%-10s %8s %8s" {*}$result]
}
