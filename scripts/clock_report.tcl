# Clock trees at one corner: insertion delay, skew and slew

source [file join [file dirname [info script]] report_setup.tcl]

set corner [report_env REPORT_CORNER]
if {$corner ni {ss ff}} {
    error "set REPORT_CORNER to ss or ff (got '$corner')"
}

# Limits in ns, skew and insertion
set limits {
    core_clk  {0.6 3.5}
    lane0_clk {0.5 3.0}
    lane1_clk {0.5 3.0}
    lane2_clk {0.5 3.0}
    usb_clk   {0.6 {}}
    hclk      {0.6 {}}
}
set limits [dict merge $limits [report_env CLOCK_LIMITS {}]]

# Max transition as the SDC sets it
# OpenSTA gives no way to read the limit back, so the calls are recorded on
# the way in. A clock-path limit binds its clocks, a design limit every pin.
set transition_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    set options [lsearch -all -inline -glob $args -*]
    set values [lsearch -all -inline -not -glob $args -*]
    set limit [lindex $values 0]
    set objects [lrange $values 1 end]
    if {"-data_path" ni $options} {
        if {"-clock_path" in $options} {
            foreach clock [join $objects] {
                lappend ::transition_limits [get_name $clock] $limit "set_max_transition -clock_path"
            }
        } elseif {$objects eq [current_design]} {
            lappend ::transition_limits * $limit "set_max_transition on the design"
        }
    }
    sdc_set_max_transition {*}$args
}

set setup [open_design [list $corner]]
report_header "Clock tree report, [corner_name $corner]" $setup

set failures 0
if {!$clock_tree_built} {
    say "FAIL  no clock tree in the database, latencies below are from the unbuffered nets"
    incr failures
    set_propagated_clock [all_clocks]
}
# Pin arrivals and slews read before a timing update crash OpenSTA
report_worst_slack -max > /dev/null

proc slew_limit {clock} {
    set found {}
    foreach {name limit source} $::transition_limits {
        if {[string match $name $clock] && ($found eq "" || $limit < [lindex $found 0])} {
            set found [list $limit $source]
        }
    }
    return $found
}

