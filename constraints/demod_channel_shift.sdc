# ============================================================================
# demod_channel_shift.sdc : channel partition, scan shift mode
# ============================================================================

# Mode
set ch_period          40.0
set ch_setup_margin    1.2
set ch_hold_margin     0.05
set scan_en_value      1
set scan_in_max        10.0
set scan_out_max       10.0

source [file join [file dirname [info script]] demod_channel_common.sdc]
