# Test command of CI and the full sign-off, on top of the flow's stages

SIGNOFF_JOBS ?= 6
CI_DIR       := build/ci

.PHONY: test ci ci-function ci-layout ci-summary ci-group-early ci-group-floorplan ci-group-supplies ci-group-scan model-test function early check-floorplan check-floorplan-fault check-supplies check-supplies-fault signoff

# Each step writes PASS or FAIL into its own file, so one failure doesn't hide the rest
define ci_step
	@mkdir -p $(CI_DIR)
	@if $(MAKE) --no-print-directory $(1) > $(CI_DIR)/$(1).log 2>&1; then echo PASS > $(CI_DIR)/$(1).result; \
	else echo FAIL > $(CI_DIR)/$(1).result; tail -30 $(CI_DIR)/$(1).log; fi
	@echo "$$(cat $(CI_DIR)/$(1).result)  $(1)"
endef

# The RTL checks run beside the flow, each with its own share of the cores.
# CI places globally, with scan stitched, and checks that database. The
# checks then run side by side in four groups.
CI_FUNCTION := model-test function latency latency-fault xcheck xcheck-fault shift-resets shift-resets-fault
CI_CHECKS   := early check-floorplan check-floorplan-fault check-supplies check-supplies-fault \
    scan-flush scan-flush-fault
CI_LAYOUT   := place-global $(CI_CHECKS)
CI_PLACED   := $(FLOW)/4_global.odb

test:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory ci-function > $(CI_DIR)/function-steps.out 2>&1 & \
	$(MAKE) --no-print-directory ci-layout; wait
	@cat $(CI_DIR)/function-steps.out
	@$(MAKE) --no-print-directory ci-summary

