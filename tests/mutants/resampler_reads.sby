[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top resampler_reads avts_resampler.v avts_mac_lane.v avts_coef_interp.v avts_clock_gate.v clock_gate.v lane_settled.sv resampler_reads.sv
prep -top resampler_reads
setundef -zero -init

[files]
rtl/avts_resampler.v
rtl/avts_mac_lane.v
rtl/avts_coef_interp.v
rtl/avts_clock_gate.v
tests/mutants/clock_gate.v
tests/mutants/lane_settled.sv
tests/mutants/resampler_reads.sv
