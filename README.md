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

![fulmar_em after detailed placement](doc/images/fulmar_em_placed.png)

*The top after detailed placement in the build of commit 5de4df2, 348 x 291
um, drawn by its placement stage (flow/fulmar_em/picture.py): four partitions (blue hatching), shadow SRAMs
(orange), lookup path (green), route stage and landing pools (red), control
and rebuild unit (magenta).*

![fulmar_shard final](doc/images/fulmar_shard_final.png)

*The partition's final database, 141.2 x 127.4 um, drawn by `make
picture-fulmar_shard` from the build of commit 5de4df2: key banks along the
south edge and bucket tables at the north edge (orange), standard cells
(blue).*

## Status

The figures below come from the build of commit 5de4df2 and the runs
recorded in `runs/`. The design is **not signed off** at either level.

The RTL is frozen at commit d51c265 (see the specification, "RTL freeze").
From there on an RTL change needs a reason from a report, a review or a
failing test.

Closed:
- specification, interface and design review (`doc/`), with every review
  finding and the five cases of the second reading covered by a test or run;
- reference model, cycle model, RTL of both levels at full size, with
  `LANE_QUEUE_DEPTH` = 9 chosen from the first cell count;
- the top-level testbench; lock, design, bench, coverage and mutants pass at
  both levels, and coverage runs in CI;
- constraints for `func` and `shift` at both levels;
- the partition from synthesis to GDS: clock tree, scan chains stitched along
  the tree's leaves, global and detailed routing (no overflow, no router
  violation), fillers, GDS, and its hand-off views (abstract, Liberty and SPEF
  for each corner, netlist, SDC for each mode);
- a full `signoff run` of the partition in both modes: every check passes
  except the two listed below (run record "Partition clock tree and
  routing");
- the scan shift simulation of the partition's final netlist (two chains)
  and of a stitched top netlist built on the placed partition's views (nine
  chains of up to 3,070 flops), each seen to fail with one flop skipped.

Open (each in `signoff/pending`):
- the partition misses setup by 5.0 ps on one key-bank write-data pin and has
  48 pins over the 320 ps slew limit at SS after extraction; a first repair on
  the routed database left router violations and was not taken;
- the top has its clock trees and scan chains on the routed partition's
  views, but its global routing overflowed (4,461 edges) in the spine west
  of the central column, the case that the design review raised as DR-11
  (picture and findings in the run record "Top clock tree and routing");
  its routing, GDS and full sign-off are not done, nor the flat timing across
  the hierarchy (its script is written and was tested on placed data only);
- the partition's pins are not in bus index order, since ordered bus groups
  overflowed global routing beside the memories at its edges;
- the four-state reset simulation runs in Icarus only after Yosys has
  elaborated the RTL.

## Targets and results

Bench figures are from the testbench on the RTL (`signoff run --only bench`).
Partition figures are from its full sign-off run of the build at commit
5de4df2 (run route-3 in `runs/runs.rst`); top figures are from its placement
(run place-1), before clock tree and routing, so they are not sign-off
figures.

| Target | Limit | fulmar_shard | fulmar_em | Source |
|---|---|---|---|---|
| Sustained lookups per cycle | at least 3.8 | | 3.999 | bench, test=workload |
| Lookup latency (cycles) | at most 14 | | 12 | bench, test=latency |
| Insert to commit (cycles) | at most 300 | | 269 | bench, test=insert |
| Setup at 0.943 ns, SS, func | slack at least 0 | -5.0 ps (one endpoint) | +3.9 ps, placed, ideal clocks | sign-off slack; placement |
| Hold, every corner and mode | slack at least 0 | +1.9 ps (FF) | not routed | sign-off slack |
| Slew at SS | at most 320 ps | 48 pins over, worst 366 ps | not routed | sign-off electrical |
| Clock pin slew at TT | at most 60 ps | met | not routed | sign-off clocks |
| Partition utilization | 56% | 56.15% placed, 58.8% final | | check_floorplan, sign-off placement |
| Plain channels between partitions | at most 10 um | | none (abutted) | check_floorplan |
| SLVT share | at most 25% | 0.0% (13 cells) | 0% placed | scripts/vt_share.tcl |
| Static IR drop | 1.0% partition, 2.0% top | 0.39% (estimate: SRAM power from the project's per-macro figures) | not routed | sign-off ir |
| Power, workload | | 33.2 mW (estimate: SRAM power from the project's per-macro figures) | not routed | sign-off power |
| DRC, LVS, antenna | clean | clean | not routed | sign-off drc, lvs, antenna |
| Cells (synthesized) | ceiling 44,000 / 36,000 | 22,565 | about 23,800 | sign-off size; synthesis |
| Coverage, lines and branches | at least 90% | 100%, 100% | 99.5%, 99.3% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29, 19 | 29, 19 | sign-off mutants |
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
The partition takes about 40 minutes from synthesis to GDS here (4 threads,
8 for detailed routing), most of it in global-route repair and detailed
routing.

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
