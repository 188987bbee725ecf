#!/bin/bash
# ============================================================================
# run_tests.sh  --  run make test targets and count the outcome
# ============================================================================
passed=0
failed=0
failures=()
mkdir -p build/logs

for target in "$@"; do
    log="build/logs/${target}.log"
    if make --no-print-directory "$target" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $target"
    else
        failed=$((failed + 1))
        failures+=("$target")
        echo "FAIL $target (log: $log)"
        tail -n 20 "$log" | sed 's/^/    /'
    fi
done

if [ $((passed + failed)) -eq 0 ]; then
    echo "no test target was given"
    exit 1
fi

echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
