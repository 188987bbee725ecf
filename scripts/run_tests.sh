#!/bin/bash
# ============================================================================
# run_tests.sh  --  run make test targets and count the outcome
# ============================================================================
# A target listed in tests/known_failures.txt still runs. Its failure is
# reported as a known failure and does not fail the run; its passing does,
# so the list and the README's known issues are kept current.
known_list=tests/known_failures.txt
passed=0
failed=0
known=0
mkdir -p build/logs

declare -A reason
if [ -f "$known_list" ]; then
    while IFS=$'\t' read -r target why; do
        case "$target" in ''|'#'*) continue ;; esac
        [ -n "$why" ] || { echo "unparsed line in $known_list: $target"; exit 1; }
        reason[$target]=$why
    done < "$known_list"
fi

for target in "$@"; do
    log="build/logs/${target}.log"
    if make --no-print-directory "$target" >"$log" 2>&1; then
        if [ -n "${reason[$target]:-}" ]; then
            failed=$((failed + 1))
            echo "FAIL $target: passes but is listed as a known failure in $known_list"
        else
            passed=$((passed + 1))
            echo "PASS $target"
        fi
    elif [ -n "${reason[$target]:-}" ]; then
        known=$((known + 1))
        echo "KNOWN FAILURE $target: ${reason[$target]} (log: $log)"
    else
        failed=$((failed + 1))
        echo "FAIL $target (log: $log)"
        tail -n 20 "$log" | sed 's/^/    /'
        [ -n "${STOP_ON_FAIL:-}" ] && break
    fi
done

if [ $((passed + failed + known)) -eq 0 ]; then
    echo "no test target was given"
    exit 1
fi

echo "known failures, listed in README.md: $known"
echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
