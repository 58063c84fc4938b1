# ============================================================================
# pendant_demod_common.sdc : top-level constraints shared by modes
# ============================================================================
# The mode file creates its clocks, holds test_mode and scan_en, and sets
# setup_margin and hold_margin before it sources this file.

# Clock uncertainty
set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold  $hold_margin  [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Drivers
# A flow that writes timing views sets sdc_omit_drivers, so that the port
# driver is not counted into every arc.
if {![info exists ::sdc_omit_drivers] || !$::sdc_omit_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Loads
set_load 0.010 [all_outputs]

# Port groups
set adc_ports(0)   [get_ports {adc0_i[*] adc0_q[*]}]
set adc_ports(1)   [get_ports {adc1_i[*] adc1_q[*]}]
set adc_ports(2)   [get_ports {adc2_i[*] adc2_q[*]}]
set adc_ports(3)   [get_ports {adc3_i[*] adc3_q[*]}]
set fe_ports(0)    [get_ports {fe0_marker fe0_freq[*]}]
set fe_ports(1)    [get_ports {fe1_marker fe1_freq[*]}]
set fe_ports(2)    [get_ports {fe2_marker fe2_freq[*]}]
set fe_ports(3)    [get_ports {fe3_marker fe3_freq[*]}]
set st_inputs      [get_ports st_ready]
set st_outputs     [get_ports {st_data[*] st_valid st_chan[*] st_freq[*] st_first st_last}]
set ahb_inputs     [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_outputs    [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# Scan chains by clock domain (interface specification, section 8)
set scan_in_ports(0)   [get_ports {scan_in[0] scan_in[1] scan_in[8]}]
set scan_in_ports(1)   [get_ports {scan_in[2] scan_in[3] scan_in[9]}]
set scan_in_ports(2)   [get_ports {scan_in[4] scan_in[5] scan_in[10]}]
set scan_in_ports(3)   [get_ports {scan_in[6] scan_in[7] scan_in[11]}]
set scan_in_ports(fab) [get_ports {scan_in[12]}]
set scan_out_ports(0)   [get_ports {scan_out[0] scan_out[1] scan_out[8]}]
set scan_out_ports(1)   [get_ports {scan_out[2] scan_out[3] scan_out[9]}]
set scan_out_ports(2)   [get_ports {scan_out[4] scan_out[5] scan_out[10]}]
set scan_out_ports(3)   [get_ports {scan_out[6] scan_out[7] scan_out[11]}]
set scan_out_ports(fab) [get_ports {scan_out[12]}]
