#!/bin/bash
# A long own check, kept until one of its inputs changes
# usage: kept_step.sh STAMP "FILE..." COMMAND...
set -u
stamp=$1
files=$2
shift 2
name=$(basename $stamp .kept)
if python3 scripts/kept.py current $stamp > /dev/null; then
    echo "$name: kept from a run on the same inputs: $(python3 scripts/kept.py status $stamp)"
    exit 0
fi
rm -f $stamp
mkdir -p $(dirname $stamp)
log=${stamp%.kept}.log
if "$@" > $log 2>&1; then status=PASS; else status=FAIL; fi
echo "$name: $status"
[ $status = PASS ] || tail -n 15 $log
python3 scripts/kept.py write $stamp $status $files
