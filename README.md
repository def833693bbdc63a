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

## Status

The top is **not signed off** at this commit; the partition is. The figures
below name the run that made them. Clean-1's partition was built at commit
d4b97c3 and its top's second build at commit 38791ee; no file that the
partition's stages read has changed since the first, and none that the
top's stages read since the second.

- Clean build clean-1 (`make signoff` in a fresh clone with an empty
  `build/`, `runs/clean_build.rst`): the partition is byte for byte the
  database of run route-6 and gives `SIGNOFF PASS fulmar_shard` (28 passed;
  `lock` is not applicable in a clone without the locked limits beside it).
  The top passed global routing (setup +7.9 ps, hold +10.0 ps, 0 slew
  violations on the estimate), but its detailed routing ended with 4
  violations at two south pins that stood at the shadow memories' edges: a
  regression of commit 2317d7b had narrowed the placement stage's pin
  exclusions to the partitions. Commit 38791ee restores them and makes the
  stage stop on such a pin. Rebuilt from placement at that commit in the
  same clone, the top reached global routing with no overflow but setup
  -49.5 ps (TNS -274.0): a scan input path from the south edge to the
  first register of chain 6 in the west column, and rebuild-unit paths
  whose registers hang on clock branches that share only the root. It was
  not routed, and these need a change at their cause first (pending row
  `fulmar_em:slack:*`).
- The last signed-off top is top-route-5 (commit a93d094). Top-route-6
  failed sign-off on partition pin slew, output setup (-0.36 ps) and port
  skew; clean-1's flow carries the fixes for all three, and their pending
  rows gave way to clean-1's own row until its top is routed and judged.
- The top's repair stage now sizes, buffers and routes again on the routed
  database where its Vt swaps leave a miss, holding every unchanged net's
  wire (`flow/common/keep_wires.tcl`). Run top-repair-1 on top-route-6's
  routed database: one round, 0 router violations, all 37,853 held nets
  kept exactly (`runs/top_eco_drt.rst`).

Closed:
- specification, interface and design review (`doc/`), reference model,
  cycle model, RTL of both levels at full size (`LANE_QUEUE_DEPTH` = 9);
- the top-level testbench; lock, design, bench, coverage and mutants pass at
  both levels (bench 3.999 lookups per cycle, 12 cycles, 269 cycles), and
  coverage runs in CI;
- the partition from synthesis to GDS, its full `signoff run`, scan shift
  simulation, SLVT share and gate-level four-state run;
- the four-state reset simulation on both final netlists in plain Icarus
  with the kit's cell models: `FOUR-STATE PASS` on the partition (route-6)
  and on the top (top-route-6, 0 unknown control outputs), besides the run
  on the RTL that Yosys elaborates;
- flat timing's clock balance and port reference: on top-route-6 with
  route-6, hold passes at every corner in both modes and the paths out of
  and inside the partitions pass;
- the partition's pin order (the placer's, with each bus on one edge and
  every pin on its layer's track);
- the late kit update as a script (`make kit-update`) and the count of
  banned instances (0 at both signed-off levels);
- hand-off views by make (`make handoff`, `doc/integration.rst`), tried on
  the partition's route-6 and the top's top-route-5 databases; the
  constraints are written with their reference registers resolved, so they
  need no file of the sign-off command, and the abstracts' pin and
  obstruction rectangles lie inside the outline (both held by the views'
  self-check);
- the top's repair stage routing again on a routed database (run
  top-repair-1);
- the partition's kit-update ECO (`eco/kit_eco.tcl`, then named
  `eco/fulmar_shard_eco.tcl`, `make kit-eco-fulmar_shard`): on route-6's database, run shard-eco-1 gives
  `SIGNOFF PASS fulmar_shard_eco: 29 passed` on the updated kit's
  extraction rules and Liberty, with its `[frozen]` table (32 cells resized,
  2 added, none moved), setup +1.5 ps and hold +8.1 ps (`doc/eco.rst`,
  `runs/eco.rst`); built again by `make signoff-eco-fulmar_shard` in
  clean-1's clone (shard-eco-2), it gives the same database byte for byte
  and `SIGNOFF PASS fulmar_shard_eco: 28 passed`; its hand-off views by
  `make handoff-fulmar_shard` with the updated kit pass their self-check.

