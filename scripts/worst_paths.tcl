# Worst path of each path class in the sign-off run of record

set this_script [file normalize [info script]]

# Session of one mode and corner
# Sign-off's own script is run with only its output folder moved, so that the
# design, Liberty, parasitics, derates and SDC are loaded exactly as sign-off
# loaded them. The queries below are appended to it.
if {[info exists ::env(WORST_PATHS_STA)]} {
    set session [file normalize $::env(WORST_PATHS_DIR)]
    set side $::env(WORST_PATHS_CHECK)
    file mkdir $session

    set channel [open $::env(WORST_PATHS_STA)]
    set script [read $channel]
    close $channel
    foreach {name value} [list here $session facts $session/sta.tsv] {
        set line [string map {\\ \\\\ & \\&} [list set ::so::$name $value]]
        if {[regsub -all -line "^set ::so::$name .*\$" $script $line script] != 1} {
            error "$::env(WORST_PATHS_STA) does not set ::so::$name exactly once"
        }
    }
    set channel [open $session/sta.tcl w]
    puts -nonewline $channel $script
    close $channel
    source $session/sta.tcl

    # Sign-off's warning hook writes to its facts file, which its script
    # closes at the end, so the hook gets a file of its own.
    set ::so::out [open $session/after.tsv w]

    set results [open $session/paths.tsv w]
    proc record {args} {
        puts $::results [join [lmap word $args {string map {\t { } \n { }} $word}] \t]
    }
    proc plain {name} {
        return [string map {\\ {}} $name]
    }
    proc object_name {object} {
        if {[sta::object_type $object] eq "Clock"} {
            return [get_name $object]
        }
        return [get_full_name $object]
    }

    # Nets without parasitics
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set section ""
    set unannotated {}
    foreach line [split [string trimright $text \n] \n] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
            set section whole
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
            set section partial
        } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
            dict set unannotated [plain $driver] [list $section $driver]
        } elseif {$section ne "partial" || ![regexp {^  \S+$} $line]} {
            error "unparsed line in the annotation report: '$line'"
        }
    }
    if {$section ne "partial"} {
        error "no annotation counts in '$text'"
    }
    # Loads are counted in the database, where a floating output has no net
    set block [ord::get_db_block]
    dict for {name entry} $unannotated {
        lassign $entry section driver
        set pin [get_pins -quiet $driver]
        if {$pin eq ""} {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "unannotated driver $driver not found in the netlist"
            }
            set pin [sta::get_port_pin [get_ports $driver]]
            set net [$bterm getNet]
        } else {
            set net [[sta::sta_to_db_pin $pin] getNet]
        }
        set loads 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                incr loads [$iterm isInputSignal]
            }
            foreach bterm [$net getBTerms] {
                incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
            }
        }
        if {$loads == 0} {
            set kind "no load"
        } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
            set kind constant
        } else {
            set kind timed
        }
        record unannotated $section $kind $name [expr {$net eq "NULL" ? "" : [$net getName]}]
    }

    # Worst path of a query, lowest slack over the groups it returns
    proc worst {args} {
        set found ""
        foreach end [find_timing_paths -path_delay $::side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
            if {$found eq "" || [$end slack] < [$found slack]} {
                set found $end
            }
        }
        return $found
    }

    proc record_path {class label end} {
        if {[$end is_path_delay]} {
            set group "path delay"
        } elseif {[$end check_role] in {recovery removal}} {
            set group asynchronous
        } elseif {[$end is_gated_clock]} {
            set group "gated clock"
        } else {
            set group [get_name [$end target_clk]]
        }
        # Data path with its launch clock, then the capture clock
        set pins [[$end path] pins]
        if {[$end target_clk_path] ne "NULL"} {
            lappend pins {*}[[$end target_clk_path] pins]
        }
        set through {}
        foreach pin $pins {
            set name [plain [get_full_name $pin]]
            if {[dict exists $::unannotated $name]} {
                lappend through $name
            }
        }
        record path $class $label $group [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]] [format %.6f [expr {[$end slack] * 1e9}]] \
            [join [lsort -unique $through]]
    }

    # Clock order of the report, then any clock the SDC adds
    set clocks {}
    foreach name {core_clk lane0_clk lane1_clk lane2_clk usb_clk hclk} {
        if {[sta::find_clock $name] ne "NULL"} {
            lappend clocks $name
        }
    }
    foreach clock [all_clocks] {
        if {[get_name $clock] ni $clocks} {
            lappend clocks [get_name $clock]
        }
    }

    # Paths within a clock's group
    # One search per class gives the worst path of every group. Inputs to
    # outputs are reported only where such paths exist.
    set registers [all_registers -clock_pins]
    set register_inputs [all_registers -data_pins]
    set inputs [all_inputs]
    set outputs [all_outputs]
    foreach {class from to} [list "reg to reg" $registers $register_inputs "in to reg" $inputs $register_inputs \
                                 "reg to out" $registers $outputs "in to out" $inputs $outputs] {
        set ends {}
        foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -from $from -to $to] {
            if {![$end is_path_delay] && ![$end is_gated_clock] && [$end check_role] ni {recovery removal}} {
                dict set ends [get_name [$end target_clk]] $end
            }
        }
        foreach clock $clocks {
            if {[dict exists $ends $clock]} {
                record_path $class $clock [dict get $ends $clock]
            } elseif {$class ne "in to out"} {
                record empty $class $clock
            }
        }
        if {$class eq "in to out" && [dict size $ends] == 0} {
            record none $class
        }
    }

    # Max delay bounds and hold false paths, as the timer holds them
    # The SDC sign-off wrote back is read with each exception command
    # replaced, so that its object lists are built by the timer itself.
    set exceptions {}
    proc exception {command args} {
        set entry [dict create command $command from {} to {} through 0 hold 1]
        for {set at 0} {$at < [llength $args]} {incr at} {
            set word [lindex $args $at]
            switch -glob -- $word {
                -from - -to {
                    dict set entry [string range $word 1 end] [concat {*}[lindex $args [incr at]]]
                }
                -through - -rise_through - -fall_through {
                    dict set entry through 1
                    incr at
                }
                -rise_from - -fall_from - -rise_to - -fall_to {
                    error "$command $word is not handled: $args"
                }
                -setup {
                    dict set entry hold 0
                }
                -* {}
                default {}
            }
        }
        lappend ::exceptions $entry
    }
    set channel [open $session/effective.sdc]
    set command ""
    foreach line [split [read $channel] \n] {
        append command $line \n
        if {[string index $line end] eq "\\"} {
            continue
        }
        set word [lindex [split [string trim $command]] 0]
        if {$word in {set_max_delay set_false_path}} {
            uplevel #0 [string replace [string trim $command] 0 [string length $word]-1 "exception $word"]
        }
        set command ""
    }
    close $channel

    proc hold_false {from to} {
        foreach entry $::exceptions {
            if {[dict get $entry command] ne "set_false_path" || ![dict get $entry hold] || [dict get $entry through]} {
                continue
            }
            set covered 1
            foreach {key objects} [list from $from to $to] {
                set listed [lmap object [dict get $entry $key] {object_name $object}]
                if {[llength $listed] == 0} {
                    continue
                }
                foreach object $objects {
                    if {[object_name $object] ni $listed} {
                        set covered 0
                    }
                }
                if {[llength $objects] == 0} {
                    set covered 0
                }
            }
            if {$covered} {
                return 1
            }
        }
        return 0
    }

    set bounds 0
    foreach entry $exceptions {
        if {[dict get $entry command] ne "set_max_delay"} {
            continue
        }
        incr bounds
        set from [dict get $entry from]
        set to [dict get $entry to]
        set from_clocks [expr {[llength $from] > 0 && [lsearch -not -exact [lmap object $from {sta::object_type $object}] Clock] < 0}]
        set to_clocks [expr {[llength $to] > 0 && [lsearch -not -exact [lmap object $to {sta::object_type $object}] Clock] < 0}]
        if {[dict get $entry through] || [llength $from] == 0} {
            error "set_max_delay with -through or without -from is not handled"
        }
        # Each clock pair of a bound gets a line of its own
        set pairs {}
        if {$from_clocks && $to_clocks} {
            foreach launch $from {
                foreach capture $to {
                    lappend pairs [list $launch] [list $capture] "[get_name $launch]>[get_name $capture]"
                }
            }
        } else {
            set launch [expr {$from_clocks ? [join [lmap object $from {get_name $object}] ,] : "ports"}]
            set capture [expr {$to_clocks ? [join [lmap object $to {get_name $object}] ,] : ([llength $to] ? "pins" : "any")}]
            lappend pairs $from $to $launch>$capture
        }
        foreach {launch capture label} $pairs {
            set limits [list -from $launch]
            if {[llength $capture]} {
                lappend limits -to $capture
            }
            if {$side eq "max"} {
                set end ""
                if {[sta::is_path_group_name "path delay"]} {
                    set end [worst -path_group [list "path delay"] {*}$limits]
                }
            } else {
                set end [worst {*}$limits]
            }
            if {$end ne ""} {
                record_path "max delay" $label $end
            } elseif {$side eq "min" && [hold_false $launch $capture]} {
                record false "max delay" $label
            } else {
                record empty "max delay" $label
            }
        }
    }
    if {$bounds == 0} {
        record empty "max delay" any
    }

    # Recovery and removal
    set checked 0
    foreach clock $clocks {
        set end ""
        if {[sta::is_path_group_name asynchronous]} {
            set end [worst -path_group asynchronous -to [get_clocks $clock]]
        }
        if {$end ne ""} {
            record_path "async reset" $clock $end
            incr checked
        }
    }
    if {!$checked} {
        record empty "async reset" any
    }

    record groups {*}[sta::path_group_names]
    record end
    close $results
    exit
}

