# Fulmar-EM

Fulmar-EM is an exact-match lookup engine for the tunnel-termination and label
table of a router's forwarding chip, on ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C).
Four lookup ports take a 104-bit key and an 8-bit tag and return hit, a 20-bit
action and the tag. The 4,096-entry table is split into four shards of 256
buckets with four slots each. A per-bucket seed places every member in its own
slot (a minimal perfect hash), so a lookup reads one bucket word and one key
word. Inserts and deletes come over a register port on `cfg_clk`; the rebuild
unit searches a new seed, one candidate per cycle, and the shard permutes the
bucket in place in a single write cycle.

The top level `fulmar_em` holds the lookup ports, hash units, crossbar, landing
pools, rebuild unit, register port and four shadow SRAMs. The shard
`fulmar_shard` is a hardened partition with six SRAMs, placed four times.

![fulmar_em routed](doc/images/fulmar_em_routed.png)

*The top's final database of run top-route-5 (build of commit a93d094),
347.4 x 300.0 um, drawn by `make picture-fulmar_em` (picture of the
commit that adds this README): standard cells in blue (logic), green (flops)
and red (clock), SRAMs orange, each partition copy drawn from the
partition's own layout, M4 to M7 wiring light grey.*

![fulmar_shard final](doc/images/fulmar_shard_final.png)

*The partition's signed-off final database, 141.2 x 127.4 um, drawn by
`make picture-fulmar_shard` from run route-4 (build of commit 256eaf2; run
route-5 rebuilt it byte for byte): key banks along the south
edge and bucket tables at the north edge (orange), standard cells (blue).*

## Status

The partition figures come from its signed-off run route-6 (commit a4a7564).
The top's figures come from run top-route-5 (commits a4a7564 to a93d094),
which passed `signoff run` on its final database and GDS. Each run is
recorded in `runs/`. This README is at the commit that adds it.

