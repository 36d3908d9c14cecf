# Scan flush of the stitched netlist, run by Icarus

SCAN_BUILD   := build/scan
SCAN_DB      ?= build/flow/5_dpl.odb
SCAN_CHAINS  ?= build/flow/reports/scan_chains.txt
SCAN_SEED    ?= 1
SCAN_KIT     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_MODEL   := $(SCAN_BUILD)/models
SCAN_SRAMS   := $(SCAN_MODEL)/sky130_sram_2kbyte_1rw1r_32x512_8.v $(SCAN_MODEL)/sky130_sram_1kbyte_1rw1r_32x256_8.v
SCAN_NETLIST := $(SCAN_BUILD)/netlist

.PHONY: scan-flush scan-flush-fault scan-always
scan-always: ;

# SRAM models
# Only the SRAMs are taken from this folder, because the netlist uses the
# kit's own model of the scan clock gate.
$(SCAN_MODEL)/stamp: scripts/make_sim_models.sh
	sh scripts/make_sim_models.sh $(SCAN_MODEL)
	touch $@

# Netlist
# The stamp holds the hash and path of the database. A database named on the
# command line is then written out even when it is older than the last one.
$(SCAN_NETLIST)/database.md5: scan-always
	@mkdir -p $(@D)
	@md5sum $(SCAN_DB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SCAN_NETLIST)/avts.v: $(SCAN_NETLIST)/database.md5 tests/scan/write_netlist.tcl
	SCAN_DB=$(abspath $(SCAN_DB)) SCAN_OUT=$(abspath $(@D)) openroad -exit -no_init -threads 3 \
	    -log $(@D)/write_netlist.log tests/scan/write_netlist.tcl > /dev/null
	@! grep -E '^\[ERROR|^Error' $(@D)/write_netlist.log
	@tail -1 $(@D)/write_netlist.log

# Simulation
# UNIT_DELAY gives every flop a 1 ns clock-to-Q and leaves the clock buffers
# at zero delay. With no delay at all, a flop a few buffers deeper in the
# clock tree takes its neighbour's new value in the same edge.
SCAN_SIM_FLAGS := -g2012 -s scan_flush_tb -DFUNCTIONAL -DUNIT_DELAY=\#1
SCAN_SIM_FILES := tests/scan/scan_flush_tb.sv $(SCAN_KIT)/primitives.v $(SCAN_KIT)/sky130_fd_sc_hd.v $(SCAN_SRAMS)

# In shift the SRAMs see random addresses and warn of every read beside a
# write to the same word. Those warnings are kept out of the printout.
define scan_run
	@status=0; timeout 300 vvp -n $(1)/scan_flush.vvp +chains=$(SCAN_CHAINS) +seed=$(SCAN_SEED) $$(cat $(3)) \
	    > $(1)/scan_flush.log 2>&1 || status=$$?; \
	grep -v 'simultaneously!$$' $(1)/scan_flush.log; \
	test $$status $(2) 0
endef

$(SCAN_BUILD)/flush/scan_flush.vvp: $(SCAN_NETLIST)/avts.v tests/scan/scan_flush_tb.sv $(SCAN_MODEL)/stamp
	@mkdir -p $(@D)
	iverilog $(SCAN_SIM_FLAGS) -o $@ $(SCAN_SIM_FILES) $<

scan-flush: $(SCAN_BUILD)/flush/scan_flush.vvp $(SCAN_CHAINS)
	$(call scan_run,$(SCAN_BUILD)/flush,-eq,$(SCAN_NETLIST)/flops.args)
	@grep -q '^13 passed, 0 failed$$' $(SCAN_BUILD)/flush/scan_flush.log

# The fault copy ties SCE of the first flop of chain 7 low, found by its name
# in the chain table. That flop takes its functional input instead of
# scan_in[7], and chain 7 alone must fail.
SCAN_FAULT_CHAIN := 7

