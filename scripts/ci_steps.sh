#!/usr/bin/env bash
# Runs CI steps, each a make target ci-NAME with its own log. Steps joined by
# commas run side by side, steps joined by + one after another in one slot,
# and the groups one after another.
set -u
build=${BUILD:-build}
mkdir -p "$build/ci"
passed=0
failed=0
failed_steps=()

run_step() {
    local step=$1
    date +%s > "$build/ci/$step.start"
    make --no-print-directory "ci-$step" > "$build/ci/$step.log" 2>&1
    echo $? > "$build/ci/$step.status"
    date +%s > "$build/ci/$step.end"
}

for group in "$@"; do
    IFS=, read -r -a slots <<< "$group"
    pids=()
    order=()
    for slot in "${slots[@]}"; do
        IFS=+ read -r -a chain <<< "$slot"
        for step in "${chain[@]}"; do
            rm -f "$build/ci/$step.start" "$build/ci/$step.end" "$build/ci/$step.status"
            order+=("$step")
        done
        ( for step in "${chain[@]}"; do run_step "$step"; done ) &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid"
    done
    for step in "${order[@]}"; do
        status=$(cat "$build/ci/$step.status" 2>/dev/null || echo 1)
        if [ "$status" = 0 ]; then
            result=PASS
            passed=$((passed + 1))
        else
            result=FAIL
            failed=$((failed + 1))
            failed_steps+=("$step")
        fi
        seconds=0
        if [ -f "$build/ci/$step.end" ] && [ -f "$build/ci/$step.start" ]; then
            seconds=$(( $(cat "$build/ci/$step.end") - $(cat "$build/ci/$step.start") ))
        fi
        printf '%-5s %-20s %5d s\n' "$result" "$step" "$seconds"
        if [ "$result" = FAIL ]; then
            tail -n 25 "$build/ci/$step.log" 2>/dev/null | sed 's/^/      /'
        fi
    done
done

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
