#!/usr/bin/env bash
# ============================================================================
# run_long_stops.sh : long stop-and-restart test on the routed netlist
# ============================================================================
set -euo pipefail

usage() {
  echo "usage: scripts/run_long_stops.sh [TOP_NETLIST CHANNEL_NETLIST]" >&2
  exit 2
}

fail() {
  echo "run_long_stops: FAIL $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

[ $# -eq 0 ] || [ $# -eq 2 ] || usage
top_netlist=${1:-build/pendant_demod/final.v}
channel_netlist=${2:-build/demod_channel/final.v}
# LONG_STOPS_OUT and LONG_STOPS_LOG move the run and its log, so that the
# failing-input target leaves the hand-off log alone
out=${LONG_STOPS_OUT:-build/scan_checks/long_stops}
handoff=${LONG_STOPS_LOG:-build/handoff/long_stops.log}

# Tool variable: the environment first, then the project's make include
tool_variable() {
  local name=$1
  if [ -n "${!name:-}" ]; then
    echo "${!name}"
  elif [ -f tools/tools.mk ]; then
    make -s --no-print-directory -f tools/tools.mk --eval "print-variable: ; @echo \$($name)" print-variable
  fi
}

simulator=$(tool_variable SIM_RUN)
[ -n "$simulator" ] || fail "no simulator: set SIM_RUN, or define it in tools/tools.mk"
command -v "${simulator%% *}" >/dev/null || fail "simulator ${simulator%% *} not found"
read -r -a gate_flags <<< "$(tool_variable SIM_GATE_FLAGS)"

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
# DESIGN_JSON names another design description, such as an ECO's
design=${DESIGN_JSON:-designs/pendant_demod.json}
bench_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
  "$design") || fail "no bench files in $design"

rm -rf "$out"
mkdir -p "$out" "$(dirname "$handoff")"
{
  echo "-DFUNCTIONAL"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$top_netlist"
  echo "$channel_netlist"
  echo "$bench_files"
} > "$out/files.f"

while read -r file; do
  case $file in
    -*) ;;
    *) [ -s "$file" ] || fail "missing input $file" ;;
  esac
done < "$out/files.f"
grep -q '^module pendant_demod\b' "$top_netlist" || fail "$top_netlist holds no module pendant_demod"
grep -q '^module demod_channel\b' "$channel_netlist" || fail "$channel_netlist holds no module demod_channel"
if grep -q '^\s*always\b' "$top_netlist" "$channel_netlist"; then
  fail "the netlists hold behavioural code; give the routed netlists"
fi

# ============================================================================
# Run
# ============================================================================
set +e
# shellcheck disable=SC2086
timeout 7200 $simulator "${gate_flags[@]}" -f "$out/files.f" --top pendant_demod_tb +test=long_stops \
  > "$out/sim.log" 2>&1
status=$?
set -e

{
  echo "long_stops on the routed netlist, $(date -u +%Y-%m-%dT%H:%M:%SZ)"
  sha256sum "$top_netlist" "$channel_netlist"
  echo "simulator exit status $status"
  echo
  cat "$out/sim.log"
} > "$handoff"

grep -E 'stop|restart|channel [0-3]:|stream words|BENCH' "$out/sim.log" | tail -30 || true
[ $status -ne 124 ] || fail "time-out, see $out/sim.log"
[ $status -eq 0 ] || fail "simulator ended with status $status, see $out/sim.log"
if grep -q 'BENCH FAIL' "$out/sim.log"; then
  fail "see $out/sim.log"
fi
last=$(grep '^BENCH ' "$out/sim.log" | tail -1)
[ "$last" = "BENCH PASS" ] || fail "the bench did not end with BENCH PASS, see $out/sim.log"
echo "run_long_stops: PASS, log in $handoff"
