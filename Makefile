# avts physical flow, one database per stage under build/flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC     ?= constraints/avts_func.sdc

FLOW    := build/flow
STAMPS  := $(FLOW)/stamps
LOGS    := $(FLOW)/logs
REPORTS := $(FLOW)/reports
VIEWS   := $(FLOW)/views

export FLOW_DIR    := $(abspath $(FLOW))
export AVTS_SDC    := $(abspath $(SDC))
export AVTS_VIEWS := $(abspath $(VIEWS))
export THREADS

# Pictures are drawn without a display
export QT_QPA_PLATFORM ?= offscreen

SRAM_DIR   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS  := $(foreach name,$(SRAM_NAMES),$(VIEWS)/$(name)_TT_1p8V_25C.lib)
SRAM_VIEWS := $(foreach name,$(SRAM_NAMES),$(VIEWS)/$(name).lef) $(SRAM_LIBS)

ORFS_WORK    := $(abspath $(FLOW)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/avts/base
ORFS_REPORTS := $(ORFS_WORK)/reports/sky130hd/avts/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
    AVTS_RTL="$(abspath $(RTL))" AVTS_SDC=$(AVTS_SDC) AVTS_VIEWS=$(AVTS_VIEWS) \
    AVTS_FLOW_SCRIPTS=$(abspath flow)

OPENROAD = openroad -exit -no_init -threads $(THREADS)

.PHONY: all synth floorplan pdn place place-global clean FORCE
all: place

# A stamp holds the hashes of a stage's inputs and settings. It is rewritten
# only when they change, so a stage reruns on new content and never on a
# touched file alone.
define stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Stops on an error line in a stage's log
define check_log
	@! grep -E '^(\[ERROR|ERROR|Error)' $(1)
endef

# SRAM views
$(VIEWS)/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e '/^ *max_transition *: *0\.04 *;/d' $< > $@

$(VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef flow/sram_lef.py
	@mkdir -p $(@D)
	python3 flow/sram_lef.py $< $@

# Synthesis
# ORFS wants the LEFs present, but only the Liberty views shape the
# netlist, so a changed LEF reruns the flow from the floorplan
$(STAMPS)/synth.md5: $(SRAM_VIEWS) FORCE
	$(call stamp,$(RTL) $(SDC) flow/config.mk flow/synth_names.tcl $(SRAM_LIBS),RTL=$(RTL) THREADS=$(THREADS))

$(FLOW)/synth.v: $(STAMPS)/synth.md5
	@mkdir -p $(LOGS) $(REPORTS)
	$(ORFS) clean_synth > /dev/null
	$(ORFS) synth > $(LOGS)/1_synth.log 2>&1
	$(call check_log,$(LOGS)/1_synth.log)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(REPORTS)/1_synth_stat.txt

synth: $(FLOW)/synth.v

# Floorplan
$(STAMPS)/floorplan.md5: $(FLOW)/synth.v FORCE
	$(call stamp,$(FLOW)/synth.v $(SDC) flow/floorplan.tcl $(SRAM_VIEWS),THREADS=$(THREADS))

$(FLOW)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl > /dev/null
	$(call check_log,$(LOGS)/2_floorplan.log)

floorplan: $(FLOW)/2_floorplan.odb

# Power grid
$(STAMPS)/pdn.md5: $(FLOW)/2_floorplan.odb FORCE
	$(call stamp,$(FLOW)/2_floorplan.odb flow/pdn.tcl,THREADS=$(THREADS))

$(FLOW)/3_pdn.odb: $(STAMPS)/pdn.md5
	$(OPENROAD) -log $(LOGS)/3_pdn.log flow/pdn.tcl > /dev/null
	$(call check_log,$(LOGS)/3_pdn.log)

pdn: $(FLOW)/3_pdn.odb

# Placement, with scan replaced and stitched around global placement
$(STAMPS)/place.md5: $(FLOW)/3_pdn.odb FORCE
	$(call stamp,$(FLOW)/3_pdn.odb $(SDC) flow/place.tcl flow/scan.tcl flow/spares.tcl flow/dont_use.tcl flow/sram_buffers.tcl $(SRAM_VIEWS),THREADS=$(THREADS))

$(FLOW)/4_gpl.odb $(FLOW)/5_dpl.odb &: $(STAMPS)/place.md5
	$(OPENROAD) -log $(LOGS)/4_place.log flow/place.tcl > /dev/null
	$(call check_log,$(LOGS)/4_place.log)

place: $(FLOW)/5_dpl.odb

# Global placement alone, with scan stitched, for CI's checks
$(STAMPS)/place_global.md5: $(FLOW)/3_pdn.odb FORCE
	$(call stamp,$(FLOW)/3_pdn.odb $(SDC) flow/place.tcl flow/scan.tcl flow/spares.tcl flow/dont_use.tcl flow/sram_buffers.tcl $(SRAM_VIEWS),THREADS=$(THREADS))

$(FLOW)/4_global.odb: $(STAMPS)/place_global.md5
	AVTS_GLOBAL_DB=$(abspath $@) $(OPENROAD) -log $(LOGS)/4_place_global.log flow/place.tcl > /dev/null
	$(call check_log,$(LOGS)/4_place_global.log)

place-global: $(FLOW)/4_global.odb

clean:
	rm -rf $(FLOW)

# Own checks, reports, back end and CI
include tests/checks.mk
include tests/scan.mk
include tests/mutants.mk
include tests/spares.mk
include scripts/reports.mk
include flow/backend.mk
include flow/views.mk
include ci.mk
