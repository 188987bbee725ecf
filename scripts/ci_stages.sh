#!/bin/bash
# ============================================================================
# ci_stages.sh  --  the make ci stages, synthesis beside the tests
# ============================================================================
# Synthesis holds one core for most of the run, so it starts together with
# the tests, and pack, crossings and the constraint and flow rows of the
# planted-fault check follow it side by side. Each stage writes its own log,
# which is shown in stage order once every stage has ended.
logs=${CI_LOGS:-build/ci}
begin=$(date +%s)
stages=(lint test synth pack crossings plant-check-rtl plant-check-flow)
rm -rf "$logs"
mkdir -p "$logs"

# stage <make target>
stage() {
    local start status
    start=$(date +%s)
    make --no-print-directory "$1" >"$logs/$1.log" 2>&1
    status=$?
    echo "$status $(( $(date +%s) - start ))" >"$logs/$1.result"
    echo "stage $1: exit $status, $(( $(date +%s) - start )) s"
    return $status
}

# ---------------------------------------------------------------- stages
stage lint &
stage plant-check-rtl &
{ stage synth && { stage pack & stage crossings & stage plant-check-flow & wait; }; } &
stage test
wait

# ---------------------------------------------------------------- report
failed=0
for name in "${stages[@]}"; do
    echo "# ---------------------------------------------------------------- $name"
    if [ ! -f "$logs/$name.result" ]; then
        echo "FAIL ci: stage $name did not run"
        failed=1
        continue
    fi
    cat "$logs/$name.log"
    read -r status seconds <"$logs/$name.result"
    [ "$status" -eq 0 ] || { echo "FAIL ci: stage $name, exit $status"; failed=1; }
done
echo "# ---------------------------------------------------------------- stage times"
for name in "${stages[@]}"; do
    if [ -f "$logs/$name.result" ]; then
        read -r status seconds <"$logs/$name.result"
        printf '%-18s exit %-3s %5s s\n' "$name" "$status" "$seconds"
    else
        printf '%-18s not run\n' "$name"
    fi
done
echo "make ci: $(( $(date +%s) - begin )) s wall"
[ "$failed" -eq 0 ]