$(SCAN_BUILD)/fault/avts.v: $(SCAN_NETLIST)/avts.v $(SCAN_CHAINS)
	@mkdir -p $(@D)
	export FLOP=$$(awk '$$1 == "$(SCAN_FAULT_CHAIN)" { gsub(/\\/, "", $$4); print $$4 }' $(SCAN_CHAINS)); \
	perl -pe '$$in = 1 if /^ *\S+ +\\?(\S+) / && $$1 eq $$ENV{FLOP}; $$in = 0 if $$in && s/\.SCE\([^)]*\)/.SCE(1\x27b0)/' $< > $@
	@test $$(diff $< $@ | grep -c "^> .*SCE(1'b0)") -eq 1

$(SCAN_BUILD)/fault/scan_flush.vvp: $(SCAN_BUILD)/fault/avts.v tests/scan/scan_flush_tb.sv $(SCAN_MODEL)/stamp
	iverilog $(SCAN_SIM_FLAGS) -o $@ $(SCAN_SIM_FILES) $<

# The spare copy is written with spare_00_sdfrtp_a clocked from core_clk.
# That flop is then no tied spare, so the census holds one scan flop more
# than the chains, and that line alone must fail.
$(SCAN_BUILD)/spare/avts.v: $(SCAN_NETLIST)/database.md5 tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	SCAN_SPARE_FAULT=1 SCAN_DB=$(abspath $(SCAN_DB)) SCAN_OUT=$(abspath $(@D)) openroad -exit -no_init -threads 3 \
	    -log $(@D)/write_netlist.log tests/scan/write_netlist.tcl > /dev/null
	@! grep -E '^\[ERROR|^Error' $(@D)/write_netlist.log
	@grep -q '^write_netlist: fault, spare_00_sdfrtp_a clocked from core_clk$$' $(@D)/write_netlist.log
	@tail -1 $(@D)/write_netlist.log

$(SCAN_BUILD)/spare/scan_flush.vvp: $(SCAN_BUILD)/spare/avts.v tests/scan/scan_flush_tb.sv $(SCAN_MODEL)/stamp
	iverilog $(SCAN_SIM_FLAGS) -o $@ $(SCAN_SIM_FILES) $<

scan-flush-fault: $(SCAN_BUILD)/fault/scan_flush.vvp $(SCAN_BUILD)/spare/scan_flush.vvp $(SCAN_CHAINS)
	$(call scan_run,$(SCAN_BUILD)/fault,-ne,$(SCAN_NETLIST)/flops.args)
	@grep -q '^12 passed, 1 failed$$' $(SCAN_BUILD)/fault/scan_flush.log \
	    && grep -Eq '^ +$(SCAN_FAULT_CHAIN)  .* FAIL$$' $(SCAN_BUILD)/fault/scan_flush.log \
	    && echo 'scan-flush-fault: the bench rejected the copy with chain $(SCAN_FAULT_CHAIN) broken'
	$(call scan_run,$(SCAN_BUILD)/spare,-ne,$(SCAN_BUILD)/spare/flops.args)
	@grep -q '^12 passed, 1 failed$$' $(SCAN_BUILD)/spare/scan_flush.log \
	    && awk '/^Scan flops in the database/ { found = 1; good = $$6 + 0 == $$10 + 1 && $$NF == "FAIL" } END { exit !(found && good) }' \
	        $(SCAN_BUILD)/spare/scan_flush.log \
	    && echo 'scan-flush-fault: the bench rejected the copy with spare_00_sdfrtp_a on core_clk'

# Resets held in shift
# Every reset input of design.json must be held inactive by the shift
# constraints, since a flop in reset can't shift. The fault copy drops
# hresetn from the case analysis, and that port alone must fail.
.PHONY: shift-resets shift-resets-fault
shift-resets:
	python3 scripts/check_shift_resets.py design.json constraints/avts_shift.sdc

shift-resets-fault:
	@mkdir -p $(SCAN_BUILD)/resets
	sed '/^set_case_analysis/s/ hresetn}/}/' constraints/avts_shift.sdc > $(SCAN_BUILD)/resets/avts_shift.sdc
	@! python3 scripts/check_shift_resets.py design.json $(SCAN_BUILD)/resets/avts_shift.sdc > $(SCAN_BUILD)/resets/check.log
	@cat $(SCAN_BUILD)/resets/check.log
	@grep -q '^FAIL hresetn: ' $(SCAN_BUILD)/resets/check.log
	@grep -q '^5 passed, 1 failed$$' $(SCAN_BUILD)/resets/check.log
