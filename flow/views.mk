# avts hand-off views, pin order and hand-off reports. Included by the Makefile.

HANDOFF         ?= handoff
HANDOFF_REPORTS ?= build/handoff
PIN_ORDER       := $(VIEWS)/avts_pin_order.txt
PIN_CHECK_DBS   ?= $(FLOW)/2_floorplan.odb $(FLOW)/final.odb
SPARE_MAP       := $(VIEWS)/avts_spare_map.txt
HANDOFF_VIEWS   := $(VIEWS)/avts.lef $(VIEWS)/avts_slow.lib $(VIEWS)/avts_fast.lib $(PIN_ORDER) $(SPARE_MAP)

PIN_OPENROAD = openroad -exit -no_init -no_splash -threads 1

.PHONY: views pin_order spare_map pin_order_check pin_order_check-fault handoff_check handoff_check-fault \
    handoff handoff_reports handoff_gray_bus handoff_latency

# Abstract
$(VIEWS)/avts.lef: $(FLOW)/final.odb flow/finish.tcl
	$(call backend_stage,flow/finish.tcl,view_abstract,VIEW_ABSTRACT=1)

# Timing models, one corner a session, slow first
$(VIEWS)/avts_slow.lib: $(FLOW)/final.odb flow/finish.tcl
	$(call backend_stage,flow/finish.tcl,view_slow,VIEW_CORNER=slow)

$(VIEWS)/avts_fast.lib: $(FLOW)/final.odb flow/finish.tcl $(VIEWS)/avts_slow.lib
	$(call backend_stage,flow/finish.tcl,view_fast,VIEW_CORNER=fast)

# Pin order from the placed database
$(PIN_ORDER): $(FLOW)/5_dpl.odb scripts/pin_order.tcl
	@mkdir -p $(@D) $(LOGS)
	PIN_DB=$(abspath $<) PIN_ORDER_OUT=$(abspath $@) $(PIN_OPENROAD) scripts/pin_order.tcl > $(LOGS)/pin_order.log
	$(call check_log,$(LOGS)/pin_order.log)

pin_order: $(PIN_ORDER)

# Spare map from the final database
$(SPARE_MAP): $(FLOW)/final.odb scripts/spare_map.tcl
	@mkdir -p $(@D) $(LOGS)
	SPARE_MAP_OUT=$(abspath $@) $(PIN_OPENROAD) -db $(abspath $<) scripts/spare_map.tcl > $(LOGS)/spare_map.log
	$(call check_log,$(LOGS)/spare_map.log)

spare_map: $(SPARE_MAP)

views: $(FLOW)/final.gds $(HANDOFF_VIEWS)

# The floorplan and the final database must hold the pins where the pin order has them
pin_order_check: $(PIN_ORDER) $(PIN_CHECK_DBS)
	@status=0; \
	for db in $(PIN_CHECK_DBS); do \
	    PIN_DB=$(abspath $$db) PIN_ORDER_REF=$(abspath $(PIN_ORDER)) $(PIN_OPENROAD) scripts/pin_order.tcl \
	        | grep -E '^(FAIL|pin order|\[ERROR|Error)' || status=1; \
	    test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	exit $$status

pin_order_check-fault: $(PIN_ORDER) $(FLOW)/final.odb
	@mkdir -p $(REPORTS)
	PIN_ORDER_FAULT=1 PIN_DB=$(abspath $(FLOW)/final.odb) PIN_ORDER_REF=$(abspath $(PIN_ORDER)) \
	    $(PIN_OPENROAD) scripts/pin_order.tcl > $(REPORTS)/pin_order_fault.txt 2>&1 || true
	grep -q '^FAIL  lane0_clk: west .* 0\.600 .* in the pin order, west .* in final\.odb$$' $(REPORTS)/pin_order_fault.txt
	grep -q '^pin order: FAIL' $(REPORTS)/pin_order_fault.txt
	@echo 'pin_order_check-fault: the check caught the moved lane0_clk'

# Pins, layers, obstructions and arcs of the views, read as the chip will
handoff_check: $(HANDOFF_VIEWS)
	HANDOFF_VIEWS_DIR=$(abspath $(VIEWS)) tclsh scripts/handoff_check.tcl

handoff_check-fault: $(HANDOFF_VIEWS)
	@mkdir -p $(REPORTS)
	HANDOFF_FAULT=1 HANDOFF_VIEWS_DIR=$(abspath $(VIEWS)) tclsh scripts/handoff_check.tcl \
	    > $(REPORTS)/handoff_check_fault.txt 2>&1 || true
	grep -q '^FAIL  avts_slow.lib: lane0_data\[0\] has no hold arc' $(REPORTS)/handoff_check_fault.txt
	grep -q '^FAIL  avts.lef: VDD has a shape on met5' $(REPORTS)/handoff_check_fault.txt
	grep -q '^FAIL  avts.lef: OBS on met5' $(REPORTS)/handoff_check_fault.txt
	grep -q '^FAIL  avts_pin_order.txt: first line does not name its generator' $(REPORTS)/handoff_check_fault.txt
	grep -q "^FAIL  avts_spare_map.txt: unreadable line 'spare_00_buf moved'" $(REPORTS)/handoff_check_fault.txt
	grep -q '^handoff check: FAIL' $(REPORTS)/handoff_check_fault.txt
	@echo 'handoff_check-fault: the check caught the lost hold arc, the met5 shapes, the unnamed generator and the broken spare map line'

# Committed hand-off files
# sign-off's rebuilt check compares these with the views of the last build,
# so they are copied unchanged, generator line included
handoff: handoff_check pin_order_check
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_VIEWS) $(HANDOFF)/

# Hand-off reports
# The Gray buses on finish's parasitics at ss and ff, and the video latency
# over 0 to 4 characters of lane skew at +/-500 ppm
handoff_reports: handoff_gray_bus handoff_latency

handoff_gray_bus: TIMING_REPORTS := $(HANDOFF_REPORTS)
handoff_gray_bus: $(FLOW)/final.odb
	$(call run_report,gray_bus_report.tcl,gray_bus,REPORT_DB=$(abspath $(FLOW)/final.odb) \
	    REPORT_SPEF_SS=$(abspath $(VIEWS))/avts_slow.spef REPORT_SPEF_FF=$(abspath $(VIEWS))/avts_fast.spef)

handoff_latency:
	@mkdir -p $(HANDOFF_REPORTS)
	$(MAKE) --no-print-directory latency CHECKS=$(HANDOFF_REPORTS)/checks > $(HANDOFF_REPORTS)/latency.log 2>&1 \
	    || { tail -20 $(HANDOFF_REPORTS)/latency.log; exit 1; }
	cp $(HANDOFF_REPORTS)/checks/latency/latency.log $(HANDOFF_REPORTS)/latency.txt
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(HANDOFF_REPORTS)/latency.txt
