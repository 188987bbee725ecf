#!/bin/bash
# ============================================================================
# model_smoke.sh  --  generator, model, counter balance and comparison
# ============================================================================
set -u
bin=$1
work=$2
name=test-model-smoke
fail() { echo "FAIL $name: $*"; exit 1; }
mkdir -p "$work"
stim=$work/smoke.stim
rec=$work/smoke.rec

# ---------------------------------------------------------------- generate and check
args=(--seed 4242 --duration-us 40 --rate 12 --seam-fraction 0.2 --pattern six-merge:2 --pattern corner:2
      --link-down 2:10:14 --fault-invalid 3 --fault-late 3 --fault-ahead 2)
"$bin/ccu_gen" "${args[@]}" -o "$stim" 2>/dev/null || fail "ccu_gen failed"
"$bin/ccu_gen" "${args[@]}" -o "$work/again.stim" 2>/dev/null || fail "ccu_gen failed"
cmp -s <(tail -n +2 "$stim") <(tail -n +2 "$work/again.stim") || fail "one seed gave two different stimulus files"
"$bin/ccu_model" --check "$stim" > "$work/check.txt"
status=$?
[ $status -eq 1 ] || fail "--check gave status $status on a stimulus with injected faults, 1 expected"
violations=$(grep -c 'line [0-9]*:' "$work/check.txt")
[ "$violations" -eq 8 ] || fail "--check reported $violations word faults, 8 were injected"

# ---------------------------------------------------------------- model and counter balance
"$bin/ccu_model" "$stim" -o "$rec" || fail "ccu_model failed"
records=$(grep -c '^record' "$rec")
[ "$records" -gt 50 ] || fail "only $records records"
awk '/^count/ {
         chip = $2; received = $4; sum = 0
         for (i = 6; i <= NF; i += 2) sum += $i
         if (received != sum) { print "chip " chip ": received " received ", clustered plus dropped " sum; bad = 1 }
         if ($4 == 0) { print "chip " chip ": nothing received"; bad = 1 }
         chips++
     }
     END { if (chips != 8) { print chips " count lines"; bad = 1 }; exit bad }' "$rec" > "$work/balance.txt" ||
    fail "counters do not balance: $(head -n 1 "$work/balance.txt")"
grep -q '^count 2 .* link_lost [1-9]' "$rec" || fail "no link_lost count on chip 2"

# ---------------------------------------------------------------- comparison
"$bin/ccu_model" --compare "$rec" "$rec" > /dev/null || fail "--compare of a result with itself failed"
awk '/^record/ && !done {
         last = index("0123456789abcdef", substr($2, 24, 1))
         $2 = substr($2, 1, 23) substr("1032547698badcfe", last, 1)
         done = 1
     }
     { print }' "$rec" > "$work/modified.rec"
"$bin/ccu_model" --compare "$rec" "$work/modified.rec" > "$work/compare.txt"
status=$?
[ $status -eq 1 ] || fail "--compare gave status $status on a changed flag bit, 1 expected"
grep -q 'record' "$work/compare.txt" || fail "--compare printed no record difference"
"$bin/ccu_model" --compare --mask-flags 01 "$rec" "$work/modified.rec" > /dev/null ||
    fail "--mask-flags 01 did not hide a change of flag bit 0"

echo "PASS $name ($records records)"
