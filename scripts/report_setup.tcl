# Session setup shared by the timing reports

set report_root [file normalize [file join [file dirname [info script]] ..]]

proc report_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Report lines go to the log and, with REPORT_OUT set, to a file of their own
set report_channel ""
if {[report_env REPORT_OUT] ne ""} {
    file mkdir [file dirname [report_env REPORT_OUT]]
    set report_channel [open [report_env REPORT_OUT] w]
}

proc say {{line ""}} {
    puts $line
    if {$::report_channel ne ""} {
        puts $::report_channel $line
        flush $::report_channel
    }
}

# Corners
# The slow corner goes with max RC and the fast one with min RC in the SPEF
# files. Estimated parasitics have the platform's layer RC at both.
set corner_lib(ss) sky130_fd_sc_hd__ss_100C_1v60
set corner_lib(ff) sky130_fd_sc_hd__ff_n40C_1v95

proc corner_name {corner} {
    return [string map {sky130_fd_sc_hd__ ""} $::corner_lib($corner)]
}

# Opens the database at the given corners and reads the SDC. The clock tree
# counts as built when no clock port drives registers directly.
proc open_design {corners} {
    global report_root corner_lib

    set database [report_env REPORT_DB]
    if {$database eq "" || ![file exists $database]} {
        error "no database: set REPORT_DB to an .odb file (got '$database')"
    }
    set sdc [report_env AVTS_SDC $report_root/constraints/avts_func.sdc]
    set views [report_env AVTS_VIEWS $report_root/build/flow/views]
    set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
    set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

    read_db $database
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_lib/$corner_lib($corner).lib
        # The SRAMs have a typical view only, so it serves every corner
        foreach sram $srams {
            read_liberty -corner $corner $views/${sram}_TT_1p8V_25C.lib
        }
    }

    set block [ord::get_db_block]
    set placed 0
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
            set placed 1
            break
        }
    }
    if {!$placed} {
        error "$database holds no placed cells"
    }

    set direct 0
    foreach clock_port {core_clk lane0_clk lane1_clk lane2_clk usb_clk hclk} {
        set bterm [$block findBTerm $clock_port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock port $clock_port is missing or unconnected"
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                incr direct
            }
        }
    }
    set ::clock_tree_built [expr {$direct == 0}]

    # Parasitics
    # Both SPEF settings go together, even for a session that times one
    # corner, so that a half-given pair never falls back to the estimate.
    set given [lmap corner {ss ff} {expr {[report_env REPORT_SPEF_[string toupper $corner]] ne ""}}]
    if {[lsort -unique $given] eq {0 1}} {
        error "SPEF given for one corner only: set REPORT_SPEF_SS and REPORT_SPEF_FF together"
    }
    set spef_files {}
    foreach corner $corners {
        set spef [report_env REPORT_SPEF_[string toupper $corner]]
        if {$spef eq ""} {
            continue
        }
        if {![file readable $spef]} {
            error "SPEF for $corner not found: $spef"
        }
        dict set spef_files $corner [file normalize $spef]
    }
    if {[dict size $spef_files] > 0} {
        dict for {corner spef} $spef_files {
            read_corner_spef $corner $spef
        }
        set parasitics "SPEF, [join [lmap {corner spef} $spef_files {string cat "$corner " $spef}] {, }]"
    } else {
        source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
        # Placement estimates are for trying a script on an early database
        if {[report_env REPORT_ESTIMATE] eq "placement"} {
            estimate_parasitics -placement
            set parasitics "estimated from placement (platform wire RC at every corner)"
        } else {
            set_routing_layers -signal met1-met4 -clock met3-met4
            set_global_routing_layer_adjustment met1 0.45
            set_global_routing_layer_adjustment met2 0.35
            set_global_routing_layer_adjustment met3-met4 0.1
            global_route -allow_congestion
            estimate_parasitics -global_routing
            set parasitics "estimated after global routing (platform layer RC at every corner)"
        }
    }

    read_sdc $sdc

    set tree [expr {$::clock_tree_built ? "propagated clocks" : "no clock tree, ideal clocks"}]
    set libraries [join [lmap corner $corners {string cat "$corner " [corner_name $corner]}] ", "]
    return [list $database $sdc $parasitics $tree $libraries]
}

# Reads one corner's SPEF and checks that it covers the netlist.
# A SPEF of another netlist reads without an error, because OpenSTA only warns
# about each net or pin it cannot find. Any warning therefore fails the read.
# read_spef is called without -name, because named parasitics are kept apart
# and the corner would then be timed on pin loads alone.
proc read_corner_spef {corner spef} {
    utl::redirectStringBegin
    set code [catch {read_spef -corner $corner $spef} result]
    set messages [string trimright [utl::redirectStringEnd] \n]
    if {$messages ne ""} {
        puts $messages
    }
    if {$code} {
        error "SPEF for $corner unreadable: $spef: [lindex [split $messages \n] 0] $result"
    }
    set warnings [regexp -all -line {^\[(WARNING|ERROR)} $messages]
    if {$warnings > 0} {
        error "SPEF for $corner gave $warnings warnings: [lindex [split $messages \n] 0]"
    }

    # Only a driver with no load may go without parasitics (CTS dummy
    # loads, tie cells, unread inputs)
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set text [sta::redirect_string_end]
    set section ""
    set missing {}
    foreach line [split [string trimright $text \n] \n] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set section unannotated
            set unannotated $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set section partial
            set partial $count
        } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
            if {[driver_loads $name] > 0} {
                lappend missing $name
            }
        } elseif {$section ne "partial" || ![regexp {^  ?\S+$} $line]} {
            error "SPEF for $corner: unparsed line in the annotation report: '$line'"
        }
    }
    if {![info exists unannotated] || ![info exists partial]} {
        error "SPEF for $corner: no annotation counts in '$text'"
    }
    if {$partial > 0 || [llength $missing] > 0} {
        error "SPEF for $corner leaves nets without parasitics: $partial partly, [llength $missing] loaded nets wholly ([lrange $missing 0 2])"
    }

    # The corner's timing must see the wire
    set root [[[ord::get_db_block] findBTerm core_clk] getNet]
    sta::redirect_string_begin
    report_net -scene $corner -digits 4 [$root getName]
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire] || $wire <= 0.0} {
        error "SPEF for $corner: no wire capacitance on [$root getName] at $corner after reading"
    }
}

# Load count of the net of a driver pin or input port. OpenSTA finds no net
# of a port, so ports are looked up in the database.
proc driver_loads {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return 0
        }
        return [llength [concat [get_pins -quiet -of_objects $net -filter direction==input] \
            [get_ports -quiet -of_objects $net -filter direction==output]]]
    }
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        error "unannotated driver $name not found in the netlist"
    }
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

proc report_header {title setup} {
    lassign $setup database sdc parasitics tree libraries
    say $title
    say [format "%-12s %s" database $database]
    say [format "%-12s %s" corners $libraries]
    say [format "%-12s %s" constraints $sdc]
    say [format "%-12s %s" parasitics $parasitics]
    say [format "%-12s %s" clocks $tree]
    say
}
