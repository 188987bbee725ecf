#!/bin/bash
# ============================================================================
# synth.sh  --  yosys synthesis for the ECP5
# ============================================================================
# usage: synth.sh TOP OUT.json RTL_FILE...
set -euo pipefail
top=$1
out=$2
shift 2
mkdir -p "$(dirname "$out")"
export TMPDIR=/tmp

yosys -l "${out%.json}.log" -p "
    read_slang $* --top $top
    synth_ecp5 -top $top -nowidelut -json $out
    tee -o ${out%.json}.stat.txt stat
"
