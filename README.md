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

*The top's routed database of run top-route-4 (build of commit 6e05665)
after a scratch finish (run top-snap-4), 347.4 x 300.0 um, drawn by
`scripts/layout_picture.py` from that database: four partitions and the four
shadow SRAMs (orange), the top's standard cells in the west column, the spine
and the central column (blue).*

![fulmar_shard final](doc/images/fulmar_shard_final.png)

*The partition's signed-off final database, 141.2 x 127.4 um, drawn by
`make picture-fulmar_shard` from run route-4 (build of commit 256eaf2; run
route-5 rebuilt it byte for byte): key banks along the south
edge and bucket tables at the north edge (orange), standard cells (blue).*

## Status

The partition figures come from its signed-off run route-5 (build of
commit 86a3ef6), signed off again with the RTL of commit d256316. The top's come from run top-route-4 (build of commit 6e05665) and
from top-snap-4, a scratch finish, GDS and full `signoff run` of
top-route-4's routed database: the flow's repair stage on that database was
still routing when these figures were taken (see Open), so top-snap-4 is not
the flow's own final build. Each run is recorded in `runs/`. This README is
at the commit that adds it.

The partition `fulmar_shard` is **signed off: SIGNOFF PASS** (28 checks,
both modes). The top `fulmar_em` is **not signed off**: the flow's own final
database does not exist yet, and on top-snap-4 every check passes but slack
(func setup at SS), electrical (slew) and record. Its verdict line was
SIGNOFF FAIL, on clocks only because that check's pending row was stale
(every clocks item passed; the row is now removed); see the run record.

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
  Liberty and SPEF for each corner, netlist, SDC for each mode); the
  Liberty views now carry the routed wires (they had been written with pin
  loads only, 156 ps short on the outputs at SS);
- the partition's full `signoff run`: SIGNOFF PASS (run route-5, again with
  the RTL of commit d256316);
- the partition's scan shift simulation on its final netlist (two chains,
  4,809 flops), SLVT share (0.1%) and floorplan check (utilization);
- the top from synthesis through detailed routing in the flow
  (top-route-4): global routing without overflow, detailed routing to 0
  violations, with a `scan_en` fanout tree and the south pins clear of the
  memories;
- on top-snap-4: gatesim, crossings, clocks, routing, shift-mode timing,
  hold, LVS and the rest pass (see the run record);
- the top's scan shift simulation on the scratch final netlist of
  top-route-4, and its floorplan check (pins clear of straps and macros, no
  plain channel);
- the four-state reset simulation (with Yosys elaborating the RTL first).

Open (each in `signoff/pending`, with its figure and cause):
- the top's repair stage (slew drivers, setup and hold repair on the
  extraction, then routing of the changed nets): its first run stopped in
  the router with DRT-1231 on a pin it had not touched
  (`lk2_rsp_tag[0]_reg/SI`); the stage now destroys that instance's wires
  and routes again, and that run it later ended with 1,892 router violations after its retries, so
the stage failed and wrote no database. Before routing again it had taken setup from -26.5 ps to +5.2 ps
  and hold to +10.1 ps on the extraction, and sized or buffered the 107
  drivers of the 108 slew pins;
- so on top-snap-4: func setup misses by 26.5 ps at SS on 17 endpoints
  (`u_control.u_rebuild/work_shard[0]_reg` to `reply_word[37]_reg`), and
  108 pins break the slew limit at SS (one at TT);
- the flow's own final top database, its full sign-off, its record row in
  `runs/signoff.csv` and the ECO for the late kit update;
- flat timing across the hierarchy (see the target table);
- the partition's pins are not in bus index order, since ordered bus groups
  overflowed global routing beside the memories at its edges;
- the four-state reset simulation runs in Icarus only after Yosys has
  elaborated the RTL.

Weaknesses found on the way and not yet removed: a stage's hash includes
its thread count, so `THREADS=N` on the command line rebuilds a level from
synthesis; and a stage's hash follows the previous stage's hash, not its
database, so an input change that leaves a database unchanged still redoes
every later stage.

## Targets and results

Bench figures are from the testbench on the RTL (`signoff run --only bench`).
Partition figures are from its signed-off run route-5; top figures from the
scratch sign-off run top-snap-4 of run top-route-4's routed database (no
repair stage), so they are not the flow's own result.

| Target | Limit | fulmar_shard | fulmar_em | Source |
|---|---|---|---|---|
| Sustained lookups per cycle | at least 3.8 | | 3.999 | bench, test=workload |
| Lookup latency (cycles) | at most 14 | | 12 | bench, test=latency |
| Insert to commit (cycles) | at most 300 | | 269 | bench, test=insert |
| Setup at 0.943 ns, SS, func | slack at least 0 | +9.3 ps | -26.5 ps (17 endpoints) | sign-off slack |
| Setup in shift (10 ns), SS | slack at least 0 | +3.01 ns | met | sign-off slack |
| Hold, every corner and mode | slack at least 0 | +8.4 ps (FF) | +1.0 ps (SS, scan_in[7] to a landing-pool SI) | sign-off slack |
| Slew at SS | at most 320 ps | met | 108 pins over, worst 440.5 ps | sign-off electrical |
| Clock pin slew at TT, port skew | at most 60 ps, 47.15 ps | met | met | sign-off clocks |
| Partition utilization | 56% | 56.15% placed, 58.8% final | | check_floorplan, sign-off placement |
| Plain channels between partitions | at most 10 um | | none (abutted) | check_floorplan |
| SLVT share | at most 25% | 0.1% (14 cells) | 0.0% (4 cells) | scripts/vt_share.tcl |
| Static IR drop | 1.0% partition, 2.0% top | 0.39% (estimate: SRAM power from the project's per-macro figures) | 0.75% (estimate: SRAM power from the project's per-macro figures) | sign-off ir |
| Power, workload | | 33.2 mW (estimate: SRAM power from the project's per-macro figures) | 167.0 mW (estimate: each partition at its own 33.2 mW, SRAMs from per-macro figures) | sign-off power |
| Routing violations, DRC, LVS | clean | clean | routing clean; drc passes (258 rules run); LVS clean (metal traced to the pins; the kit has no LVS deck) | sign-off routing, drc, lvs |
| Cells (synthesized) | ceiling 44,000 / 36,000 | 22,565 | 23,818 | sign-off size |
| Coverage, lines and branches | at least 90% | 100%, 100% | 99.5%, 99.3% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29, 19 | 29, 19 | sign-off mutants |
| Flat timing across the hierarchy | slack at least 0 | | not run on top-snap-4; failed on top-snap-3 (-64.7 ps out of the partitions, from the views without wires, since fixed) | scripts/flat_timing.sh |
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
threads, 8 for detailed routing and repair). The top takes about 45 minutes
from synthesis to global routing and 2 hours for detailed routing at 14
threads (run top-route-3). A stage's hash includes its thread count, so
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
