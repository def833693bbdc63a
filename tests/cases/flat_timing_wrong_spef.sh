#!/bin/bash
# A partition folder whose parasitics are the top's, for scripts/flat_timing.sh to reject
# usage: bash tests/cases/flat_timing_wrong_spef.sh TOP_DIR PARTITION_DIR OUT_DIR
#   then FLAT_TOP=TOP_DIR FLAT_PARTITION=OUT_DIR bash scripts/flat_timing.sh
set -euo pipefail
top=$1
partition=$2
case_dir=$3

mkdir -p "$case_dir/layout" "$case_dir/parasitics"
ln -sf "$(realpath "$partition/layout/final.v")" "$case_dir/layout/final.v"
for spef in "$top"/parasitics/*.spef; do
  ln -sf "$(realpath "$spef")" "$case_dir/parasitics/$(basename "$spef")"
done
