#!/bin/bash
# Four-state reset simulation of a level's final netlist in plain Icarus Verilog
# usage: run_gates.sh fulmar_shard|fulmar_em
# netlists SHARD_NETLIST and TOP_NETLIST, output in OUT_DIR, run time limit TIME_LIMIT (s)
set -u
cd "$(dirname "$0")/../.." || exit 1

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

level=${1:-fulmar_shard}
shard_netlist=${SHARD_NETLIST:-build/fulmar_shard/12_finish.v}
top_netlist=${TOP_NETLIST:-build/fulmar_em/12_finish.v}
out=${OUT_DIR:-build/four_state_gates}/$level
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

case "$level" in
  fulmar_shard)
    netlists=("$shard_netlist")
    bench=tb/four_state/fulmar_shard_four_state_tb.sv
    top=fulmar_shard_four_state_tb ;;
  fulmar_em)
    netlists=("$top_netlist" "$shard_netlist")
    bench=tb/four_state/fulmar_em_four_state_tb.sv
    top=fulmar_em_four_state_tb ;;
  *)
    fail "unknown level $level" ;;
esac
for file in "${netlists[@]}"; do
  [ -s "$file" ] || fail "no netlist $file"
  echo "netlist $file $(md5sum < "$file" | cut -d' ' -f1)"
done
mkdir -p "$out/models" || fail "no output folder $out"

# Cell models
# The kit models only the RVT cells, and every flavour has the same function,
# so each file is copied once per flavour under the flavour's suffix. Its
# empty models cover the tap, filler and decap cells. The flops get a 10 ps
# clock-to-output delay: the clock tree has no delay here, and without it a
# flop a few buffers deeper in the tree would take its neighbour's new value.
models=()
for vt in L R SL; do
  for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
      asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v; do
    [ -f "$kit/$file" ] || fail "no kit model $kit/$file"
    model=$out/models/${file%.v}_$vt.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' "$kit/$file" > "$model" \
      || fail "model $model not written"
    models+=("$model")
  done
done
flops=$(grep -c 'buf #0.01 (QN\?,' "$out/models/asap7sc7p5t_SEQ_RVT_TT_220101_L.v")
[ "$flops" -gt 0 ] || fail "no flop output delay added to the kit models"

# Compile and run
defines=(-DGATE_LEVEL)
iverilog -g2012 "${defines[@]}" -o "$out/four_state.vvp" -s "$top" "$bench" "${models[@]}" \
  tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv "${netlists[@]}" > "$out/compile.log" 2>&1 \
  || { tail -n 20 "$out/compile.log"; fail "compile of $level"; }

start=$(date +%s)
timeout "${TIME_LIMIT:-3600}" vvp -n "$out/four_state.vvp" > "$out/four_state.log" 2>&1
status=$?
echo "simulation took $(( $(date +%s) - start )) s, exit status $status" >> "$out/four_state.log"
cat "$out/four_state.log"
[ $status -eq 0 ] || fail "simulation of $level ended with status $status"
grep -q "^FOUR-STATE PASS" "$out/four_state.log"
