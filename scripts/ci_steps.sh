#!/usr/bin/env bash
# Runs each named make target as one CI step, logs it, and ends with a count.
set -u
build=${BUILD:-build}
mkdir -p "$build/ci"
passed=0
failed=0
failed_steps=()

for step in "$@"; do
    log="$build/ci/$step.log"
    start=$(date +%s)
    if make --no-print-directory "ci-$step" > "$log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failed_steps+=("$step")
    fi
    printf '%-5s %-20s %5d s\n' "$result" "$step" $(( $(date +%s) - start ))
    if [ "$result" = FAIL ]; then
        tail -n 25 "$log" | sed 's/^/      /'
    fi
done

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
