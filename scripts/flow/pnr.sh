#!/bin/bash
# ============================================================================
# pnr.sh  --  nextpnr place and route, one seed, and its checks
# ============================================================================
# usage: pnr.sh SPEED SEED NETLIST.json PINS.lpf OUTDIR
set -uo pipefail
speed=$1
seed=$2
netlist=$3
lpf=$4
outdir=$5
rm -rf "$outdir"
mkdir -p "$outdir"

# ---------------------------------------------------------------- place and route
nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" \
    --json "$netlist" --lpf "$lpf" \
    --seed "$seed" --placer static \
    --pre-pack scripts/flow/prepack.py \
    --report "$outdir/report.json" \
    --write "$outdir/routed.json" \
    --textcfg "$outdir/bretten_ccu.config" \
    --log "$outdir/pnr.log" > "$outdir/pnr.stdout" 2>&1
routed=$?
echo "nextpnr exit status $routed" > "$outdir/status.txt"

# ---------------------------------------------------------------- bitstream
packed=1
if [ $routed -eq 0 ]; then
    ecppack --compress "$outdir/bretten_ccu.config" "$outdir/bretten_ccu.bit" \
        > "$outdir/ecppack.log" 2>&1 && packed=0
    echo "ecppack exit status $packed" >> "$outdir/status.txt"
fi

# ---------------------------------------------------------------- checks
scripts/pnr_summary.py "$outdir"
summary=$?
crossings=1
if [ -f "$outdir/report.json" ]; then
    scripts/check_crossings.py "$netlist" doc/clocks_resets.rst "$outdir/report.json" \
        > "$outdir/crossings.txt" 2>&1
    crossings=$?
    grep '^routed\|FAIL\|PASS' "$outdir/crossings.txt"
fi
if [ -f "$outdir/routed.json" ]; then
    scripts/placement_png.py "$outdir/routed.json" "$outdir/placement.png"
fi

if [ $routed -ne 0 ] || [ $packed -ne 0 ] || [ $summary -ne 0 ] || [ $crossings -ne 0 ]; then
    echo "FAIL pnr seed $seed grade $speed: nextpnr $routed, ecppack $packed, summary $summary, crossings $crossings"
    exit 1
fi
echo "PASS pnr seed $seed grade $speed"
