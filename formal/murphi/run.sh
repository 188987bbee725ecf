#!/bin/bash
# ============================================================================
# run.sh  --  build and run one Murphi configuration with rumur
# ============================================================================
# usage: run.sh <model.m> <run name> <pass | "expected error text"> [CONST=value ...]
# MURPHI_THREADS sets the verifier threads, 0 for every hardware thread.
# MURPHI_DEADLOCK sets rumur's deadlock detection, stuck unless given.
set -u
model=$1
name=$2
expect=$3
shift 3

out=${BUILD:-build}/murphi/$name
mkdir -p "$out"

# configuration
cp "$model" "$out/$name.m"
for setting in "$@"; do
    const=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $const *: " "$out/$name.m"; then
        echo "FAIL murphi-$name: no constant $const in $model"
        exit 1
    fi
    sed -i "s/^\(  $const *: *\)[0-9]*;/\1$value;/" "$out/$name.m"
done

# generate and compile
if ! rumur --threads "${MURPHI_THREADS:-0}" --deadlock-detection "${MURPHI_DEADLOCK:-stuck}" --output "$out/$name.c" "$out/$name.m" >"$out/rumur.log" 2>&1; then
    echo "FAIL murphi-$name: rumur rejected the model"
    cat "$out/rumur.log"
    exit 1
fi
if ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/gcc.log" 2>&1; then
    echo "FAIL murphi-$name: gcc failed"
    tail -n 20 "$out/gcc.log"
    exit 1
fi

# check, five minutes at most
timeout 300 "$out/$name" >"$out/verifier.log" 2>&1
status=$?
summary=$(grep -E "states, .* rules fired in" "$out/verifier.log" | tail -n 1 | sed 's/^[[:space:]]*//')
if [ "$status" -eq 124 ]; then
    echo "FAIL murphi-$name: no result within 300 s"
    exit 1
fi
if [ -z "$summary" ]; then
    echo "FAIL murphi-$name: no summary line in $out/verifier.log"
    exit 1
fi

if grep -q "No error found" "$out/verifier.log"; then
    result="no error"
else
    result=$(grep -A 2 "error trace for the error" "$out/verifier.log" | sed -n 3p | sed 's/^[[:space:]]*//')
    [ -n "$result" ] || result="error, see $out/verifier.log"
fi
echo "MODEL $name: $summary $result"

if [ "$expect" = pass ]; then
    if [ "$result" = "no error" ] && [ "$status" -eq 0 ]; then
        echo "PASS murphi-$name"
        exit 0
    fi
    echo "FAIL murphi-$name: $result"
    grep -E "^(Startstate|Rule) " "$out/verifier.log" | sed 's/^/    /'
    exit 1
fi

if [ "$status" -ne 0 ] && [[ "$result" == *"$expect"* ]]; then
    echo "PASS murphi-$name (counterexample found as expected)"
    exit 0
fi
echo "FAIL murphi-$name: expected \"$expect\", got \"$result\""
exit 1
