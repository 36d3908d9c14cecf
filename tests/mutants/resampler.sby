[options]
mode prove
depth 6
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top resampler_miter avts_resampler.v avts_mac_lane.v avts_coef_interp.v avts_clock_gate.v clock_gate.v mutant.sv resampler_miter.sv
prep -top resampler_miter
# Lane products, tied between the copies by the miter's lane operand checks
select -assert-count 8 c:$driver$*.u_lane.partial_low c:$driver$*.u_lane.partial_high
cutpoint c:$driver$*.u_lane.partial_low c:$driver$*.u_lane.partial_high
setundef -zero -init

[files]
rtl/avts_resampler.v
rtl/avts_mac_lane.v
rtl/avts_coef_interp.v
rtl/avts_clock_gate.v
tests/mutants/clock_gate.v
mutant.sv ${MUTANT}
tests/mutants/resampler_miter.sv
