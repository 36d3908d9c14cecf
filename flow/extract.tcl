# avts extraction of the routed database for the ECO round, slow with the kit's max rules and fast with its min rules

set_thread_count $::env(STAGE_THREADS)

set flow $::env(FLOW_DIR)
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane

read_db $flow/8_drt.odb
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} rules {max min} {
    extract_parasitics -ext_model_file $rcx_rules/rules.openrcx.sky130A.$rules.calibre
    write_spef $flow/8_drt_$corner.spef
}