Open:
- the top's sign-off and SIGNOFF PASS at both levels from one clean
  `make signoff` (clean-1's top stopped at global route with setup
  -49.5 ps, `runs/clean_build.rst`);
- flat timing: setup -7.1 ps at SS into the partitions on top-route-6
  (from -18.6 ps on top-route-5), through a chain of weak repair buffers
  (`runs/flat_timing.rst`, section "Sixth run"); not yet run on clean-1;
- the top's kit-update ECO (`make kit-eco-fulmar_em`,
  `signoff/fulmar_em_eco.toml`): on top-route-6 its latest trial (top-eco-t5)
  routed its first round with 0 router violations and every held wire kept,
  but setup stays at -30.8 ps on one scan input path after the round's
  repair (`doc/eco.rst`, section "Top ECO"); not yet run on a signed-off
  top, and `make signoff-eco` has not run;
- the repair round's slew repair aims at the libraries' 320 ps for every
  net, not at a partition pin's 150 ps (the placement stage's pin buffers
  meet that limit);
- the top's detailed routing did not repeat at the same input and thread
  count (clean-1's second attempt had 36 violations after the iteration
  where its first, stopped later, had 8, and ended with 4), so a rebuild
  may route differently;
- the partition ECO's thin setup margin (+1.5 ps), the hand-off views of
  the top's ECO build, and release 1.0.

## Targets and results

Bench figures are from the testbench on the RTL (`signoff run --only bench`).
Partition figures are from its signed-off run route-6, top figures from its
last signed-off run top-route-5, unless a cell names top-route-6.

