#!/usr/bin/env bash
# ============================================================================
# check_reset_x.sh : four-state run for unknown outputs after reset
# ============================================================================
set -euo pipefail

usage() {
  cat >&2 <<'EOF'
usage: scripts/check_reset_x.sh rtl [OUT [FILE...]]
       scripts/check_reset_x.sh netlist TOP_NETLIST CHANNEL_NETLIST [OUT]
A FILE given after OUT takes the place of the RTL file of its name.
EOF
  exit 2
}

fail() {
  echo "check_reset_x: FAIL $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Tool variable: the environment first, then the project's make include
tool_variable() {
  local name=$1
  if [ -n "${!name:-}" ]; then
    echo "${!name}"
  elif [ -f tools/tools.mk ]; then
    make -s --no-print-directory -f tools/tools.mk --eval "print-variable: ; @echo \$($name)" print-variable
  fi
}

mode=${1:-}
case $mode in
  rtl)
    out=${2:-build/scan_checks/reset_x_rtl}
    replacements=("${@:3}")
    ;;
  netlist)
    [ $# -ge 3 ] || usage
    top_netlist=$2
    channel_netlist=$3
    out=${4:-build/scan_checks/reset_x_netlist}
    ;;
  *)
    usage
    ;;
esac

simulator=$(tool_variable SIM_RUN)
[ -n "$simulator" ] || fail "no simulator: set SIM_RUN, or define it in tools/tools.mk"
command -v "${simulator%% *}" >/dev/null || fail "simulator ${simulator%% *} not found"
gate_flags=$(tool_variable SIM_GATE_FLAGS)

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cell_models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
sram_models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
             "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
# DESIGN_JSON and BENCH_DIR name another design description and bench
# folder, such as an ECO's patched copy
design=${DESIGN_JSON:-designs/pendant_demod.json}
bench=${BENCH_DIR:-tb}/reset_x_tb.sv

rm -rf "$out"
mkdir -p "$out"

# ============================================================================
# File list
# ============================================================================
{
  echo "-DFUNCTIONAL"
  for file in "${cell_models[@]}" "${sram_models[@]}"; do
    echo "$file"
  done
  if [ "$mode" = rtl ]; then
    python3 - "$design" "${replacements[@]}" <<'EOF'
import json, os, sys
replacements = {os.path.basename(path): path for path in sys.argv[2:]}
files = json.load(open(sys.argv[1]))["files"]
unused = set(replacements) - {os.path.basename(path) for path in files}
if unused:
    sys.exit("no RTL file named " + ", ".join(sorted(unused)))
for path in files:
    print(replacements.get(os.path.basename(path), path))
EOF
  else
    echo "$top_netlist"
    echo "$channel_netlist"
  fi
  echo "$bench"
} > "$out/files.f"

while read -r file; do
  case $file in
    -*) ;;
    *) [ -s "$file" ] || fail "missing input $file" ;;
  esac
done < "$out/files.f"

# ============================================================================
# Run
# ============================================================================
flags=()
if [ "$mode" = netlist ]; then
  read -r -a flags <<< "$gate_flags"
fi

set +e
# shellcheck disable=SC2086
timeout 3600 $simulator "${flags[@]}" -f "$out/files.f" --top reset_x_tb > "$out/sim.log" 2>&1
status=$?
set -e
grep -E 'unknown|RESET X|stream words' "$out/sim.log" | head -40 || true
[ $status -ne 124 ] || fail "time-out, see $out/sim.log"
[ $status -eq 0 ] || fail "simulator ended with status $status, see $out/sim.log"
if grep -q 'RESET X FAIL' "$out/sim.log"; then
  fail "see $out/sim.log"
fi
grep -q '^RESET X PASS' "$out/sim.log" || fail "no pass line in $out/sim.log"
echo "check_reset_x: PASS $mode"
