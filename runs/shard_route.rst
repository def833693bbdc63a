================================
Partition clock tree and routing
================================

The partition was taken from detailed placement through the clock tree, scan
stitching, global and detailed routing to its final database and GDS with
``make final-fulmar_shard`` (4 threads, 8 for detailed routing). Timing is at
the slow corner in ``func`` unless a line says otherwise. Three runs decided
the flow; the third was routed, and its routed database, repaired by the
repair stage (run route-4), is the one that was signed off.

Clock tree
==========

The tree is built with LVT buffers (BUFx4, BUFx8, BUFx12) and the clock wires
estimated on M5. The 37 clock gates come out of synthesis as ICGx1, whose slow
edge put the gated branches 50 ps behind the free ones in a first tree; they
are swapped to ICGx4 before the tree. The six memories are taken off the
clock before the tree and each gets a BUFx12 of its own beside its clock pin,
driven from the level above a flop leaf. In the first run a memory hung on a
leaf that fed clock gates ran 100 ps ahead of the flops, and one hung directly
on a flop leaf slowed that leaf's edges past the clock slew limit::

   fail slew/func/TT: 73.708 ps (at most 60), g_lane[0].u_lane/grant_valid_reg/CLK; 11 of 4809 pins over

In the third run the registers' arrivals span 291 to 337 ps at SS (mean
311 ps) and 161 to 190 ps at FF.

Scan chains along the tree
==========================

Stitched by location before the tree, neighbours on different gated branches
were up to 50 ps apart, and hold repair needed 6,391 buffers, most of them on
scan inputs. The chains are now stitched after the tree, leaf by leaf (532
leaves, two chains of 2,405 and 2,404 flops), and hold repair took 3,236
buffers in the first run and 2,950 in the third.

Global routing
=================

Placement had read +9 ps; global routing read -197 ps in the first run and
-348 ps in the third. Long nets detour around the four key banks, which are
84 um tall and block M1 to M4, so a net that crosses them climbs to M6 (a net
of 45 um half-perimeter took 95 um of wire). The worst paths ran from a lane's
stored key word through the maintenance check and the bank arbiter to a key
bank's address. Repair on the global-route parasitics, with SLVT allowed from
the second round, closed it:

.. list-table::
   :header-rows: 1

   * - Global route
     - First run
     - Third run
   * - Before repair, setup
     - -197.2 ps
     - -347.8 ps
   * - After round 1, setup
     - -91.3 ps
     - -103.6 ps
   * - After round 2, setup
     - +8.6 ps
     - +10.9 ps
   * - Hold after round 2 (FF, scan_en free)
     - +10.1 ps
     - +8.9 ps
   * - SLVT cells
     - 1
     - 13
   * - Overflow
     - 0
     - 0

Pin order
=========

The second run placed every bus as an ordered group. Global routing then
overflowed twice: first beside the key bank that reaches the east edge (its
M4 obstruction leaves a pin there no way in), and with the column pins moved
above the banks, over the bucket tables that reach the north edge. With the
north pins split to either side of the tables, 4 cells at the north-east
corner still overflowed by one track. The third run keeps the placer's order,
and the partition's bus order stays open (495 of 946 bus bits out of order).

First sign-off run
==================

The first run's final database went through a full ``signoff run`` (build
snapshot, ``-D build=...``). Routing, DRC, LVS, antenna, equivalence, RTL
match, structure, crossings, power and IR passed. It failed on:

* gate simulation from random and all-ones starts, where the top's credit and
  landing assertions and the bench's response monitor looked at registers that
  the synchronous reset had not reached yet::

     fail synth/test=workload: fails from seed2, seed3, ones: %Error: fulmar_route.sv:118: Assertion failed in fulmar_em_tb.dut.u_route.g_port[3].place_ceiling

  The assertions now also wait for the reset pin, and the bench ignores the
  ports until the seventh edge of a core reset, when the synchronized reset
  reaches them (as the interface states). Gate simulation then passed on the
  first run's netlists.