Since top-route-5 the design has changed, so the top at this commit is
**not signed off**. The partition's final database is unchanged and stays
**SIGNOFF PASS** (route-6), but its timing views are now written at the
boundary slews that the top must deliver (150 ps at data inputs, 40 ps at
the clock pin, as each pin's `max_transition`) and record the registers'
mean clock latency at each corner. The top's tree aligns each partition
copy's clock with its own registers from that figure. The RTL now
acknowledges register writes with read data 0: the gate-level four-state
run found `csr_rdata` unknown on write acknowledges before the first core
read. The top is being rebuilt from synthesis with these changes (run
top-route-6). Its detailed routing ended with 0 violations, but global
routing left setup at -43.5 ps and 64 slew pins at SS. Its repair stage, by
Vt swaps on the extraction, took setup from -21.6 to +3.5 ps at SS with
hold at +7.6 ps at FF, and left 64 pins over their slew limit, all of them
`rb_word[16]` to `rb_word[31]` at the four partitions' inputs (up to
241.9 ps against the views' 150 ps). Its `signoff run` has not been made.

Closed:
- specification, interface and design review (`doc/`), reference model,
  cycle model, RTL of both levels at full size (`LANE_QUEUE_DEPTH` = 9);
- the top-level testbench; lock, design, bench, coverage and mutants pass at
  both levels (bench 3.999 lookups per cycle, 12 cycles, 269 cycles with
  the write-acknowledge change), and coverage runs in CI;
- the partition from synthesis to GDS, its full `signoff run` (route-6),
  scan shift simulation, SLVT share and gate-level four-state run;
- the top's flow to GDS and full `signoff run` at top-route-5;
- flat timing's port reference: the budgets count from the top's own
  registers, and flat hold then equals the top's own figure at every corner;
- the partition's pin order: the placer's order from connectivity, with
  each bus on one edge and every pin on its layer's track (floorplan check);
- the late kit update as a script (`make kit-update`) and the count of
  banned instances (0 at both signed-off levels).

Open (in `signoff/pending` where a check misses):
- flat timing: setup -18.6 ps at SS into the partitions on top-route-5,
  where the top drove partition pins at up to 865 ps of slew; the fix is in
  top-route-6, not yet finished (`runs/flat_timing.rst`);
- the top's gate-level four-state run, until top-route-6's netlist exists;
- the top's repair stage cannot size, buffer and route again on the routed
  database (DRT-1231 in three runs), which the kit-update ECO needs;
- the kit-update ECO stages, their sign-off configurations and the hand-off
  views of both builds;
- one clean `make signoff` from a fresh checkout.

## Targets and results

Bench figures are from the testbench on the RTL (`signoff run --only bench`).
Partition figures are from its signed-off run route-6; top figures from the
signed-off run top-route-5.

| Target | Limit | fulmar_shard | fulmar_em | Source |
|---|---|---|---|---|
| Sustained lookups per cycle | at least 3.8 | | 3.999 | bench, test=workload |
| Lookup latency (cycles) | at most 14 | | 12 | bench, test=latency |
| Insert to commit (cycles) | at most 300 | | 269 | bench, test=insert |
| Setup at 0.943 ns, SS, func | slack at least 0 | +9.3 ps | +8.9 ps | sign-off slack |
| Setup in shift (10 ns), SS | slack at least 0 | +3.01 ns | +630 ps | sign-off slack |
| Hold, every corner and mode | slack at least 0 | +8.4 ps (FF) | +1.5 ps (FF, a scan path into the rebuild unit) | sign-off slack |
| Slew at SS | at most 320 ps | met | met, worst 319.4 ps | sign-off electrical |
| Clock pin slew at TT, port skew | at most 60 ps, 47.15 ps | met | met | sign-off clocks |
| Partition utilization | 56% | 56.15% placed, 58.8% final | | check_floorplan, sign-off placement |
| Plain channels between partitions | at most 10 um | | none (abutted) | check_floorplan |
| SLVT share | at most 25% | 0.1% (14 cells) | 0.1% (46 cells) | scripts/vt_share.tcl |
| Static IR drop | 1.0% partition, 2.0% top | 0.39% (estimate: SRAM power from the project's per-macro figures) | 0.75% (estimate: SRAM power from the project's per-macro figures) | sign-off ir |
| Power, workload | | 33.2 mW (estimate: SRAM power from the project's per-macro figures) | 167.0 mW (estimate: each partition at its own 33.2 mW, SRAMs from per-macro figures) | sign-off power |
| Routing violations, DRC, LVS | clean | clean | routing clean; drc passes (258 rules run); LVS clean (metal traced to the pins; the kit has no LVS deck) | sign-off routing, drc, lvs |
| Cells (synthesized) | ceiling 44,000 / 36,000 | 22,565 | 23,818 | sign-off size |
| Coverage, lines and branches | at least 90% | 100%, 100% | 99.5%, 99.3% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29, 19 | 29, 19 | sign-off mutants |
| Flat timing across the hierarchy | slack at least 0 | | fails: setup -18.6 ps (SS), hold -28.9 ps (SS), -10.4 ps (FF), -3.0 ps (TT) | scripts/flat_timing.sh |
| Late kit update by ECO | every target on the new kit | not started | not started | |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off checks lock, design, bench, coverage and mutants at both
levels, the partition's flow through global placement with the project's
floorplan and constraint checks, `signoff run --early` on both levels, and
the four-state reset simulation.

`make signoff` rebuilds both levels from a clean checkout to their final
databases and GDS, runs `signoff` on the partition and then on the top, and
then the project's own checks: the floorplan check (utilization, channels,
pin sides and order), the SLVT share, the scan shift simulation of each level
and the four-state reset simulation, and flat timing. Each stage is saved
under `build/LEVEL/` and redone only when the content of its inputs changes;
`make final-LEVEL` stops at the GDS, `make picture-LEVEL` draws a level's
layout and `make congestion-picture-fulmar_em` the top's global-route usage.
The partition takes about 65 minutes from synthesis to its views here (4
threads, 8 for detailed routing and repair). The top takes about 30 minutes
from synthesis to global routing, 1 hour 50 minutes for detailed routing at
14 threads, and 5 minutes for its repair stage and finish (run top-route-5);
its full sign-off about 20 minutes at `-j 14`. A stage's hash includes its thread count, so
`THREADS=N` on the command line rebuilds the level from synthesis.

The project needs these tools, which it uses where they are installed and
does not carry: the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | top-level testbench, memory and clock-gate models for Icarus, the four-state reset check, the scan shift bench |
| `model/` | SystemVerilog reference model, cycle model, hash-row generator |
| `constraints/` | SDC of each level in `func` and `shift` |
| `flow/` | synthesis script and the OpenROAD stages of each level |
| `scripts/` | the project's own checks (floorplan, SLVT share, scan shift simulation, flat timing) and the pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs that the project's own checks must reject |
