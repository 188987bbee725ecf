#!/bin/bash
# ============================================================================
# run_tests.sh  --  run make test targets and count the outcome
# ============================================================================
# Targets of one unit (test-<unit>-*, lint-<unit>) share build folders, so
# they run in order within their group while groups run side by side.
#
# A target listed in tests/known_failures.txt still runs. Its failure is
# reported as a known failure and does not fail the run; its passing does,
# so the list and the README's known issues are kept current.
known_list=tests/known_failures.txt
jobs=${JOBS:-6}
results=build/logs/results
mkdir -p build/logs
rm -f "$results"

declare -A reason
if [ -f "$known_list" ]; then
    while IFS=$'\t' read -r target why || [ -n "$target" ]; do
        case "$target" in ''|'#'*) continue ;; esac
        [ -n "$why" ] || { echo "unparsed line in $known_list: $target"; exit 1; }
        reason[$target]=$why
    done < "$known_list"
fi

[ $# -gt 0 ] || { echo "no test target was given"; exit 1; }

# ---------------------------------------------------------------- shared tools
make --no-print-directory model-build >build/logs/model-build.log 2>&1 \
    || { echo "FAIL model-build (log: build/logs/model-build.log)"; exit 1; }

# ---------------------------------------------------------------- groups
declare -A group
order=()
for target in "$@"; do
    unit=$(echo "$target" | sed -E 's/^(test|lint)-//; s/-.*//')
    [ -n "${group[$unit]:-}" ] || order+=("$unit")
    group[$unit]="${group[$unit]:-} $target"
done

run_group() {
    for target in "$@"; do
        log="build/logs/${target}.log"
        if make --no-print-directory "$target" >"$log" 2>&1; then
            echo "$target pass" >>"$results"
        else
            echo "$target fail" >>"$results"
            if [ -n "${STOP_ON_FAIL:-}" ] && [ -z "${reason[$target]:-}" ]; then
                return
            fi
        fi
    done
}

for unit in "${order[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
    run_group ${group[$unit]} &
done
wait

# ---------------------------------------------------------------- report
passed=0
failed=0
known=0
for target in "$@"; do
    outcome=$(awk -v t="$target" '$1 == t {print $2}' "$results")
    log="build/logs/${target}.log"
    case "$outcome" in
    pass)
        if [ -n "${reason[$target]:-}" ]; then
            failed=$((failed + 1))
            echo "FAIL $target: passes but is listed as a known failure in $known_list"
        else
            passed=$((passed + 1))
            echo "PASS $target"
        fi ;;
    fail)
        if [ -n "${reason[$target]:-}" ]; then
            known=$((known + 1))
            echo "KNOWN FAILURE $target: ${reason[$target]} (log: $log)"
        else
            failed=$((failed + 1))
            echo "FAIL $target (log: $log)"
            tail -n 20 "$log" | sed 's/^/    /'
        fi ;;
    *)
        if [ -z "${STOP_ON_FAIL:-}" ]; then
            failed=$((failed + 1))
            echo "FAIL $target: no result"
        fi ;;
    esac
done

echo "known failures, listed in README.md: $known"
echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