* one shift-mode hold miss from ``scan_en`` (-18.6 ps) and 36 ``scan_en``
  pins over the slew limit, since the repair after global routing saw
  ``scan_en`` held at 0. It now repairs hold and slew with ``scan_en`` free
  and timed from the registers' mean arrival, as in the shift mode.
* the clock slew above.

Full sign-off run
=================

The third run's final database went through a full ``signoff run`` with
``--record`` (its figures are in ``runs/signoff.csv``). The verdict was
``SIGNOFF OPEN``: 25 checks passed, among them routing, DRC, LVS,
equivalence, the RTL match, structure, crossings, gate simulation, clocks,
power and IR, and two are open::

   fail setup/func/SS: -0.004967 ns (at least 0), u_maint/perm[3]_reg/QN to g_bank[1].u_key_bank/u_mem/wd_in[98]; 1 of 10291 endpoints miss
   fail slew/func/SS: 48 pins over; worst g_lane[0].u_lane/_2664_/B 0.3663 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
   * - Setup, SS / TT / FF (func)
     - -5.0 / +194.3 / +242.8 ps
   * - Hold, SS / TT / FF (func and shift)
     - +25.4 / +10.5 / +1.9 ps
   * - Shift setup, SS
     - +3.01 ns
   * - Clock arrival at the registers, SS
     - 295 ps, skew 46 ps, worst clock slew 37 ps
   * - Cells, utilization
     - 27,390, 58.8% (56.15% at placement)
   * - SLVT share
     - 13 cells, 0.0%
   * - Wire length
     - 305,673 um, no router violation, no DRC
   * - Power (workload), IR drop
     - 33.2 mW, 0.39% (estimates: the memories' power is the project's
       per-macro figure)

Repair on the routed database
=============================

Both misses of the third run appear only after extraction: global-route
repair had read +10.9 ps and no slew violation. Two causes showed in the
extracted nets: long nets whose detailed routes detour around the key banks
(a BUFx2 driving 33 fF over 49 um, where the estimate had far less), and the
resizer's ``repair_design``, which judges a net by its own wire estimate and
not by the extraction, so that it left the same pins over the limit when run
on the routed database.

The flow therefore has a repair stage between detailed routing and the
fillers (``flow/common/eco.tcl``, stage ``eco`` at both levels). On the
routed database it reads parasitics extracted in a session of their own,
sizes up each driver of a net over the slew limit (in its own family or Vt)
until the extracted net is 10% under the limit, and puts a BUFx12f beside a
driver that no size serves; then it repairs setup (SLVT allowed) and hold
with the stage margins, legalizes with every unchanged cell locked, destroys
the wires of every net on a new, resized or moved cell, routes them again
among the kept wires, and judges the round on a new extraction. It repeats
at most twice.

Three ways were tried, each from the routed database of the third run:

.. list-table::
   :header-rows: 1

   * - Way
     - Result
   * - ``repair_design`` and repair, changed nets rerouted, neighbours free
       to move (earlier session)
     - 285 M1 and M2 spacing violations after three router iterations; it
       was stopped there, while the count was still falling (134 at 60% of
       the fourth)
   * - the same with unchanged cells locked, every signal wire destroyed and
       routed again on the kept guides
     - 0 violations, setup +6.1 ps, hold -4.8 ps with ``scan_en`` free,
       28 slew pins: the new routing moved the misses to other nets
   * - drivers sized on the extraction, unchanged cells locked, only the
       changed nets rerouted (the flow)
     - round 1: 22 drivers (18 sized up, 4 buffered), 47 cells changed,
       107 nets rerouted, 0 violations, +9.4 ps, hold +10.0 ps, 2 slew pins;
       round 2: 1 driver sized up, 4 nets rerouted, 0 violations, +9.4 ps,
       hold +10.2 ps, no slew pin

