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

*The top's final database of the clean build clean-2 (commit 940bf0e's
build, `runs/clean_build.rst`), 347.4 x 300.0 um, drawn by
`make picture-fulmar_em`: standard cells in blue (logic), green (flops) and
red (clock), SRAMs orange, each partition copy drawn from the partition's
own layout, M4 to M7 wiring light grey. The top's own cells fill the west
column, the spine and the central column.*

## Status

Figures below come from the clean build clean-2: `make signoff
SIGNOFF_ARGS=--record` in a fresh clone of commit 3c8418d with an empty
`build/`, on a new machine, pulled to commit 940bf0e before the top's repair
stage was redone (the only stage input that changed in between is that
stage's script). The partition's database is byte for byte that of route-6
and clean-1.

- `SIGNOFF PASS fulmar_shard: 27 passed` (clean-2).
- `SIGNOFF PASS fulmar_em: 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, faults, record` (clean-2, top redone from its repair
  stage at 940bf0e): setup +13.0 ps at SS, hold +6.3 ps at FF, port skew
  38.9 ps, 0 router violations, drc passes. Clean-2's first top sign-off,
  at 3c8418d, had failed on port skew (two output registers of lookup
  port 0 at +51.6 and +49.5 ps against 47.15 ps) and on a pending row that
  no longer applied; the repair stage now takes the clock buffers above
  such registers to faster Vt flavours.
- The partition's kit-update ECO with the setup aim raised to 12 ps
  (`make signoff-eco-fulmar_shard`, run by hand in the same clone):
  `SIGNOFF PASS fulmar_shard_eco: 28 passed`, setup +8.4 ps and hold
  +8.1 ps on the updated kit (+1.5 ps setup before the aim was raised).
  Its Vt step had taken the wires off 178 nets, which the round routed
  again; with that fixed (commit 50ced4c and its parents), the same
  database signs off at setup +12.1 ps by Vt swaps alone (trial
  shard-eco-f1).
- The project's own checks on clean-2's final databases, by the same
  `make signoff`: floorplan check and SLVT share of both levels, scan shift
  simulation (`PASS: every scan flop shifted once, 24656 in 9 chains` at the
  top, 4,809 in 2 at the partition), the four-state reset run on the RTL
  and on both final netlists (`FOUR-STATE PASS`), and flat timing
  (`flat_timing: PASS`, also run by hand before the make reached it).
- CI (`.ci/run` in a fresh clone of 3c8418d with an empty `HOME`) passed in
  11 minutes, and again on commit 4fe77b3 (the records of clean-2 before
  this README's last figures).

Closed:
- specification, interface and design review (`doc/`), reference model,
  cycle model, RTL of both levels at full size (`LANE_QUEUE_DEPTH` = 9);
- the top-level testbench; lock, design, bench, coverage and mutants pass at
  both levels (bench 3.999 lookups per cycle, 12 cycles, 269 cycles), and
  coverage runs in CI;
- the partition from synthesis to GDS and its full sign-off, rebuilt the
  same byte for byte on a new machine;
- the top from synthesis to GDS and its full sign-off, in the same clean
  build as the partition's: SIGNOFF PASS at both levels from one `make
  signoff` (clean-2), the outline goals included;
- flat timing across the hierarchy on clean-2's final databases (`runs/flat_timing.rst`, "Seventh run"), so `signoff/pending` held no row then;
- the top's clock tree: the partitions on a buffered trunk up the central
  column, the top's own tree hung on it where its registers meet the far
  copies, and each scan chain started at the register nearest its port
  (global route +37.3 ps setup in clean-2, against -49.5 ps in clean-1);
- the top's repair stage: Vt swaps on the routed wires for setup, hold and
  late port registers, and a round of sizing, buffering and routing again
  with every unchanged wire held (run top-repair-1, `runs/top_eco_drt.rst`);
- the four-state reset simulation on both final netlists in plain Icarus
  with the kit's cell models, besides the run on the RTL that Yosys
  elaborates; the partition's pin order;
- the late kit update as a script (`make kit-update`), the count of banned
  instances, and the partition's kit-update ECO (`eco/kit_eco.tcl`);
- hand-off views by make (`make handoff`, `doc/integration.rst`): clean-2's
  views of both levels pass their self-check, and the top model's clock
  tree paths now include the partitions' own clock latency (the check
  fails on the earlier model, whose maximum lay below its minimum).

Open:
- the top's kit-update ECO: with the fixed stage (trial top-eco-f4, by
  hand on clean-2's top) the held router routed clean with every held wire
  kept, and sign-off gave setup +9.3 ps, `frozen` 6 of 6 and every other
  check passing but two: slew on one pin, `place11427/A`, at
  325.4 ps against 320 ps (`signoff/pending`). Its driver was sized up by
  the round, moved by the legalizer and given back its place and master.
  drc passed; `levels` failed only because the trial's folder held no
  partition run beside it (`doc/eco.rst`, "Trials on clean-2's top");
- the partition's kit-update ECO with the fixed Vt swaps (shard-eco-f1):
  `SIGNOFF PASS fulmar_shard_eco: 29 passed`, setup +12.1 ps, hold +8.6 ps,
  114 cells swapped and nothing else changed, signed off by hand from a
  scratch folder, not yet by `make`;
- the hand-off views of the ECO build (the partition's are written and
  pass `check_handoff`), and release 1.0 (`make signoff
  SIGNOFF_ARGS=--release` in a fresh clone): its first start (release-1a)
  signed off the partition with the locked limits and the record compared
  and was stopped in the top's detailed route, to free memory for the
  ECO trials;
- the repair round's slew repair aims at the libraries' 320 ps for every
  net, not at a partition pin's 150 ps (the placement stage's pin buffers
  meet that limit, and clean-2's repair needed no round);
- the top's detailed routing did not repeat at the same input and thread
  count in clean-1, so a rebuild may route differently.

## Targets and results

Bench figures are from the testbench on the RTL (`signoff run --only bench`).
Level figures are from the clean build clean-2's sign-off runs, unless a
cell names another run.

| Target | Limit | fulmar_shard | fulmar_em | Source |
|---|---|---|---|---|
| Sustained lookups per cycle | at least 3.8 | | 3.999 | bench, test=workload |
| Lookup latency (cycles) | at most 14 | | 12 | bench, test=latency |
| Insert to commit (cycles) | at most 300 | | 269 | bench, test=insert |
| Setup at 0.943 ns, SS, func | slack at least 0 | +9.3 ps | +13.0 ps | sign-off slack |
| Setup in shift (10 ns), SS | slack at least 0 | +3.01 ns | +670 ps | sign-off slack |
| Hold, every corner and mode | slack at least 0 | +8.4 ps (FF) | +6.3 ps (FF) | sign-off slack |
| Slew at SS | at most 320 ps, 150 ps at partition inputs | met | met | sign-off electrical |
| Clock pin slew at TT, port skew | at most 60 ps, 47.15 ps | met | met: clock slew 45.6 ps, port skew 38.9 ps | sign-off clocks |
| Die area | at most 18,000 and 104,300 um2 | 17,996 um2 | 104,211.7 um2 | sign-off goals |
| Partition utilization | 56% | 56.15% placed, 58.8% final | | check_floorplan, sign-off placement |
| Plain channels between partitions | at most 10 um | | none (abutted) | check_floorplan |
| SLVT share | at most 25% | 0.1% (14 cells) | 0.0% (7 cells) | scripts/vt_share.tcl |
| Static IR drop | 1.0% partition, 2.0% top | 0.39% (estimate: SRAM power from the project's per-macro figures) | 0.75% (estimate: SRAM power from the project's per-macro figures) | sign-off ir |
| Power, workload | | 33.2 mW (estimate: SRAM power from the project's per-macro figures) | 166.7 mW (estimate: each partition at its own 33.2 mW, SRAMs from per-macro figures) | sign-off power |
| Routing violations, DRC, LVS | clean | clean | routing clean (0 router violations); drc passes; LVS clean (metal traced to the pins; the kit has no LVS deck) | sign-off routing, drc, lvs |
| Cells, synthesized | ceiling 44,000 / 36,000 | 22,565 | 23,823 | sign-off size |
| Cells, placed (no taps or fillers) | | 27,419 | 32,823; whole engine 142,499 (with four partitions) | sign-off placement figures |
| Coverage, lines and branches | at least 90% | 100%, 100% | 99.5%, 99.3% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29, 19 | 29, 19 | sign-off mutants |
| Four-state reset, gate level | no control output unknown | pass (clean-2) | pass (clean-2), 0 unknown control outputs | tb/four_state/run_gates.sh |
| Flat timing across the hierarchy | slack at least 0 | | passes on clean-2 at SS, TT and FF in both modes: setup +12.0 ps into the partitions, +13.0 ps on the top's own paths, hold +6.3 ps (FF); flat and the top's own sign-off within 2 ps | scripts/flat_timing.sh |
| Late kit update by ECO | every target on the new kit | SIGNOFF PASS (trial shard-eco-f1): setup +12.1 ps, hold +8.6 ps, 0 banned, 114 cells swapped to faster Vt flavours, nothing else changed | not yet met: trial top-eco-f4 signs off setup +9.3 ps, hold and `frozen` but misses slew on one pin (325.4 ps against 320 ps); 0 banned, 126 cells resized, 127 added, 0 moved | sign-off with the updated kit |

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
runs and the SLVT share on the ECO build too), and writes the hand-off views of both builds. Each stage is saved under `build/LEVEL/` and redone only when the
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
In the clean build clean-2 the partition took 1 hour 44 minutes from
synthesis to its views, with the top's synthesis and a CI run beside it, and
its full sign-off 10 minutes at `-j 8`. The top then took 35 minutes from
its floorplan to the end of global routing, 1 hour 56 minutes of detailed
routing at 12 threads (peak 21.3 GB), 6 minutes for its repair and finish
stages, and about 31 minutes for its full sign-off at `-j 8`. Clean-1's
detailed routing, at the same thread count on an earlier placement, took
3 hours 35 minutes. The partition's kit-update ECO took about 55 minutes at
3 threads beside the top's runs, its views 3 minutes and its sign-off
15 minutes at `-j 4`.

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
