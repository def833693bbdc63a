=========
Run table
=========

One row per run that decided something. WNS and TNS are at the slow corner
in ``func`` mode unless a row says otherwise. A dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Run record
   * - synth-d6, d8, d9, d10
     - fulmar_shard
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 8,697 to 9,471
     - "Partition first synthesis and the lane queue depth"
   * - place-1
     - fulmar_shard
     - detailed placement
     - +4.3
     - 0
     - -
     - -
     - -
     - 56.13% utilization
     - "Partition placement"
   * - place-2
     - fulmar_shard
     - detailed placement
     - +28.5
     - 0
     - -
     - -
     - -
     - 56.62% utilization
     - "Partition placement"
   * - place-3
     - fulmar_shard
     - detailed placement
     - +2.3
     - 0
     - -
     - -
     - -
     - 56.15% utilization, 140.1 x 126.4 um core
     - "Partition placement"
   * - floorplan-1, floorplan-2
     - fulmar_em
     - floorplan (failed)
     - -
     - -
     - -
     - -
     - -
     - -
     - "Top-level placement"
   * - place-1
     - fulmar_em
     - detailed placement
     - +3.9
     - 0
     - +15.8 (ideal clocks)
     - -
     - -
     - 346.2 x 288.9 um die
     - "Top-level placement"
   * - stitch-1
     - fulmar_shard
     - scan stitching
     - -
     - -
     - -
     - -
     - -
     - chains of 2,405 and 2,404 flops
     - the partition scan stitch commit; shift simulation passes
   * - route-1
     - fulmar_shard
     - detailed route, full sign-off
     - +9.1
     - 0
     - -18.6 (shift, scan_en)
     - 0
     - 0
     - 58.81% utilization
     - "Partition clock tree and routing"
   * - route-2
     - fulmar_shard
     - global route (failed)
     - -
     - -
     - -
     - overflow at the east and north edges
     - -
     - -
     - "Partition clock tree and routing"
   * - route-3
     - fulmar_shard
     - detailed route, full sign-off
     - -5.0
     - -5.0
     - +1.9
     - 0
     - 0
     - 58.6% utilization, 27,172 cells at stitching
     - "Partition clock tree and routing"
   * - top-route-1
     - fulmar_em
     - scan stitching; global route stopped
     - +7.5 (before routing)
     - 0
     - +8.1 (FF)
     - 4,461 edges (one pass)
     - -
     - 31,028 cells
     - "Top clock tree and routing"
   * - route-4
     - fulmar_shard
     - repair stage on route-3's routed database, full sign-off: PASS
     - +9.3
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 4,016.9 um2 cell area, 17,995.8 um2 die
     - "Partition clock tree and routing"
   * - top-probe-A to F
     - fulmar_em
     - scan stitching, one global-route pass (scratch builds)
     - -
     - -
     - -
     - 9,017 down to 1,448 edges (one pass)
     - -
     - -
     - "Top clock tree and routing"
   * - top-route-2
     - fulmar_em
     - detailed route stopped at 77 violations
     - +5.1 (global route)
     - 0
     - +10.0 (FF, global route)
     - 0 (18 rounds)
     - 77 router violations
     - 347.4 x 300.0 um die, 31,646 cells
     - "Top clock tree and routing"
   * - route-5
     - fulmar_shard
     - full sign-off: PASS (rebuild of route-4 on a new machine, byte-identical)
     - +9.3
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 4,016.9 um2 cell area, 17,995.8 um2 die
     - "Partition clock tree and routing"
   * - top-route-3
     - fulmar_em
     - detailed route stopped at 4 violations
     - +6.0 (global route)
     - 0
     - +10.0 (FF, global route)
     - 0 (19 rounds)
     - 4 router violations
     - 347.4 x 300.0 um die, 31,276 standard cells (scripts/vt_share.tcl)
     - "Top clock tree and routing"
   * - top-snap-3
     - fulmar_em
     - scratch finish, GDS and full sign-off of top-route-3's routed database: FAIL on stale pending rows; OPEN once they were removed (see record)
     - -47.9
     - -180.6
     - +2.0 (FF)
     - -
     - 4 router violations; DRC clean on the windows the deck ran on
     - 4,910.3 um2 top cell area, 104,211.7 um2 die, 31,276 cells
     - "Top clock tree and routing"
   * - route-5 (again)
     - fulmar_shard
     - full sign-off of route-5's database with the RTL of commit d256316 (the lane queue's assertion only; synthesized netlist and stages 5 to 9 rebuilt byte for byte): PASS
     - +9.3
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 4,016.9 um2 cell area, 17,995.8 um2 die
     - "Partition clock tree and routing"
   * - top-route-4
     - fulmar_em
     - detailed route clean; repair stage failed (DRT-1231 twice, then 1,892 router violations)
     - -26.5 (extracted, before repair)
     - -232.4
     - +1.8 (FF, extracted)
     - 0 (17 rounds)
     - 0 router violations
     - 347.4 x 300.0 um die, 32,299 cells
     - "Top clock tree and routing"
   * - top-snap-4
     - fulmar_em
     - scratch finish, GDS and full sign-off of top-route-4's routed database (see record)
     - -26.5
     - -232.4
     - +1.0 (SS)
     - -
     - 0 router violations; drc and lvs pass
     - 4,970.6 um2 top cell area, 104,211.7 um2 die
     - "Top clock tree and routing"
   * - route-6
     - fulmar_shard
     - full sign-off: PASS (second rebuild on a new machine, every figure of route-5)
     - +9.3
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 4,016.9 um2 cell area, 17,995.8 um2 die
     - "Partition clock tree and routing"
   * - top-route-5
     - fulmar_em
     - full flow to GDS (repair stage by Vt swaps, no routing again) and full sign-off: PASS
     - +8.9
     - 0
     - +1.5 (FF)
     - 0 (17 rounds)
     - 0 router violations; drc and lvs pass
     - 4,980.3 um2 top cell area, 104,211.7 um2 die, 32,343 cells
     - "Top clock tree and routing"
   * - top-route-6
     - fulmar_em
     - rebuild from synthesis (write acknowledges return 0) with the partition views of route-6 rewritten at boundary slews, each copy's clock aligned; repair stage by Vt swaps to GDS; sign-off FAIL on slew (64 pins, rb_word[16..31] at the partitions, up to 241.9 ps against 150 ps), output setup (-0.36 ps) and port skew (63.0 ps against 47.15 ps); flat timing -7.1 ps into the partitions; gate-level four-state PASS
     - -0.36 (sign-off; +3.5 on the flow's extraction, -43.5 at global route)
     - -0.36
     - +1.1 (FF)
     - 0
     - 0 router violations; drc and lvs pass
     - 5,326 um2 top cell area, 104,210 um2 die, 36,698 placed cells
     - "Top clock tree and routing", "Flat timing across the hierarchy"
   * - top-route-7
     - fulmar_em
     - rebuild from placement: partition input pins' drivers sized up and buffered, port registers held within 20 ps at the tree and after stitching; stopped at global route after three tries (overflow, GRT-0229, an incremental route that did not end)
     - -66.0 (global route, third try)
     - -
     - -23.2 (global route, third try)
     - 0 at the initial route; the first repair round did not end
     - -
     - -
     - "Top clock tree and routing"
   * - top-eco-drt-4, 5
     - fulmar_em
     - scratch rounds on top-route-5's routed database (250 cells sized up, 40 buffers) with every untouched net held ``FIXED``: round 4 killed for memory in the first iteration; round 5 stopped on DRT-1231 at a held net's latent wire end
     - -
     - -
     - -
     - -
     - 1,623 router violations, then DRT-1231
     - -
     - "Routing again on the routed top: DRT-1231"
   * - top-eco-drt-6
     - fulmar_em
     - the same round with the nets over changed cells left to the router and the 27 nets with a latent wire end routed anew: 0 router violations in 5,184 s; 32,873 untouched nets kept every wire
     - -42.7 (the edits are a routing test, not a repair; +8.9 before)
     - -862.9
     - +2.1 (FF)
     - -
     - 0 router violations
     - -
     - "Routing again on the routed top: DRT-1231"
   * - top-repair-1
     - fulmar_em
     - the flow's top repair stage with its held round, in a scratch folder on top-route-6's routed database: Vt swaps (22), then one round (9 hold buffers, 18 nets routed again, 20 with a latent wire end routed anew, 23 over a changed cell left to the router) with 0 router violations; 37,853 held nets kept every wire; the 64 partition pins over 150 ps stay, since the round aims at 320 ps
     - +3.5
     - 0
     - +10.2 (FF, from +7.6)
     - -
     - 0 router violations
     - -
     - "Routing again on the routed top: DRT-1231"
   * - top-eco-t1, t2
     - fulmar_em
     - trials of the kit-update ECO on top-route-6 (no banned instance; setup -39.2 ps on the raised capacitance): GRT-0116 at the incremental route, then with every net held the router stayed at 11 M2 violations; stopped
     - -30.2 (after the Vt swaps)
     - -30.2
     - -18.8 (FF, after the Vt swaps)
     - -
     - 11 router violations, stopped
     - -
     - "ECO runs"
   * - top-eco-t5
     - fulmar_em
     - the kit-update ECO stage on top-route-6 with the held router: round 1 routed with 0 violations and every held wire kept; round 2 routed with 0 violations but changed 324 held wires, and the stage stopped; one round a session since
     - -30.8 (round 1, raised capacitance; one scan input path)
     - -34.0
     - +10.0 (FF)
     - -
     - 0 router violations in both rounds
     - -
     - "ECO runs"
   * - shard-eco-2
     - fulmar_shard
     - the partition's kit-update ECO by ``make signoff-eco-fulmar_shard`` in clean-1's clone: the same database as shard-eco-1 byte for byte; SIGNOFF PASS on the updated kit (28 passed)
     - +1.5
     - 0
     - +8.1 (FF)
     - -
     - 0
     - 17,995.8 um2 die
     - "ECO runs"
   * - clean-1
     - both
     - ``make signoff`` on a fresh clone of d4b97c3: partition byte for byte route-6's database, SIGNOFF PASS (28 passed); top through global routing (setup +7.9 ps, hold +10.0 ps, 0 slew violations on the estimate); its detailed routing, run again in full, ended with 4 violations at two south pins that a placement regression had put at the shadow memories' edges; rebuilt from placement with the pins clear, it stopped at global route with setup -49.5 ps (a scan input path and rebuild-unit paths across unshared clock branches)
     - +9.3 (partition); +7.9, then -49.5 (top, global route)
     - 0; -274.0 (top, second global route)
     - +8.4 (partition, FF); +10.0 (top, global route)
     - 0 (both levels' global routes)
     - partition 0; top 4 router violations
     - 17,995.8 um2 partition die
     - "Clean builds: make signoff from a fresh clone"
   * - top-heads-1
     - fulmar_em
     - scratch: clean-1's clock tree, then each scan chain started at the register nearest its port; to global route
     - -0.7
     - -0.7
     - +10.0 (global route)
     - 0
     - -
     - -
     - "Top clock tree and routing"
   * - top-tree-1
     - fulmar_em
     - scratch: clean-1's placement, then the partitions' clock trunk with the top's tree hung on it, and the chain heads; to global route
     - +37.3
     - 0
     - +10.0 (global route)
     - 0
     - -
     - -
     - "Top clock tree and routing"
   * - shard-eco-t12
     - fulmar_shard
     - scratch: the partition's kit-update ECO with its setup aim at 12 ps instead of 5 ps, on route-6's database (clean-2's); not signed off
     - +8.4 (raised capacitance)
     - 0
     - +10.3 (FF)
     - -
     - 0 router violations
     - -
     - "ECO runs"
   * - clean-2
     - both
     - ``make signoff`` on a fresh clone of 3c8418d on a new machine: partition byte for byte route-6's database, SIGNOFF PASS (27 passed); top routed with 0 violations in 1 h 56 min, first sign-off FAIL on port skew (two port registers at +51.6 and +49.5 ps against 47.15 ps) and on a pending row left over; repair stage redone at 940bf0e with clock-buffer Vt swaps for late port registers
     - +9.3 (partition); +13.0 (top)
     - 0; 0
     - +8.4 (partition, FF); +6.3 (top, FF)
     - 0 (top, global route)
     - partition 0; top 0 router violations, drc passes
     - 17,995.8 and 104,211.7 um2 die
     - "Clean builds: make signoff from a fresh clone"
   * - handoff-fix-1
     - fulmar_em
     - scratch: hand-off sessions at SS, TT and FF on clean-2's final top with the clock tree paths written again from the clock latency report
     - -
     - -
     - -
     - -
     - -
     - -
     - "Clean builds: make signoff from a fresh clone"
   * - top-eco-c2a, c2b
     - fulmar_em
     - scratch: the top's kit-update ECO on clean-2's top, held router; c2a stopped at 5 router violations in its seventh iteration, c2b ended by the kernel for memory at 10
     - +12.7 (after the Vt swaps, estimate: 181 nets without wires)
     - 0
     - +2.5 (FF)
     - -
     - 5 and 10 router violations, not ended
     - -
     - "ECO runs"

   * - top-eco-c2c
     - fulmar_em
     - scratch: the same with held nets left to the router beside every cell on a net routed again; routed clean, signed off by hand: FAIL on slack and frozen placement
     - -0.6 (raised capacitance)
     - -0.6
     - +9.3 (FF)
     - -
     - 0 router violations; drc and lvs pass
     - -
     - "ECO runs"

   * - shard-eco-f1
     - fulmar_shard
     - scratch: the partition's kit-update ECO with Vt swaps by replace_cell, on clean-2's partition; SIGNOFF PASS (29 passed)
     - +12.1 (raised capacitance)
     - 0
     - +8.6 (FF)
     - -
     - 0; no net routed again
     - -
     - "ECO runs"

   * - release-1a
     - both
     - ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of 2acf7f3 (pulled to ec8262a before the partition's ECO): partition byte for byte route-6 with SIGNOFF PASS (29 passed, lock and record compared), partition ECO byte for byte clean-2's, top +37.3 ps at global route; stopped in the top's detailed route to free memory for the top ECO trials
     - +9.3 (partition); +37.3 (top, global route)
     - 0
     - +8.4 (partition, FF)
     - 0 (top)
     - -
     - -
     - "Clean builds: make signoff from a fresh clone"
   * - top-eco-f4
     - fulmar_em
     - scratch: the top's kit-update ECO at 50ced4c (Vt swaps by replace_cell, resized cells kept in place) on clean-2's top; signed off by hand: FAIL on slew at one pin, every other finished check passed
     - +9.3 (raised capacitance)
     - 0
     - +9.3 (FF)
     - -
     - 0 router violations; lvs and routing pass
     - -
     - "ECO runs"
   * - top-eco-h1
     - fulmar_em
     - scratch: the top's kit-update ECO at 014edc1 stopped before its detailed route; the moved driver's net got its buffer, no slew violator on the estimate
     - +6.5 (after the Vt swaps)
     - 0
     - -
     - -
     - -
     - -
     - "ECO runs"
   * - release-1b
     - both, both builds
     - ``make signoff SIGNOFF_ARGS=--release`` in release-1a's clone at 014edc1 to 9ccdfe3: SIGNOFF PASS on all four configurations with ``--release``; own checks pass but flat timing on the ECO build (-2.0 ps)
     - +9.3 (partition), +13.0 (top); ECO +12.1 and +9.3; flat ECO -2.0
     - 0; flat ECO -2.0
     - +8.4, +6.3; ECO +8.6, +10.0 (FF)
     - -
     - 0 router violations; drc passes at all four
     - 104,211.7 um2 die
     - "Clean builds: make signoff from a fresh clone"
   * - top-eco-g1
     - fulmar_em
     - scratch: the top's kit-update ECO at 3358e7e (20 ps more setup uncertainty at the partitions' clock pins) on release-1b's signed-off top; SIGNOFF PASS (31 passed) by hand and flat timing PASS (+21 ps into the partitions)
     - +9.3 (raised capacitance); flat +9.3
     - 0
     - +10.0 (FF)
     - -
     - 0 router violations; drc passes
     - -
     - "ECO runs"
   * - release-1c
     - both, both builds
     - release 1.0: ``make signoff SIGNOFF_ARGS=--release`` in the same clone at e92e588; SIGNOFF PASS on all four configurations with ``--release``, every own check passes on both builds; top ECO byte for byte top-eco-g1's
     - +9.3 (partition), +13.0 (top); ECO +12.1 and +9.3; flat ECO +9 (+21 into the partitions)
     - 0
     - +8.4, +6.3; ECO +8.6, +10.0 (FF)
     - -
     - 0 router violations; drc passes at all four
     - 104,211.7 um2 die
     - "Clean builds: make signoff from a fresh clone"
   * - release-1d
     - both, both builds
     - ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of e92e588 with an empty ``build/``, stopped with the session after the partition ECO's sign-off; every database byte for byte release-1c's, top ECO included; SIGNOFF PASS fulmar_shard, fulmar_em, fulmar_shard_eco and every own check of the signed-off build
     - +9.3 (partition), +13.0 (top); ECO +12.1
     - 0
     - +8.4, +6.3; ECO +8.6 (FF)
     - -
     - 0 router violations; drc passes at three configurations
     - 104,211.7 um2 die
     - "Clean builds: make signoff from a fresh clone"
   * - release-2
     - both, both builds
     - the targets of ``make signoff SIGNOFF_ARGS=--release`` from an empty build with the route stage's change (012901f, top only), over two sessions of one working tree; partition databases byte for byte release 1.0's; top laid out again (detailed routing 0 violations, repair stage's one round); the top ECO's first start stopped with ODB-0372 at the scan_en tree and its second ended at -5.9 ps on its extraction, mended in 7e9c300 and f51c51a; SIGNOFF PASS with ``--release`` on fulmar_shard, fulmar_shard_eco (again after the ECO script's changes), fulmar_em and fulmar_em_eco; every own check and both builds' hand-off views pass (release 1.1)
     - +9.3 (partition), +0.3 (top); ECO +12.1, +1.9
     - 0
     - +8.4, +8.5; ECO +8.6, +8.8 (FF)
     - 0
     - 0 router violations; drc passes at all four configurations
     - 104,211.7 um2 die
     - "Clean builds: make signoff from a fresh clone"
