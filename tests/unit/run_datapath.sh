#!/bin/sh
# usage: run_datapath.sh CPC STAGES COUNT SEED
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cpc=$1
stages=$2
count=$3
seed=$4
stalls=${STALLS:-1}
work=$root/build/unit/datapath_${cpc}_${stages}_${seed}
mkdir -p "$work"
python3 "$here/datapath_case.py" "$work" "$count" "$seed"
sources="$here/tb_datapath.sv $here/ICGx1_ASAP7_75t_R.sv $root/tb/models/fakeram_256x64.v $root/tb/models/fakeram_256x128.v"
for module in clock_gate fp_add fp_mul fp_floor front_end gather dot scatter lane scalar sram_value sram_grad; do
  sources="$sources $root/rtl/dab_$module.sv"
done
cd "$work"
verilator --binary --timing --build-jobs 2 --assert -Wno-fatal -Wno-lint -Wno-style --top-module tb_datapath \
  -GCHANNELS_PER_CYCLE=$cpc -GSTAGES=$stages -GCOUNT=$count -GSTALLS=$stalls --Mdir obj -o tb $sources > build.log
./obj/tb
