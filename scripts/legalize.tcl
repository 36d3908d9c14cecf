# Legal copy of a globally placed database, for CI's checks

read_db $::env(LEGALIZE_IN)

# A conb_1 keeps a site free on each side, as in the flow
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
global_connect

write_db $::env(LEGALIZE_OUT)
