# Gray bus, clock tree and lane input reports

TIMING_REPORTS := build/reports
REPORT_STAGES  := final.odb 6_final.odb 8_drt.odb 6_cts.odb 5_dpl.odb
REPORT_DB      ?= $(abspath $(firstword $(wildcard $(addprefix $(FLOW)/,$(REPORT_STAGES)))))
REPORT_THREADS ?= 4
REPORT_SPEF_SS ?=
REPORT_SPEF_FF ?=
REPORT_ESTIMATE ?=
export REPORT_DB REPORT_THREADS REPORT_SPEF_SS REPORT_SPEF_FF REPORT_ESTIMATE

REPORT_OPENROAD = openroad -exit -no_init -threads $(REPORT_THREADS)

# Runs one report script. The report goes to NAME.txt and the tool output
# to NAME.log, and a failed run shows the last error lines of the log.
# A run that exits cleanly without its closing PASS line fails as well.
# $(call run_report,SCRIPT,NAME,ENVIRONMENT)
define run_report
	@mkdir -p $(TIMING_REPORTS)
	@rm -f $(TIMING_REPORTS)/$(2).txt
	@status=0; \
	env $(3) REPORT_OUT=$(abspath $(TIMING_REPORTS)/$(2).txt) \
	    $(REPORT_OPENROAD) scripts/$(1) > $(TIMING_REPORTS)/$(2).log 2>&1 || status=$$?; \
	cat $(TIMING_REPORTS)/$(2).txt 2>/dev/null || true; \
	if [ $$status -eq 0 ] && ! tail -n 1 $(TIMING_REPORTS)/$(2).txt 2>/dev/null | grep -q ' report: PASS$$'; then \
	    echo "$(2): no PASS line at the end of the report"; status=1; \
	fi; \
	if [ $$status -ne 0 ]; then grep -E '^(Error|\[ERROR)' $(TIMING_REPORTS)/$(2).log | tail -n 5 || true; fi; \
	exit $$status
endef

.PHONY: timing_reports gray_bus_report clock_report clock_report_ss clock_report_ff lane_input_report
timing_reports: gray_bus_report clock_report lane_input_report

gray_bus_report:
	$(call run_report,gray_bus_report.tcl,gray_bus)

clock_report: clock_report_ss clock_report_ff

clock_report_ss:
	$(call run_report,clock_report.tcl,clock_ss,REPORT_CORNER=ss)

clock_report_ff:
	$(call run_report,clock_report.tcl,clock_ff,REPORT_CORNER=ff)

lane_input_report:
	$(call run_report,lane_input_report.tcl,lane_input)

# Worst path of each class in the sign-off run of record, from sign-off's own
# session scripts replayed one mode and corner at a time
SIGNOFF_OUT ?= build/signoff/avts

.PHONY: worst_paths
worst_paths:
	$(call run_report,worst_paths.tcl,worst_paths,SIGNOFF_OUT=$(abspath $(SIGNOFF_OUT)))

# Fault runs
# Each report is run with bad inputs on the same database and parasitics as
# its normal run. The target passes only when the report exits non-zero with
# the expected FAIL lines and its FAIL summary. A crash or a missing input
# gives no such lines, so it fails the target too.
REPORT_FAULTS := $(TIMING_REPORTS)/faults

# $(call run_fault,SCRIPT,NAME,ENVIRONMENT)
define run_fault
	@mkdir -p $(REPORT_FAULTS)
	@rm -f $(REPORT_FAULTS)/$(2).txt
	@status=0; \
	env $(3) REPORT_OUT=$(abspath $(REPORT_FAULTS)/$(2).txt) \
	    $(REPORT_OPENROAD) scripts/$(1) > $(REPORT_FAULTS)/$(2).log 2>&1 || status=$$?; \
	cat $(REPORT_FAULTS)/$(2).txt 2>/dev/null || true; \
	grep -E '^(Error|\[ERROR)' $(REPORT_FAULTS)/$(2).log | tail -n 5 || true; \
	if [ $$status -eq 0 ]; then echo "$(2): the report passed its bad input"; exit 1; fi
