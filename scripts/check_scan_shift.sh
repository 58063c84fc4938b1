#!/usr/bin/env bash
# ============================================================================
# check_scan_shift.sh : scan shift simulation through every chain
# ============================================================================
set -euo pipefail

usage() {
  cat >&2 <<'EOF'
usage: scripts/check_scan_shift.sh channel NETLIST CHAINS [OUT]
       scripts/check_scan_shift.sh top TOP_NETLIST TOP_CHAINS CHANNEL_NETLIST CHANNEL_CHAINS [OUT]
EOF
  exit 2
}

fail() {
  echo "check_scan_shift: FAIL $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
case $level in
  channel)
    [ $# -ge 3 ] || usage
    netlists=("$2")
    top_chains=$3
    channel_chains=$3
    out=${4:-$root/build/scan_checks/shift_channel}
    ;;
  top)
    [ $# -ge 5 ] || usage
    netlists=("$2" "$4")
    top_chains=$3
    channel_chains=$5
    out=${6:-$root/build/scan_checks/shift_top}
    ;;
  *)
    usage
    ;;
esac

verilator=${VERILATOR:-verilator}
yosys=${YOSYS:-yosys}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
liberty=$pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=("$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
             "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
bench=$root/tb/scan_shift_tb.sv

for tool in "$verilator" "$yosys"; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in "${netlists[@]}" "$top_chains" "$channel_chains" "$liberty" "${sram_models[@]}" "$bench"; do
  [ -s "$file" ] || fail "missing input $file"
done

rm -rf "$out"
mkdir -p "$out"

# ============================================================================
# Cell models from the Liberty functions
# ============================================================================
# Every register with a clear reports it when the clear falls during shift.
TMPDIR=/tmp "$yosys" -q -l "$out/cells.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells_raw.v" \
  || fail "cell models could not be made from $liberty"
awk '
  /^module / { clear = 0 }
  /^ *input RESET_B;/ { clear = 1 }
  /^endmodule/ && clear {
    print "  always @(negedge RESET_B)"
    print "    if (scan_shift_pkg::shifting) begin"
    print "      scan_shift_pkg::resets_seen++;"
    print "      if (scan_shift_pkg::resets_seen <= 10) $display(\"cleared during shift: %m\");"
    print "    end"
  }
  { print }
' "$out/cells_raw.v" > "$out/cells.v"

# Read_liberty leaves out the clock gates' latches
cat >> "$out/cells.v" <<'EOF'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
EOF
grep -q '^module sg13g2_sdfrbpq_1' "$out/cells.v" || fail "no scan flip-flop model in $out/cells.v"

# ============================================================================
# Chain lengths
# ============================================================================
# Report lines: chain length wire_um falling domain first last
chain_length() {
  awk -v chain="$2" '!/^#/ && $1 == chain { print $2; found = 1 } END { exit !found }' "$1"
}

lengths=()
for chain in 0 1; do
  length=$(chain_length "$channel_chains" $chain) || fail "chain $chain missing from $channel_chains"
  lengths+=("$length")
done
if [ "$level" = channel ]; then
  defines=()
else
  # Top chains 2k and 2k+1 run through partition k's chains 0 and 1
  lengths=("${lengths[@]}" "${lengths[@]}" "${lengths[@]}" "${lengths[@]}")
  for chain in 8 9 10 11 12; do
    length=$(chain_length "$top_chains" $chain) || fail "chain $chain missing from $top_chains"
    lengths+=("$length")
  done
  defines=(-DSCAN_SHIFT_TOP)
fi
plusarg="+lengths=$(IFS=,; echo "${lengths[*]}")"

# ============================================================================
# Build and run
# ============================================================================
"$verilator" --binary --timing -j 2 --Mdir "$out/obj" --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique -DFUNCTIONAL "${defines[@]}" \
  "$out/cells.v" "${sram_models[@]}" "${netlists[@]}" "$bench" \
  > "$out/build.log" 2>&1 || fail "build failed, see $out/build.log"

set +e
timeout 1800 "$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 "$plusarg" \
  > "$out/shift.log" 2>&1
status=$?
set -e
cat "$out/shift.log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $out/shift.log"
grep -q '^SCAN SHIFT PASS' "$out/shift.log" || fail "no pass line in $out/shift.log"
if grep -q 'SCAN SHIFT FAIL' "$out/shift.log"; then
  fail "see $out/shift.log"
fi
echo "check_scan_shift: PASS $level"
