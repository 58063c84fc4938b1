# ============================================================================
# pendant_demod.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/pendant_demod.limits.toml"
design  = "designs/pendant_demod.json"
# Four partitions under a 13.8 mm2 die: the deck and gate-level runs need
# longer than the default time-outs.
patience = 3

[vars]
views       = "build/demod_channel/views"
channel_gds = "build/demod_channel/final.gds"
top         = "build/pendant_demod"

[files]
synth = "$top/synth.v"
def   = "$top/final.def"
gds   = "$top/final.gds"

# ----------------------------------------------------------------------------
# Ports outside the locked budgets
# ----------------------------------------------------------------------------
# Functional mode: clocks and static or asynchronous inputs get the same
# driver as the data ports, and each scan port is timed against the clock of
# its chain.
[[timing.port]]
name   = "*clk*"
modes  = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst_n"
modes  = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "test_mode"
modes  = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "scan_en"
modes  = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 4.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 4.0]
load_ff   = 10

# Shift mode: every port against scan_clk, a quarter of its period outside
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "demod_channel"
lef  = "$views/demod_channel.lef"
gds  = "$channel_gds"
lib  = { slow = "$views/demod_channel_slow.lib", typical = "$views/demod_channel_typ.lib", fast = "$views/demod_channel_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pendant_demod_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pendant_demod_shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Each partition draws the power of its own sign-off run (run 022, the
# routed partition frozen since run 015), so that the drop on the top's grid
# counts the current into the partitions.
[power]
macro_mw.demod_channel = 36.75

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "bursts are taken as single transfers and protection is not used, htrans[1] alone tells an active transfer from IDLE and BUSY, and only the CTRL and CFG fields take write data (interface specification, sections 7.1 and 7.2)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo*.wr_gray", "u_fifo*.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per word, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_channel*.sts_traces", "u_channel*.sts_ignored", "u_channel*.sts_running"]
reason = "Gray-coded counts and the running flag, driven from registers in each partition (interface specification, section 4), into a two-stage synchronizer in fab_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.g_detector[*].u_detector.divider"]
reason = "divided copy of each channel clock for the clock-activity detector (interface specification, section 6.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo*.g_entry[*].value"]
to     = ["u_packer.st_data", "u_packer.st_first", "u_packer.st_freq", "u_packer.st_last"]
reason = "FIFO words are read in fab_clk only after the synchronized write pointer shows them, two fab_clk edges after they last changed"

[[crossing]]
scheme = "static"
from   = ["u_registers.cfg"]
to     = ["u_channel*.cfg_avg_shift", "u_channel*.cfg_loop_shift"]
reason = "CFGk is written only while channel k is held in reset (interface specification, section 7.3)"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
reason = "chip reset pin, asserted asynchronously and released through each domain's reset synchronizer (interface specification, section 6.1)"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_clock_reset.channel_held"]
reason = "the fab_clk hold request clears each channel's reset synchronizer asynchronously, and the channel clock releases it (interface specification, section 6.2)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top logic's scan flops and chains 8 to 12 are added by the layout flow"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules run on one core and take over an hour at this die
# size; they are left out as at a release. The partition's own runs keep them.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Faults planted in a copy of the project
# ----------------------------------------------------------------------------
# Each must turn a passing own check into a failing one.

# The stream's valid register cleared to an unknown value: the four-state
# reset simulation must find an unknown control output.
[[fault]]
name    = "unknown_st_valid"
patch   = "tests/faults/unknown_st_valid.patch"
command = "scripts/check_reset_x.sh rtl"
says    = "RESET X FAIL"

# rst_n released in test mode 5 ns after a falling edge of a running
# scan_clk, in the capture run's second chip reset: the bench must fail the
# release (interface specification, section 8).
[[fault]]
name  = "rst_n_release_scan_clk_running"
patch = "tests/faults/rst_n_release_scan_clk_running.patch"
fails = "bench"

# Channel 1's clock-present register held at 1 in the routed top, so that
# no stop is reported: the 40,000-cycle stop run of the routed netlists must
# fail.
[[fault]]
name    = "clock_loss_never_reported"
needs   = ["build/pendant_demod/final.v", "build/demod_channel/final.v"]
build   = "python3 tests/faults/stick_clock_present.py build/pendant_demod/final.v 1 build/pendant_demod/final.v"
command = "scripts/run_long_stops.sh"
says    = "BENCH FAIL"
