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
sram_liberty=$pdk/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
bench=${SCAN_BENCH:-$root/tb/scan_shift_tb.sv}
all_ones_bench=${ALL_ONES_BENCH:-$root/tb/pendant_demod_tb.sv}

for tool in "$verilator" "$yosys"; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in "${netlists[@]}" "$top_chains" "$channel_chains" "$liberty" "$sram_liberty" "${sram_models[@]}" \
            "$bench" "$all_ones_bench"; do
  [ -s "$file" ] || fail "missing input $file"
done

rm -rf "$out"
mkdir -p "$out"

# ============================================================================
# Cell models from the Liberty functions
# ============================================================================
# Every register with a clear reports it when the clear falls during shift
# or in the capture cycle.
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
    print "    end else if (scan_shift_pkg::capturing) begin"
    print "      scan_shift_pkg::capture_clears++;"
    print "      if (scan_shift_pkg::capture_clears <= 10) $display(\"cleared in capture: %m\");"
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
# Regional reset flops
# ============================================================================
# Their chain positions come from the order report beside each chain report
# (lines: chain position instance, position 0 next to scan_in). The capture
# check loads them with 0 and with 1 and compares the unloads.
channel_order=$(dirname "$channel_chains")/scan_chains_order.txt
top_order=$(dirname "$top_chains")/scan_chains_order.txt
for file in "$channel_order" "$top_order"; do
  [ -s "$file" ] || fail "missing chain order report $file"
done

for chain in 0 1; do
  count=$(awk -v chain=$chain '!/^#/ && $1 == chain' "$channel_order" | wc -l)
  [ "$count" -eq "${lengths[$chain]}" ] || \
    fail "chain $chain: $count flops in $channel_order, length ${lengths[$chain]} in $channel_chains"
done

