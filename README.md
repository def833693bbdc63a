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
347.4 x 300.0 um, drawn by `make picture-fulmar_em`: four partitions and the
four shadow SRAMs (orange), the top's standard cells in the west column, the
spine and the central column (blue).*

![fulmar_shard final](doc/images/fulmar_shard_final.png)

*The partition's signed-off final database, 141.2 x 127.4 um, drawn by
`make picture-fulmar_shard` from run route-4 (build of commit 256eaf2; run
route-5 rebuilt it byte for byte): key banks along the south
edge and bucket tables at the north edge (orange), standard cells (blue).*

## Status

The partition figures come from its signed-off run route-6 (a rebuild from
synthesis at commit a4a7564, with every figure of route-5). The top's come
from run top-route-5, the flow's own build from synthesis to GDS (commit
a4a7564 to global routing and detailed routing, its repair stage at commit
a93d094), and the full `signoff run` of its final database. Each run is
recorded in `runs/`. This README is at the commit that adds it.

The partition `fulmar_shard` is **signed off: SIGNOFF PASS** (28 checks,
both modes). The top `fulmar_em` is **signed off: SIGNOFF PASS** (29 checks, both modes,
on the flow's own final database and GDS of run top-route-5), with thin
margins: hold +1.5 ps at FF and the worst slew 0.6 ps under its limit.

The RTL is frozen at commit d51c265 (see the specification, "RTL freeze",
which lists the one change since: the lane queue's assertion, commit
d256316, asked for by the top's gate-level runs).

Closed:
- specification, interface and design review (`doc/`), with every review
  finding and the five cases of the second reading covered by a test or run;
- reference model, cycle model, RTL of both levels at full size, with
  `LANE_QUEUE_DEPTH` = 9 chosen from the first cell count;
- the top-level testbench; lock, design, bench, coverage and mutants pass at
  both levels, and coverage runs in CI;
- constraints for `func` and `shift` at both levels;
- the partition from synthesis to GDS and its hand-off views (abstract,
  Liberty and SPEF for each corner, each corner in a session of its own,
  netlist, SDC for each mode), the Liberty views with the routed wires;
- the partition's full `signoff run`: SIGNOFF PASS (run route-6);
- the partition's scan shift simulation on its final netlist (two chains,
  4,809 flops) and SLVT share (0.1%);
- the top from synthesis to GDS in the flow (top-route-5): global routing
  without overflow, detailed routing to 0 violations, and a repair stage
  that mends setup, hold and slew on the extraction by Vt swaps alone,
  keeping every wire;
- the top's full `signoff run`: SIGNOFF PASS (top-route-5), setup +8.9 ps
  at SS, no slew pin, every other check passing, and its figures recorded in
  `runs/signoff.csv`;
- the top's scan shift simulation on its final netlist (9 chains, 24,656
  flops), its floorplan check (pins clear of straps and macros, no plain
  channel, pin order) and SLVT share (0.1%);
- the four-state reset simulation (with Yosys elaborating the RTL first).

Open (each but the kit update in `signoff/pending`, with its figure and cause):
- flat timing across the hierarchy on the final databases fails: func setup
  -18.6 ps at SS into the partitions and -15.5 ps to an output port, and
  hold -28.9 ps at SS, -10.4 ps at FF and -3.0 ps at TT, the worst each time
  from an input port, whose delay counts from a reference register that is
  a partition's in the flat run (`runs/flat_timing.rst`); the top's own
  sign-off, which times the partitions by their views, passes;
- the ECO for the late kit update;
- the partition's pins are not in bus index order, since ordered bus groups
  overflowed global routing beside the memories at its edges;
- the four-state reset simulation runs in Icarus only after Yosys has
  elaborated the RTL.

Weaknesses found on the way and not yet removed: a stage's hash includes
its thread count, so `THREADS=N` on the command line rebuilds a level from
synthesis; a stage's hash follows the previous stage's hash, not its
database, so an input change that leaves a database unchanged still redoes
every later stage, and a change to a file that both levels source (such as
`flow/common/eco.tcl`) redoes the partition's later stages, its views and
then the whole top; at the top, the repair stage cannot route again (the
router's incremental passes stopped on pins without an access point in
three runs), so whatever Vt swaps cannot mend stays for sign-off to show;
and the top's hold margin at the fast corner is thin (+1.5 ps on the flow's
extraction).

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
