# Clock chain of given sinks at ss: from each sink's CLK pin back to the
# port, each driver with its master and the late rise arrival at the pin it
# drives on the chain (first line: the sink's CLK pin).
# Environment: as the timing reports (REPORT_DB, REPORT_SPEF_SS,
# REPORT_SPEF_FF), and CLOCK_CHAIN_SINKS, the sink instance names.
# A probe, not a check: it passes or fails nothing.

source [file join [file dirname [info script]] report_setup.tcl]
set setup [open_design {ss}]
foreach name $::env(CLOCK_CHAIN_SINKS) {
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin eq ""} {
        error "clock chain: no CLK pin on $name"
    }
    puts "=== [get_full_name $pin]"
    set p $pin
    for {set i 0} {$i < 20} {incr i} {
        set net [get_nets -of_objects $p]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            puts "port [get_full_name $net]"
            break
        }
        set inst [get_cells -of_objects $driver]
        puts [format "%-45s %-28s arrival %.3f ns" [get_full_name $inst] [get_property $inst ref_name] \
            [lindex [get_property $p arrival_max_rise] 0]]
        set p [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]
    }
}
