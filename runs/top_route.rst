=========================
Top clock tree and routing
=========================

The first run (top-route-1) rebuilt the top from synthesis on the routed
partition's views (run route-3) with ``make final-fulmar_em`` at commit
5de4df2 (4 threads). Timing
is at the slow corner in ``func``, with the partitions timed by their Liberty
views.

Clock tree
==========

The views carry the partition's tree as clock tree path arcs at its
``core_clk`` pin (max 215 and 252 ps rise and fall at SS, 128 and 132 ps at
FF), which the tree builder reads as the pin's insertion delay. A BUFx12 sits
at each clock port: in a first tree the port's own driver carried the wire to
the root in the middle of the die, 190 ps with a slew of 325 ps. The four
shadow memories get leaf buffers of their own, as in the partition, and delay
buffers at the register tree's root bring the free registers level with the
gated ones.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Latency at SS
     - Latency at FF
   * - core_clk
     - 5,319
     - 467 to 566 ps, mean 540 ps
     - 299 to 357 ps, mean 338 ps
   * - cfg_clk
     - 101
     - 153 to 171 ps, mean 161 ps
     - 92 to 104 ps, mean 98 ps

The partition pins plus their views' insertion delay land 7 to 35 ps ahead of
the top registers' mean at SS and 1 to 11 ps ahead at FF.

Scan chains
===========

Chains 0 to 7 start with 665 top flops each (664 in chain 7), walked leaf by
leaf near their partition, and then enter ``u_shardK/scan_in[j]``; chain 8
holds the 101 ``cfg_clk`` flops. Hold repair after stitching took 3,511
buffers, and the stage ended at +7.5 ps setup and +8.1 ps hold (FF) with
31,028 cells and no SLVT. The nine chains passed the scan shift simulation on
an earlier stitched netlist (views of the placed partition), 24,656 flops in
all, and failed it with one flop skipped.

Global routing
==============

Global routing did not converge. After 50 rounds of overflow removal the
router started a second set of 50, at about two minutes a round, and the run
was stopped 21 rounds into it. One routing pass with congestion allowed
(``make congestion-picture-fulmar_em``, ``scripts/congestion_probe.tcl``)
shows where the demand lies:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow (edges)
   * - M2
     - 27.3%
     - 2,260
   * - M3
     - 30.8%
     - 67
   * - M4
     - 32.9%
     - 1,542
   * - M5
     - 32.5%
     - 62
   * - M6
     - 37.4%
     - 522
   * - M7
     - 17.2%
     - 8

.. image:: ../doc/images/fulmar_em_congestion_run1.png

The picture (worst layer of each 0.57 um global-routing cell, drawn by
``scripts/congestion_picture.py`` from that pass) has three findings for the
next top floorplan:

* The spine west of the central column is over full on its horizontal layers
  along most of its length. This is the case that the design review raised
  (DR-11): the nets from the west column to the route stage and from the
  route stage to the west partitions share the 35 um spine with the landing
  pools' result nets.
* The lookup pins are packed at the minimum pitch, 145 pins of a port in 4 to
  13 um of the west edge, although each port has a quarter of the edge; the
  cells of the west column beside them are over full too.
* A few nets are routed straight across a partition, where only M7 is free and
  it runs north to south (the magenta rows).

The placement picture of the same run (``doc/images/fulmar_em_placed_run1.png``)
shows the cause of the first finding: the placer packed the route stage and
the landing pools (red) and much of the hash logic (green) into the spine
west of the central column, while the spine east of it holds almost nothing
and the west column is half empty. The next floorplan fences the landing
pools of the east partitions into the east spine and the hash units into the
west column, and spreads the lookup pins over their bands.

Two probes were judged at the same single global-routing pass (scratch
runs, not in the flow):

.. list-table::
   :header-rows: 1

   * - Probe
     - Overflow (edges)
   * - This run (spine 35 um, layer adjustment 0.25)
     - 4,461
   * - Same database, layer adjustment 0.15
     - 1,266
   * - Spine 45 um (die 10 um taller), adjustment 0.25, placed and stitched again
     - 1,162

Neither removes the overflow alone; the wider spine left the cells as far
west as before.

Floorplan probes
================

Each probe was a scratch build (not in the flow) from the same synthesized
netlist and the routed partition's views of run route-3, taken through
placement, clock tree and scan stitching and judged by one global-routing
pass with congestion allowed (``scripts/congestion_probe.tcl``), the same
measure as the first run's 4,461 edges. Nets that cross a cut of the spine
were counted from their pins' placed positions.

The first run's placement had 1,698 nets crossing the spine 100 um from the
west edge and 1,792 at 130 um, against about 1,700 horizontal tracks on M2,
M4 and M6 there after the 25% layer adjustment. The nets are the requests
from the route stage to the four partitions (about 580), the hash outputs to
the route stage, the results into the landing pools and the pools' own
nets; the route stage sat at 80 um from the west edge, so the requests
crossed the west spine twice.

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Overflow (edges)
   * - first run
     - unfenced, lookup pins left to the pin placer, spine 35 um,
       adjustment 0.25, target density 0.60
     - 4,461
   * - A
     - lookup pins spread over a quarter of the west edge per port; the
       route stage fenced at the west end of the spine (35 um), the four
       landing pools in the rest of the west spine
     - 6,388
   * - B
     - A with a 45 um spine
     - 4,793
   * - C
     - spine 35 um; pools of ports 0 and 1 (lane 0) west of the column,
       ports 2 and 3 (lane 1) east of it, each pair over its whole half;
       target density 0.35, routability-driven placement
     - 9,017
   * - D
     - spine 45 um; each pool pair fenced in 65 um next to the route stage
       or the column; target density 0.45; layer adjustment 0.15
     - 1,591
   * - E
     - D with a 35 um spine
     - 2,899
   * - F
     - D with the lookup pins 0.2 um apart, centred on the spine
     - 1,448

