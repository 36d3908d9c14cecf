# Gray-coded crossings, launch flop to first synchronizer stage

source [file join [file dirname [info script]] report_setup.tcl]

set max_delay  [report_env GRAY_MAX_DELAY 6.0]
set max_spread [report_env GRAY_MAX_SPREAD 2.0]
set corners {ss ff}
# GRAY_BITS=1 also lists each bit's late and early delay, ahead of its bus
set show_bits [report_env GRAY_BITS 0]

set setup [open_design $corners]
report_header "Gray bus report" $setup
say [format "limits       %.3f ns per bit, %.3f ns between the bits of a bus" $max_delay $max_spread]
say

# Buses
# name, width, launch clock, capture clock, bus nets, first synchronizer stage
set buses {
    lane0_wr_gray    4 lane0_clk core_clk {lane0_wr_gray[*]}   {u_reader/g_lane[0].u_pointer_sync/stage1[*}
    lane1_wr_gray    4 lane1_clk core_clk {lane1_wr_gray[*]}   {u_reader/g_lane[1].u_pointer_sync/stage1[*}
    lane2_wr_gray    4 lane2_clk core_clk {lane2_wr_gray[*]}   {u_reader/g_lane[2].u_pointer_sync/stage1[*}
    fifo_write_gray  9 core_clk  usb_clk  {u_fifo/write_gray[*]} {u_fifo/u_write_sync/stage1[*}
    fifo_read_gray   9 usb_clk   core_clk {u_fifo/read_gray[*]}  {u_fifo/u_read_sync/stage1[*}
    count_gray      48 usb_clk   core_clk {count_gray[*]}       {u_stamp/u_gray_sync/stage1[*}
}

# Entries added for a trial or the fault run, in the same six fields
set extra_buses [report_env GRAY_EXTRA_BUSES]
if {[llength $extra_buses] % 6 != 0} {
    error "GRAY_EXTRA_BUSES needs six fields per bus, got [llength $extra_buses]: $extra_buses"
}
lappend buses {*}$extra_buses

set failures 0
proc fail {message} {
    incr ::failures
    say "FAIL  $message"
}

proc clock_names {pin} {
    return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

proc bit_index {name} {
    if {[regexp {\[(\d+)\][^\[]*$} $name -> bit]} {
        return $bit
    }
    return -1
}

# Matching
say "matched buses"
say [format "%-16s %5s %5s  %-10s %-10s %-22s %s" bus nets flops launch capture "bus nets" "first stage"]
set matched {}
foreach {bus width launch_clock capture_clock net_pattern stage_pattern} $buses {
    set nets [get_nets -quiet $net_pattern]
    set stages [get_cells -quiet $stage_pattern]
    say [format "%-16s %5d %5d  %-10s %-10s %-22s %s" $bus [llength $nets] [llength $stages] \
        $launch_clock $capture_clock $net_pattern [string map {"\[*" ""} $stage_pattern]]

    set net_of {}
    foreach net $nets {
        dict set net_of [bit_index [get_full_name $net]] $net
    }
    set stage_of {}
    foreach stage $stages {
        dict set stage_of [bit_index [get_full_name $stage]] $stage
    }
    set complete 1
    for {set bit 0} {$bit < $width} {incr bit} {
        if {![dict exists $net_of $bit] || ![dict exists $stage_of $bit]} {
            set complete 0
        }
    }
    if {!$complete || [llength $nets] != $width || [llength $stages] != $width} {
        fail "$bus: expected $width bits, matched [llength $nets] nets and [llength $stages] first-stage flops"
        continue
    }

    # Each first stage must see exactly one flop, on the named net
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        set stage_name [get_full_name [dict get $stage_of $bit]]
        set data_pin [get_pins -quiet "$stage_name/D"]
        if {$data_pin eq ""} {
            fail "$bus\[$bit\]: $stage_name has no D pin"
            continue
        }
        set starts [get_fanin -to $data_pin -startpoints_only -flat]
        set fanin_nets [lsort -unique [lmap pin [get_fanin -to $data_pin -flat] {get_full_name [get_nets -of_objects $pin]}]]
        set net_name [get_full_name [dict get $net_of $bit]]
        if {[llength $starts] != 1 || ![get_property [lindex $starts 0] is_register_clock]} {
            fail "$bus\[$bit\]: $stage_name/D is driven from [llength $starts] startpoints ([lmap pin $starts {get_full_name $pin}])"
            continue
        }
        set launch_pin [lindex $starts 0]
        if {$net_name ni $fanin_nets} {
            fail "$bus\[$bit\]: net $net_name does not reach $stage_name/D"
            continue
        }
        if {[clock_names $launch_pin] ne [list $launch_clock]} {
            fail "$bus\[$bit\]: [get_full_name $launch_pin] is clocked by [clock_names $launch_pin], not $launch_clock"
            continue
        }
        set capture_pin [get_pins "$stage_name/CLK"]
        if {[clock_names $capture_pin] ne [list $capture_clock]} {
            fail "$bus\[$bit\]: $stage_name is clocked by [clock_names $capture_pin], not $capture_clock"
            continue
        }
        dict set bits $bit [list $launch_pin $data_pin]
    }
    if {[dict size $bits] == $width} {
        dict set matched $bus $bits
    }
}
say

# Delays
# A delay is the arrival at D less the clock arrival at the launch pin, at
# one corner and side. The min path is unconstrained (false for hold), so its
# path end carries no clock latency, and the launch pin's arrival is read
# from the path's own clock section instead. Ideal clocks start the data at
# zero whatever that section shows. The spread sets the late delay of the
# slowest bit against the early delay of the fastest, so the derates count
# against it.
proc bit_delay {launch_pin data_pin corner side} {
    sta::redirect_string_begin
    report_checks -from $launch_pin -to $data_pin -path_delay $side -scenes $corner \
        -unconstrained -format json
    set report [sta::redirect_string_end]

    set clock_start [string first {"source_clock_path"} $report]
    set data_start [string first {"source_path"} $report]
    set data_end [string first {"target_clock"} $report]
    if {$clock_start < 0 || $data_start < 0} {
        return ""
    }
    if {$data_end < 0} {
        set data_end [string length $report]
    }
    set clock_path [string range $report $clock_start $data_start]
    set data_path [string range $report $data_start $data_end]

    set launch_at [string first "\"pin\": \"[get_full_name $launch_pin]\"" $clock_path]
    if {$launch_at < 0 || ![regexp -start $launch_at {"arrival": ([-+.e0-9]+)} $clock_path -> launch]} {
        return ""
    }
    if {!$::clock_tree_built} {
        set launch 0.0
    }
    set arrivals [regexp -all -inline {"arrival": ([-+.e0-9]+)} $data_path]
    if {[llength $arrivals] == 0} {
        return ""
    }
    return [expr {([lindex $arrivals end] - $launch) * 1e9}]
}

say [format "%-6s %-16s %4s %8s %8s %8s  %-12s %s" corner bus bits "max ns" "min ns" "spread" result "slowest bit"]
foreach corner $corners {
    dict for {bus bits} $matched {
        set late {}
        set early {}
        set slowest ""
        dict for {bit pins} $bits {
            lassign $pins launch_pin data_pin
            set max_bit [bit_delay $launch_pin $data_pin $corner max]
            set min_bit [bit_delay $launch_pin $data_pin $corner min]
            if {$max_bit eq "" || $min_bit eq ""} {
                fail "$bus\[$bit\] at $corner: no path or clock arrival from [get_full_name $launch_pin] to [get_full_name $data_pin]"
                continue
            }
            if {$min_bit <= 0.0 || $max_bit < $min_bit} {
                fail "$bus\[$bit\] at $corner: delays out of order (max [format %.3f $max_bit], min [format %.3f $min_bit])"
                continue
            }
            if {$show_bits} {
                say [format "bit    %-6s %-20s %8.3f %8.3f  %s" $corner "$bus\[$bit\]" $max_bit $min_bit \
                    [get_full_name [get_cells -of_objects $launch_pin]]]
            }
            if {$late eq "" || $max_bit > [tcl::mathfunc::max {*}$late]} {
                set slowest "$bus\[$bit\] from [get_full_name [get_cells -of_objects $launch_pin]]"
            }
            lappend late $max_bit
            lappend early $min_bit
        }
        if {[llength $late] != [dict size $bits]} {
            continue
        }
        set longest [tcl::mathfunc::max {*}$late]
        set shortest [tcl::mathfunc::min {*}$early]
        set spread [expr {$longest - $shortest}]
        set result PASS
        if {$longest > $max_delay} {
            set result "FAIL delay"
            incr failures
        }
        if {$spread > $max_spread} {
            set result [expr {$result eq "PASS" ? "FAIL spread" : "$result, spread"}]
            incr failures
        }
        say [format "%-6s %-16s %4d %8.3f %8.3f %8.3f  %-12s %s" \
            $corner $bus [dict size $bits] $longest $shortest $spread $result $slowest]
    }
}
say

if {$failures > 0} {
    say "gray bus report: FAIL ($failures)"
    exit 1
}
say "gray bus report: PASS"
