# ============================================================================
# pendant_demod_shift.sdc : top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The five clock muxes select scan_clk, so it clocks every register and
# partition and the block is one domain.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set setup_margin 1.2
set hold_margin  0.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# test_mode is 1 for scan (interface specification, section 8): the clock
# muxes select scan_clk and every reset bypass follows rst_n.
set_case_analysis 1 [get_ports test_mode]

# scan_en is 1 while the chains shift, so the scan arm of every scan mux is
# timed and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] pendant_demod_common.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port counts against scan_clk, with a quarter of the shift period
# outside the block.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set data_inputs  [list {*}$adc_ports(0) {*}$adc_ports(1) {*}$adc_ports(2) {*}$adc_ports(3) \
                       {*}$fe_ports(0) {*}$fe_ports(1) {*}$fe_ports(2) {*}$fe_ports(3) \
                       {*}$st_inputs {*}$ahb_inputs]
set data_outputs [list {*}$st_outputs {*}$ahb_outputs]

set_input_delay  {*}$outside -max 10.0 $scan_inputs
set_input_delay  {*}$outside -min 0.0  $scan_inputs
set_output_delay {*}$outside -max 10.0 $scan_outputs
set_output_delay {*}$outside -min 0.0  $scan_outputs
set_input_delay  {*}$outside -max 10.0 $data_inputs
set_input_delay  {*}$outside -min 0.0  $data_inputs
set_output_delay {*}$outside -max 10.0 $data_outputs
set_output_delay {*}$outside -min 0.0  $data_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# Chip reset
# rst_n stays high while the chains shift and clears every register
# asynchronously through the reset bypasses when it falls.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# No hold or removal check on rst_n: in test mode it rises only while
# scan_clk is stopped low, with no rising edge of scan_clk from 20 ns before
# the rise at the pin to 20 ns after it (interface specification, section 8).
# The 10 ns bound above and a clock insertion under 5.1 ns keep every
# release inside that window, so no release meets a clock edge.
set_false_path -hold -from [get_ports rst_n]