In the first build of the flow's way, one buffer's input net got no
global-route guide, since the buffer went in before incremental global
routing was started; the router reported no violation and the net stayed
open, which sign-off found (routing, LVS and parasitics). The stage now
starts incremental routing before any change, and stops on any net of two
or more pins without guides before detailed routing or without wires after
it; that check named the open net on the failed build's database before the
fix.

A known weakness of the stage: the incremental global router wrote its
congestion report, asked for under ``reports/11_eco_congestion_N.rpt``, to a
file with a garbled name in the working folder instead (one such file, a
list of congested cells in the partition, was found in the repository's root
after a build and deleted); the stage's congestion reports are therefore
missing.

Signed-off run (route-4)
========================

The third run's routed database went through the repair stage and the rest
of the flow (``make final-fulmar_shard views-fulmar_shard``, commit 256eaf2:
4 threads, 8 for detailed routing; the stage took about 35 minutes) and
then a full ``signoff run signoff/fulmar_shard.toml --record``::

   SIGNOFF PASS fulmar_shard: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run route-4 (sign-off)
   * - Setup, SS / TT / FF (func)
     - +9.3 / +194.1 / +242.7 ps
   * - Hold, SS / TT / FF (func and shift)
     - +28.0 / +17.6 / +8.4 ps
   * - Shift setup, SS
     - +3.01 ns
   * - Worst setup path, SS
     - u_maint/perm[1]_reg/QN to g_bank[0].u_key_bank/u_mem/wd_in[0]
   * - Worst hold path, FF
     - rq3_key[73] to g_lane[1].u_lane/input_key[177]_reg/D
   * - Clock arrival at the registers, SS
     - 295 ps, skew 46 ps, worst clock slew 37 ps
   * - Slew at SS
     - no pin over 320 ps
   * - Cell area
     - 4,016.9 um2
   * - Wire length
     - 305,183 um, no router violation, no DRC, no open net
   * - Power (workload), IR drop
     - 33.2 mW, 0.39% (estimates: the memories' power is the project's
       per-macro figure)

The partition's hand-off views for the top come from this database.


Rebuild on a new machine (route-5)
==================================

The build folder did not survive a change of machine, so the partition was
rebuilt from synthesis (``make views-fulmar_shard``, commit 86a3ef6, whose
partition flow is that of commit 256eaf2: 4 threads, 8 for detailed routing
and repair; about 65 minutes to the views). Its figures are those of route-4:
the repair stage ended at ``round 2, extracted: setup 9.3 ps (TNS 0.0) at
slow, hold 10.2 ps at fast with scan_en free, 0 slew violations``, detailed
routing at 0 violations after 11 minutes. Then ``make signoff-fulmar_shard``
(sign-off 1.6d)::

   SIGNOFF PASS fulmar_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +9.3 ps, hold +8.4 ps, 4,016.9 um2 of cells, 305,180 um of wire
and 33.2 mW (estimate), as in route-4. The SLVT share of the final database
is 0.1% (14 of 27,419 cells, ``scripts/vt_share.tcl``).

A weakness of the build seen on the way: a stage's hash includes the thread
count, so ``make vt-share-final-fulmar_shard THREADS=1``, meant as a light
check beside the top's run, began to rebuild the partition from synthesis
with one thread and overwrote its databases up to global routing before it
was stopped. The final database, GDS and views had not been reached and are
those of the 4-thread build. The partition was then rebuilt from synthesis
at 4 threads in a second folder: its routed, repaired and finished databases,
its netlist, views and scan-chain report are byte-identical to the first
build's (md5sum), so route-5 repeats exactly at a fixed thread count, and
its earlier databases and stamps replaced the one-thread ones.

Views with wires, and sign-off with the changed assertion (route-5 again)
==========================================================================

