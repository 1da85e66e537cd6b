#!/usr/bin/env bash
# Runs CI steps, each a make target ci-NAME with its own log. Steps joined by
# commas run side by side; the groups run one after another.
set -u
build=${BUILD:-build}
mkdir -p "$build/ci"
passed=0
failed=0
failed_steps=()

for group in "$@"; do
    IFS=, read -r -a steps <<< "$group"
    declare -A pids=()
    declare -A starts=()
    for step in "${steps[@]}"; do
        starts[$step]=$(date +%s)
        rm -f "$build/ci/$step.end"
        ( make --no-print-directory "ci-$step" > "$build/ci/$step.log" 2>&1
          status=$?
          date +%s > "$build/ci/$step.end"
          exit $status ) &
        pids[$step]=$!
    done
    for step in "${steps[@]}"; do
        if wait "${pids[$step]}"; then
            result=PASS
            passed=$((passed + 1))
        else
            result=FAIL
            failed=$((failed + 1))
            failed_steps+=("$step")
        fi
        printf '%-5s %-20s %5d s\n' "$result" "$step" $(( $(cat "$build/ci/$step.end") - ${starts[$step]} ))
        if [ "$result" = FAIL ]; then
            tail -n 25 "$build/ci/$step.log" | sed 's/^/      /'
        fi
    done
    unset pids starts
done

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
