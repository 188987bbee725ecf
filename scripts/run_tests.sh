#!/bin/bash
# ============================================================================
# run_tests.sh  --  run make test targets and count the outcome
# ============================================================================
# Targets of one unit (test-<unit>-*, lint-<unit>) share build folders, so
# they run in order within their group while groups run side by side.
#
# tests/known_failures.txt lists single cases or bounds of a target, not the
# target. A listed target is a known failure only when the last line
# "FAIL <target>: <case>..." of its log names exactly its listed cases. Any
# other case that fails, and a listed case or target that passes, fail the
# run, so the list and the README's known issues are kept current.
known_list=${KNOWN_FAILURES:-tests/known_failures.txt}
jobs=${JOBS:-6}
logs=${TEST_LOGS:-build/logs}
results=$logs/results
mkdir -p "$logs"
rm -f "$results"

declare -A cases reason
if [ -f "$known_list" ]; then
    while IFS=$'\t' read -r target name why || [ -n "$target" ]; do
        case "$target" in ''|'#'*) continue ;; esac
        [ -n "$name" ] && [ -n "$why" ] || { echo "unparsed line in $known_list: $target"; exit 1; }
        cases[$target]="${cases[$target]:-} $name"
        reason[$target/$name]=$why
    done < "$known_list"
fi

[ $# -gt 0 ] || { echo "no test target was given"; exit 1; }

# ---------------------------------------------------------------- shared tools
make --no-print-directory model-build >"$logs/model-build.log" 2>&1 \
    || { echo "FAIL model-build (log: $logs/model-build.log)"; exit 1; }

# ---------------------------------------------------------------- judgement
# One result line per target: name, outcome, cases. A failing listed target
# is a known failure only when the cases it names are the listed ones.
sorted_words() { tr ' ' '\n' | sed '/^$/d' | sort -u | tr '\n' ' ' | sed 's/ $//'; }

judge() {
    local target=$1 status=$2 log="$logs/$1.log"
    local listed named extra fixed
    listed=$(echo "${cases[$target]:-}" | sorted_words)
    if [ "$status" -eq 0 ]; then
        if [ -n "$listed" ]; then echo "$target listed-pass $listed"; else echo "$target pass"; fi
        return
    fi
    if [ -z "$listed" ]; then echo "$target fail"; return; fi
    named=$(grep "^FAIL $target: " "$log" | tail -n 1 | sed "s/^FAIL $target: //" | sorted_words)
    if [ -z "$named" ]; then echo "$target unnamed"; return; fi
    extra=$(comm -13 <(echo "$listed" | tr ' ' '\n') <(echo "$named" | tr ' ' '\n') | tr '\n' ' ')
    fixed=$(comm -23 <(echo "$listed" | tr ' ' '\n') <(echo "$named" | tr ' ' '\n') | tr '\n' ' ')
    if [ -n "$extra" ]; then echo "$target extra $extra"
    elif [ -n "$fixed" ]; then echo "$target fixed $fixed"
    else echo "$target known $listed"; fi
}

# ---------------------------------------------------------------- groups
declare -A group
order=()
for target in "$@"; do
    unit=$(echo "$target" | sed -E 's/^(test|lint)-//; s/-.*//')
    [ -n "${group[$unit]:-}" ] || order+=("$unit")
    group[$unit]="${group[$unit]:-} $target"
done

run_group() {
    local target status outcome
    for target in "$@"; do
        make --no-print-directory "$target" >"$logs/$target.log" 2>&1
        status=$?
        outcome=$(judge "$target" "$status")
        echo "$outcome" >>"$results"
        case "$outcome" in
            "$target pass"|"$target known "*) ;;
            *) [ -z "${STOP_ON_FAIL:-}" ] || return ;;
        esac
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
    outcome=""
    named=""
    read -r outcome named < <(awk -v t="$target" '$1 == t {$1 = ""; print}' "$results")
    log="$logs/$target.log"
    case "$outcome" in
    pass)
        passed=$((passed + 1))
        echo "PASS $target" ;;
    known)
        for name in $named; do
            known=$((known + 1))
            echo "KNOWN FAILURE $target $name: ${reason[$target/$name]} (log: $log)"
        done ;;
    listed-pass)
        failed=$((failed + 1))
        echo "FAIL $target: passes but $named is listed in $known_list" ;;
    fixed)
        failed=$((failed + 1))
        echo "FAIL $target: $named passes but is listed in $known_list (log: $log)" ;;
    extra)
        failed=$((failed + 1))
        echo "FAIL $target: $named fails beyond the cases listed in $known_list (log: $log)"
        tail -n 20 "$log" | sed 's/^/    /' ;;
    unnamed)
        failed=$((failed + 1))
        echo "FAIL $target: fails without naming its failing cases (log: $log)"
        tail -n 20 "$log" | sed 's/^/    /' ;;
    fail)
        failed=$((failed + 1))
        echo "FAIL $target (log: $log)"
        tail -n 20 "$log" | sed 's/^/    /' ;;
    *)
        if [ -z "${STOP_ON_FAIL:-}" ]; then
            failed=$((failed + 1))
            echo "FAIL $target: no result"
        fi ;;
    esac
done

echo "known failures, listed in README.md: $known cases"
echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