# Tree walk
# From the clock port through buffers, inverters and gates to the register
# and macro clock pins. Inversions are counted so that each sink's latency
# belongs to the rising edge at the port.
set block [ord::get_db_block]
set clock_rows {}
set details {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set half_period [expr {[get_property $clock period] / 2.0}]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        say "FAIL  $name has no port of that name to start the tree walk from"
        incr failures
        continue
    }
    set net [get_nets [[$bterm getNet] getName]]

    set tree_pins [get_ports $name]
    set sinks {}
    set macro_sinks 0
    set queue [list $net 0]
    set visited {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net parity]
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            set pin_name [get_full_name $pin]
            if {[dict exists $visited $pin_name]} {
                continue
            }
            dict set visited $pin_name 1
            lappend tree_pins $pin
            if {[get_property $pin is_register_clock]} {
                lappend sinks $pin $parity
                set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
                if {[$master isBlock]} {
                    incr macro_sinks
                }
                continue
            }
            set cell [get_cells -of_objects $pin]
            set inverting [get_property [get_lib_cells -of_objects $cell] is_inverter]
            foreach out [get_pins -of_objects $cell -filter "direction==output"] {
                if {$name in [lmap found [get_property $out clocks] {get_name $found}]} {
                    lappend tree_pins $out
                    lappend queue [get_nets -of_objects $out] [expr {$parity ^ $inverting}]
                }
            }
        }
    }

    # Latency and skew
    set latencies {}
    foreach {pin parity} $sinks {
        if {$parity} {
            set latency [expr {[get_property $pin arrival_max_fall] - $half_period}]
        } else {
            set latency [get_property $pin arrival_max_rise]
        }
        lappend latencies [list $latency [get_full_name $pin]]
    }
    if {[llength $latencies] == 0} {
        say "FAIL  $name reaches no register or macro clock pin"
        incr failures
        continue
    }
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] earliest earliest_pin
    lassign [lindex $latencies end] latest latest_pin
    set skew [expr {$latest - $earliest}]

    # Slew over every tree pin
    set worst_slew 0.0
    set worst_pin ""
    set slews {}
    foreach pin $tree_pins {
        set slew [get_property $pin slew_max]
        lappend slews [list $slew [get_full_name $pin]]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }

    # Slew at the register and macro clock pins, which sign-off holds to
    # its own limit at tt
    set sink_slew 0.0
    set sink_slew_pin ""
    foreach {pin parity} $sinks {
        set slew [get_property $pin slew_max]
        if {$slew > $sink_slew} {
            set sink_slew $slew
            set sink_slew_pin [get_full_name $pin]
        }
    }

    # Checks
    set result {}
    if {![dict exists $limits $name]} {
        lappend result "no limit"
        lassign {{} {}} skew_limit insertion_limit
    } else {
        lassign [dict get $limits $name] skew_limit insertion_limit
    }
    if {$skew_limit ne "" && $skew > $skew_limit} {
        lappend result skew
    }
    if {$insertion_limit ne "" && $latest > $insertion_limit} {
        lappend result insertion
    }
    lassign [slew_limit $name] max_slew slew_source
    set over {}
    if {$max_slew eq ""} {
        lappend result "no slew limit"
    } else {
        foreach entry [lsort -real -index 0 -decreasing $slews] {
            if {[lindex $entry 0] > $max_slew} {
                lappend over $entry
            }
        }
        if {[llength $over] > 0} {
            lappend result "slew ([llength $over] pins)"
        }
    }
    if {[llength $result] > 0} {
        incr failures [llength $result]
        set verdict "FAIL [join $result {, }]"
    } else {
        set verdict PASS
    }

    lappend clock_rows [list $name [expr {[llength $sinks] / 2}] $macro_sinks $earliest $latest \
        $insertion_limit $skew $skew_limit [llength $tree_pins] $worst_slew $max_slew $verdict]
    lappend details "$name earliest $earliest_pin ([format %.3f $earliest])"
    lappend details "$name latest   $latest_pin ([format %.3f $latest])"
    lappend details "$name slowest edge at $worst_pin ([format %.3f $worst_slew])"
    lappend details "$name slowest clock-pin edge at $sink_slew_pin ([format %.3f $sink_slew])"
    foreach entry [lrange $over 0 4] {
        lappend details "$name over the slew limit: [lindex $entry 1] ([format %.3f [lindex $entry 0]])"
    }
}

# Every clock with a limit must be in the SDC
set sdc_clocks [lmap clock [all_clocks] {get_name $clock}]
set absent {}
foreach name [dict keys $limits] {
    if {$name ni $sdc_clocks} {
        lappend absent $name
        say "FAIL  $name has limits but no clock in the SDC"
    }
}
if {[llength $absent] > 0} {
    incr failures [llength $absent]
    say
}

# Table
proc limit_text {value} {
    if {$value eq ""} {
        return -
    }
    return [format %.3f $value]
}
say "latency of the rising edge at the port to each sink, late arrivals with the SDC's derates, ns"
say "skew is the latest minus the earliest of these late latencies over the sinks of the clock, so no early derate enters it"
say [format "%-10s %6s %6s %7s %7s %7s %7s %7s %6s %7s %7s  %s" \
    clock sinks macros min max limit skew limit "pins" slew limit result]
foreach row $clock_rows {
    lassign $row name sinks macros earliest latest insertion_limit skew skew_limit pins worst_slew max_slew verdict
    say [format "%-10s %6d %6d %7.3f %7.3f %7s %7.3f %7s %6d %7.3f %7s  %s" \
        $name $sinks $macros $earliest $latest [limit_text $insertion_limit] \
        $skew [limit_text $skew_limit] $pins $worst_slew [limit_text $max_slew] $verdict]
}
say
set slew_sources [lsort -unique [lmap {name limit source} $transition_limits {string cat "$source $limit ns"}]]
if {[llength $slew_sources] == 0} {
    say "slew limit from the SDC: none, so every clock fails its slew check"
} else {
    say "slew limit from the SDC: [join $slew_sources {, }]"
}
say
foreach line $details {
    say $line
}
say

if {$failures > 0} {
    say "clock report: FAIL ($failures)"
    exit 1
}
say "clock report: PASS"
