# Spare cells of the final database: placement and ties, and their reach

SPARE_DB     ?= $(FLOW)/final.odb
SPARE_PLACED ?= $(FLOW)/reports/spares_placed.txt

SPARE_OPENROAD = openroad -exit -no_init -no_splash -threads 1

.PHONY: spare_check spare_check-fault spare_coverage spare_coverage-fault

# Every spare where placement left it, with its master, ties and open outputs.
# The check's last line must be its PASS line.
spare_check: $(SPARE_DB)
	@mkdir -p $(REPORTS)
	@status=0; \
	SPARE_PLACED=$(abspath $(SPARE_PLACED)) $(SPARE_OPENROAD) -db $(abspath $(SPARE_DB)) scripts/check_spares.tcl \
	    > $(REPORTS)/check_spares.txt 2>&1 || status=$$?; \
	cat $(REPORTS)/check_spares.txt; \
	test $$status -eq 0 && tail -n 1 $(REPORTS)/check_spares.txt | grep -q '^spare check: PASS'

spare_check-fault: $(SPARE_DB)
	@mkdir -p $(REPORTS)
	@status=0; \
	AVTS_SPARE_FAULT=1 SPARE_PLACED=$(abspath $(SPARE_PLACED)) $(SPARE_OPENROAD) -db $(abspath $(SPARE_DB)) \
	    scripts/check_spares.tcl > $(REPORTS)/check_spares_fault.txt 2>&1 || status=$$?; \
	cat $(REPORTS)/check_spares_fault.txt; \
	if [ $$status -eq 0 ]; then echo 'spare_check-fault: the check passed its bad input'; exit 1; fi
	grep -q '^FAIL  spare_03_nand2_a: sky130_fd_sc_hd__nand2_2, [^ ]* has sky130_fd_sc_hd__nand2_1$$' $(REPORTS)/check_spares_fault.txt
	grep -q '^FAIL  spare_05_inv_a: at [0-9.]* [0-9.]* [A-Z0-9]*, [^ ]* has ' $(REPORTS)/check_spares_fault.txt
	grep -q '^FAIL  spare_07_xor2/B: on spare_08_low, not spare_07_low$$' $(REPORTS)/check_spares_fault.txt
	grep -q '^FAIL  spare_08_low: reaches spare_07_xor2/B outside spare_08$$' $(REPORTS)/check_spares_fault.txt
	grep -q '^FAIL  spare_09_buf: in [^ ]*, missing from the database$$' $(REPORTS)/check_spares_fault.txt
	tail -n 1 $(REPORTS)/check_spares_fault.txt | grep -q '^spare check: FAIL'
	@echo 'spare_check-fault: the check caught the resized, moved, retied and deleted spares'

# Coverage report, run like the timing reports but on the database given with -db
spare_coverage spare_coverage-fault: REPORT_OPENROAD = $(SPARE_OPENROAD) -db $(abspath $(SPARE_DB))

spare_coverage: $(SPARE_DB)
	$(call run_report,spare_coverage.tcl,spare_coverage)

spare_coverage-fault: $(SPARE_DB)
	$(call run_fault,spare_coverage.tcl,spare_coverage_fault,AVTS_SPARE_FAULT=1)
	@grep -q '^FAIL  farthest register .* um from spare_[0-9]*, over 150 um$$' $(REPORT_FAULTS)/spare_coverage_fault.txt
	@grep -q '^FAIL  u_stamp: [0-3] groups within 200 um of its centroid ' $(REPORT_FAULTS)/spare_coverage_fault.txt
	@grep -q '^FAIL  spare_[0-9]*_[a-z0-9_]* lies in the lane1 strip$$' $(REPORT_FAULTS)/spare_coverage_fault.txt
	@grep -q '^spare coverage report: FAIL' $(REPORT_FAULTS)/spare_coverage_fault.txt
	@echo 'spare_coverage-fault: the report caught the far registers, the bare u_stamp and the spare in a lane strip'

# Picture of the spare groups over the floorplan for runs/ (SPARE_DB, default
# the final database): outline from the database, painted by klayout
SPARE_PICTURE ?= runs/spares.png
.PHONY: spare_picture
spare_picture: $(SPARE_DB)
	@mkdir -p $(REPORTS)
	SPARE_OUTLINE_OUT=$(abspath $(REPORTS))/spare_outline.txt $(SPARE_OPENROAD) -db $(abspath $(SPARE_DB)) \
	    scripts/spare_outline.tcl
	klayout -zz -rd src=$(REPORTS)/spare_outline.txt -rd dst=$(SPARE_PICTURE) -r scripts/spare_picture.py
