#!/bin/bash
# ============================================================================
# run_list.sh  --  run a list of cluster testbench cases
# ============================================================================
# A list line holds the run name, a stimulus file beside the list, then
# plusargs and tb:<directive> words (colons for spaces). A word !<text>
# (underscores for spaces) marks a bad case, which must fail with <text>.
target=$1 list=$2 sim=$3 model=$4 out=$5
here=$(dirname "$0")
cases=$(dirname "$list")

[ -f "$list" ] || { echo "FAIL $target: $list missing"; exit 1; }
failed=()
runs=0
while read -r name stim rest; do
    case "$name" in ''|'#'*) continue ;; esac
    args=()
    must_fail=""
    for word in $rest; do
        case "$word" in
            tb:*) args+=(--tb "$(echo "${word#tb:}" | tr ':' ' ')") ;;
            !*)   must_fail=$(echo "${word#!}" | tr '_' ' ') ;;
            *)    args+=("$word") ;;
        esac
    done
    runs=$((runs + 1))
    line=$("$here/run_case.sh" "$name" "$cases/$stim" "$sim" "$model" "$out" "${args[@]}" 2>&1 | tail -n 1)
    if [ -n "$must_fail" ]; then
        if [[ "$line" == "FAIL $name:"*"$must_fail"* ]]; then
            echo "bad case $name caught: ${line#FAIL $name: }"
        else
            echo "bad case $name not caught: $line"
            failed+=("$name")
        fi
    else
        echo "$line"
        [[ "$line" == "PASS $name"* ]] || failed+=("$name")
    fi
done < "$list"

if [ "$runs" -eq 0 ]; then
    echo "FAIL $target: no runs in $list"
    exit 1
fi
if [ ${#failed[@]} -gt 0 ]; then
    echo "FAIL $target: ${failed[*]}"
    exit 1
fi
echo "PASS $target ($runs runs)"