What the probes showed:

* Packed at 0.60 (A, B), each pool became a block of about 40 um of spine
  whose own wiring overflowed M2 and M4 (the worst-layer map was over 100%
  over both blocks).
* Spread over a whole half of the spine (C), the pools' own nets crossed
  every cut: 335 of the 1,805 nets crossing 100 um from the west edge were
  nets inside one pool.
* The height of the spine decides it once the pools are compact: E
  overflowed by 2,899 edges at 35 um, D by 1,591 at 45 um.
* Spread over a quarter of the west edge per port (A to E), the pins of
  ports 0 and 3 lay 60 to 140 um from the spine; probe D's full global
  route (no overflow after 28 rounds) read -42.8 ps from a lookup response
  ready pin into a landing clock gate and -36.7 ps on the hash to route to
  ingress ready path. F keeps the pins within 58 um of the spine's middle.

Probe D's full global routing ended without overflow; the layer adjustment
changed from 0.25 to 0.15 with it, since the top's cells are sparse and the
partition's pin access does not arise there. The flow takes F.

Second run (top-route-2)
========================

The second run rebuilt the top from synthesis with the floorplan of probe F
and the partition's views of run route-4 (``make final-fulmar_em``, commit
e34aaa8; 4 threads, 14 for detailed routing).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Floorplan
     - 347.4 x 300.0 um (1.16:1), west column 20.0 um, central column
       45.0 um, spine 45.1 um
   * - Clock tree
     - core_clk 450 to 569 ps at SS (mean 510 ps), 282 to 350 ps at FF;
       cfg_clk 159 to 175 ps at SS; the partitions' pins plus their views'
       insertion delay 1.5 to 18.3 ps ahead of the top registers' mean at
       SS, 10.6 ps ahead to 3.8 ps behind at FF
   * - Scan stitching
     - nine chains as before; 1,132 hold buffers (3,511 in the first run);
       +7.0 ps setup, +7.7 ps hold (FF); 31,383 cells, no SLVT
   * - Global route
     - no overflow after 18 rounds; -37.4 ps before repair; after four
       repair rounds +5.1 ps setup, +10.0 ps hold with ``scan_en`` free,
       48 pins over the slew limit on the global-route estimate (the
       requests' and the rebuild unit's nets to the four partitions, each
       an INVx3 driving about 63 fF, which ``repair_design`` did not
       buffer); 31,646 cells, no SLVT
   * - Detailed route
     - 20,298 violations after the first iteration, then 5,114, 4,056,
       530, 175, 125, 80, 77 and 77 after the ninth: 57 of the last 77 are
       M6 spacing and shorts (32 and 25) that the last iterations did not
       reduce. At about 4.5 minutes an iteration the stage's 64 iterations
       would have taken over three more hours, so the stage was stopped in
       its tenth iteration.

Picture of the global-route usage, one pass with congestion allowed on the
stitched database (``make congestion-picture-fulmar_em``):

.. image:: ../doc/images/fulmar_em_congestion_run2.png

The placement (``doc/images/fulmar_em_placed.png``) shows the route stage at
the west end of the spine, lane 0's landing pools beside it and lane 1's
east of the central column, and the ingress and hash units in the west
column.

While probe F was routed, the global-route repair rounds ended at -41.2 ps
on ``scan_in[0]`` into the first flop of chain 0's top segment in the west
column, about 380 um of routing from its pin on the south edge: the segment
had been turned to end next to its partition's pin whatever its start. The
stitch now turns each segment the way that keeps the longer of its two end
hops shorter, and the path is gone from the second run.

Third run (top-route-3)
=======================

The build folder did not survive a change of machine; the top was rebuilt
from synthesis on the partition's rebuilt views (run route-5, identical to
route-4), with the pin placement of commit 86a3ef6 (``make final-fulmar_em``:
4 threads, 14 for detailed routing).

Cause of the second run's M6 violations. The pin placer of this OpenROAD
does not look at supply straps that run to the die's edge, and the top's M6
straps (0.288 um wide, a pair every 5.4 um, with the core as large as the
die) reach the west edge, where every second lookup pin stood on M6. On the
third run's placed database 55 of the 290 M6 slots lay on a strap or within
its spacing and one track (``lookup pins: 580 on the west edge, 55 moved from
M6 to M4 clear of 112 M6 straps``), against 57 M6 spacing and short
violations that the second run's router did not remove. Those slots now
take M4, where the top has no strap. The south pins were on M5 and M7, which
also carry straps to the south edge, and now go on M3, which carries none.
``scripts/check_floorplan.tcl`` now holds every signal pin at its layer's
spacing from the supply shapes near the edges; on the third run's placed
database it passes (682 pin shapes), and on a copy with one lookup pin moved
onto an M6 strap (``tests/cases/pin_on_strap.tcl``) it fails with ``FAIL pin
lk0_req_key[0] on M6 is 0.000 um from a supply strap, spacing rule 0.032
um``.

