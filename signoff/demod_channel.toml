# ============================================================================
# demod_channel.toml : sign-off configuration of the channel partition
# ============================================================================
include = "signoff/demod_channel.limits.toml"
design  = "designs/demod_channel.json"

[vars]
channel = "build/demod_channel"

[files]
synth = "$channel/synth.v"
def   = "$channel/final.def"
gds   = "$channel/final.gds"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Derived from the top's pin timing in the channel constraints; every port
# has the data ports' driver and load.
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name     = "adc*"
input_ns = [0.0, 5.6]

[[timing.port]]
name     = "fe*"
input_ns = [0.0, 4.6]

[[timing.port]]
name      = "ph*"
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "sts*"
output_ns = [0.0, 4.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/demod_channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/demod_channel_shift.sdc"]

# ----------------------------------------------------------------------------
# Asynchronous and static inputs
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n"]
reason = "the top's reset synchronizer releases rst_n in step with ch_clk (interface specification, section 4); each region retimes it in one flop, and while test_mode is 1 the region passes rst_n itself"

[[crossing]]
scheme = "static"
from   = ["cfg_avg_shift", "cfg_loop_shift"]
reason = "written by the top only while rst_n holds the channel in reset"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "held at 0 in functional operation and at 1 through every test mode (interface specification, sections 2.1 and 4); it only selects the regional reset source"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops and the two chains of the partition are added by the layout flow"

# ----------------------------------------------------------------------------
# Faults planted in a copy of the project
# ----------------------------------------------------------------------------
# Each must turn a passing test or own check into a failing one.

# The reference average without its dither (design review, section 3, first
# case): the weak-bin unit bench must fail, and so must the bench.
[[fault]]
name    = "undithered_reference_unit"
patch   = "tests/faults/undithered_reference.patch"
command = "scripts/check_dither.sh"
says    = "BENCH FAIL k ="

[[fault]]
name  = "undithered_reference_bench"
patch = "tests/faults/undithered_reference.patch"
fails = "bench"

# One scan chain of the routed partition cut in the middle: the scan shift
# simulation of the routed netlist must fail.
[[fault]]
name    = "scan_chain_cut"
needs   = ["build/demod_channel/final.v", "build/demod_channel/reports/scan_chains.txt"]
build   = "python3 tests/faults/cut_scan_chain.py build/demod_channel/final.v"
command = "scripts/check_scan_shift.sh channel build/demod_channel/final.v build/demod_channel/reports/scan_chains.txt"
says    = "SCAN SHIFT FAIL"
