#!/bin/sh
# ------------------------------------------------------------------
# pnr.sh - nextpnr place and route for one seed
# ------------------------------------------------------------------
set -e

build=$1
seed=$2
out=$build/seed$seed
mkdir -p $out

nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json $build/selt_top.json \
  --lpf constr/selt_top.lpf \
  --placer static \
  --pre-place flow/place_memory.py \
  --seed $seed \
  --report $out/report.json --detailed-timing-report \
  --textcfg $out/selt_top.config \
  --write $out/routed.json \
  --log $out/pnr.log
