#!/bin/bash
# B0 against A0 where the ECO round touched no cell: every file pair must be equal byte for byte
# usage: same_layout.sh A0_FILE B0_FILE [A0_FILE B0_FILE ...]
set -u
if [ $# -eq 0 ] || [ $(( $# % 2 )) -ne 0 ]; then
    echo "FAIL usage: pairs of files expected"
    exit 1
fi
failed=0
while [ $# -gt 0 ]; do
    if [ ! -s "$1" ] || [ ! -s "$2" ]; then
        echo "FAIL missing: $1 or $2"
        failed=1
    elif cmp -s "$1" "$2"; then
        echo "pass same: $2 equals $1 ($(sha256sum < "$2" | cut -c1-12))"
    else
        echo "FAIL differs: $2 is not $1 ($(cmp "$1" "$2" 2>&1 | head -n 1))"
        failed=1
    fi
    shift 2
done
exit $failed
