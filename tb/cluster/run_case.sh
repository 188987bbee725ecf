#!/bin/bash
# ============================================================================
# run_case.sh  --  one stimulus through model, engines and merger
# ============================================================================
name=$1 stim=$2 sim=$3 model=$4 out=$5
shift 5
here=$(dirname "$0")

directives=()
plusargs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --tb) directives+=(--tb "$2"); shift 2 ;;
        *)    plusargs+=("$1"); shift ;;
    esac
done

mkdir -p "$out"
[ -x "$model" ] || { echo "FAIL $name: $model missing"; exit 1; }
[ -f "$sim" ] || { echo "FAIL $name: $sim missing"; exit 1; }
runner=("$sim")
[[ "$sim" == *.vvp ]] && runner=(vvp -n "$sim")
[ -f "$stim" ] || { echo "FAIL $name: $stim missing"; exit 1; }

# The engines take the stimulus without a sorter, so the sorters' proof rule
# is left out of the model.
"$model" --no-proof -o "$out/$name.rec" "$stim" > "$out/$name.model.log" 2>&1 \
    || { echo "FAIL $name: model run failed"; exit 1; }
python3 "$here/schedule.py" "$stim" -o "$out/$name.sched" "${directives[@]}" \
    || { echo "FAIL $name: no schedule"; exit 1; }
rm -f "$out/$name.result"
"${runner[@]}" +schedule="$out/$name.sched" +result="$out/$name.result" "${plusargs[@]}" \
    > "$out/$name.sim.log" 2>&1
python3 "$here/check.py" "$name" "$stim" "$out/$name.rec" "$out/$name.result"
