#!/bin/sh
# ============================================================================
# stamp.sh : content-hash stamp for make stages
# ============================================================================
# Usage: stamp.sh STAMP [FILE | -s TEXT | -l FILE PATTERN] ...
#   FILE          hash the whole file
#   -s TEXT       hash a string, such as a command line
#   -l FILE PAT   hash only the lines of FILE that match the extended regex PAT
# STAMP is rewritten only when the hash differs, so make redoes a stage when
# the content of its inputs changes, not their dates.

set -eu

if [ $# -lt 1 ]; then
    echo "stamp.sh: no stamp file given" >&2
    exit 2
fi

stamp=$1
shift
record=$(mktemp "${TMPDIR:-/tmp}/stamp.XXXXXX")
trap 'rm -f "$record"' EXIT

while [ $# -gt 0 ]; do
    case $1 in
        -s)
            [ $# -ge 2 ] || { echo "stamp.sh: -s needs a text" >&2; exit 2; }
            printf 'text %s\n' "$(printf '%s' "$2" | sha256sum | cut -d' ' -f1)" >>"$record"
            shift 2
            ;;
        -l)
            [ $# -ge 3 ] || { echo "stamp.sh: -l needs a file and a pattern" >&2; exit 2; }
            [ -f "$2" ] || { echo "stamp.sh: missing input $2" >&2; exit 1; }
            printf 'lines %s %s\n' "$2" "$(grep -E -- "$3" "$2" | sha256sum | cut -d' ' -f1)" >>"$record"
            shift 3
            ;;
        *)
            [ -f "$1" ] || { echo "stamp.sh: missing input $1" >&2; exit 1; }
            printf 'file %s %s\n' "$1" "$(sha256sum <"$1" | cut -d' ' -f1)" >>"$record"
            shift
            ;;
    esac
done

mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && cmp -s "$record" "$stamp"; then
    exit 0
fi
cp "$record" "$stamp"
echo "stamp: $stamp changed"
