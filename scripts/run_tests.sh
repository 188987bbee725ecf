#!/bin/bash
# ============================================================================
# run_tests.sh  --  run make test targets and count the outcome
# ============================================================================
# Targets of one unit (test-<unit>-*, lint-<unit>) share build folders, so
# they run in order within their group while groups run side by side. A unit
# listed in make's SHARED_UNITS shares only builds that it reads, and its
# targets run side by side once those are made.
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
# The builds of a unit in SHARED_UNITS are made first, ahead of every group.
# Each target of that unit then runs as a group of its own once they are
# made, with make told not to remake them while its neighbours read them.
unit_of() { echo "$1" | sed -E 's/^(test|lint)-//; s/-.*//'; }

declare -A shared
listing=$(make --no-print-directory shared-units) || { echo "FAIL shared-units: make failed"; exit 1; }
while read -r unit builds; do
    [ -n "$unit" ] || continue
    [ -n "$builds" ] || { echo "FAIL shared-units: unit $unit names no build"; exit 1; }
    shared[$unit]=$builds
done <<<"$listing"

declare -A group
order=()
prepare=()
single=()
for target in "$@"; do
    unit=$(unit_of "$target")
    if [ -n "${shared[$unit]:-}" ]; then
        [ -n "${group[$unit]:-}" ] || prepare+=("$unit")
        single+=("$target")
    else
        [ -n "${group[$unit]:-}" ] || order+=("$unit")
    fi
    group[$unit]="${group[$unit]:-} $target"
done

# run_group "<make options>" <target>...
run_group() {
    local options=$1 target status outcome
    shift
    for target in "$@"; do
        make --no-print-directory $options "$target" >"$logs/$target.log" 2>&1
        status=$?
        outcome=$(judge "$target" "$status")
        echo "$outcome" >>"$results"
        case "$outcome" in
            "$target pass"|"$target known "*) ;;
            *) [ -z "${STOP_ON_FAIL:-}" ] || { touch "$logs/stopped-$(unit_of "$target")"; return; } ;;
        esac
    done
}

# The status file appears only once make has ended, so a reader never sees
# a build that is still running as made.
build_shared() {
    local unit=$1
    make --no-print-directory ${shared[$unit]} >"$logs/shared-$unit.log" 2>&1
    echo $? >"$logs/shared-$unit.status.new"
    mv "$logs/shared-$unit.status.new" "$logs/shared-$unit.status"
}

wait_for_slot() {
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
}

declare -A builder
for unit in "${prepare[@]}"; do
    rm -f "$logs/shared-$unit.status" "$logs/stopped-$unit"
    wait_for_slot
    build_shared "$unit" &
    builder[$unit]=$!
done

for unit in "${order[@]}"; do
    wait_for_slot
    run_group "" ${group[$unit]} &
done

# A target whose shared build failed is not run, because make would build
# it again in every target at once. It fails with the build's log.
pending=("${single[@]}")
while [ ${#pending[@]} -gt 0 ]; do
    waiting=()
    for target in "${pending[@]}"; do
        unit=$(unit_of "$target")
        status_file="$logs/shared-$unit.status"
        if [ ! -f "$status_file" ] && kill -0 "${builder[$unit]}" 2>/dev/null; then
            waiting+=("$target")
            continue
        fi
        if [ "$(cat "$status_file" 2>/dev/null)" != 0 ]; then
            { tail -n 20 "$logs/shared-$unit.log"
              echo "FAIL shared build of unit $unit: ${shared[$unit]} (log: $logs/shared-$unit.log)"
            } >"$logs/$target.log" 2>&1
            judge "$target" 1 >>"$results"
            continue
        fi
        options=""
        for build in ${shared[$unit]}; do options+=" -o $build"; done
        wait_for_slot
        [ ! -f "$logs/stopped-$unit" ] || continue
        run_group "$options" "$target" &
    done
    pending=("${waiting[@]}")
    [ ${#pending[@]} -eq 0 ] || sleep 1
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
