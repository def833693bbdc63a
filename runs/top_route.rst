=========================
Top clock tree and routing
=========================

The top was rebuilt from synthesis on the routed partition's views (run
route-3) with ``make final-fulmar_em`` at commit 5de4df2 (4 threads). Timing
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

.. image:: ../doc/images/fulmar_em_congestion.png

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

The placement picture of the same run (``doc/images/fulmar_em_placed.png``)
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

The views, the clock tree and the scan chains of this run stand; routing,
GDS, the full sign-off of the top and the flat timing wait for the floorplan
fix.
