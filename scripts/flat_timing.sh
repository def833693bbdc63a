#!/bin/bash
# Flat timing of fulmar_em at every corner and in every mode, against the top's own sign-off figures
# usage: bash scripts/flat_timing.sh  (from the project's root)
# the ECO build: FLAT_TOP=build/signoff/fulmar_em_eco FLAT_PARTITION=build/signoff/fulmar_shard_eco \
#   FLAT_LIBRARIES=build/kit_update/lib/NLDM FLAT_OUTPUT=build/flat_timing_eco bash scripts/flat_timing.sh
set -euo pipefail

top=${FLAT_TOP:-build/signoff/fulmar_em}
partition=${FLAT_PARTITION:-build/signoff/fulmar_shard}
report=${FLAT_REPORT:-$top/report.json}
out=${FLAT_OUTPUT:-build/flat_timing}
threads=4
sessions=2
session_limit=30m
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
library_dir=${FLAT_LIBRARIES:-$FLOW_HOME/platforms/asap7/lib/NLDM}

# Slow and fast always, typical where the kit has its libraries. A session
# checks each library file again as it reads it.
corners="SS FF"
if compgen -G "$library_dir/asap7sc7p5t_*_TT_*" > /dev/null; then
  corners="$corners TT"
fi
modes="func shift"

# every input before the first session
missing=()
for file in "$top/layout/final.v" "$partition/layout/final.v" "$report"; do
  [[ -f $file ]] || missing+=("$file")
done
for corner in $corners; do
  for level in "$top" "$partition"; do
    [[ -f $level/parasitics/$corner.spef ]] || missing+=("$level/parasitics/$corner.spef")
  done
done
if (( ${#missing[@]} )); then
  printf 'flat_timing: missing input %s\n' "${missing[@]}" >&2
  echo "flat_timing: FAIL" >&2
  exit 1
fi

# one session for each mode and corner, two at a time
rm -rf "$out"
mkdir -p "$out"
run_session() {
  local mode=$1 corner=$2
  local dir=$out/$mode/$corner
  mkdir -p "$dir"
  local status=0 begin=$SECONDS
  FLAT_TOP=$top FLAT_PARTITION=$partition FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUTPUT=$dir \
    timeout "$session_limit" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
    > "$dir/sta.log" 2>&1 || status=$?
  echo "$status" > "$dir/status"
  echo "flat_timing: session $mode $corner ended with exit $status after $(( SECONDS - begin )) s"
}
start=$SECONDS
for mode in $modes; do
  for corner in $corners; do
    while (( $(jobs -rp | wc -l) >= sessions )); do
      wait -n || true
    done
    run_session "$mode" "$corner" &
  done
done
wait
echo "flat_timing: $(( SECONDS - start )) s for $(wc -w <<< "$modes") modes at $(wc -w <<< "$corners") corners"

# A session that crashed, timed out or wrote no summary fails the run.
failed=0
for mode in $modes; do
  for corner in $corners; do
    dir=$out/$mode/$corner
    status=$(cat "$dir/status" 2>/dev/null || echo none)
    if [[ $status != 0 || ! -s $dir/summary.json ]]; then
      echo "flat_timing: session $mode $corner failed (exit $status), see $dir/sta.log" >&2
      grep -m 3 -E '^Error|flat_timing:' "$dir/sta.log" >&2 || tail -3 "$dir/sta.log" >&2
      failed=1
    fi
  done
done

# table against the top's own figures
python3 - "$out" "$report" "$modes" "$corners" "$failed" <<'EOF'
import json
import os
import sys

out, report_path, modes, corners, failed = sys.argv[1:]
modes = modes.split()
corners = corners.split()
roles = {"SS": "slow", "FF": "fast", "TT": "typical"}

with open(report_path) as file:
    report = json.load(file)

# The figures stand in the report's own list and in each check's; a check
# may give a figure as a record rather than a number, and the report's own
# list, all numbers, has the last word.
figures = {}
for check in report.get("checks", {}).values():
    for name, value in (check.get("figures", {}) or {}).items():
        if isinstance(value, (int, float)) and not isinstance(value, bool):
            figures[name] = value
for name, value in report.get("figures", {}).items():
    if isinstance(value, (int, float)) and not isinstance(value, bool):
        figures[name] = value

def signoff_figure(kind, mode, corner):
    for name in (corner, roles[corner]):
        key = f"{kind}_slack_{mode}_{name}_ns"
        if key in figures:
            return figures[key]
    return None

def ns(value):
    return "-" if value is None else f"{value:+.3f}"

rows = []
problems = []
for mode in modes:
    for corner in corners:
        path = os.path.join(out, mode, corner, "summary.json")
        summary = None
        if os.path.exists(path):
            with open(path) as file:
                summary = json.load(file)
        for kind in ("setup", "hold"):
            own = signoff_figure(kind, mode, corner)
            if own is None:
                problems.append(f"{report_path} has no {kind}_slack_{mode}_{corner}_ns"
                            f" or {kind}_slack_{mode}_{roles[corner]}_ns")
            if summary is None:
                rows.append([mode, corner, kind, "-", "-", ns(own), "-", "-", "-", "-", "-"])
                continue
            flat = summary[kind]
            groups = flat["groups"]
            if flat["wns_ns"] is None:
                problems.append(f"{mode} {corner} {kind}: no timed endpoint")
            elif flat["wns_ns"] < 0:
                problems.append(f"{mode} {corner} {kind}: flat WNS {flat['wns_ns']:+.3f} ns")
            difference = None if own is None or flat["wns_ns"] is None else flat["wns_ns"] - own
            rows.append([mode, corner, kind, ns(flat["wns_ns"]), f"{flat['tns_ns']:.3f}", ns(own), ns(difference)]
                        + [ns(groups[group]["wns_ns"]) for group in ("top", "into", "out_of", "inside")])

header = ["mode", "corner", "check", "flat WNS", "flat TNS", "top WNS", "flat - top",
          "top only", "into", "out of", "inside"]
widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)), rule]
lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
lines += [rule]
table = "\n".join(lines)
with open(os.path.join(out, "table.rst"), "w") as file:
    file.write("Slack in ns. 'top WNS' is the top's own sign-off figure, which times the\n"
               "partitions by their Liberty views; the last four columns split the flat\n"
               "worst slack by where the path starts and ends.\n\n" + table + "\n")
print(table)

if failed == "1":
    problems.append("a session failed")
for problem in problems:
    print(f"flat_timing: {problem}", file=sys.stderr)
print("flat_timing: " + ("FAIL" if problems else "PASS"))
sys.exit(1 if problems else 0)
EOF
