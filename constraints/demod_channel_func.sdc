# ============================================================================
# demod_channel_func.sdc : channel partition, functional mode
# ============================================================================

# Mode
set ch_period          10.0
set ch_setup_margin    0.3
set ch_hold_margin     0.05
set scan_en_value      0
set scan_in_max        4.0
set scan_out_max       4.0

source [file join [file dirname [info script]] demod_channel_common.sdc]
