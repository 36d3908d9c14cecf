# Lane data inputs against their lane clocks, setup and hold

source [file join [file dirname [info script]] report_setup.tcl]

set min_slack [report_env LANE_MIN_SLACK 0.0]
set corners {ss ff}

set setup [open_design $corners]
report_header "Lane input report" $setup
say [format "limits       setup and hold slack at least %.3f ns, input delays as the SDC sets them" $min_slack]
say

set failures 0
proc fail {message} {
    incr ::failures
    say "FAIL  $message"
}

# Worst slack of one kind from one port, with the flop it reaches
proc port_slack {port corner side} {
    set ends [find_timing_paths -from $port -path_delay $side -scenes $corner -sort_by_slack]
    if {[llength $ends] == 0} {
        return ""
    }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_full_name [get_property $end endpoint]] \
        [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]]]
}

set rows {}
set paths {}
foreach corner $corners {
    foreach lane {0 1 2} {
        set clock lane${lane}_clk
        set ports [get_ports -quiet lane${lane}_data*]
        if {[llength $ports] != 20} {
            fail "lane $lane: matched [llength $ports] data ports, not 20"
            continue
        }

        set worst [dict create max {} min {}]
        foreach port $ports {
            foreach side {max min} {
                set found [port_slack $port $corner $side]
                if {$found eq ""} {
                    fail "[get_full_name $port] at $corner: no constrained $side path"
                    continue
                }
                lassign $found slack endpoint start_clock end_clock
                if {$start_clock ne $clock} {
                    fail "[get_full_name $port] at $corner: input delay given against $start_clock, not $clock"
                    continue
                }
                if {$end_clock ne $clock} {
                    fail "[get_full_name $port] at $corner: captured by $end_clock at $endpoint, not $clock"
                    continue
                }
                set current [dict get $worst $side]
                if {$current eq "" || $slack < [lindex $current 0]} {
                    dict set worst $side [list $slack [get_full_name $port] $endpoint]
                }
            }
        }
        if {[dict get $worst max] eq "" || [dict get $worst min] eq ""} {
            continue
        }

        lassign [dict get $worst max] setup_slack setup_port setup_flop
        lassign [dict get $worst min] hold_slack hold_port hold_flop
        set result {}
        if {$setup_slack < $min_slack} {
            lappend result setup
        }
        if {$hold_slack < $min_slack} {
            lappend result hold
        }
        incr failures [llength $result]
        set verdict [expr {[llength $result] ? "FAIL [join $result {, }]" : "PASS"}]
        lappend rows [list $corner $lane $setup_slack $setup_port $hold_slack $hold_port $verdict]
        lappend paths "$corner setup $setup_port to $setup_flop"
        lappend paths "$corner hold  $hold_port to $hold_flop"
    }
}

if {$failures > 0} {
    say
}
say "worst slack per lane, ns"
say [format "%-6s %-5s %8s  %-16s %8s  %-16s  %s" corner lane setup port hold port result]
foreach row $rows {
    lassign $row corner lane setup_slack setup_port hold_slack hold_port verdict
    say [format "%-6s %-5d %8.3f  %-16s %8.3f  %-16s  %s" \
        $corner $lane $setup_slack $setup_port $hold_slack $hold_port $verdict]
}
say
say "worst paths"
foreach line $paths {
    say $line
}
say

if {$failures > 0} {
    say "lane input report: FAIL ($failures)"
    exit 1
}
say "lane input report: PASS"
