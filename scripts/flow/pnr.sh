#!/bin/bash
# ============================================================================
# pnr.sh  --  nextpnr place and route, one seed
# ============================================================================
# usage: pnr.sh SPEED SEED NETLIST.json PINS.lpf OUTDIR
set -euo pipefail
speed=$1
seed=$2
netlist=$3
lpf=$4
outdir=$5
mkdir -p "$outdir"

nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" \
    --json "$netlist" --lpf "$lpf" \
    --seed "$seed" --placer static \
    --report "$outdir/report.json" \
    --write "$outdir/routed.json" \
    --textcfg "$outdir/bretten_ccu.config" \
    --log "$outdir/pnr.log"

ecppack --compress "$outdir/bretten_ccu.config" "$outdir/bretten_ccu.bit"