On M3 alone the pin placer offers about four slots per um, and the shadow
memories reach the south edge on both sides of the central column (x 162.2
to 178.9 um and 188.5 to 205.2 um), so the register port's 79 pins and the
scan pins fill every M3 track of the 9.5 um between them. The pin placer
keeps pins off a macro's area but not off its spacing: two pins stood beside
a memory's edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Floorplan
     - 347.4 x 300.0 um (1.158:1), west column 20.0 um, central column
       45.0 um, spine 45.1 um
   * - Clock tree
     - setup +6.5 ps at SS, hold -41.3 ps at FF before the stitch stage's
       repair
   * - Scan stitching
     - nine chains (eight of 665 or 664 top flops and a partition chain
       each, chain 8 with the 101 cfg_clk flops); 3,448 hold buffers;
       +11.3 ps setup, +6.9 ps hold (FF)
   * - Global route
     - no overflow after 19 rounds (GRT-0096: 0 on every layer; 732,247 um); -37.9 ps
       before repair, +6.0 ps setup and +10.0 ps hold with ``scan_en`` free
       after four repair rounds, 41 pins over the slew limit on the
       global-route estimate
   * - Detailed route
     - 21,073 violations after the first iteration, then 5,589, 4,094, 761,
       360, 297, 134, 80, 26, 14, 10, and 4 from the 13th to the 64th (1 h
       58 min at 14 threads). The last four, from the router's report::

          violation type: Metal Spacing
             srcs: inst:u_control.u_rebuild/u_shadow0/u_mem net:csr_wdata[24]
             bbox = (178.9460, 0.0000) - (178.9560, 0.1310) on Layer M3
          violation type: Short
             srcs: inst:u_control.u_rebuild/u_shadow1/u_mem net:scan_in[3]
             bbox = (188.4700, 0.0370) - (188.4780, 0.0590) on Layer M3

       with one more of each on M2: ``csr_wdata[24]`` stood 10 nm from the
       west memory's edge and ``scan_in[3]`` overlapped the east one's.

The flow's detailed-route stage fails on any violation left, so the flow
made no repair stage, final database or GDS from this run. A repair that
moved the two ports along the edge and routed them again on the routed
database (scratch, not committed) stopped in the router with ``[ERROR
DRT-1231] Pin lk2_rsp_tag\[7\]_reg/SI does not have access point`` on a net
it had not touched, after 735 violations in its first iterations. The pin
placement now keeps every south pin 0.3 um from a macro's edge
(``pin_macro_clearance``, commit cce950a): on a placement of the top from
this run's power grid with that change, ``scripts/check_floorplan.tcl``
finds no pin within spacing of a macro or a strap, where on this run's
database it names both ports (``FAIL pin csr_wdata[24] on M3 is 0.010 um
from macro u_control.u_rebuild/u_shadow0/u_mem, spacing rule 0.018 um``).
That placement has not been routed.

Scratch sign-off of the routed database (top-snap-3)
====================================================

So that every check of the top runs once, the routed database that the
detailed-route stage wrote before it failed went through the flow's finish
script (fillers, final database, DEF, netlist), the GDS merge of the
Makefile's rule with the partition's GDS, and a full ``signoff run
signoff/fulmar_em.toml -D build=FOLDER`` with the partition's run of route-5
(``-j 7``), in a scratch folder. This is not the flow's own build: it
skipped the repair stage (slew drivers, setup and hold repair on the
extraction), and its commands are not in the repository. Its verdict::

   SIGNOFF FAIL fulmar_em (not signed off): 12 passed; failed: macros, antenna, power, ir, drc, lvs, corners, parasitics, levels; open: gatesim, equiv, rtl, structure, crossings, routing, slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults

