#!/usr/bin/env bash
# ============================================================================
# collect_handoff.sh : gather both levels' views into the hand-off folder
# ============================================================================
set -euo pipefail

fail() {
  echo "collect_handoff: FAIL $*" >&2
  exit 1
}

need() {
  [ -s "$1" ] || fail "missing input $1"
  echo "$1"
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

handoff=${HANDOFF:-build/handoff}
channel=${CHANNEL:-demod_channel}
top=${TOP:-pendant_demod}
channel_build=${CHANNEL_BUILD:-build/$channel}
top_build=${TOP_BUILD:-build/$top}
channel_signoff=${CHANNEL_SIGNOFF:-build/signoff/$channel}
top_signoff=${TOP_SIGNOFF:-build/signoff/$top}
long_stops_log=${LONG_STOPS_LOG:-build/handoff/long_stops.log}

declare -A corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)

# Sign-off outputs of these layouts
# The SPEFs come from sign-off, so its run must have read the same DEF.
for level in "$channel:$channel_build:$channel_signoff" "$top:$top_build:$top_signoff"; do
  IFS=: read -r name build signoff <<< "$level"
  def_hash=$(sha256sum "$(need "$build/final.def")" | cut -d' ' -f1)
  # An ECO's sign-off also read its start layout, so the input is matched by
  # its whole path
  signed=$(python3 -c 'import json, sys
inputs = json.load(open(sys.argv[1]))["inputs"]
print(next((h for p, h in inputs.items() if p == sys.argv[2] or p.endswith("/" + sys.argv[2])), ""))' \
    "$(need "$signoff/report.json")" "$build/final.def") \
    || fail "no inputs in $signoff/report.json"
  [ "$signed" = "$def_hash" ] || fail "$signoff was signed off on another $name layout than $build/final.def"
done

# Views of each level
for level in "$channel:$channel_build:$channel_signoff" "$top:$top_build:$top_signoff"; do
  IFS=: read -r name build signoff <<< "$level"
  out=$handoff/$name
  rm -rf "$out"
  mkdir -p "$out"
  cp "$(need "$build/final.gds")" "$out/$name.gds"
  cp "$(need "$build/final.v")" "$out/$name.v"
  cp "$(need "$build/views/$name.lef")" "$out/$name.lef"
  for short in slow typ fast; do
    cp "$(need "$build/views/${name}_$short.lib")" "$out/$name.${corner[$short]}.lib"
  done
  for short in slow fast; do
    # The extraction writes the time of its run in the SPEF header, so one
    # layout gave SPEFs of other checksums at every sign-off. The date is
    # left empty in the copy, which IEEE 1481 allows, and no other line
    # changes.
    spef=$(need "$signoff/parasitics/${corner[$short]}.spef")
    copy=$out/$name.${corner[$short]}.spef
    sed '0,/^\*DATE "[^"]*"$/s//*DATE ""/' "$spef" > "$copy"
    [ "$(grep -m1 '^\*DATE ' "$copy")" = '*DATE ""' ] || fail "$spef has no *DATE line"
    for mode in func shift; do
      cp "$(need "$build/views/$name.$mode.$short.sdc")" "$out/$name.$mode.${corner[$short]}.sdc"
    done
  done
done

# Routed-netlist run
grep -q '^BENCH PASS' "$(need "$long_stops_log")" || fail "$long_stops_log does not end in a passing bench"
cp "$long_stops_log" "$handoff/$top/$top.long_stops.log"

# What each level's files are, as make names them
{
  echo "$channel: ${CHANNEL_NOTE:-the partition as make channel builds it}"
  echo "$top: ${TOP_NOTE:-the top as make top builds it}"
} > "$handoff/CONTENTS"

# Manifest
(cd "$handoff" && find CONTENTS "$channel" "$top" -type f ! -name SHA256SUMS | LC_ALL=C sort | xargs sha256sum > SHA256SUMS)
echo "collect_handoff: $(wc -l < "$handoff/SHA256SUMS") files in $handoff, listed in $handoff/SHA256SUMS"
