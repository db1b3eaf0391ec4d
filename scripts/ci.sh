#!/bin/bash
# Runs each make target given, goes on after a failure, and ends with a count of both.
passed=0
failed=0
failed_targets=""
for target in "$@"; do
    echo "=== make $target"
    start=$SECONDS
    if make --no-print-directory "$target"; then
        passed=$((passed + 1))
        echo "=== $target passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failed_targets="$failed_targets $target"
        echo "=== $target FAILED in $((SECONDS - start)) s"
    fi
done
[ -n "$failed_targets" ] && echo "failed:$failed_targets"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
