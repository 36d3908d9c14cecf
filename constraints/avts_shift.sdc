# AVTS scan shift mode

# Clocks
# Shift runs every clock at 20 MHz
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name lane0_clk -period 50.0 [get_ports lane0_clk]
create_clock -name lane1_clk -period 50.0 [get_ports lane1_clk]
create_clock -name lane2_clk -period 50.0 [get_ports lane2_clk]
create_clock -name usb_clk -period 50.0 [get_ports usb_clk]
create_clock -name hclk -period 50.0 [get_ports hclk]

set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs
# Shift opens every clock gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its chain input
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# The SRAM Liberty asks for 0.04 ns at its inputs, which no cell can drive.
# The flow reads a copy without that limit, and the SRAM pins are held to this one.
set_max_transition 1.5 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs come with a typical Liberty only, so they take 10% both ways
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

source /opt/signoff/sdc.tcl

# Lane inputs (west)
# Shift has no pin budget for the lanes, so their window counts from the
# mean clock arrival like every other port.
foreach lane {0 1 2} {
    set outside [at_mean_arrival lane${lane}_clk]
    set_input_delay {*}$outside -min 0.5 [get_ports lane${lane}_data*]
    set_input_delay {*}$outside -max 5.4 [get_ports lane${lane}_data*]
}

# Video out (east)
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -min 0.0 [get_ports vid_*]
set_output_delay {*}$core_outside -max 6.7 [get_ports vid_*]

# Audio out and start of frame (east)
set usb_inputs [get_ports {aud_ready usb_sof}]
set usb_outputs [get_ports {aud_valid aud_data* aud_channel* aud_frame_start aud_block_start}]
set usb_outside [at_mean_arrival usb_clk]
set_input_delay {*}$usb_outside -min 0.0 $usb_inputs
set_input_delay {*}$usb_outside -max 7.5 $usb_inputs
set_output_delay {*}$usb_outside -min 0.0 $usb_outputs
set_output_delay {*}$usb_outside -max 7.5 $usb_outputs

# AHB-Lite (north)
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp ahb_irq}]
set hclk_outside [at_mean_arrival hclk]
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_input_delay {*}$hclk_outside -max 10.0 $ahb_inputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs
set_output_delay {*}$hclk_outside -max 10.0 $ahb_outputs

# Scan ports (south)
# Chains 0 to 4 follow lane0_clk, lane1_clk, lane2_clk, usb_clk and hclk,
# and 5 to 11 core_clk. The tester gets 20 ns each way.
set chain_clocks {lane0_clk lane1_clk lane2_clk usb_clk hclk core_clk core_clk core_clk core_clk core_clk core_clk core_clk}
set chain 0
foreach clock $chain_clocks {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -max 20.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -max 20.0 [get_ports "scan_out\[$chain\]"]
    incr chain
}

# Resets
# The tester holds every reset input high while it shifts, since a flop in
# reset can't shift. With the synchronizers bypassed, each port would
# otherwise reach every flop of its domain within the 6 ns crossing bound.
# hresetn has no bypass and clears the hclk flops of chain 4 directly.
set_case_analysis 1 [get_ports {lane0_rst_n lane1_rst_n lane2_rst_n core_rst_n usb_rst_n hresetn}]

# Lane to core
# Lane 0 write pointer (Gray), its buffer words, aligned and reset flags
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane0_clk] -to [get_clocks core_clk]
# Synchronized or qualified in core_clk, so no hold relation
set_false_path -hold -from [get_clocks lane0_clk] -to [get_clocks core_clk]
# Lane 1 write pointer (Gray), its buffer words, aligned and reset flags
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane1_clk] -to [get_clocks core_clk]
# Synchronized or qualified in core_clk, so no hold relation
set_false_path -hold -from [get_clocks lane1_clk] -to [get_clocks core_clk]
# Lane 2 write pointer (Gray), its buffer words, aligned and reset flags
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane2_clk] -to [get_clocks core_clk]
# Synchronized or qualified in core_clk, so no hold relation
set_false_path -hold -from [get_clocks lane2_clk] -to [get_clocks core_clk]

# Core to lanes
# The core reset flag is the only signal from core_clk into a lane. With the
# reset synchronizers bypassed it starts at core_rst_n, which shift holds
# high, so no core to lane exception is needed here.

# Core and usb
# Output FIFO write pointer (Gray) and core reset flag into usb_clk
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks usb_clk]
# Two-flop synchronizers in usb_clk, so no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks usb_clk]
# FIFO read pointer, presentation counter (Gray), SOF toggle and usb reset flag
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks usb_clk] -to [get_clocks core_clk]
# Two-flop synchronizers in core_clk, so no hold relation
set_false_path -hold -from [get_clocks usb_clk] -to [get_clocks core_clk]

# Core and hclk
# Control shadows qualified by the request toggle, and the hclk reset flag
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Toggle synchronized in core_clk, data held stable, so no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Status snapshot, acknowledge and interrupt toggles, STOPPED and the core reset flag
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Toggles synchronized in hclk, data held stable, so no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
