#!/usr/bin/env bash
# ============================================================================
# check_antenna.sh : antenna ratios of a merged GDS, diodes by level
# ============================================================================
# The kit's antenna deck counts a net as protected when any diode joins it,
# even one that only a higher metal reaches, and the partitions' abstracts
# carry no antenna values, so nets across a partition's edge can break the
# rule while the layout's own checks pass. This check runs a copy of the
# deck, made at run time, in which a diode protects only the levels that
# already reach it.
set -euo pipefail

fail() {
  echo "check_antenna: FAIL $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

gds=${1:-build/pendant_demod/final.gds}
top=${2:-pendant_demod}
out=${OUT:-build/checks/antenna_$top}
klayout=${KLAYOUT:-klayout}
python=${PYTHON:-python3}
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

command -v "$klayout" >/dev/null || fail "klayout not found"
[ -s "$gds" ] || fail "missing input $gds"
[ -s "$decks/antenna.drc" ] || fail "missing kit deck $decks/antenna.drc"

rm -rf "$out"
mkdir -p "$out"
# The deck resolves a relative report path against the layout's folder
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# Deck with diodes counted by level
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/antenna_by_level.drc"
grep -q "put('has_diode', 0)" "$out/antenna_by_level.drc" || fail "deck: diode flag not replaced"
grep -q '"d" => diode, var =>' "$out/antenna_by_level.drc" || fail "deck: diode not joined to the ratios"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$out/antenna_by_level.drc" || fail "deck: ratio not replaced"

set +e
timeout 5400 "$klayout" -b -r "$out/antenna_by_level.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" > "$out/antenna.log" 2>&1
status=$?
set -e
[ "$status" -eq 0 ] || { tail -20 "$out/antenna.log" >&2; fail "deck exited with $status (log $out/antenna.log)"; }
if grep -q '^ERROR' "$out/antenna.log"; then
  grep '^ERROR' "$out/antenna.log" >&2
  fail "deck reported an error (log $out/antenna.log)"
fi
[ -s "$out/antenna.lyrdb" ] || fail "no report $out/antenna.lyrdb"

# Items by rule
"$python" - "$out/antenna.lyrdb" <<'PYTHON'
import collections
import sys
import xml.etree.ElementTree as tree

database = tree.parse(sys.argv[1]).getroot()
rules = [category.findtext("name") for category in database.iter("category")]
if "Ant.b_Metal1" not in rules or "Ant.a" not in rules:
    sys.exit("check_antenna: FAIL the report lacks the antenna rules")
counts = collections.Counter(item.findtext("category").strip("'") for item in database.iter("item"))
for rule in sorted(counts):
    print(f"  {rule:24s} {counts[rule]:6d}")
print(f"check_antenna: {len(rules)} rules, {sum(counts.values())} violations")
sys.exit(1 if counts else 0)
PYTHON
echo "check_antenna: PASS $gds (log $out/antenna.log)"
