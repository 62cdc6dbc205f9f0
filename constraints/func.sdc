# CLOCKS
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name hclk -period 16.667 [get_ports hclk]
create_clock -name tck -period 50.0 [get_ports tck]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk tck}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the clock muxes pass clk and hclk, and no scan enable is active.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds the scan enable low, so the scan path of each flop is not timed here.
set_case_analysis 0 [get_ports scan_en]
# The macros' BIST ports are idle in functional mode, so only their functional ports are timed.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_BIST_EN"]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# INPUT STREAM ON CLK
set core [at_mean_arrival clk]
set stream_in [get_ports {s_axis_tdata[*] s_axis_tid[*] s_axis_tvalid}]
set_input_delay {*}$core -max 5.4 $stream_in
set_input_delay {*}$core -min 0.0 $stream_in
set_output_delay {*}$core -max 5.4 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# OUTPUT STREAM ON CLK
set_input_delay {*}$core -max 3.7 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]
set stream_out [get_ports {m_axis_tdata[*] m_axis_tid[*] m_axis_tvalid}]
set_output_delay {*}$core -max 3.7 $stream_out
set_output_delay {*}$core -min 0.0 $stream_out

# AHB-LITE ON HCLK
set fabric [at_mean_arrival hclk]
set ahb_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric -max 6.7 $ahb_in
set_input_delay {*}$fabric -min 0.0 $ahb_in
set_output_delay {*}$fabric -max 6.7 $ahb_out
set_output_delay {*}$fabric -min 0.0 $ahb_out

# TAP AND SCAN ON TCK
set test [at_mean_arrival tck]
set test_in [get_ports {tms tdi test_mode scan_en scan_in[*]}]
set test_out [get_ports {tdo scan_out[*]}]
set_input_delay {*}$test -max 20.0 $test_in
set_input_delay {*}$test -min 0.0 $test_in
set_output_delay {*}$test -max 20.0 $test_out
set_output_delay {*}$test -min 0.0 $test_out

# SCAN PORTS OUTSIDE SHIFT
# The chip holds scan_in low outside scan, as the interface requires, and no flop samples it with scan_en low.
set_case_analysis 0 [get_ports {scan_in[*]}]
# scan_out is held low by test_mode = 0 in this mode.

# ASYNCHRONOUS RESETS
# rst_n and trst_n are asserted at any time and released through synchronizers, so each is bounded and not hold-checked.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
# Their release is synchronized in the block, so no hold check applies at the first stage.
set_false_path -hold -from [get_ports {rst_n trst_n}]

# CROSSINGS
# hclk to clk carries register and memory requests held behind a synchronized handshake, so only its delay is bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The handshake holds this data until the far side has sampled it, so it needs no hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# clk to hclk carries read data and acknowledges behind the same handshake.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Held data and synchronized acknowledges need no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# tck to clk carries the MBIST start and mask behind a synchronized handshake.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Held data and synchronized requests need no hold check.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# clk to tck carries the MBIST status, which is held until the TAP reads it.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Held status needs no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
