# Simulation netlist of a stitched avts database, with its flop counts

set database $::env(SCAN_DB)
read_db $database
set block [ord::get_db_block]

# A spare flop for metal-only fixes goes by its name and has its clock on
# the LO output of a tie cell. Such flops stay off the chains.
proc tied_spare {inst} {
    set pin [$inst findITerm CLK]
    if {![string match spare_* [$inst getName]] || $pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return 0
    }
    set net [$pin getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
        return 0
    }
    set driver [lindex $drivers 0]
    return [expr {[regexp {__conb_[0-9]+$} [[[$driver getInst] getMaster] getName]] && [[$driver getMTerm] getName] eq "LO"}]
}

# Spare fault
# The tie net is dont_touch, which forbids the reconnection, so its hold is
# lifted first. A database without spares gets a bare spare_00_sdfrtp_a.
if {[info exists ::env(SCAN_SPARE_FAULT)] && $::env(SCAN_SPARE_FAULT)} {
    set spare [$block findInst spare_00_sdfrtp_a]
    if {$spare eq "NULL"} {
        set spare [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__sdfrtp_1] spare_00_sdfrtp_a]
    }
    set pin [$spare findITerm CLK]
    if {[$pin getNet] ne "NULL"} {
        [$pin getNet] setDoNotTouch 0
        $pin disconnect
    }
    $pin connect [[$block findBTerm core_clk] getNet]
    puts "write_netlist: fault, spare_00_sdfrtp_a clocked from core_clk"
}

# Flop census
# A scan flop has both SCD and SCE. The scan clock gate has SCE alone, and
# latches are counted with the plain flops because neither kind can shift.
set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set scan [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
    set plain [regexp {^sky130_fd_sc_hd__(e?df[a-z]+|dl[rx][a-z]+)_[0-9]+$} [[$inst getMaster] getName]]
    if {($scan || $plain) && [tied_spare $inst]} {
        incr spare_flops
    } elseif {$scan} {
        incr scan_flops
    } elseif {$plain} {
        incr plain_flops
    }
}

set out_dir $::env(SCAN_OUT)
file mkdir $out_dir
set out [open $out_dir/flops.args w]
puts $out "+scan_flops=$scan_flops +plain_flops=$plain_flops +spare_flops=$spare_flops"
close $out

# Netlist without power pins
write_verilog $out_dir/avts.v
puts "write_netlist: $database, $scan_flops scan flops, $plain_flops other flops and latches, $spare_flops tied spare flops"
