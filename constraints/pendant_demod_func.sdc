# ============================================================================
# pendant_demod_func.sdc : top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The four channel clocks and fab_clk are mutually asynchronous. scan_clk is
# declared so that its port is constrained, though the clock muxes keep it
# from every register in this mode.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
create_clock -name ch_clk0 -period 10.0 [get_ports ch_clk0]
create_clock -name ch_clk1 -period 10.0 [get_ports ch_clk1]
create_clock -name ch_clk2 -period 10.0 [get_ports ch_clk2]
create_clock -name ch_clk3 -period 10.0 [get_ports ch_clk3]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]

set setup_margin 0.3
set hold_margin  0.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# test_mode is 0 in functional operation (interface specification, section
# 2.1). Holding it selects the functional clock at the five clock muxes and
# the synchronizer output at every reset bypass.
set_case_analysis 0 [get_ports test_mode]

# scan_en is 0 in functional operation, so only the functional arm of the
# scan muxes is timed and the clock gates follow their enables. The layout
# flow sets flow_scan_free to time and repair both arms in one session; it
# gives scan_en no input delay, as the pin feeds every domain and is still
# whenever a clock runs.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] pendant_demod_common.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ADC samples, against the forwarded channel clock at its pin
set_input_delay -clock ch_clk0 -max 5.0 $adc_ports(0)
set_input_delay -clock ch_clk0 -min 0.4 $adc_ports(0)
set_input_delay -clock ch_clk1 -max 5.0 $adc_ports(1)
set_input_delay -clock ch_clk1 -min 0.4 $adc_ports(1)
set_input_delay -clock ch_clk2 -max 5.0 $adc_ports(2)
set_input_delay -clock ch_clk2 -min 0.4 $adc_ports(2)
set_input_delay -clock ch_clk3 -max 5.0 $adc_ports(3)
set_input_delay -clock ch_clk3 -min 0.4 $adc_ports(3)

# Front-end markers and scan ports of each channel
foreach k {0 1 2 3} {
    set outside [at_mean_arrival ch_clk$k]
    set_input_delay  {*}$outside -max 4.0 $fe_ports($k)
    set_input_delay  {*}$outside -min 0.0 $fe_ports($k)
    set_input_delay  {*}$outside -max 4.0 $scan_in_ports($k)
    set_input_delay  {*}$outside -min 0.0 $scan_in_ports($k)
    set_output_delay {*}$outside -max 4.0 $scan_out_ports($k)
    set_output_delay {*}$outside -min 0.0 $scan_out_ports($k)
}

# Stream, AHB-Lite and the fabric scan chain
set outside [at_mean_arrival fab_clk]
set_input_delay  {*}$outside -max 4.5 $st_inputs
set_input_delay  {*}$outside -min 0.0 $st_inputs
set_output_delay {*}$outside -max 4.5 $st_outputs
set_output_delay {*}$outside -min 0.0 $st_outputs
set_input_delay  {*}$outside -max 5.5 $ahb_inputs
set_input_delay  {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 5.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs
set_input_delay  {*}$outside -max 4.0 $scan_in_ports(fab)
set_input_delay  {*}$outside -min 0.0 $scan_in_ports(fab)
set_output_delay {*}$outside -max 4.0 $scan_out_ports(fab)
set_output_delay {*}$outside -min 0.0 $scan_out_ports(fab)


# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Every path between two of the five clocks ends on a synchronizer's first
# stage, on a FIFO word held still by its Gray pointers, or on static
# configuration. Each is bounded to one period without clock latency.

# Chip reset
# rst_n asserts asynchronously and every domain releases it through its own
# reset synchronizer (interface specification, section 6.1).
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# No hold or removal check on rst_n: each synchronizer takes its release.
set_false_path -hold -from [get_ports rst_n]

# Channel hold requests
# The fab_clk hold register clears each channel's reset synchronizer
# asynchronously, and the channel clock releases it.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_clock_reset.channel_held*}] -to [get_pins {u_clock_reset.g_channel_reset*.u_channel_reset.stage*/RESET_B}]
# No removal check on the hold request: the synchronizer takes its release.
set_false_path -hold -from [get_cells {u_clock_reset.channel_held*}] -to [get_pins {u_clock_reset.g_channel_reset*.u_channel_reset.stage*/RESET_B}]

# Clock-activity detectors
# The divided channel clock enters fab_clk through a two-stage synchronizer.
set_max_delay 10.0 -ignore_clock_latency -to [get_pins {u_clock_reset.g_detector*.u_detector.u_divider_sync.stage[0]*/D}]
# No hold check into the detector's first synchronizer stage.
set_false_path -hold -to [get_pins {u_clock_reset.g_detector*.u_detector.u_divider_sync.stage[0]*/D}]

# FIFO write pointers
# Gray-coded, so one bit changes per word and the first stage resolves it.
set_max_delay 10.0 -ignore_clock_latency -to [get_pins {u_fifo*.u_wr_gray_sync.stage[0]*/D}]
# No hold check into the write pointer's first synchronizer stage.
set_false_path -hold -to [get_pins {u_fifo*.u_wr_gray_sync.stage[0]*/D}]

# FIFO read pointers
# Gray-coded into the channel clock, as the write pointers.
set_max_delay 10.0 -ignore_clock_latency -to [get_pins {u_fifo*.u_rd_gray_sync.stage[0]*/D}]
# No hold check into the read pointer's first synchronizer stage.
set_false_path -hold -to [get_pins {u_fifo*.u_rd_gray_sync.stage[0]*/D}]

# FIFO words
# An entry is read in fab_clk only after its write pointer has crossed, two
# fab_clk edges after the entry last changed, so it is held still.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_fifo*.g_entry*.value*}] -to [get_clocks fab_clk]
# No hold check on the FIFO words: the pointer crossing keeps them still.
set_false_path -hold -from [get_cells {u_fifo*.g_entry*.value*}] -to [get_clocks fab_clk]

# Channel status
# The Gray-coded counts and the running flag leave each partition from
# registers and enter fab_clk through a two-stage synchronizer.
set_max_delay 10.0 -ignore_clock_latency -to [get_pins {u_registers.g_status*.u_status_sync.stage[0]*/D}]
# No hold check into the status synchronizer's first stage.
set_false_path -hold -to [get_pins {u_registers.g_status*.u_status_sync.stage[0]*/D}]

# Channel configuration
# CFGk is written only while channel k is held in reset (interface
# specification, section 7.3), so cfg_* are static whenever the channel
# clock samples them.
set_max_delay 10.0 -ignore_clock_latency -to [get_pins {u_channel*/cfg_avg_shift* u_channel*/cfg_loop_shift*}]
# No hold check on cfg_*: they are still for as long as the reset is held.
set_false_path -hold -to [get_pins {u_channel*/cfg_avg_shift* u_channel*/cfg_loop_shift*}]