# A step without a PASS, missing ones included, counts as failed
ci-summary:
	@passed=$$(cat $(CI_DIR)/*.result | grep -c '^PASS' || true); \
	failed=$$(( $(words $(CI_FUNCTION) $(CI_LAYOUT)) - passed )); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci: test

ci-function:
	$(foreach step,$(CI_FUNCTION),$(call ci_step,$(step))$(newline))

# Without a placed database the checks are not started, and count as failed.
# They read a legalised copy of it, which has no rule: run side by side, each
# group would otherwise check the flow's stamps at the same time and race on
# them. Cells off the rows would also miss the rails in the supply check.
ci-layout:
	$(call ci_step,place-global)
	@if grep -q '^PASS' $(CI_DIR)/place-global.result; then \
	    LEGALIZE_IN=$(abspath $(CI_PLACED)) LEGALIZE_OUT=$(abspath $(CI_DIR))/placed.odb \
	        openroad -exit -no_init -no_splash -threads 1 scripts/legalize.tcl > $(CI_DIR)/legalize.log 2>&1 \
	        || { tail -5 $(CI_DIR)/legalize.log; rm -f $(CI_DIR)/placed.odb; }; \
	    $(MAKE) --no-print-directory -j4 PLACED_DB=$(CI_DIR)/placed.odb SCAN_DB=$(CI_DIR)/placed.odb \
	        ci-group-early ci-group-floorplan ci-group-supplies ci-group-scan; fi

ci-group-early:
	$(call ci_step,early)

ci-group-floorplan:
	$(call ci_step,check-floorplan)
	$(call ci_step,check-floorplan-fault)

ci-group-supplies:
	$(call ci_step,check-supplies)
	$(call ci_step,check-supplies-fault)

ci-group-scan:
	$(call ci_step,scan-flush)
	$(call ci_step,scan-flush-fault)

define newline


endef

# Reference model self-checks
model-test:
	python3 model/test_model.py

# Testbench, coverage and mutants on the RTL, and the lock
function:
	signoff run signoff/avts.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function

# Constraints and taps of the placed database in every mode and corner
PLACED_DB ?= $(FLOW)/5_dpl.odb

early: $(PLACED_DB)
	signoff run signoff/avts.toml --early $(PLACED_DB) -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early

# Floorplan and scan targets of the placed design
check-floorplan: $(PLACED_DB)
	openroad -exit -no_init -no_splash -db $< scripts/check_floorplan.tcl

check-floorplan-fault: $(PLACED_DB)
	AVTS_FLOORPLAN_FAULT=1 openroad -exit -no_init -no_splash -db $< scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan_fault.txt || true
	grep -q '^FAIL  macros .*u_coef_a is R90' $(REPORTS)/check_floorplan_fault.txt
	grep -q '^FAIL  pins .*ahb_hsel is on the south edge' $(REPORTS)/check_floorplan_fault.txt
	AVTS_OUTLINE_FAULT=1 openroad -exit -no_init -no_splash -db $< scripts/check_floorplan.tcl > $(REPORTS)/check_outline_fault.txt || true
	grep -q '^FAIL  outline .*um2 (at most' $(REPORTS)/check_outline_fault.txt
	grep -q '^FAIL  read_registers .*u_coef_a/u_macro/dout1\[0\] is 2[0-9][0-9]\.[0-9] um from its register' $(REPORTS)/check_outline_fault.txt
	AVTS_SCAN_FAULT=1 openroad -exit -no_init -no_splash -db $< scripts/check_floorplan.tcl > $(REPORTS)/check_scan_fault.txt || true
	grep -q '^FAIL  scan_chains .*spare flops are off the chains without a tied clock, such as spare_00_sdfrtp_a (core_clk)' $(REPORTS)/check_scan_fault.txt
	victim=$$(sed -n 's/^fault: \(.*\) taken off chain 7, .*/\1/p' $(REPORTS)/check_scan_fault.txt); test -n "$$victim" && \
	    grep '^FAIL  scan_chains .* 1 of [0-9]* scan flops are on no chain, such as ' $(REPORTS)/check_scan_fault.txt | grep -qF "such as $$victim"

# Supply pins and grid continuity
check-supplies: $(PLACED_DB)
	openroad -exit -no_init -no_splash -db $< scripts/check_supplies.tcl

check-supplies-fault: $(PLACED_DB)
	AVTS_SUPPLY_FAULT=1 openroad -exit -no_init -no_splash -db $< scripts/check_supplies.tcl > $(REPORTS)/check_supplies_fault.txt 2>&1 || true
	grep -q '^FAIL  supply pins: 1 of' $(REPORTS)/check_supplies_fault.txt

# Whole flow to GDS and views, then the sign-off and the project's own checks.
# Every check runs, and the target fails if any of them failed. The own
# checks read only the finished layout, so they run beside the sign-off
# run. The worst-path excerpt reads the sign-off run's own reports and
# follows it.

# The own reports read the parasitics that finish extracts with the kit's
# max and min rules, in the session that wrote them from the database.
REPORT_SPEF := $(abspath $(VIEWS))

# make signoff writes the record (runs/signoff.csv) with --record. A release
# run (make release) is the same run at the release bars, which compare the
# figures with the committed record; sign-off refuses --record there, so the
# record is always written by a run of its own.
SIGNOFF_FLAGS ?= --record

OWN_CHECKS := latency xcheck scan-flush check-floorplan check-supplies timing_reports timing_reports-fault \
    mutant-proofs mutant-proofs-fault pin_order_check pin_order_check-fault handoff_check handoff_check-fault \
    spare_check spare_check-fault spare_coverage spare_coverage-fault

.PHONY: own_checks release

own_checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check SCAN_DB=$(FLOW)/final.odb REPORT_DB=$(abspath $(FLOW))/final.odb \
	        REPORT_SPEF_SS=$(REPORT_SPEF)/avts_slow.spef \
	        REPORT_SPEF_FF=$(REPORT_SPEF)/avts_fast.spef \
	        || { echo "FAIL  $$check"; status=1; }; \
	done; \
	exit $$status

signoff: finish views
	@mkdir -p $(REPORTS)
	@status=0; \
	$(MAKE) --no-print-directory own_checks > $(REPORTS)/own_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/avts.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat $(REPORTS)/own_checks.log; \
	for check in worst_paths worst_paths-fault; do \
	    $(MAKE) --no-print-directory $$check || { echo "FAIL  $$check"; status=1; }; \
	done; \
	exit $$status

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="--release"

# Small layout picture of a database for runs/ (PICTURE_DB, default the placed one)
PICTURE_DB ?= $(FLOW)/5_dpl.odb
picture: $(PICTURE_DB)
	PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=$(REPORTS)/picture_full.png openroad -exit -no_init -no_splash scripts/layout_picture.tcl
	klayout -zz -rd src=$(REPORTS)/picture_full.png -rd dst=runs/layout.png -rd width=640 -r scripts/scale_picture.py