mapfile -t regions < <(awk '!/^#/ && $3 ~ /^u_reset_(west|middle|east)\.retimed/ { print $1 ":" $2 }' "$channel_order")
[ ${#regions[@]} -eq 3 ] || \
  fail "${#regions[@]} regional reset flops in $channel_order, expected u_reset_west, u_reset_middle and u_reset_east"

if [ "$level" = top ]; then
  for chain in 8 9 10 11 12; do
    count=$(awk -v chain=$chain '!/^#/ && $1 == chain' "$top_order" | wc -l)
    [ "$count" -eq "${lengths[$chain]}" ] || \
      fail "chain $chain: $count flops in $top_order, length ${lengths[$chain]} in $top_chains"
  done
  channel_regions=("${regions[@]}")
  regions=()
  for channel in 0 1 2 3; do
    for region in "${channel_regions[@]}"; do
      regions+=("$((2 * channel + ${region%%:*})):${region#*:}")
    done
  done
fi
region_plusarg="+regions=$(IFS=,; echo "${regions[*]}")"

# The partition bench drives test_mode, which selects the regional reset
# bypass, so the partition netlist must have that port.
if [ "$level" = channel ]; then
  awk '/^module demod_channel[ (]/ { inside = 1 } inside && /^ *input +test_mode;/ { found = 1 }
       inside && /^endmodule/ { exit } END { exit !found }' "${netlists[0]}" \
    || fail "module demod_channel in ${netlists[0]} has no test_mode input"
fi

# ============================================================================
# Scan paths traced in the netlists
# ============================================================================
# Registers in shift order with every buffer and inverter between them, from
# scan_out back to scan_in, compared with the order reports
python3 "$root/scripts/trace_scan_chains.py" --liberty "$liberty" --liberty "$sram_liberty" \
  --out "$out/traced_" "${netlists[@]}" > "$out/trace.log" 2>&1 \
  || fail "scan paths could not be traced, see $out/trace.log"

if [ "$level" = channel ]; then
  awk '!/^#/' "$channel_order" | tr -d '\\' > "$out/expected_order.txt"
else
  for channel in 0 1 2 3; do
    awk -v channel=$channel '!/^#/ { print 2 * channel + $1, $2, "u_channel" channel "/" $3 }' "$channel_order"
  done | tr -d '\\' > "$out/expected_order.txt"
  awk '!/^#/' "$top_order" | tr -d '\\' >> "$out/expected_order.txt"
fi

# ============================================================================
# All-ones shift of the chip reset run
# ============================================================================
# The chip bench leaves test mode after SHIFT_CYCLES shifts of ones, so every
# chain must be at most that long and keep its polarity into every register.
mapfile -t shift_cycles < <(sed -n 's/^ *localparam int SHIFT_CYCLES *= *\([0-9][0-9]*\) *;.*$/\1/p' "$all_ones_bench")
[ ${#shift_cycles[@]} -eq 1 ] || fail "no single SHIFT_CYCLES in $all_ones_bench"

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
  "$region_plusarg" > "$out/shift.log" 2>&1
status=$?
set -e
cat "$out/shift.log"

# Instance names of the first positions whose capture differed
awk '/^capture differs: chain/ { print $4, $6 }' "$out/shift.log" | while read -r chain position; do
  if [ "$level" = top ] && [ "$chain" -ge 8 ]; then
    order=$top_order
    local_chain=$chain
  else
    order=$channel_order
    local_chain=$((chain % 2))
  fi
  name=$(awk -v chain="$local_chain" -v position="$position" '!/^#/ && $1 == chain && $2 == position { print $3 }' "$order")
  echo "  chain $chain position $position: $name"
done

# ============================================================================
# Chain table
# ============================================================================
# Length from the chain report, registers and inverting stages traced in the
# netlist, delay measured in the simulation (true: the output repeats the
# input as shifted in)
problems=0
messages=()
problem() {
  messages+=("$*")
}

{
  echo "all-ones shift: ${shift_cycles[0]} cycles (SHIFT_CYCLES in $all_ones_bench)"
  printf '%5s %6s %6s %6s %9s %9s %8s %10s  %s\n' \
    chain length traced delay inverting left_at_0 output misordered result
} | tee "$out/chains.txt"

for chain in "${!lengths[@]}"; do
  length=${lengths[$chain]}
  traced_line=$(awk -v chain=$chain '!/^#/ && $1 == chain { $1 = ""; print substr($0, 2); exit }' "$out/traced_chains.txt")
  read -r traced_from traced inverting left_at_0 _ <<< "$traced_line"
  # The bench prints each chain's delay where the output repeats the input
  # as shifted in; an inverted output repeats nothing and gives no delay.
  read -r delay output < <(awk -v chain=$chain '
    $1 == "chain" && $2 == chain ":" {
      if (/bits out as shifted in/) { sub(/,$/, "", $4); print $4, "true" }
      else if (match($0, /repeats the input after [0-9]+ cycles/)) {
        split(substr($0, RSTART, RLENGTH), words, " "); print words[5], "true"
      } else print "-", "-"
      found = 1; exit
    }
    END { if (!found) print "-", "-" }' "$out/shift.log")
  differ=$(awk -v chain=$chain 'FNR == 1 { file++ } /^#/ || $1 != chain { next }
    file == 1 { expected[$2] = $3; next }
    { if (expected[$2] != $3) count++; seen[$2] = 1 }
    END { for (position in expected) if (!(position in seen)) count++; print count + 0 }' \
    "$out/expected_order.txt" "$out/traced_order.txt")
  messages=()

  if [ -z "$traced_line" ]; then
    problem "chain $chain missing from $out/traced_chains.txt"
    traced_from=- traced=- inverting=- left_at_0=- differ=-
  elif [ "$traced_from" = broken ]; then
    problem "chain $chain: scan path not traced: ${traced_line#broken }"
    traced_from=- traced=- inverting=- left_at_0=- differ=-
  else
    [ "$traced_from" = "$chain" ] || problem "chain $chain: traced from scan_in[$traced_from]"
    [ "$traced" = "$length" ] || problem "chain $chain: $traced registers traced, length $length in the report"
    [ "$differ" -eq 0 ] || problem "chain $chain: traced order differs from the order report at $differ positions"
  fi
  if [ "$delay" = - ]; then
    problem "chain $chain: no shift delay found in the simulation"
  elif [ "$delay" != "$length" ]; then
    problem "chain $chain: shifts through in $delay cycles, length $length in the report"
  fi

  if [ "$inverting" != - ] && { [ $((inverting % 2)) -ne 0 ] || [ "$left_at_0" -ne 0 ]; }; then
    problem "chain $chain inverts: $inverting inverting stages traced, $left_at_0 registers left at 0 by a shift of ones"
  fi
  longest=$length
  for count in "$traced" "$delay"; do
    [ "$count" = - ] || [ "$count" -le "$longest" ] || longest=$count
  done
  [ "$longest" -le "${shift_cycles[0]}" ] || \
    problem "chain $chain is longer than the all-ones shift: $longest registers, ${shift_cycles[0]} cycles"

  result=ok
  [ ${#messages[@]} -eq 0 ] || result=FAIL
  printf '%5s %6s %6s %6s %9s %9s %8s %10s  %s\n' \
    "$chain" "$length" "$traced" "$delay" "$inverting" "$left_at_0" "$output" "$differ" "$result" | tee -a "$out/chains.txt"
  for message in "${messages[@]}"; do
    echo "check_scan_shift: FAIL $message" | tee -a "$out/chains.txt" >&2
  done
  problems=$((problems + ${#messages[@]}))
done
[ $problems -eq 0 ] || fail "$problems problems in the chain table"

[ $status -eq 0 ] || fail "simulation ended with status $status, see $out/shift.log"
grep -q '^SCAN CAPTURE PASS' "$out/shift.log" || fail "no capture pass line in $out/shift.log"
grep -q '^SCAN SHIFT PASS' "$out/shift.log" || fail "no pass line in $out/shift.log"
if grep -q 'SCAN SHIFT FAIL' "$out/shift.log"; then
  fail "see $out/shift.log"
fi
echo "check_scan_shift: PASS $level"
