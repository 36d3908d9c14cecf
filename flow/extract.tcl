# avts extraction of a routed database for an ECO round, slow with the kit's max rules and fast with its min rules
# EXTRACT_IN names the database (8_drt or 9_eco1); the SPEF files take its name.

set_thread_count $::env(STAGE_THREADS)

set flow $::env(FLOW_DIR)
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane

set extract_in $::env(EXTRACT_IN)
read_db $flow/$extract_in.odb

# Cut resistances in ohms, from the contact lines of the extraction section
# of the kit's Magic technology file (mcon 9.3, via 4.5, via2 and via3 3.41,
# via4 0.38), which sign-off also takes. The technology LEF gives cuts no
# resistance. On rtl2b's routed database they add 0.4% to the extracted
# resistance of the slow corner.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
foreach corner {slow fast} rules {max min} {
    extract_parasitics -ext_model_file $rcx_rules/rules.openrcx.sky130A.$rules.calibre
    write_spef $flow/${extract_in}_$corner.spef
}
