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

<img src="doc/images/fulmar_em_routed.png" alt="fulmar_em routed" width="420">

*The top's final database of release 1.1 (release run release-2), 347.4 x
300.0 um, drawn by `make picture-fulmar_em`: standard cells in blue
(logic), green (flops) and red (clock), SRAMs orange, each partition copy
drawn from the partition's own layout, M4 to M7 wiring light grey.*

## Targets and results

Release 1.1 is declared at commit f51c51a, on the release run release-2
(run record "Clean builds: make signoff from a fresh clone", section
"Release run from empty with the route stage's change (release-2)"). It
differs from release 1.0 in the route stage's RTL only: a lane's turn for
its last credit passes only when that credit is taken (commit 012901f), so
the two ports of a lane share it also when both lanes of a shard wait on
one key bank (testbench test `lane_turn`). Release-2 ran the targets of
`make signoff SIGNOFF_ARGS=--release` from an empty `build/`, in one
working tree over two sessions, with steps that share no input side by
side; make's content stamps hold every database to the inputs of the
commit above, and the later commits change documents, run records and
the hand-off figure script and target only. It rebuilt the partition byte for byte release 1.0's
(partition `final.odb` MD5 `1a427c37...`, its ECO `d378bcfa...`), laid the
top out again from synthesis (`final.odb` MD5 `f39a1c11...`, its ECO
`5dec159c...`), and ran `signoff` with `--release` on all four
configurations: each gave SIGNOFF PASS, with the locked limits and the
record compared. Every own check passed on both builds, and the hand-off
views of both builds pass their check. The kit-update ECO script gained
two fixes on the way (commits 7e9c300 and f51c51a, document "Kit-update ECO
record", section "Runs on release-2's top"); the partition's ECO database
came out byte for byte the same after each, and its sign-off ran again.

Release 1.0 (commit e92e588, release run release-1c) is the build before
the route stage's change; its figures are in the run records.

The table gives release-2's figures. "Signed off" is the build from the
frozen RTL and flow, "ECO" the build after the late kit update, judged with
the updated kit (xp33 cells and SLVT clock gates banned, 12% more wire
capacitance on M1 to M7). Bench, coverage and mutant figures are from the
RTL, which the ECO does not change.

| Target | Limit | Partition, signed off | Partition, ECO | Top, signed off | Top, ECO | Source |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 passed | PASS, 30 passed | PASS, 30 passed | PASS, 31 passed | `signoff run --release` |
| Sustained lookups per cycle | at least 3.8 | | | 3.999 | 3.999 | bench, test=workload |
| Lookup latency (cycles) | at most 14 | | | 12 | 12 | bench, test=latency |
| Insert to commit (cycles) | at most 300 | | | 269 | 269 | bench, test=insert |
| Setup at 0.943 ns, SS, func | slack at least 0 | +9.3 ps | +12.1 ps | +0.3 ps | +1.9 ps | sign-off slack |
| Setup in shift (10 ns), SS | slack at least 0 | +3.01 ns | +2.97 ns | +675 ps | +664 ps | sign-off slack |
| Hold, every corner and mode | slack at least 0 | +8.4 ps (FF) | +8.6 ps (FF) | +8.5 ps (FF) | +8.8 ps (FF) | sign-off slack |
| Slew, capacitance, fanout at SS | 320 ps, 150 ps at partition inputs | met | met | met | met | sign-off electrical |
| Clock pin slew at TT; port skew | at most 60 ps; 47.15 ps | 37.5 ps; 24.1 ps | 39.4 ps; 25.2 ps | 55.0 ps; 39.6 ps | 58.5 ps; 42.1 ps | sign-off clocks |
| Die area | at most 18,000 and 104,300 um2 | 17,996 um2 | 17,996 um2 (frozen) | 104,211.7 um2 | 104,211.7 um2 (frozen) | sign-off goals, frozen |
| Partition utilization | 56% | 56.15% placed, 58.8% final | 58.8% | | | check_floorplan, sign-off placement |
| Plain channels between partitions | at most 10 um | | | none (abutted) | none (frozen) | check_floorplan, frozen |
| SLVT share | at most 25% | 0.1% (14 cells) | 0.3% (93 cells) | 0.1% (19 cells) | 0.4% (145 cells) | scripts/vt_share.tcl |
| Static IR drop (estimate) | 1.0% partition, 2.0% top | 0.39% | 0.39% | 0.75% | 0.75% | sign-off ir |
| Power, workload (estimate) | | 33.2 mW | 33.2 mW | 166.6 mW | 166.8 mW | sign-off power |
| Routing, DRC, LVS | clean | clean | clean | clean | clean | sign-off routing, drc, lvs |
| Cells, synthesized | ceiling 44,000 / 36,000 | 22,565 | 22,565 | 23,735 | 23,735 | sign-off size |
| Cells, placed (no taps or fillers) | | 27,419 | 27,419 | 33,238 | 33,331 | sign-off placement |
| Wire capacitance at SS | +12% on M1 to M7 after the update | 53.91 pF | 60.38 pF (+12.0%) | 128.34 pF | 143.79 pF (+12.0%) | sign-off parasitics |
| Banned instances | 0 | 0 of 236,616 | 0 of 236,616 | 0 of 666,552 | 0 of 666,407 | eco/count_banned.tcl |
| ECO changes (sign-off `frozen`) | outline, pins, ports, logic, placement held | | 114 resized, 0 added, 0 moved, 0 nets routed again | | 236 resized, 93 added, 0 moved, 422 nets routed again | sign-off frozen |
| Coverage, lines and branches | at least 90% | 100%, 100% | 100%, 100% | 99.5%, 99.3% | 99.5%, 99.3% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29, 19 | 29, 19 | 29, 19 | 29, 19 | sign-off mutants |
| Scan shift through every chain | every flop shifts once | 4,809 in 2 chains | 4,809 in 2 chains | 24,656 in 9 chains | 24,656 in 9 chains | scripts/scan_shift_sim.sh |
| Four-state reset, gate level | no control output unknown | pass | pass | pass | pass | tb/four_state/run_gates.sh |
| Flat timing across the hierarchy | slack at least 0 | | | pass: setup +4.0 ps into the partitions, hold +8.5 ps (FF) | pass: setup +16.1 ps into the partitions (flat WNS +1.9 ps), hold +8.8 ps (FF) | scripts/flat_timing.sh |
| Hand-off views | every view, self-check | 14 views, check passes | 14 views, check passes | 14 views, check passes | 14 views, check passes | scripts/check_handoff.py |

## Status

Release 1.1 (commit f51c51a, release run release-2) closes both the
signed-off build and the late kit update's ECO build with the route
stage's change.

Closed:
- specification, interface and design review (`doc/`), reference model,
  cycle model, RTL of both levels at full size (`LANE_QUEUE_DEPTH` = 9);
- the top-level testbench (eleven runs, `lane_turn` among them); lock,
  design, bench, coverage and mutants pass at both levels, and coverage
  runs in CI;
- both levels from synthesis to GDS and their full sign-off by `make
  signoff`: SIGNOFF PASS at both levels with `--release` (release-2), and
  every own check on them: floorplan check, SLVT share, scan shift
  simulation, four-state reset simulation on the RTL and both final
  netlists, and flat timing across the hierarchy;
- the late kit update by script (`make kit-update`) and the count of banned
  instances (0 at both levels, before and after the ECO);
- the kit-update ECO of both levels by make (`eco/kit_eco.tcl`, `make
  kit-eco-LEVEL`): SIGNOFF PASS with `--release` on the updated kit at both
  levels with their `[frozen]` tables (release-2), and every own check on
  the ECO build: banned-instance counts, scan shift simulation, gate-level
  four-state runs, SLVT share and flat timing; the ECO record is the
  document "Kit-update ECO record";
- hand-off views of both levels and both builds by make (`make handoff`,
  document "Fulmar-EM integration notes"), written by release-2 and checked
  by `scripts/check_handoff.py`; the notes' port budget figures by `make
  handoff-figures` on the signed-off build;
- `signoff/pending` is empty.

Open:
- release 1.1 rests on release-2, whose build came from empty over two
  sessions of one working tree; no single run from empty at the release
  commit has been made;
- the reference model leaves `INJECT` bit 2 set across a clear, while the
  RTL, as the specification says, spends it on the clear's shadow write; no
  test writes bit 2 before a clear, so the bench does not see the
  difference;
- test `lane_turn` holds each port to 0.2 lookups per cycle against a fair
  0.25, so a port may stall for about 400 of its 2,000 cycles and pass; it
  covers the last-credit turn on one key bank only;
- the top's ECO stage judges paths into the partitions by the partitions'
  timing models, whose setup arcs carry no OCV derate inside the
  partition; it holds those paths 20 ps tighter (48 ps of uncertainty at
  the partitions' clock pins) instead, a margin that flat timing judges
  (document "Kit-update ECO record", section "Paths into the partitions:
  fix and trial");
- the top's flow repair round aims its slew repair at the libraries'
  320 ps for every net, not at a partition pin's 150 ps (the placement
  stage's pin buffers meet that limit; release-2's top ran one round, and
  its sign-off found no slew over a limit);
- the top's setup margin is small: +0.3 ps at SS in sign-off, +4.0 ps on
  the paths into the partitions in flat timing, and +1.9 ps in the ECO
  build's sign-off, each on a shadow memory's read path (the memory's
  view is typical only, derated by 10%, so the figure is an estimate); the
  ECO build's clock pin slew at TT is 58.5 ps against 60 ps;
- the kit-update ECO's Vt passes and its round judge their changes by the
  timer's estimate of the nets they touch and only then on an extraction;
  the closing passes stop after three, and the stage writes its database
  whatever the figures, leaving the verdict to sign-off;
- the top's detailed routing did not repeat at the same input and thread
  count in clean-1 (clean-2 and release-1b gave the same database);
- in release-2 the partition's repair stage wrote the congestion report of
  its second round under a garbled file name in the working folder, not as
  `11_eco_congestion_2.rpt` under `build/fulmar_shard/reports/`; the stage
  reads no such report, and the file was deleted by hand;
- power, IR drop and every path through a memory rest on the memories'
  typical-only views, derated by 10%, and are estimates.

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
`make handoff` writes the hand-off views of both levels (document "Fulmar-EM integration notes"),
and `make handoff-figures` measures the notes' port budget figures on them.
`make kit-update` builds the late kit update under `build/kit_update`.
In the clean build clean-2 the partition took 1 hour 44 minutes from
synthesis to its views, with the top's synthesis and a CI run beside it, and
its full sign-off 10 minutes at `-j 8`. The top then took 35 minutes from
its floorplan to the end of global routing, 1 hour 56 minutes of detailed
routing at 12 threads (peak 21.3 GB), 6 minutes for its repair and finish
stages, and about 31 minutes for its full sign-off at `-j 8`. Clean-1's
detailed routing, at the same thread count on an earlier placement, took
3 hours 35 minutes. In the release run release-1b the partition's
kit-update ECO took 3 minutes at 3 threads (Vt swaps only), its views
3 minutes and its sign-off 14 minutes at `-j 4`; the top's ECO took
53 minutes at 12 threads (peak 25.2 GB) and its sign-off 28 minutes at
`-j 8`; the ECO checks and both builds' hand-off views 28 minutes. Release
run release-1c, whose signed-off builds were kept, took 2 hours 2 minutes:
the sign-offs and checks of the signed-off build, the ECO of both levels
(the top's 52 minutes), their sign-offs, checks and hand-off views. In
release-2, from an empty `build/`, the partition took 1 hour 24 minutes
from synthesis to its views, and its two sign-offs 9 and 14 minutes
beside the top's stages; the top took 35 minutes from its floorplan to the
end of global routing, 2 hours 49 minutes of detailed routing at 12
threads (peak 22.2 GB) and 48 minutes for its repair and finish stages; its
sign-off took 38 minutes at `-j 8`, the own checks 25 minutes, its
kit-update ECO about 47 minutes at 12 threads (peak 25.2 GB, the third start),
and the ECO's sign-off 40 minutes.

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
| `eco/` | the late kit update: the updated kit by script, the banned-cell count and the ECO script; outside the build and CI, the scratch scripts `scratch_top_round.tcl` and `scratch_round_timing.tcl`, which ran on run top-route-5's routed top at commit c8abb7b, and `show_capacitance.tcl`, which ran on the signed-off partition at commit aef7ebb |
| `mk/` | make rules for the hand-off views and the ECO build, included by the Makefile |
| `scripts/` | the project's own checks (floorplan, SLVT share, scan shift simulation, flat timing, hand-off views), the integration notes' hand-off figures and the pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs that the project's own checks must reject |
