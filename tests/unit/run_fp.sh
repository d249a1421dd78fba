#!/bin/sh
# usage: run_fp.sh KIND A_MANT B_MANT [COUNT]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kind=$1
a_mant=$2
b_mant=$3
count=${4:-20000}
vector_kind=$kind
if [ "$kind" = mul ] && [ "$b_mant" = 7 ]; then vector_kind=mul_fb; fi
if [ "$kind" = mul ] && [ "$a_mant" = 7 ]; then vector_kind=mul_bb; fi
work=$root/build/unit/fp_$vector_kind
mkdir -p "$work"
python3 "$here/fp_vectors.py" "$vector_kind" "$count" > "$work/vectors.hex"
verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_fp_unit \
  -GKIND="\"$kind\"" -GA_MANT="$a_mant" -GB_MANT="$b_mant" -GCOUNT="$count" \
  --Mdir "$work/obj" -o tb "$here/tb_fp_unit.sv" "$root/rtl/dab_fp_add.sv" "$root/rtl/dab_fp_mul.sv" > "$work/build.log"
cd "$work" && ./obj/tb