Each failed check failed only on a pending row of the second run whose
check now passed (``fail pending/*: nothing fails under the pending row
fulmar_em:drc: remove the row``); those rows went, and the rows of the
open checks were rewritten from this run's figures.

The same run again, with the two configuration changes below and the
rewritten pending list (commit ba70c32, ``--out`` a folder of its own)::

   SIGNOFF OPEN fulmar_em (not signed off): 23 passed; open: gatesim, crossings, routing, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result in top-snap-3 and cause
   * - lock, size, design, bench, coverage, mutants, placement, grid,
       parasitics, corners, power, macros, lvs, exceptions, constrained,
       sdc, ir, drc, levels, goals
     - pass. DRC: no violation on the 217 of 1,085 windows the deck ran on
       (243,968 markers in 17 rules that stock blocks also break, not
       judged); LVS traced the GDS's metal to the cells' pins (the kit has
       no LVS deck). IR drop 0.75% and power 166.7 mW are estimates: the
       shadow SRAMs' power is the project's per-macro figure and each
       partition counts with the 33.2 mW of its own run.
   * - structure, equiv, rtl
     - open in the first run, then pass with the two configuration changes
       below
   * - routing
     - 4 router violations: ``csr_wdata[24] and
       inst:u_control.u_rebuild/u_shadow0/u_mem at 178.948 0.117 um``
       (M2, M3 spacing) and ``inst:u_control.u_rebuild/u_shadow1/u_mem and
       scan_in[3] at 188.476 0.045 um`` (M2, M3 short)
   * - slack
     - ``setup/func/SS: -0.047943 ns (at least 0),
       u_control.u_rebuild/work_shard[0]_reg/QN to
       u_control.u_rebuild/reply_word[26]_reg/D; 23 of 14400 endpoints
       miss``; ``setup/shift/SS: -5.4592 ns (at least 0), scan_en to
       g_port[0].u_ingress/head_key[89]_reg/SE; 5516 of 19912 endpoints
       miss`` (TT -4.101 ns, FF -3.362 ns); hold +2.0 ps at FF, +12.3 ps
       at TT, +15.9 ps at SS
   * - electrical
     - ``slew/func/SS: 307 pins over; worst u_control.u_rebuild/_05523_/Y
       0.4961 ns (at most 0.32)``; one pin at TT and FF
       (``u_control.u_rebuild/accepted_slot[0]_reg/SI`` 381 ps)
   * - clocks
     - ``port_skew/func/SS/core_clk: 0.049923 ns (at most 0.04715),
       g_port[3].u_ingress/head_key[19]_reg/CLK at 0.4291, mean 0.479; 74 of
       1043 port registers over``; ``slew/func/TT: 74.899 ps (at most 60),
       u_reset_tree.u_sync.meta_reg/CLK``
   * - crossings
     - ``unlisted/func: 78 crossings with no [[crossing]] entry:
       u_control.u_csr_cfg.cross_addr[9]_reg (cfg_clk) to
       u_control.u_csr_core.access_addr[9]_reg (core_clk), ...``, and each
       register-port entry ``matches no crossing that an earlier entry has
       not taken``
   * - gatesim
     - 0 of 20 items: ``fulmar_lane_queue.sv:95: Assertion failed in
       fulmar_em_tb.dut.u_u_shard0.g_lane[1].u_lane.u_queue`` at time 0
       (see below)
   * - record
     - no row for the top in ``runs/signoff.csv``; a scratch run is not
       recorded there

Two configuration changes followed from this run and were checked against
its database with ``--only``: the partitions' scan inputs are held at 0 with
``scan_en`` in ``[[inserted]]`` (equiv and rtl had failed on ``8 of 3620
macro inputs differ from the synthesised netlist: u_shard3/scan_in[0], ...``,
the scan inputs tied low in the RTL and driven by the top's chain segments
after stitching; both pass with the hold), and ``csr_addr[1:0]`` are listed
as unread inputs, which the interface ignores (structure passes).

Diagnosis of the shift-mode miss. The worst shift path runs from
``scan_en`` through 100 and more buffers in series (``load_slew2785`` to
``load_slew2445`` and on) to ``g_port[0].u_ingress/head_key[89]_reg/SE``.
On the placed database of top-route-3 the ``scan_en`` net reaches its 5,516
loads through a chain up to 71 buffers deep: the placement stage's
``repair_design`` splits the unbuffered net's loads into a chain, not a
tree. A probe with ``repair_design -buffer_gain 4.0`` on the same power-grid
database made it 108 deep. The partition, with 4,809 loads in 141 x 127 um,
meets shift setup by 3.01 ns with the same method. The top needs a fanout
tree for ``scan_en`` built before ``repair_design``.

Diagnosis of the gate-level failures. In each netlist, synthesized and
final, 20 of the 40 runs fail (every all-ones start and one random seed of
each test: seed 1 on the synthesized netlist, seed 3 on the final one), and
the other 20 run to the end without an error. The failing runs stop at time
0 on
``fulmar_lane_queue.sv:95: Assertion failed in
fulmar_em_tb.dut.u_u_shard0.g_lane[1].u_lane.u_queue``, the check that no
write lands on a waiting entry. Its ``disable iff`` reads the partition's
registered reset and its reset pin; in the partition's own gate-level runs
the pin comes from the bench, held low from the start, but at the top it
comes from the top's reset-tree flops, which start at the run's random or
all-ones values, so before the first clock edge both resets read high and
the random queue state trips the assertion. The assertion needs a guard that waits
for a reset to be seen; the logic is not at fault. This is an RTL change
(the assertion alone) after the freeze, with this report as its reason,
and is not made yet.

Fourth run (top-route-4)
========================

The top rebuilt from synthesis (``make final-fulmar_em``, 4 threads, 14 for
detailed routing and repair) on the partition's new views, with the south
pins' macro clearance of commit cce950a, the ``scan_en`` tree and the clock
repairs of commit 5fee477. Four causes found on the third run and its
scratch sign-off went into it:

- The partition's timing views had been written with pin loads only:
  ``extract_parasitics`` fills the database, and the timing engine sees the
  wires only once a SPEF is read. The slow view gave 311 ps from
  ``core_clk`` to ``rs0_valid`` at the smallest load, where the routed
  partition takes 467 ps (``g_lane[0].u_lane/result_valid_reg`` to the pin,
  in a session that reads the view's own SPEF), and a 2.3 fF clock pin
  against 13.5 fF. This is the 65 ps by which flat timing found the paths
  out of the partitions worse than the top's own run. ``views.tcl`` now
  reads the SPEF it writes before the model is written (commit d256316):
  the new slow view gives 429 ps at 1.44 fF.
- ``scan_en``: the placement's ``repair_design`` had built a chain, and
  timing-driven global placement had already buffered the net in the same
  way and kept it. The net is now ``dont_touch`` through global placement;
  after the port buffers, ``flow/common/fanout_tree.tcl`` splits its 5,516
  loads by recursive bisection into leaves of up to 24 pins within 12 um
  and levels of up to 8 buffers: ``fanout tree net9039: 5516 loads under 4
  levels, 428 buffers``, about 0.5 to 0.7 ns from the pin to the leaves on
  the global-route estimate. Two first tries stopped with an error and
  were fixed before the run: the leaf walk took four logic inverters on
  ``scan_en`` for buffering, and ``repair_design`` could not buffer the root
  net with the top buffers ``dont_touch`` (``RSZ-3006``).
- In shift mode the top's SDC bounded every path between the two clocks by
  943 ps, which also took ``scan_en``'s launch by one domain's clock into
  the other domain's pins: with its 2 ns input delay no tree could meet it
  (``max_delay 0.9430`` in the third run's worst path). Every ``scan_en``
  path is now bounded by one shift period from the pin (commit 6e05665).
  False paths in its place had failed ``constrained`` (cross-domain paths
  without a bound) and ``-through`` the port matched no path for
  ``exceptions``; ``-through`` its net crashed the timer. The early
  sign-off of this run's global-route database passes sdc, constrained and
  exceptions.
- Clock tree: the core reset synchronizer's first stage hung 85 um from a
  branch buffer (``clock tree: u_reset_tree.u_sync.meta_reg/CLK 85.3 um from
  its driver on clknet_5_16_0_core_clk_entry_regs, buffered at (185.0
  42.3)``), and ``u_control.u_rebuild/rb_valid[3]_reg`` 57.6 um; each now
  gets a buffer midway. Port registers averaging more than 30 ps early at
  a clock gate or leaf get a delay buffer there; on this tree none did
  (``port registers of core_clk, round 0: worst 29.3 ps from the mean 588.9
  ps at slow, 0 drivers delayed``; on the third run's tree one round took
  49.5 ps to 31.5 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement
     - 428 ``scan_en`` tree buffers; ``repair_design`` 16 slew
       violations; setup -40.0 ps on 11 endpoints before
       ``repair_timing``, +3.0 ps after (ideal clocks)
   * - Clock tree
     - core_clk registers 526 to 640 ps at SS (mean 582 before, 589 after
       one delay buffer at the register root); partitions' pins plus the
       view's latency -44.9 to +9.4 ps from the top registers' mean at SS,
       -7.0 to +14.1 ps at FF; setup -69.8 ps after repair, only on four
       ``scan_in`` ports that still reach the partitions' scan inputs
       directly before stitching; hold -36.9 ps at FF before the stitch
       stage
   * - Scan stitching
     - nine chains (eight of 665 top flops and a partition chain each,
       chain 8 with 101 cfg_clk flops); 716 hold buffers (3,448 in the third
       run); +6.8 ps setup at SS, +7.6 ps hold at FF
   * - Global route
     - no overflow after 17 extra rounds (730,001 um); -33.6 ps setup before
       repair, +6.1 ps setup and +10.0 ps hold with ``scan_en`` free after
       the repair rounds, 15 pins over the slew limit on the estimate;
       32,135 cells, SLVT 0.0%
   * - Detailed route
     - 18,875 violations after the first iteration, then 4,755, 3,738, 493,
       190, 72, 41, 35, 33, 24, 23, 15, 1, 1 and 0 after the fifteenth (1 h
       52 min at 14 threads, from 19:48 to 21:41). The last iterations ran
       on a single worker each (CPU time equal to elapsed time).
   * - Repair stage
     - ``routed, extracted: setup -26.5 ps (TNS -232.4) at slow, hold 1.8 ps
       at fast with scan_en free, 108 slew violations``; ``eco round 1: 108
       pins over the slew target's limit, 107 drivers; 32 sized up, 75 given
       a buffer``; setup repair to +5.2 ps and hold repair to +10.1 ps (30
       hold buffers) on that extraction; ``162 instances new, resized or
       moved, 32242 held in place; 336 nets routed again``. The router then
       went from 6,511 to 956 violations and stopped in its third iteration
       with ``[ERROR DRT-1231] Pin lk2_rsp_tag\[0\]_reg/SI does not have
       access point``, a scan flop that the repair had not touched, so the
       stage wrote no database.

The repair stage now catches DRT-1231, destroys the wires of every net on
the named pin's instance and routes again, up to three times, and runs one
round of repair (``flow/fulmar_em/eco.tcl``). Its second run destroyed the
five nets of ``lk2_rsp_tag[0]_reg`` and routed again (7,471, then 1,914
violations), then stopped on ``g_port[1].u_hash/key[70]_reg/D`` the same
way and routed again a second time. It ended with ``detailed route: 1892
violations`` (``Error: eco.tcl, 51 detailed route left 1892 violations``),
so the stage wrote no database. An untouched pin without
an access point, each time on a different instance, suggests that the
router's pin access changes when the repair's new cells are legalized
beside such flops; the next step is to find which of the 162 new or moved
cells stands next to each named pin.

Scratch sign-off of the routed database (top-snap-4)
====================================================

As for top-snap-3: the flow's finish script, the Makefile's GDS merge and a
full ``signoff run signoff/fulmar_em.toml -D build=FOLDER`` (``-j 6``) on
top-route-4's routed database, in a scratch folder, with no repair stage.
Verdict::

   SIGNOFF FAIL fulmar_em (not signed off): 26 passed; failed: clocks; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

clocks failed only on its stale pending row (``nothing fails under the
pending row fulmar_em:clocks: remove the row``): every clocks item passed,
port skew and clock slew included, and the row is removed. The rest:

- pass: lock, design, bench, coverage (99.462% lines, 99.333% branches),
  mutants (29 of 30, 19 of 20), gatesim (20 of 20), size (23,818 cells),
  equiv, rtl, structure, crossings, placement, macros, grid, routing,
  power (167.0 mW, estimate), ir (0.75%, estimate), drc, lvs, corners,
  parasitics, sdc, constrained, exceptions, levels, goals;
- slack: ``setup/func/SS -0.026525 ns, u_control.u_rebuild/work_shard[0]_reg/QN
  to u_control.u_rebuild/reply_word[37]_reg/D; 17 of 14400 endpoints miss``;
  shift mode and every hold check pass (worst hold +1.0 ps at SS,
  ``scan_in[7]`` to ``g_port[1].u_landing/g_entry[8].stored[11]_reg/SI``);
- electrical: ``slew/func/SS: 108 pins over; worst
  u_control.u_rebuild/_05516_/Y 0.4405 ns``, and one pin at TT
  (``u_control.u_rebuild/kept_slot[0]_reg/SI`` 0.3424 ns);
- record: no row for the top in ``runs/signoff.csv``.

On the same scratch final database ``scripts/check_floorplan.tcl`` passes
(682 pin shapes clear of straps, 8 macros, pin order) and
``scripts/vt_share.tcl`` gives SLVT 0.0% of 32,299 cells. The scan shift
simulation on its netlist passes (``PASS: every scan flop shifted once,
24656 in 9 chains``); flat timing was not run on it.

Picture of top-route-4's global-route usage: one pass with congestion
allowed on its stitched database (the commands of ``make
congestion-picture-fulmar_em``, run directly): mean 17.9% over gcells, 1,354
of 315,043 gcells over 100% in that single pass, where the flow's own global
route ended without overflow.

.. image:: ../doc/images/fulmar_em_congestion.png

Fifth run (top-route-5)
=======================

The machine was replaced and the build folder lost, so both levels were
rebuilt from committed files: the partition first (run route-6 in the
partition's record, every figure of route-5), then the top with ``make
final-fulmar_em`` at commit a4a7564 (4 threads, 14 for detailed routing and
repair), from 04:08. Two changes went into it, both from the fourth run:

- The global-route stage's repair aims 40 ps ahead in setup and keeps 20%
  under the slew limit at the top (``route_setup_margin``,
  ``route_slew_margin``; the partition keeps its margins). In the fourth run
  the estimate had read +6.1 ps where the routed, extracted database read
  -26.5 ps with 108 slew pins.
- The repair stage swaps Vt first on the routed wires (``eco_vt_first``):
  drivers of nets over the slew limit take the next faster flavour of the
  same cell, and setup repair runs with Vt swaps alone
  (``repair_timing -sequence vt_swap``). The kit's R, L and SL flavours share
  one layout but for the implant layers, so nothing is routed again; the
  stage checks that each changed instance kept its place, width and cell
  and only changed flavour. Sizing, buffers and routing again follow only
  for what the swaps leave.

Stages 2 to 8 repeated the fourth run's figures (same ``scan_en`` tree of
428 buffers, clock-tree setup -69.8 ps and hold -36.9 ps before stitching,
stitching to +6.8 ps setup and +7.6 ps hold). Global routing again needed 17
extra rounds and ended without overflow (730,001 um). Its repair took
setup from -33.6 ps to +1.2 ps in the first round and +16.8 ps in the
second (hold +10.0 ps with ``scan_en`` free, no slew pin on the estimate);
rounds 3 and 4 changed nothing, so the 40 ps aim was not reached.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Global route
     - no overflow after 17 extra rounds (730,001 um); -33.6 ps setup before
       repair, +16.8 ps setup and +10.0 ps hold with ``scan_en`` free after
       the repair rounds, no slew pin on the estimate; 32,343 cells, SLVT
       0.0%
   * - Detailed route
     - 20,093 violations after the first iteration, then 4,618, 3,570, 488,
       179, 84, 36, 26, 26 and 0 after the tenth (1 h 48 min at 14 threads,
       from 04:38 to 06:25; 413,871 vias)
   * - Repair stage, first run
     - ``routed, extracted: setup -9.0 ps (TNS -9.4) at slow, hold -1.8 ps
       at fast with scan_en free, 52 slew violations``; ``Vt swaps: 55
       instances, 52 of them drivers of nets over the slew limit``; ``after
       the Vt swaps: setup 10.5 ps (TNS 0.0) at slow, hold -1.8 ps at fast
       with scan_en free, 0 slew violations``. The hold miss sent the stage
       into its round of repair: 86 instances new or moved (hold buffers),
       172 nets routed again; the router went to 870 violations and stopped
       in its second iteration with ``[ERROR DRT-1231] Pin
       g_port\[2\].u_hash/key\[50\]_reg/D does not have access point``, a
       register that neither the swaps nor the repair had changed (SDFHx1,
       two loads, 30 ps of slew). The retry destroyed its five nets and
       routed again; that run was stopped in its first pass after 10
       minutes.
   * - Repair stage, second build
     - the same swaps, then 6 launching registers to their RVT flavour on
       the 7 paths under 3 ps of hold, and no routing: ``after the Vt swaps
       for hold: setup 10.5 ps (TNS 0.0) at slow, hold 1.5 ps at fast with
       scan_en free, 0 slew violations``. Sign-off's parasitics check then
       failed on it (``6 of 33557 loaded nets have no or partial
       parasitics``, all in ``u_control.u_rebuild``): the three setup swaps
       of ``repair_timing -sequence vt_swap`` (``place6320``, ``_05888_``,
       ``place6002`` to SLVT) had destroyed the wires of the nets on those
       cells, where ``replace_cell`` keeps them. That sign-off run was
       stopped.
   * - Repair stage, as built
     - the setup swaps now go through ``replace_cell`` (nearest the endpoint
       first, while the endpoint gains and hold does not fall), and the
       stage fails if any routed net has lost its wires: ``Vt swaps for
       setup: 3 on 3 paths under 5 ps``; ``after the Vt swaps for hold:
       setup 8.9 ps (TNS 0.0) at slow, hold 1.5 ps at fast with scan_en
       free, 0 slew violations`` (commit a93d094; 4 minutes)

Both misses of hold were scan paths into a register's SI pin:
``g_port[1].u_egress.spill_action[19]_reg`` through four hold buffers
(BUFx2, already RVT) to ``u_control.u_rebuild/member_hash[50]_reg/SI``, -1.8
ps, and ``u_control.u_rebuild/rb_inject[0]_reg`` straight to
``present[1]_reg/SI``, -0.3 ps. Only the launching registers had a slower
flavour left. The stage now runs no round of sizing, buffering and routing
at the top (``eco_rounds 0``): in three runs of that round the router
stopped on a pin without an access point, on a different register each
time. What the Vt swaps cannot mend is left for sign-off to show.

The stage's new wire check was seen to fail on the bad case: a scratch run
of the stage with the ``replace_cell`` setup swaps left out, so that
``repair_timing`` swapped Vt itself, stopped with ``6 routed nets lost their
wires in this stage: u_control.u_rebuild/net6320
u_control.u_rebuild/_01284_ u_control.u_rebuild/_01285_
u_control.u_rebuild/_03877_ u_control.u_rebuild/net6002
u_control.u_rebuild/net6323``.

Sign-off of the final database (top-route-5)
============================================

``signoff run signoff/fulmar_em.toml -j 14 --record`` on the flow's own
final database and GDS of top-route-5 (about 20 minutes, drc the longest at
1,170 s), with the partition's run route-6 in ``build/signoff/fulmar_shard``::

   SIGNOFF PASS fulmar_em: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

record was not applicable because this run wrote the top's first 18 figures
to ``runs/signoff.csv``; later runs are compared with them. The figures:

- slack: setup at SS +8.9 ps in ``func``
  (``u_control.u_rebuild/work_shard[0]_reg/QN`` to ``reply_word[40]_reg/D``),
  +630 ps in ``shift``; worst hold +1.5 ps at FF in both modes
  (``u_control.u_rebuild/kept[3]_reg/QN`` to ``member_hash[27]_reg/SI``),
  +9.8 ps at SS (``scan_in[7]`` to a landing-pool SI), +14.8 ps at TT;
- electrical: no pin over the slew limit, worst ``place7453/Y`` at 319.4 ps
  at SS against 320 ps; worst load 9.9 fF against 23.04 fF;
- clocks: port skew of ``core_clk`` 36.8 ps at SS (limit 47.15 ps), clock
  pin slew 40.7 ps at TT (limit 60 ps);
- power 167.0 mW at TT on the workload, IR drop 0.75% (both estimates: the
  SRAMs' power from the project's per-macro figures, the partitions at their
  own run's power);
- 23,818 synthesized cells (22,193 without buffers and ties, against 54,000),
  4,980.3 um2 of top cells, 104,211.7 um2 of die, 672,313 um of wire;
- coverage 99.462% of lines and 99.333% of branches, mutants 29 of 30 and
  19 of 20, gatesim 20 of 20;
- routing, drc (258 rules), lvs, parasitics, crossings, levels (the
  partition's run says PASS) and the rest pass.

On the same final database: ``make scan-sim-fulmar_em`` passes (``PASS:
every scan flop shifted once, 24656 in 9 chains``), ``check_floorplan.tcl``
passes (``check_floorplan: fulmar_em meets its floorplan and scan
targets``; 682 pin shapes clear of straps, 8 macros, lookup pins in order),
and ``scripts/vt_share.tcl`` gives SLVT 0.1% (46 of 32,343 cells; LVT
41.5%, RVT 58.3%).

The margins are thin: hold +1.5 ps at FF and the worst slew 0.6 ps under
its limit. Both follow from the repair stage's Vt swaps: slew drivers are
swapped only until their nets meet the limit itself, since the wires stay,
and the hold target of 3 ps was out of reach once the launching registers
were RVT (sign-off's worst, ``kept[3]_reg`` to ``member_hash[27]_reg/SI``, ends at +1.5 ps). Neither
keeps a margin for later changes such as the kit update.

Sign-off of the sixth run (top-route-6)
=======================================

``signoff run signoff/fulmar_em.toml -j 8`` on top-route-6's final database
and GDS (drc the longest at 2,198 s)::

   SIGNOFF FAIL fulmar_em (not signed off): 25 passed; failed: slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

- electrical: 64 pins over their limit at SS, ``rb_word[16]`` to
  ``rb_word[31]`` at all four partition copies, worst
  ``u_shard1/rb_word[30]`` at 241.9 ps against 150 ps (12 pins at TT, 2 at
  FF). Each of these nets runs from one BUFx2 of synthesis in the rebuild
  unit to the four copies; the resizer judges a net's slew at its driver
  (210 ps, under the driver's own 320 ps), so no repair round touched them.
- slack: ``output_setup/func/SS`` -0.36 ps, ``lk3_rsp_tag[4]_reg/QN`` to
  ``lk3_rsp_tag[4]``, where the repair stage had read +3.5 ps.
- clocks: ``port_skew/func/SS/core_clk`` 63.0 ps against 47.15 ps: 30 of
  1,043 port registers late, the response registers of port 2 behind one
  clock gate and ``u_control.u_rebuild/rb_slot[0]_reg``, the first flop after
  a scan input, with its whole branch of the rebuild unit. The tree's step
  for port registers only delayed early ones; 176 early ones stood 30 to
  40 ps before the mean.
- levels: the partition's run predated the write-acknowledge change in
  ``rtl/fulmar_csr_cfg.sv``; the partition's ``signoff run`` was made again
  on the unchanged route-6 database: ``SIGNOFF PASS fulmar_shard: 29
  passed``, with the die-area goal of 18,000 um2 (17,996 um2).
- record: top cell area 5,326 um2 against 4,980.3 um2 recorded for
  top-route-5.


Seventh run (top-route-7), stopped at global route
==================================================

A rebuild from placement with three changes for the sixth run's misses
(``flow/fulmar_em/place.tcl``, ``cts.tcl``, ``stitch.tcl``,
``flow/common/port_registers.tcl``, and the repair stage's aims in
``flow/fulmar_em/eco.tcl``), 4 threads a stage.

Partition input pins. After placement's repair, 64 partition input pins
stood over 80% of their 150 ps limit on the estimate (``rb_word[16]`` to
``rb_word[31]`` at every copy, up to 210 ps). Sizing each net's BUFx2 up to
BUFx12f left 56 of them over it, since the wire to the far copies, about
70 um, sets the slew there; each of those got a BUFx4 beside its pin, and
then none was over. On the scratch copy of the sixth run's placement the
sizing alone had been enough.

Port registers. After the tree the early step added delay buffers to 16
leaves (worst 36.6 to 24.0 ps from the mean at SS), and the new late step
took out two of the tree builder's delay buffers (worst 24.0 to 19.1 ps).
After stitching, the 1,043 port registers included the chains' end
registers: ``rb_slot[0]_reg``'s leaf stood +51.0 ps late with the rebuild
unit's gated branch, and taking out ``delaybuf_0_core_clk`` brought the
worst to 33.1 ps (placement estimates).

Global route did not finish in three tries:

1. with a buffer beside each of the 64 pins (no sizing): the first repair
   round's incremental routing ended with ``[ERROR GRT-0116] Global routing
   finished with congestion``; the initial route had needed 29 extra
   iterations to clear its overflow (top-route-5: 17);
2. with the sizing and 56 buffers: ``[ERROR GRT-0229] Vertical edge usage
   exceeds the maximum allowed. (294, 302) usage=65535 limit=3400`` inside
   the first round's setup repair, a usage count gone below zero;
3. with the tree's 222 non-default-rule nets set to default rules (a cure
   for a similar global-router count error in the closing guide): initial
   route setup -66.0 ps, hold -23.2 ps at SS, and the first round's
   incremental route had not ended after 32 minutes, against about 6 for a
   whole round in the sixth run. The run was stopped there.

The sixth run's global route passed four rounds with none of these
changes. The three tries share the new cells beside the partitions'
central-column edges; two scratch builds test that (next section).

Scratch builds from the seventh run's floorplan
-----------------------------------------------

Two builds from the seventh run's ``4_pdn.odb`` to global route, in scratch
folders, 4 threads a stage, with the stage scripts of commit 2317d7b but for
placement's partition pin buffers and with global routing keeping the
tree's non-default rules:

- D, no pin buffers (the 56 pins left over 80% of their limit after the
  drivers' sizing): the first repair round stopped inside setup repair on
  ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
  (292, 422) usage=65534 limit=3300``, the same count error as the
  seventh run's second try, near the same column of gcells;
- C, each buffer 3 um off the partition's edge: all four repair rounds
  passed, ending at setup +7.9 ps (TNS 0), hold +10.0 ps with ``scan_en``
  free and no slew pin on the global route's estimate (sixth run: -43.5 ps,
  64 slew pins); the initial route needed 29 extra iterations, as in the
  seventh run; SLVT 0.0% of 35,925 cells.

The round-by-round figures of C::

   global route: setup -82.3 ps, hold -8.4 ps
   global route, repair round 1: setup -1.9 ps (TNS -2.6), hold -0.3 ps with scan_en free, 0 slew violations
   global route, repair round 2: setup 4.3 ps (TNS 0.0), hold 3.9 ps with scan_en free, 0 slew violations
   global route, repair round 3: setup 4.4 ps (TNS 0.0), hold 10.0 ps with scan_en free, 0 slew violations
   global route, repair round 4: setup 7.9 ps (TNS 0.0), hold 10.0 ps with scan_en free, 0 slew violations

Placement now puts the buffers 3 um off the edge (commit 54d6eb2). Why the
router's counts go below zero was not found. Both errors came on gcell
edges near the west copies' east edge, where the partitions' rebuild pins
stand, and the build whose buffers stood off that edge passed; whether the
repaired nets there ended on partition pins was not traced. C was not
routed in detail.

Clock trunk and chain heads (scratch builds top-heads-1 and top-tree-1)
-----------------------------------------------------------------------

Clean-1's top stopped at global route with setup -49.5 ps on two classes:
``scan_in[6]`` to the first register of chain 6 in the west column, and
``u_control.u_rebuild/member_hash[49]_reg`` to eleven rebuild-unit
registers. The second path's launch register sat behind the ``u_load_gate``
clock gate on the tree builder's macro tree (11 delay buffers, 744.8 ps at
SS), its capture registers on the register tree (10 delay buffers from the
tree builder and 2 of the flow's own, 602.4 ps), and the two branches shared
only the root (clock reconvergence pessimism 5.3 ps). Both trees were full
of delay buffers because the macro tree balanced each partition's pin
arrival plus the view's latest clock tree path (275 ps at SS) against the
registers; the top's registers came at 607 ps at SS after the tree.

Two scratch builds on clean-1's clone at commit b5cf905 with the working
files of the next commit, 4 threads a stage:

- top-heads-1, from clean-1's clock tree stage, with the chain heads only
  (each chain 0 to 7 starts at the free ``core_clk`` register nearest its
  port, 5 to 90 um away): stitch +4.6 ps; global route -77.3 ps before
  repair and -0.7 ps after four rounds (TNS -0.7), hold +10.0 ps, no slew
  pin. The scan input class is gone; ``member_hash[49]`` to
  ``candidate[5]`` is left.
- top-tree-1, from clean-1's detailed placement, with the chain heads and
  the partitions' clock trunk (specification, "Timing closure rules"):

  ::

     after the tree: core_clk at slow: 5319 registers, latency 356.3 to 424.0 ps, mean 383.5 ps
     register tree: free registers 378.6 ps, gated 385.9 ps
     register tree: 0 delay buffers at the root, free registers 378.6 ps, gated 385.9 ps
     partition clocks: the top's tree on core_clk_partition_trunk_4_net with 0 delay buffers at its root
     after repair: core_clk at slow: 5319 registers, latency 498.3 to 565.1 ps, mean 524.9 ps
     after repair: slow u_shard0/core_clk arrival 278.2 + view 246.1 = 524.3 ps, -0.6 ps from the top registers
     after repair: slow u_shard2/core_clk arrival 287.3 + view 246.1 = 533.4 ps, +8.6 ps from the top registers
     after repair: fast u_shard0/core_clk arrival 168.9 + view 152.9 = 321.8 ps, -8.5 ps from the top registers

  Stitch +11.4 ps. Global route, no overflow:

  ::

     global route: setup -28.4 ps, hold -13.9 ps
     global route, repair round 1: setup 19.7 ps (TNS 0.0), hold 3.1 ps with scan_en free, 0 slew violations
     global route, repair round 2: setup 33.5 ps (TNS 0.0), hold 10.0 ps with scan_en free, 0 slew violations
     global route, repair round 3: setup 37.3 ps (TNS 0.0), hold 10.0 ps with scan_en free, 0 slew violations

  32,823 cells against clean-1's 36,409 at the same stage; SLVT 0.0%.

A first try of top-tree-1 built the partitions' branch with a second call
of the tree builder on its own net, which stopped with ``[ERROR CTS-0065]
Normalized values in the LUT should be in the range [1, 1023``; the trunk
is placed by the stage's own script instead. Top-tree-1's databases up to
global route went on into clean-1's build, whose files they match (next
record).
