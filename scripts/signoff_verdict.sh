#!/usr/bin/env bash
# ============================================================================
# signoff_verdict.sh : verdict of each level and of the own checks
# ============================================================================
# Reads the logs and exit codes that make signoff keeps. A level passes on
# SIGNOFF PASS, or on SIGNOFF OPEN with exit 0, which the sign-off gives only
# when every failure is a row of the level's pending file. A missing log or
# status, or any other last line, fails.
set -u

if [ $# -lt 2 ]; then
  echo "usage: scripts/signoff_verdict.sh LOG_DIR LEVEL..." >&2
  exit 2
fi
logs=$1
shift

failed=0
for level in "$@"; do
  log=$logs/$level.log
  status_file=$logs/$level.status
  if [ ! -s "$log" ] || [ ! -s "$status_file" ]; then
    echo "verdict: $level FAIL (no sign-off log or status)"
    failed=1
    continue
  fi
  status=$(cat "$status_file")
  last=$(grep -E '^SIGNOFF ' "$log" | tail -1)
  case "$last" in
    "SIGNOFF PASS"*)
      [ "$status" = 0 ] && echo "verdict: $level $last" || { echo "verdict: $level FAIL (exit $status after '$last')"; failed=1; } ;;
    "SIGNOFF OPEN"*)
      [ "$status" = 0 ] && echo "verdict: $level $last (pending rows only)" || { echo "verdict: $level FAIL (exit $status after '$last')"; failed=1; } ;;
    "")
      echo "verdict: $level FAIL (no SIGNOFF line, exit $status)"; failed=1 ;;
    *)
      echo "verdict: $level FAIL ($last, exit $status)"; failed=1 ;;
  esac
done

own=$logs/own_checks.status
if [ ! -s "$own" ]; then
  echo "verdict: own checks FAIL (no status)"
  failed=1
elif [ "$(cat "$own")" != 0 ]; then
  echo "verdict: own checks FAIL (make exit $(cat "$own"))"
  failed=1
else
  echo "verdict: own checks pass"
fi

exit $failed
