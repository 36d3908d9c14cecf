[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top out_fifo_miter avts_out_fifo.v avts_reset_sync.v avts_sync2.v avts_crossing_clear.v avts_gray_to_binary.v mutant.sv out_fifo_miter.sv
prep -top out_fifo_miter
setundef -zero -init

[files]
rtl/avts_out_fifo.v
rtl/avts_reset_sync.v
rtl/avts_sync2.v
rtl/avts_crossing_clear.v
rtl/avts_gray_to_binary.v
mutant.sv ${MUTANT}
tests/mutants/out_fifo_miter.sv
