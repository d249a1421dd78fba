#!/bin/sh
# usage: run_floor.sh [COUNT]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
count=${1:-20000}
work=$root/build/unit/floor
mkdir -p "$work"
python3 "$here/floor_vectors.py" "$count" > "$work/vectors.hex"
verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_fp_floor -GCOUNT="$count" \
  --Mdir "$work/obj" -o tb "$here/tb_fp_floor.sv" "$root/rtl/dab_fp_floor.sv" > "$work/build.log"
cd "$work" && ./obj/tb
