#!/bin/bash
# ============================================================================
# fuzz.sh  --  generated traffic through engines and merger, many seeds
# ============================================================================
sim=$1 model_dir=$2 out=$3 count=${4:-48}
here=$(dirname "$0")
mkdir -p "$out"

# settings of one seed
run_seed() {
    seed=$1
    window=$(( seed % 15 + 1 ))
    rate=$(( 4 + (seed % 5) * 8 ))
    seams=0.0$(( seed % 10 ))
    corners=0.0$(( (seed / 3) % 5 ))
    name=fuzz_$seed
    "$model_dir/ccu_gen" --seed "$seed" --rate "$rate" --duration-us 20 --seam-fraction "$seams" \
        --corner-fraction "$corners" --window "$window" --noise 1 -o "$out/$name.stim" 2> /dev/null \
        || { echo "FAIL $name: ccu_gen"; return; }
    stalls=()
    [ $(( seed % 2 )) = 1 ] && stalls=(+divider_stall=60 +merger_stall=40 +sort_stall=20 +seed="$seed")
    "$here/run_case.sh" "$name" "$out/$name.stim" "$sim" "$model_dir/ccu_model" "$out" "${stalls[@]}" \
        | tail -n 1 | sed "s/\$/ [W $window, $rate Mhit\/s, seams $seams, corners $corners]/"
}
export -f run_seed
export sim model_dir out here

seq 1 "$count" | xargs -P 12 -I{} bash -c 'run_seed {}' > "$out/summary.txt"
sort -V "$out/summary.txt" | grep -v '^PASS' | cut -c1-160
passed=$(grep -c '^PASS' "$out/summary.txt")
if [ "$passed" -ne "$count" ]; then
    echo "FAIL cluster-fuzz: $passed of $count seeds pass"
    exit 1
fi
echo "PASS cluster-fuzz ($count seeds)"
