# avts SRAM input buffers
#
# An SRAM input pin has a gate area of 0.06 um2 in the run-time LEF, so a
# net that reaches it from a driver far away carries far more met3 or met4
# per gate area than the antenna rule allows, even with the driver's
# diffusion: one routed trial had 37 SRAM pins at 1.1 to 10 times the
# diffusion-protected side-area ratio, where each diode raises the limit
# by only about 6 %. A buffer just outside the macro edge, facing the pin,
# keeps the net into the pin a few um long. The net behind the buffer has
# the buffer's larger gate and is held to length by repair_design.
#
# avts_sram_buffers KIND CELL PREFIX
#   KIND   data (every signal input but the clocks) or clock (clk0, clk1)
#   CELL   buffer master
#   PREFIX instance name prefix; nets get PREFIX..._net
# Nets driven by a tie cell are left alone: the tie cell stands beside the
# pin already (repair_tie_fanout). Returns the new instances.

proc avts_sram_buffers {kind cell prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "no master $cell"
    }
    set gap [ord::microns_to_dbu 2.0]
    set added {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set macro [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin [$mterm getName]
            if {![$iterm isInputSignal]} {
                continue
            }
            set is_clock [regexp {^clk[0-9]$} $pin]
            if {($kind eq "clock") != $is_clock} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match *conb* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {$tied} {
                continue
            }
            # Nearest macro edge to the pin, and a spot just outside it
            set box [$iterm getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2}]
            set py [expr {([$box yMin] + [$box yMax]) / 2}]
            set width [$master getWidth]
            set height [$master getHeight]
            set distances [list \
                [expr {$px - [$macro xMin]}] [expr {[$macro xMax] - $px}] \
                [expr {$py - [$macro yMin]}] [expr {[$macro yMax] - $py}]]
            set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
            switch $edge {
                0 { set x [expr {[$macro xMin] - $gap - $width}]; set y [expr {$py - $height / 2}] }
                1 { set x [expr {[$macro xMax] + $gap}];          set y [expr {$py - $height / 2}] }
                2 { set x [expr {$px - $width / 2}];              set y [expr {[$macro yMin] - $gap - $height}] }
                3 { set x [expr {$px - $width / 2}];              set y [expr {[$macro yMax] + $gap}] }
            }
            set name ${prefix}[string map {/ _ [ _ ] {}} [$inst getName]_$pin]
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set out [odb::dbNet_create $block ${name}_net]
            if {$is_clock} {
                $out setSigType CLOCK
            }
            $iterm disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
            $iterm connect $out
            lappend added $buffer
        }
    }
    global_connect
    return $added
}