The partition's Liberty views had been written without the routed wires:
``extract_parasitics`` fills the database, and the timing engine saw only the
pins' loads until a SPEF is read. The slow view gave 311.3 ps from
``core_clk`` to ``rs0_valid`` at its smallest load; timed on the routed
partition with the view's own SPEF read, the same path takes 466.7 ps
(``delaybuf_11_core_clk`` to ``output3244``), and the clock pin's load is
13.5 fF against the view's 2.3 fF. ``flow/common/views.tcl`` now reads the
SPEF it writes before the model; the new slow view gives 429.2 ps at 1.44
fF. This is what flat timing had shown as paths out of the partitions 65 ps
worse than the top's own run.

The lane queue's assertion changed in its simulation code only (commit
d256316). Synthesis read the same netlist (``synth.v`` byte-identical), and
the stages that it redid up to global routing wrote the placed,
detailed-placed, clock-tree and global-route databases byte for byte as
route-5 had (``cmp`` against copies); the stitched database differed from
its copy from byte 12,683,714 on, and the global route made from it was
identical again (not traced further). The stage stamps of the later,
unchanged databases were brought up to date instead of routing again, and
the views were written anew. Then ``make signoff-fulmar_shard``::

   SIGNOFF PASS fulmar_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with the figures of route-5 (setup +9.3 ps, hold +8.4 ps; the record check
passes against ``runs/signoff.csv``).

Second rebuild on a new machine (route-6)
=========================================

The build folder was lost again with the machine, and the partition was
rebuilt from synthesis with ``make final-fulmar_shard views-fulmar_shard``
at commit a4a7564 (4 threads, 8 for detailed routing and repair; 83 minutes
to the views, from 02:45 to 04:08). Its global-route stage reads new optional
margins that the partition leaves at their defaults, so it repaired as
before: ``global route, repair round 2: setup 10.9 ps (TNS 0.0), hold 8.9
ps with scan_en free, 0 slew violations``. The repair stage ended at ``round
2, extracted: setup 9.3 ps (TNS 0.0) at slow, hold 10.2 ps at fast with
scan_en free, 0 slew violations``, as in route-5. ``signoff run
signoff/fulmar_shard.toml -j 8``::

   SIGNOFF PASS fulmar_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +9.3 ps, hold +8.4 ps, 22,565 synthesized cells, 4,016.9 um2 of
cells, 305,180 um of wire and 33.2 mW (estimate): every figure of route-5,
and the record check passed on them. On the same final database: the scan
shift simulation (``make scan-sim-fulmar_shard``: ``PASS: every scan flop
shifted once, 4809 in 2 chains``), SLVT 0.1% (14 of 27,419 cells), and
``check_floorplan.tcl`` failing only on the bus order of the partition's
pins, which stays open.

Vt swaps on the routed wires (probe)
====================================

A scratch run of the repair stage on route-6's routed database, with the
Vt swaps first (``eco_vt_first``, which the partition's own flow leaves
off; ``/var/cache`` scratch folder, not in the flow). The kit's R, L and SL
flavours of a cell differ only in their implant layers (the LEFs' pin and
blockage shapes are equal), so a swap needs no new routing::

   routed, extracted: setup -5.0 ps (TNS -5.0) at slow, hold 4.6 ps at fast with scan_en free, 48 slew violations
   Vt swaps: 23 instances, 22 of them drivers of nets over the slew limit
   after the Vt swaps: setup 9.9 ps (TNS 0.0) at slow, hold 4.6 ps at fast with scan_en free, 0 slew violations

The stage then had nothing to route. Its one setup swap went through
``repair_timing -sequence vt_swap``, which (as the top's fifth run showed
later) destroys the wires of the nets on each cell it swaps, so in this probe's
database the nets on that one cell will have lost their wires too (not checked there); the probe's database was not signed off. The partition keeps its signed-off
flow, which sizes and buffers the same drivers and routes 107 nets again in
two rounds; the top, whose rerouting had stopped on pins without an access
point, takes the swaps first.
