#!/usr/bin/env bash
# ============================================================================
# check_dither.sh : unit bench of the reference average's dithered rounding
# ============================================================================
# Runs tb/reference_dither_tb.sv on rtl/reference_update.sv in the project's
# simulator. The bench drives weak bins from -15 to +15 ADC counts (and one
# back) at k = 3 and k = 7 and needs each reference within one LSB of its
# target. It printed FAIL on the reference average without the dither
# (stalled at (233, 233) for k = 3 and (113, 113) for k = 7).
set -euo pipefail

fail() {
  echo "check_dither: FAIL $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl=${1:-rtl/reference_update.sv}
out=${OUT:-build/checks/dither}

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
for file in "$rtl" tb/reference_dither_tb.sv; do
  [ -s "$file" ] || fail "missing input $file"
done

rm -rf "$out"
mkdir -p "$out"
printf '%s\n' "$rtl" tb/reference_dither_tb.sv > "$out/files.f"

set +e
# shellcheck disable=SC2086
timeout 600 $simulator -f "$out/files.f" --top reference_dither_tb > "$out/sim.log" 2>&1
status=$?
set -e

passes=$(grep -c '^BENCH PASS' "$out/sim.log" || true)
fails=$(grep -c 'BENCH FAIL' "$out/sim.log" || true)
if [ "$status" -ne 0 ] || [ "$passes" -ne 1 ] || [ "$fails" -ne 0 ]; then
  tail -20 "$out/sim.log" >&2
  fail "exit $status, $passes pass lines, $fails fail lines (log $out/sim.log)"
fi
echo "check_dither: PASS (log $out/sim.log)"