| Target | Limit | fulmar_shard | fulmar_em | Source |
|---|---|---|---|---|
| Sustained lookups per cycle | at least 3.8 | | 3.999 | bench, test=workload |
| Lookup latency (cycles) | at most 14 | | 12 | bench, test=latency |
| Insert to commit (cycles) | at most 300 | | 269 | bench, test=insert |
| Setup at 0.943 ns, SS, func | slack at least 0 | +9.3 ps | +8.9 ps; top-route-6 -0.36 ps | sign-off slack |
| Setup in shift (10 ns), SS | slack at least 0 | +3.01 ns | +630 ps | sign-off slack |
| Hold, every corner and mode | slack at least 0 | +8.4 ps (FF) | +1.5 ps (FF); top-route-6 +1.1 ps | sign-off slack |
| Slew at SS | at most 320 ps, 150 ps at partition inputs | met | met (top-route-5, before the 150 ps input limit); top-route-6 64 pins over, worst 241.9 ps | sign-off electrical |
| Clock pin slew at TT, port skew | at most 60 ps, 47.15 ps | met | met; top-route-6 port skew 63.0 ps | sign-off clocks |
| Die area | at most 18,000 and 104,300 um2 | 17,996 um2 | 104,211.7 um2 | sign-off goals |
| Partition utilization | 56% | 56.15% placed, 58.8% final | | check_floorplan, sign-off placement |
| Plain channels between partitions | at most 10 um | | none (abutted) | check_floorplan |
| SLVT share | at most 25% | 0.1% (14 cells) | 0.1% (46 cells) | scripts/vt_share.tcl |
| Static IR drop | 1.0% partition, 2.0% top | 0.39% (estimate: SRAM power from the project's per-macro figures) | 0.75% (estimate: SRAM power from the project's per-macro figures) | sign-off ir |
| Power, workload | | 33.2 mW (estimate: SRAM power from the project's per-macro figures) | 167.0 mW (estimate: each partition at its own 33.2 mW, SRAMs from per-macro figures) | sign-off power |
| Routing violations, DRC, LVS | clean | clean | routing clean; drc passes (258 rules run); LVS clean (metal traced to the pins; the kit has no LVS deck) | sign-off routing, drc, lvs |
| Cells, synthesized | ceiling 44,000 / 36,000 | 22,565 | 23,818 | sign-off size |
| Cells, placed (no taps or fillers) | | 27,419 | 36,698 (top-route-6); whole engine 146,374 | project count, see the specification, "Placed cells" |
| Coverage, lines and branches | at least 90% | 100%, 100% | 99.5%, 99.3% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29, 19 | 29, 19 | sign-off mutants |
| Four-state reset, gate level | no control output unknown | pass (route-6) | pass (top-route-6) | tb/four_state/run_gates.sh |
| Flat timing across the hierarchy | slack at least 0 | | fails on top-route-6: setup -7.1 ps (SS) into the partitions, -0.5 ps on the top's own output path; hold met at every corner | scripts/flat_timing.sh |
| Late kit update by ECO | every target on the new kit | SIGNOFF PASS (shard-eco-1, and shard-eco-2 by make): setup +1.5 ps, hold +8.1 ps, 0 banned | stage written; on top-route-6 (top-eco-t5) 0 banned, setup -39.2 ps on the raised capacitance before repair and -30.8 ps after one round, routed with 0 violations and every held wire kept; no top ECO sign-off | sign-off with the updated kit |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off checks lock, design, bench, coverage and mutants at both
levels, the partition's flow through global placement with the project's
floorplan and constraint checks, `signoff run --early` on both levels, and
the four-state reset simulation.

`make signoff` rebuilds both levels from a clean checkout to their final
databases and GDS, runs `signoff` on the partition (beside the top's build)
and then on the top, and then the project's own checks: the floorplan check
(utilization, channels, pin sides and order), the SLVT share, the scan shift
simulation of each level, the four-state reset simulation on the RTL and on
both final netlists, and flat timing. It then builds the kit-update ECO of
both levels and signs it off with the updated kit (`make signoff-eco`:
banned-instance counts, flat timing, scan shift and gate-level four-state
runs on the ECO build too), and writes the hand-off views of both builds. Each stage is saved under `build/LEVEL/` and redone only when the
content of its inputs changes: its script and the files it sources, the
functional constraints, its thread count and the previous stage's database
itself (at the top, also the partition's views). The reports that a stage
writes after its database, and the check, picture and ECO scripts, are not
inputs. Each stage's thread count is pinned in the Makefile (4, and 8 for the
partition's detailed routing and repair, 12 for the top's), so a run repeats
exactly; `THREADS` sets only the checks' threads.

`make final-LEVEL` stops at the GDS, `make picture-LEVEL` draws a level's
layout, `make congestion-picture-fulmar_em` the top's global-route usage, and
`make handoff` writes the hand-off views of both levels (`doc/integration.rst`).
`make kit-update` builds the late kit update under `build/kit_update`.
In the clean build clean-1 the partition took 1 hour 26 minutes from
synthesis to its views, with the top's synthesis beside it, and its full
sign-off 9 minutes at `-j 8`. The top then took 40 minutes from its floorplan
to the end of global routing (36 minutes from placement in its second
build); its detailed routing at 12 threads took 3 hours 35 minutes in the
second attempt, its last iterations on one worker each (1 hour 50 minutes in
run top-route-6). The top's full sign-off took about 40 minutes at `-j 8` in
earlier runs. The partition's kit-update ECO took 45 minutes at 3
threads, its views 3 minutes and its sign-off 15 minutes at `-j 4`.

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
| `eco/` | the late kit update: the updated kit by script, the banned-cell count and the ECO scripts |
| `mk/` | make rules for the hand-off views and the ECO build, included by the Makefile |
| `scripts/` | the project's own checks (floorplan, SLVT share, scan shift simulation, flat timing, hand-off views) and the pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs that the project's own checks must reject |
