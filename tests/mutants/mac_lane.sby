[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang --top mac_lane_miter avts_mac_lane.v mutant.sv lane_settled.sv mac_lane_miter.sv
prep -top mac_lane_miter
setundef -zero -init

[files]
rtl/avts_mac_lane.v
mutant.sv ${MUTANT}
tests/mutants/lane_settled.sv
tests/mutants/mac_lane_miter.sv