source [file join [file dirname $this_script] report_setup.tcl]

# Sessions
# Setup is read at the slow corner and hold at the fast one, each mode and
# corner in an openroad session of its own.
set signoff [file normalize [report_env SIGNOFF_OUT $report_root/build/signoff/avts]]
if {[report_env REPORT_OUT] eq ""} {
    error "set REPORT_OUT to the report file"
}
set work [file rootname [file normalize [report_env REPORT_OUT]]]
set session_limit [report_env WORST_PATHS_TIMEOUT 3600]
set parallel [report_env REPORT_THREADS 1]
set modes {func shift}

say "Worst paths of the sign-off run, setup at the slow corner and hold at the fast corner"
say [format "%-12s %s" sign-off $signoff]
say [format "%-12s %s" sessions $work]
say

set failures {}
proc fail {text} {
    lappend ::failures "FAIL  $text"
}

set sessions {}
foreach mode $modes {
    set roles {}
    foreach folder [lsort [glob -nocomplain -type d $signoff/timing/$mode/*]] {
        set sta $folder/sta.tcl
        if {![file readable $sta]} {
            fail "$mode [file tail $folder]: no sign-off script $sta"
            continue
        }
        set channel [open $sta]
        set text [read $channel]
        close $channel
        if {![regexp {"SIGNOFF_ROLE" "(\w+)"} $text -> role]} {
            fail "$mode [file tail $folder]: sta.tcl names no corner role"
            continue
        }
        dict lappend roles $role [file tail $folder]
    }
    foreach {role side check} {slow max setup fast min hold} {
        set corners [expr {[dict exists $roles $role] ? [dict get $roles $role] : {}}]
        if {[llength $corners] != 1} {
            fail "$mode: [llength $corners] $role corners under $signoff/timing/$mode, one expected"
            continue
        }
        set corner [lindex $corners 0]
        lappend sessions [list $mode $corner $side $check]
    }
}

# Each session takes one thread, and REPORT_THREADS of them run at a time
set waiting $sessions
set running 0
set status {}
proc start_next {} {
    global waiting running signoff work session_limit this_script
    if {[llength $waiting] == 0} {
        return
    }
    set waiting [lassign $waiting session]
    lassign $session mode corner side check
    set folder $work/$mode/$corner
    file mkdir $folder
    set command [list env -u REPORT_OUT WORST_PATHS_STA=$signoff/timing/$mode/$corner/sta.tcl \
        WORST_PATHS_DIR=$folder WORST_PATHS_CHECK=$side \
        timeout $session_limit openroad -no_splash -no_init -threads 1 -exit $this_script]
    set channel [open |[concat $command [list 2>@1]] r]
    fconfigure $channel -blocking 0
    set log [open $folder/session.log w]
    fileevent $channel readable [list session_output $channel $log $session]
    incr running
}
proc session_output {channel log session} {
    while {[gets $channel line] >= 0} {
        puts $log $line
    }
    if {![eof $channel]} {
        return
    }
    fconfigure $channel -blocking 1
    set code 0
    if {[catch {close $channel} message options]} {
        set error [dict get $options -errorcode]
        set code [expr {[lindex $error 0] eq "CHILDSTATUS" ? [lindex $error 2] : $message}]
    }
    close $log
    dict set ::status $session $code
    incr ::running -1
    start_next
}

set started [clock seconds]
for {set slot 0} {$slot < $parallel} {incr slot} {
    start_next
}
while {$running > 0} {
    vwait running
}
set minutes [expr {([clock seconds] - $started) / 60.0}]

# Sign-off's reports
# Worst slack of each path group, from report_checks with -format
# full_clock_expanded, in which every path has one group and one slack line.
proc report_worst {file} {
    if {![file readable $file]} {
        error "missing"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set group ""
    set worst {}
    set starts 0
    set slacks 0
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: } $line]} {
            incr starts
            set group ""
        } elseif {[regexp {^Path Group: (.+)$} $line -> name]} {
            set group $name
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
            if {$group eq ""} {
                error "slack line without a path group"
            }
            incr slacks
            if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
                dict set worst $group $slack
            }
            set group ""
        } elseif {[regexp {slack} $line]} {
            error "unparsed slack line '$line'"
        }
    }
    if {$starts == 0 || $starts != $slacks} {
        error "$starts paths and $slacks slack lines"
    }
    return $worst
}

# Reset inputs that a mode's case analysis holds inactive
# A mode that holds every reset input of design.json (the shift mode) has no
# recovery or removal path, and its table says so instead of failing.
package require json
set channel [open $report_root/design.json]
set design [json::json2dict [read $channel]]
close $channel
set reset_ports [list [dict get $design reset port]]
foreach reset [dict get $design more_resets] {
    lappend reset_ports [dict get $reset port]
}

proc resets_held {mode} {
    set held {}
    set channel [open $::report_root/constraints/avts_$mode.sdc]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_case_analysis\s+1\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> ports]} {
            lappend held {*}$ports
        }
    }
    close $channel
    foreach port $::reset_ports {
        if {$port ni $held} {
            return 0
        }
    }
    return 1
}

# Table
set class_order {"reg to reg" "in to reg" "reg to out" "in to out" "max delay" "async reset"}
set rows {}
set checks {}
set notes {}
foreach session $sessions {
    lassign $session mode corner side check
    set folder $work/$mode/$corner
    set where "$mode $corner"
    set code [dict get $status $session]
    if {$code ne "0"} {
        fail "$where: session ended with status $code, see $folder/session.log"
    }
    if {![file readable $folder/paths.tsv]} {
        fail "$where: the session wrote no paths"
        continue
    }
    set channel [open $folder/paths.tsv]
    set records [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $records end] ne "end"} {
        fail "$where: the session's path list is incomplete"
    }

    set found {}
    set lines {}
    set counts {}
    set timed {}
    foreach record $records {
        set fields [split $record \t]
        switch -- [lindex $fields 0] {
            path {
                lassign $fields - class label group start end slack through
                set word [expr {$class eq "async reset" ? ($side eq "max" ? "recovery" : "removal") : $check}]
                lappend lines [list $class $label [list $mode $corner $word $class $label $start $end [format %.3f $slack]]]
                if {![dict exists $found $group] || $slack < [dict get $found $group]} {
                    dict set found $group $slack
                }
                if {$through ne ""} {
                    fail "$where: the $check path of $class $label runs through nets without parasitics, driven by $through"
                }
            }
            false {
                lassign $fields - class label
                lappend lines [list $class $label [list $mode $corner $check $class $label "no hold check (false path)" "" -]]
            }
            empty {
                lassign $fields - class label
                if {$class eq "async reset" && [resets_held $mode]} {
                    lappend lines [list $class $label [list $mode $corner $check $class $label "no path (every reset input held by case analysis)" "" -]]
                } else {
                    fail "$where: no $check path for $class $label"
                }
            }
            none {
                lappend notes "$where: no $check path from an input to an output"
            }
            unannotated {
                lassign $fields - section kind driver net
                dict incr counts $kind
                if {$kind eq "timed"} {
                    lappend timed $net
                }
            }
            groups - end {}
            default {
                fail "$where: unparsed session record '$record'"
            }
        }
    }
    foreach class $class_order {
        foreach line $lines {
            if {[lindex $line 0] eq $class} {
                lappend rows [lindex $line 2]
            }
        }
    }

    # Cross-check against sign-off's own report
    set report $signoff/timing/$mode/$corner/$check.rpt
    if {[catch {report_worst $report} worst]} {
        fail "$where: $check.rpt unreadable ($worst): $report"
        set worst {}
        set found {}
    }
    foreach group [lsort -unique [concat [dict keys $worst] [dict keys $found]]] {
        set theirs [expr {[dict exists $worst $group] ? [dict get $worst $group] : ""}]
        set ours [expr {[dict exists $found $group] ? [dict get $found $group] : ""}]
        if {$theirs eq "" || $ours eq ""} {
            set result FAIL
            fail "$where: group $group is [expr {$theirs eq "" ? "not in $check.rpt" : "in $check.rpt but in no class here"}]"
        } elseif {abs($theirs - $ours) > 0.001 + 1e-9} {
            set result FAIL
            fail "$where: group $group worst $check slack [format %.4f $ours] ns here, $theirs ns in $check.rpt"
        } else {
            set result PASS
        }
        lappend checks [list $mode $corner $check.rpt $group \
            [expr {$theirs eq "" ? "-" : [format %.4f $theirs]}] [expr {$ours eq "" ? "-" : [format %.4f $ours]}] $result]
    }

    # The replay's own report, beside sign-off's
    set replayed $folder/$check.rpt
    set same [expr {[file readable $replayed] && [file readable $report]}]
    if {$same} {
        set channel [open $replayed]
        set text [read $channel]
        close $channel
        set channel [open $report]
        set same [expr {$text eq [read $channel]}]
        close $channel
    }
    lappend notes "$where: the replayed $check.rpt [expr {$same ? "is identical to" : "differs from"}] sign-off's"

    # Parasitics
    # OpenSTA stops printing a message after 1000 times, so a count that
    # reaches the limit is a lower bound.
    set missing {}
    set capped ""
    unset -nocomplain spef_message
    if {[file readable $folder/session.log]} {
        set channel [open $folder/session.log]
        foreach line [split [read $channel] \n] {
            if {[regexp {^\[WARNING (STA-\d+)\] \S+\.spef line \d+, net (\S+) not found} $line -> id net]} {
                dict set missing $net 1
                set spef_message $id
            } elseif {[info exists spef_message] && [string match "\\\[WARNING $spef_message\\\] message limit*" $line]} {
                set capped "at least "
            }
        }
        close $channel
    }
    set total 0
    dict for {kind count} $counts {
        incr total $count
    }
    set parts [lmap kind {"no load" constant timed} {
        format "%d %s" [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}] $kind
    }]
    lappend notes "$where: $capped[dict size $missing] SPEF nets not in the database[expr {[dict size $missing] ? " ([join [dict keys $missing]])" : ""}]"
    lappend notes "$where: $total driver nets without parasitics, [join $parts {, }][expr {[llength $timed] ? " ([join $timed])" : ""}], listed in $folder/paths.tsv"
}

set widths {}
foreach row $rows {
    foreach value $row column {0 1 2 3 4 5 6 7} {
        if {![dict exists $widths $column] || [string length $value] > [dict get $widths $column]} {
            dict set widths $column [string length $value]
        }
    }
}
set headings {mode corner check class clock startpoint endpoint slack}
foreach value $headings column {0 1 2 3 4 5 6 7} {
    if {![dict exists $widths $column] || [string length $value] > [dict get $widths $column]} {
        dict set widths $column [string length $value]
    }
}
proc row_text {row} {
    set cells {}
    foreach value $row column {0 1 2 3 4 5 6 7} {
        set width [dict get $::widths $column]
        lappend cells [format [expr {$column == 7 ? "%${width}s" : "%-${width}s"}] $value]
    }
    return [string trimright [join $cells "  "]]
}
say "worst path of each class, slack in ns"
say [row_text $headings]
foreach row $rows {
    say [row_text $row]
}
say

say "worst slack of each path group against sign-off's report, ns"
say [format "%-6s %-13s %-10s %-13s %9s %9s  %s" mode corner report group sign-off here result]
foreach row $checks {
    say [format "%-6s %-13s %-10s %-13s %9s %9s  %s" {*}$row]
}
say

foreach note $notes {
    say "note  $note"
}
say [format "note  %d sessions in %.1f min" [llength $sessions] $minutes]
say

foreach line $failures {
    say $line
}
if {[llength $failures] > 0} {
    say
    say "worst paths report: FAIL ([llength $failures])"
    exit 1
}
say "worst paths report: PASS"
