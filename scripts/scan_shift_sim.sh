#!/bin/bash
# Scan shift simulation of a level's stitched netlist in Icarus
# usage: scan_shift_sim.sh [fulmar_shard|fulmar_em] [--break]
#   --break skips one flop of chain 0 (a top flop at fulmar_em), and the check must fail
# databases and chain reports: SHARD_DB, SHARD_CHAINS, TOP_DB, TOP_CHAINS; output in OUT_DIR
set -euo pipefail
cd "$(dirname "$0")/.."

level=fulmar_shard
broken=0
for argument in "$@"; do
  case "$argument" in
    fulmar_shard|fulmar_em) level=$argument ;;
    --break) broken=1 ;;
    *) echo "FAIL: unknown argument $argument"; exit 1 ;;
  esac
done

out=${OUT_DIR:-build/scan_sim}/$level
shard_db=${SHARD_DB:-build/fulmar_shard/8_stitch.odb}
shard_chains=${SHARD_CHAINS:-build/fulmar_shard/reports/8_stitch_chains.rpt}
top_db=${TOP_DB:-build/fulmar_em/8_stitch.odb}
top_chains=${TOP_CHAINS:-build/fulmar_em/reports/8_stitch_chains.rpt}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"

files=("$shard_db" "$shard_chains")
[ "$level" = fulmar_em ] && files+=("$top_db" "$top_chains")
for file in "${files[@]}"; do
  [ -f "$file" ] || { echo "FAIL: no file $file"; exit 1; }
done

# Netlist of one database without taps and fill, with the bad input of
# tests/cases applied when a chain report is given
write_netlist() {
  local database=$1 netlist=$2 break_report=$3
  cat > "$out/write_$(basename "$netlist" .v).tcl" <<TCL
read_db $database
if {"$break_report" ne ""} {
  set chain_report $break_report
  source tests/cases/scan_chain_skip.tcl
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
TCL
  openroad -no_init -no_splash -threads 4 -exit "$out/write_$(basename "$netlist" .v).tcl" \
    > "$out/write_$(basename "$netlist" .v).log" 2>&1 \
    || { tail "$out/write_$(basename "$netlist" .v).log"; echo "FAIL: netlist $netlist not written"; exit 1; }
}

# Chain lengths from the chain reports: a line "chain position flop" for
# each flop, and at the top "chain position partition/scan_in[j] partition"
# where a chain enters partition chain j.
chain_length() {
  local report=$1 chain=$2
  awk -v chain="$chain" '$1 == chain && NF == 3 { n++ } END { print n + 0 }' "$report"
}

shard_lengths=()
for chain in 0 1; do
  shard_lengths+=("$(chain_length "$shard_chains" $chain)")
done
lengths=()
if [ "$level" = fulmar_shard ]; then
  write_netlist "$shard_db" "$out/fulmar_shard.v" "$([ $broken = 1 ] && echo "$shard_chains")"
  lengths=("${shard_lengths[@]}")
  netlists=("$out/fulmar_shard.v")
  flops=$(grep -c '^ *SDFH' "$out/fulmar_shard.v" || true)
  define=()
else
  write_netlist "$top_db" "$out/fulmar_em.v" "$([ $broken = 1 ] && echo "$top_chains")"
  write_netlist "$shard_db" "$out/fulmar_shard.v" ""
  for chain in 0 1 2 3 4 5 6 7 8; do
    length=$(chain_length "$top_chains" $chain)
    entry=$(awk -v chain="$chain" '$1 == chain && NF == 4 && $4 == "partition" { print $3 }' "$top_chains")
    if [ -n "$entry" ]; then
      inner=$(sed -n 's/.*scan_in\[\([01]\)\]$/\1/p' <<< "$entry")
      [ -n "$inner" ] || { echo "FAIL: chain $chain enters $entry, not a partition scan input"; exit 1; }
      length=$((length + shard_lengths[inner]))
    fi
    lengths+=("$length")
  done
  netlists=("$out/fulmar_em.v" "$out/fulmar_shard.v")
  top_flops=$(grep -c '^ *SDFH' "$out/fulmar_em.v" || true)
  partitions=$(grep -c '^ *fulmar_shard ' "$out/fulmar_em.v" || true)
  shard_flops=$(grep -c '^ *SDFH' "$out/fulmar_shard.v" || true)
  flops=$((top_flops + partitions * shard_flops))
  define=(-DFULMAR_EM)
fi
[ "$flops" -gt 0 ] || { echo "FAIL: no scan flops in the netlist"; exit 1; }
echo "$level: $flops scan flops, chain lengths from the reports ${lengths[*]}"

# Cell models from the slow Liberty (functions are the same at every
# corner); the clock gates and memories have project-written models. The
# netlist keeps its hierarchy, since Icarus compiled the flattened top
# (140 MB) for over five minutes and the hierarchical one in 13 s.
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
      SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    libraries+=("read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$group;")
  done
done
yosys -q -l "$out/yosys.log" -p "${libraries[*]}
  read_verilog -sv tb/models/ICGx1_ASAP7_75t_L.sv tb/models/ICGx4_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv;
  read_verilog ${netlists[*]};
  hierarchy -check -top $level; proc; write_verilog -noattr $out/${level}_cells.v" \
  || { echo "FAIL: yosys"; exit 1; }

plusargs=(+FLOPS="$flops")
for chain in "${!lengths[@]}"; do
  plusargs+=(+LENGTH$chain="${lengths[chain]}")
done
iverilog -g2012 "${define[@]}" -o "$out/scan_tb.vvp" -s scan_shift_tb tb/scan/scan_shift_tb.sv "$out/${level}_cells.v" \
  || { echo "FAIL: compile"; exit 1; }
vvp -n "$out/scan_tb.vvp" "${plusargs[@]}" | tee "$out/scan_sim.log"
grep -q '^PASS' "$out/scan_sim.log" || { echo "FAIL: scan shift of $level"; exit 1; }
