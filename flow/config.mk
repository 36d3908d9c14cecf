# ORFS settings for the avts block, sky130hd

export PLATFORM        = sky130hd
export DESIGN_NAME     = avts
export DESIGN_NICKNAME = avts

# Sources
export VERILOG_FILES = $(AVTS_RTL)
export SDC_FILE      = $(AVTS_SDC)

# Macros
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(AVTS_VIEWS)/$(macro).lef)

# Run-time copies of the SRAM views, made under build/flow/views. The LEF
# opens the macro edge for the supply stubs, and the Liberty drops the 0.04 ns
# input slew cap that stops repair at the slow corner. The SDC sets the limit.
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(AVTS_VIEWS)/$(macro)_TT_1p8V_25C.lib)

# Synthesis
# ABC maps against the slow corner, which is the one that sets the clock.
override export LIB_FILES = \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(ADDITIONAL_LIBS)

# Hierarchical synthesis keeps equal registers in different units apart and
# leaves unit names on the cells. The adder map is left empty because the
# kit's full adders are slower at ss than the mapped carry logic.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA           = 1
export ADDER_MAP_FILE    :=
export SYNTH_ARGS         = -noabc

# The SDC is in ns, and ABC wants the fastest clock (core_clk) in ps
export ABC_CLOCK_PERIOD_IN_PS = 13333

# Source locations would name the checkout's folder in the netlist
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_CANONICALIZE_TCL = $(AVTS_FLOW_SCRIPTS)/synth_names.tcl

export SKIP_REPORT_METRICS = 1
