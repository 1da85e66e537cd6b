#!/bin/bash
# One whole sign-off run of a configuration, kept until one of its inputs changes
# usage: signoff_step.sh NAME THREADS [FILE...]
set -u
name=$1
threads=$2
shift 2

# The sign-off command writes its run to build/signoff/NAME, where a top's
# levels check finds its bank's run.
config=signoff/$name.toml
out=build/signoff
stamp=$out/$name.kept
mkdir -p $out

# A configuration with no row in signoff/pending and figures in the record
# runs as a release (--release), whose record check compares its figures with
# runs/signoff.csv; any other runs with --record and writes its figures there.
# A release can't record, so its own rows of the record are one of its inputs.
rows=$out/$name.record
if [ "${SIGNOFF_RELEASE:-1}" = 1 ] && ! grep -q "^$name:" signoff/pending \
    && grep -q "^$name," runs/signoff.csv; then
    mode=--release
    grep "^$name," runs/signoff.csv > $rows.new
    if cmp -s $rows.new $rows; then rm -f $rows.new; else mv -f $rows.new $rows; fi
else
    mode=--record
    rm -f $rows
fi
echo ${mode#--} > $out/$name.mode
if python3 scripts/kept.py current $stamp > /dev/null; then
    echo "$name: kept from a run on the same inputs: $(python3 scripts/kept.py status $stamp)"
    exit 0
fi
rm -f $stamp

# One run of a configuration at a time
running=$out/$name.running
if [ -f $running ] && kill -0 "$(cat $running)" 2> /dev/null; then
    echo "$name: a run is in progress (process $(cat $running))"
    exit 1
fi
echo $$ > $running

# Peak memory of the whole machine during the run, sampled every 20 s
memory=$out/$name.memory
echo 0 > $memory
( peak=0; while sleep 20; do
    used=$(free -m | awk '/^Mem:/ {print $3}')
    if [ "$used" -gt "$peak" ]; then peak=$used; echo $peak > $memory; fi
  done ) &
sampler=$!
trap 'kill $sampler 2> /dev/null; rm -f $running' EXIT

start=$(date +%s)
signoff run $config -j $threads $mode > $out/$name.log 2>&1
verdict=$(tail -n 1 $out/$name.log | grep -o '^SIGNOFF [A-Z]*')
verdict=${verdict:-SIGNOFF ERROR}
minutes=$(( ($(date +%s) - start) / 60 ))
echo "$name: $verdict ($mode) in $minutes min, machine memory at most $(cat $memory) MB"

# The configuration, what it includes, the pending list, the command itself
# and the given files are inputs too.
includes=$(sed -n 's/^include *= *"\(.*\)"/\1/p' $config)
if [ -f $out/$name/report.json ]; then
    set -- "$@" $out/$name.mode
    [ $mode = --release ] && set -- "$@" $rows
    python3 scripts/kept.py write $stamp "$verdict (${mode#--})" --report $out/$name/report.json \
        $config $includes signoff/pending "$(command -v signoff)" "$@"
fi
