# avts back end: clock trees, routing, finish and views. Included by the Makefile.

STAGE_THREADS ?= 6
ROUTE_THREADS ?= 8
export STAGE_THREADS ROUTE_THREADS

BACKEND_OPENROAD = openroad -exit -no_init -threads $(STAGE_THREADS)

# A stage runs a copy of its script. OpenROAD reads the script one command
# at a time, so an edit made while a stage runs would be read half old and
# half new, and the stage then stops at the end with STA-0341.
# $(1) script, $(2) log name, $(3) environment settings
define backend_stage
	@mkdir -p $(LOGS) $(REPORTS) $(FLOW)/scripts
	cp $(1) $(FLOW)/scripts/$(2).tcl
	cp flow/sram_buffers.tcl $(FLOW)/scripts/sram_buffers.tcl
	$(3) $(BACKEND_OPENROAD) -log $(LOGS)/$(2).log $(FLOW)/scripts/$(2).tcl > /dev/null
	$(call check_log,$(LOGS)/$(2).log)
endef

.PHONY: cts route finish eco

# A stage that fails late keeps the databases it wrote, so that a crash in
# its reports doesn't throw away hours of routing.
.PRECIOUS: $(FLOW)/6_cts.odb $(FLOW)/7_grt.odb $(FLOW)/8_drt.odb $(FLOW)/9_eco1.odb $(FLOW)/9_eco.odb $(FLOW)/final.odb $(FLOW)/final.def $(FLOW)/final.gds

# Clock trees
$(STAMPS)/cts.md5: $(FLOW)/5_dpl.odb FORCE
	$(call stamp,$(FLOW)/5_dpl.odb $(SDC) flow/cts.tcl flow/sram_buffers.tcl $(SRAM_VIEWS),STAGE_THREADS=$(STAGE_THREADS))

$(FLOW)/6_cts.odb: $(STAMPS)/cts.md5
	$(call backend_stage,flow/cts.tcl,6_cts)

cts: $(FLOW)/6_cts.odb

# Global and detailed routing
$(STAMPS)/route.md5: $(FLOW)/6_cts.odb FORCE
	$(call stamp,$(FLOW)/6_cts.odb $(SDC) flow/route.tcl $(SRAM_VIEWS),STAGE_THREADS=$(STAGE_THREADS) ROUTE_THREADS=$(ROUTE_THREADS))

$(FLOW)/7_grt.odb $(FLOW)/8_drt.odb &: $(STAMPS)/route.md5
	$(call backend_stage,flow/route.tcl,7_route)

route: $(FLOW)/8_drt.odb

# ECO round on the routed database
$(STAMPS)/eco.md5: $(FLOW)/8_drt.odb FORCE
	$(call stamp,$(FLOW)/8_drt.odb $(SDC) flow/extract.tcl flow/eco.tcl $(SRAM_VIEWS),STAGE_THREADS=$(STAGE_THREADS) ROUTE_THREADS=$(ROUTE_THREADS))

# One ECO round: extract $(1), then repair and reroute it into $(2). A
# round that stops on DRT-1231 is run again with the stuck cell listed in
# $(2)_unroute.txt, at most four times.
define eco_round
	$(call backend_stage,flow/extract.tcl,$(1)_extract,EXTRACT_IN=$(1))
	cp flow/eco.tcl $(FLOW)/scripts/$(2).tcl
	rm -f $(FLOW)/$(2)_unroute.txt
	for attempt in 1 2 3 4; do \
	    if ECO_IN=$(1) ECO_OUT=$(2) $(BACKEND_OPENROAD) -log $(LOGS)/$(2).log $(FLOW)/scripts/$(2).tcl > $(LOGS)/$(2).out 2>&1 \
	        && ! grep -qE '^(\[ERROR|ERROR|Error)' $(LOGS)/$(2).log; then exit 0; fi; \
	    pin=$$(grep -ho 'DRT-1231\] Pin [^ ]* does not have access point' $(LOGS)/$(2).log $(LOGS)/$(2).out | head -1 | cut -d' ' -f3); \
	    if [ -z "$$pin" ]; then tail -5 $(LOGS)/$(2).out; exit 1; fi; \
	    echo "ECO round $(2), attempt $$attempt, stopped on $$pin"; \
	    mv $(LOGS)/$(2).log $(LOGS)/$(2)_attempt$$attempt.log; \
	    echo "$${pin%/*}" >> $(FLOW)/$(2)_unroute.txt; \
	done; exit 1
endef

# Two rounds: the second sizes on the first one's new wires
$(FLOW)/9_eco.odb: $(STAMPS)/eco.md5
	$(call eco_round,8_drt,9_eco1)
	$(call eco_round,9_eco1,9_eco)

eco: $(FLOW)/9_eco.odb

# Fill, final database, GDS, abstract, netlist, parasitics
# Finish takes the ECO round's database. ECO=0 takes the routed one.
ECO ?= 1
FINISH_INPUT := $(if $(filter 1,$(ECO)),$(FLOW)/9_eco.odb,$(FLOW)/8_drt.odb)
export AVTS_FINISH_INPUT := $(abspath $(FINISH_INPUT))

$(STAMPS)/finish.md5: $(FINISH_INPUT) FORCE
	$(call stamp,$(FINISH_INPUT) $(SDC) flow/finish.tcl $(SRAM_VIEWS),STAGE_THREADS=$(STAGE_THREADS) ECO=$(ECO))

$(FLOW)/final.odb $(FLOW)/final.def $(FLOW)/final.gds &: $(STAMPS)/finish.md5
	$(call backend_stage,flow/finish.tcl,final)

finish: $(FLOW)/final.gds
