#!/bin/sh
# unit benches, a few seconds in all
set -e
here=$(cd "$(dirname "$0")" && pwd)
"$here/run_fp.sh" add 23 23 30000
"$here/run_floor.sh" 20000
"$here/run_fp.sh" mul 23 23 30000
"$here/run_fp.sh" mul 23 7 30000
"$here/run_fp.sh" mul 7 7 30000
"$here/run_datapath.sh" 2 2 400 1
"$here/run_datapath.sh" 2 0 200 2
"$here/run_datapath.sh" 1 2 200 3
STALLS=0 "$here/run_datapath.sh" 2 2 300 4