endef

.PHONY: timing_reports-fault gray_bus_report-fault clock_report-fault lane_input_report-fault
timing_reports-fault: gray_bus_report-fault clock_report-fault lane_input_report-fault

# Lane 0's pointer is checked against lane 1's synchronizer, and the limits
# are cut below any real delay and spread.
GRAY_FAULT_BUS := lane0_crossed 4 lane0_clk core_clk {lane0_wr_gray[*]} {u_reader/g_lane[1].u_pointer_sync/stage1[*}

gray_bus_report-fault:
	$(call run_fault,gray_bus_report.tcl,gray_bus_fault,GRAY_EXTRA_BUSES='$(GRAY_FAULT_BUS)' GRAY_MAX_DELAY=0.05 GRAY_MAX_SPREAD=0.001)
	@test $$(grep -c '^FAIL  lane0_crossed\[[0-3]\]: net lane0_wr_gray\[[0-3]\] does not reach u_reader/g_lane\[1\]\.u_pointer_sync/stage1' \
	    $(REPORT_FAULTS)/gray_bus_fault.txt) -eq 4
	@grep -q '^ss  *count_gray  *48 .* FAIL delay, spread ' $(REPORT_FAULTS)/gray_bus_fault.txt
	@grep -q '^ff  *lane2_wr_gray  *4 .* FAIL delay, spread ' $(REPORT_FAULTS)/gray_bus_fault.txt
	@grep -q '^gray bus report: FAIL' $(REPORT_FAULTS)/gray_bus_fault.txt
	@echo 'gray_bus_report-fault: the report caught the crossed bus and the cut limits'

# The lane clocks get a clock-path transition limit of 10 ps, which no tree
# pin meets. core_clk gets an insertion limit and lane1_clk a skew limit far
# below the tree. The checks accept other failures beside these, which a
# tree that misses its own limits will give.
$(REPORT_FAULTS)/clock_fault.sdc: $(SDC) scripts/reports.mk
	@mkdir -p $(@D)
	{ cat $<; printf '%s\n' '' '# Fault' \
	    'set_max_transition 0.01 -clock_path [get_clocks {lane0_clk lane1_clk lane2_clk}]'; } > $@

CLOCK_FAULT_LIMITS := core_clk {0.6 0.5} lane1_clk {0.001 3.0}

clock_report-fault: $(REPORT_FAULTS)/clock_fault.sdc
	$(call run_fault,clock_report.tcl,clock_ss_fault,REPORT_CORNER=ss AVTS_SDC=$(abspath $<) CLOCK_LIMITS='$(CLOCK_FAULT_LIMITS)')
	@grep -q '^core_clk .* FAIL .*insertion' $(REPORT_FAULTS)/clock_ss_fault.txt
	@grep -q '^lane1_clk .* 0\.010  FAIL .*skew, .*slew ([0-9]* pins)' $(REPORT_FAULTS)/clock_ss_fault.txt
	@grep -q '^lane0_clk .* 0\.010  FAIL .*slew ([0-9]* pins)' $(REPORT_FAULTS)/clock_ss_fault.txt
	@grep -q '^lane2_clk over the slew limit: ' $(REPORT_FAULTS)/clock_ss_fault.txt
	@grep -q '^slew limit from the SDC: set_max_transition -clock_path 0.01 ns' $(REPORT_FAULTS)/clock_ss_fault.txt
	@grep -q '^clock report: FAIL' $(REPORT_FAULTS)/clock_ss_fault.txt
	@echo 'clock_report-fault: the report caught the slew, skew and insertion limits'

# Lane 2's window is moved past the capture edge on both sides, lane1_data[7]
# loses its input delays and lane0_data[5] is timed against core_clk.
# unset_input_delay must name the clock, because without it OpenSTA quietly
# removes nothing.
$(REPORT_FAULTS)/lane_input_fault.sdc: $(SDC) scripts/reports.mk
	@mkdir -p $(@D)
	{ cat $<; printf '%s\n' '' '# Fault' \
	    'set_input_delay -clock lane2_clk -max 13.0 [get_ports lane2_data*]' \
	    'set_input_delay -clock lane2_clk -min -1.0 [get_ports lane2_data*]' \
	    'unset_input_delay -clock lane1_clk [get_ports {lane1_data[7]}]' \
	    'set_input_delay -clock core_clk 2.0 [get_ports {lane0_data[5]}]'; } > $@

lane_input_report-fault: $(REPORT_FAULTS)/lane_input_fault.sdc
	$(call run_fault,lane_input_report.tcl,lane_input_fault,AVTS_SDC=$(abspath $<))
	@grep -q '^ss  *2  *-[0-9.]* .* FAIL setup, hold$$' $(REPORT_FAULTS)/lane_input_fault.txt
	@grep -q '^ff  *2  *-[0-9.]* .* FAIL setup, hold$$' $(REPORT_FAULTS)/lane_input_fault.txt
	@test $$(grep -c '^FAIL  lane1_data\[7\] at [sf][sf]: no constrained m[ai][xn] path$$' \
	    $(REPORT_FAULTS)/lane_input_fault.txt) -eq 4
	@grep -q '^FAIL  lane0_data\[5\] at ss: input delay given against core_clk, not lane0_clk$$' \
	    $(REPORT_FAULTS)/lane_input_fault.txt
	@grep -q '^lane input report: FAIL' $(REPORT_FAULTS)/lane_input_fault.txt
	@echo 'lane_input_report-fault: the report caught the late window and the unconstrained and misclocked ports'

# A copy of sign-off's timing folders in which func's setup report at the
# slow corner gives every max delay path 1 ns more slack and shift's hold
# report at the fast corner is missing. The sessions still replay the
# original design and parasitics, which the copied scripts name.
WORST_FAULT_OUT   := $(REPORT_FAULTS)/worst_paths_signoff
WORST_FAULT_SETUP := func/ss_100C_1v60
WORST_FAULT_HOLD  := shift/ff_n40C_1v95

.PHONY: worst_paths-fault
worst_paths-fault:
	@rm -rf $(WORST_FAULT_OUT)
	@for folder in $(abspath $(SIGNOFF_OUT))/timing/*/*; do \
	    copy=$(WORST_FAULT_OUT)/timing/$$(basename $$(dirname $$folder))/$$(basename $$folder); \
	    mkdir -p $$copy && cp $$folder/sta.tcl $$folder/setup.rpt $$folder/hold.rpt $$copy/; \
	done
	@awk '/^Path Group: /{group = substr($$0, 13)} group == "path delay" && /slack \((MET|VIOLATED)\)$$/{sub(/-?[0-9.]+/, sprintf("%.4f", $$1 + 1))} {print}' \
	    $(abspath $(SIGNOFF_OUT))/timing/$(WORST_FAULT_SETUP)/setup.rpt > $(WORST_FAULT_OUT)/timing/$(WORST_FAULT_SETUP)/setup.rpt
	@rm $(WORST_FAULT_OUT)/timing/$(WORST_FAULT_HOLD)/hold.rpt
	$(call run_fault,worst_paths.tcl,worst_paths_fault,SIGNOFF_OUT=$(abspath $(WORST_FAULT_OUT)))
	@grep -q '^FAIL  $(subst /, ,$(WORST_FAULT_SETUP)): group path delay worst setup slack -\{0,1\}[0-9.]* ns here, -\{0,1\}[0-9.]* ns in setup.rpt$$' \
	    $(REPORT_FAULTS)/worst_paths_fault.txt
	@grep -q '^FAIL  $(subst /, ,$(WORST_FAULT_HOLD)): hold.rpt unreadable (missing): ' $(REPORT_FAULTS)/worst_paths_fault.txt
	@grep -q '^worst paths report: FAIL' $(REPORT_FAULTS)/worst_paths_fault.txt
	@echo 'worst_paths-fault: the report caught the altered setup report and the missing hold report'
