# ============================================================================
# demod_channel_common.sdc : channel partition constraints shared by modes
# ============================================================================
# The mode file sets ch_period, ch_setup_margin, ch_hold_margin,
# scan_en_value, scan_in_max and scan_out_max before it sources this file.
#
# Port budgets
# ------------
# Budgets count from the mean clock arrival at the partition's registers
# (ns). The top's clock path to the ch_clk port earns no credit, so the
# top's latency up to the partition is left to the top to balance.
#
#   Port group     Top figure                               Top path   Budget
#   -------------- ---------------------------------------- ---------- ------------
#   adc_i, adc_q   valid 5.0, held 0.4 at the pin            0.6 max   5.6 / 0.0
#   fe_*           valid 4.0, held 0.0 at the pin            0.6 max   4.6 / 0.0
#   ph_*, sts_*    gather register about 5 mm away           2.4       4.0 / 0.0
#   scan_in/out    a quarter of the 40 ns shift period       -         10.0 (shift)
#   scan_en        static, timed only by the layout flow     -         2.5 / 0.0
#   test_mode      static, timed only by the layout flow     -         2.5 / 0.0
#
#   Inputs: the top takes an input buffer and up to 0.5 mm of wire from its
#   pins to the partition's west edge, 0.6 ns at the slow corner. The hold
#   figure of 0.4 ns is spent on the spread between the top's data path and
#   its clock mux and tree, so the minimum is 0.0 at the partition.
#
#   Outputs: 5 mm of repeated Metal3/Metal4 at about 0.25 ns/mm (1.25 ns),
#   0.5 ns of repeaters and input buffer, 0.15 ns gather setup and 0.5 ns of
#   skew between the two trees make 2.4 ns. The budget of 4.0 ns keeps
#   1.6 ns for detours at the top and still leaves the partition 5.7 ns for
#   clock-to-output, since every output is driven from a register.

# Clock
create_clock -name ch_clk -period $ch_period [get_ports ch_clk]
set_clock_uncertainty -setup $ch_setup_margin [get_clocks ch_clk]
set_clock_uncertainty -hold  $ch_hold_margin  [get_clocks ch_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
set_timing_derate -early -cell_delay 0.95 [get_lib_cells */RM_IHPSG13_1P_1024x64_c2_bm_bist]
set_timing_derate -late  -cell_delay 1.05 [get_lib_cells */RM_IHPSG13_1P_1024x64_c2_bm_bist]

# Scan enable and test mode by mode
# scan_en and test_mode are 0 in functional operation and 1 while the chains
# shift (interface specification, sections 2.1, 4 and 8), so each mode times
# only its own arm of the scan muxes and of the regional reset bypass. The
# layout flow sets flow_scan_free to time both arms in one session and
# repair both.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis $scan_en_value [get_ports scan_en]
    set_case_analysis $scan_en_value [get_ports test_mode]
}

# Drivers
# The timing views are written without these lines (sdc_omit_drivers), so
# that the port driver is not counted into every arc of the views.
if {![info exists ::sdc_omit_drivers] || !$::sdc_omit_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Loads
set_load 0.010 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set ch_clk_mean [at_mean_arrival ch_clk]

set adc_ports   [get_ports {adc_i[*] adc_q[*]}]
set fe_ports    [get_ports {fe_marker fe_freq[*]}]
set ph_ports    [get_ports {ph_valid ph_data[*] ph_first ph_last ph_freq[*]}]
set sts_ports   [get_ports {sts_traces[*] sts_ignored[*] sts_running}]
set scan_ins    [get_ports {scan_in[*]}]
set scan_outs   [get_ports {scan_out[*]}]

set_input_delay  {*}$ch_clk_mean -max 5.6           $adc_ports
set_input_delay  {*}$ch_clk_mean -min 0.0           $adc_ports
set_input_delay  {*}$ch_clk_mean -max 4.6           $fe_ports
set_input_delay  {*}$ch_clk_mean -min 0.0           $fe_ports
set_input_delay  {*}$ch_clk_mean -max $scan_in_max  $scan_ins
set_input_delay  {*}$ch_clk_mean -min 0.0           $scan_ins
set_input_delay  {*}$ch_clk_mean -max 2.5           [get_ports scan_en]
set_input_delay  {*}$ch_clk_mean -min 0.0           [get_ports scan_en]
set_input_delay  {*}$ch_clk_mean -max 2.5           [get_ports test_mode]
set_input_delay  {*}$ch_clk_mean -min 0.0           [get_ports test_mode]

set_output_delay {*}$ch_clk_mean -max 4.0           $ph_ports
set_output_delay {*}$ch_clk_mean -min 0.0           $ph_ports
set_output_delay {*}$ch_clk_mean -max 4.0           $sts_ports
set_output_delay {*}$ch_clk_mean -min 0.0           $sts_ports
set_output_delay {*}$ch_clk_mean -max $scan_out_max $scan_outs
set_output_delay {*}$ch_clk_mean -min 0.0           $scan_outs

# Static configuration
# cfg_* change only while rst_n holds the channel in reset (interface
# specification, section 4), so their paths get a bound instead of a budget.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {cfg_avg_shift[*] cfg_loop_shift[*]}]
# No hold check on cfg_*: they are stable for the whole time the reset is held.
set_false_path -hold -from [get_ports {cfg_avg_shift[*] cfg_loop_shift[*]}]

# Channel reset
# rst_n comes from the top's reset synchronizer in ch_clk and takes each
# region's retiming flop on its asynchronous clear. The partition alone
# bounds it without clock latency and drops its removal check, because the
# synchronizer's arrival is known only at the top. Flat timing of the routed
# top times that path from the synchronizer through rst_n to the regional
# flops in recovery at the slow corner and in removal at both corners, and
# fails on a negative slack or a missing path (run record "Channel-ordered
# top floorplan", section on the reset release).
# In test mode rst_n follows the chip's rst_n past the synchronizer and the
# regional flops, and rises only while scan_clk is stopped low, 20 ns or
# more from any rising edge of it (interface specification, section 8), so
# the 10 ns bound keeps its release clear of every clock edge.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
