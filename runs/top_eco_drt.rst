Routing again on the routed top: DRT-1231 (scratch rounds top-eco-drt-1 to 6)
===========================================================================

The kit-update ECO must size up and buffer cells on the routed top and
route the changed nets again. In three runs of the repair stage the router
stopped with DRT-1231 on a scan flop that the repair had not touched, so the
stage now works by Vt swaps only. These scratch rounds find the cause on
the signed-off top database of run top-route-5 and show a round that routes
clean with every untouched wire kept.

Every round starts from a copy of that run's ``11_eco.odb``, with the
partition's timing views that match it. The edits are the same in each
round: the 250 cells nearest the endpoints of the worst setup paths at the
slow corner (placement estimate) take the next drive size of their family
and Vt, and the 40 signal nets with the most loads get a ``BUFx4f`` beside
their driver. Unchanged cells are locked while legalizing (largest move
2.1 um), the wires of every net on a changed cell are destroyed, and
incremental global routing lays their guides. The router ran on 3 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - instances resized / added / moved only
     - 250 / 40 / 0
   * - instances held in place
     - 32,093
   * - nets routed again (wires destroyed)
     - 461
   * - untouched nets with wires
     - 33,136

Stock router (top-eco-drt-1)
----------------------------

The router's incremental run ended in its second iteration::

   [INFO DRT-0199]   Number of violations = 2287.
   [INFO DRT-0195] Start 1st optimization iteration.
   [ERROR DRT-1231] Pin g_port\[2\].u_hash/key\[50\]_reg/D does not have access point

That is the pin and the iteration of the repair stage's stop on the same
database in run top-route-5. The round wrote no routing (4,353 s).

Cause
-----

The router works in windows of 7 by 7 gcells. Its first three iterations
place the window edges at gcell offsets 0, -2 and -5, and on a routed
database they run every window that holds routing. A net that crosses a
window edge is split there, and the split stays in the wire. Where the edge
crosses a pin's metal, the wire can end on the pin while all of the pin's
access points lie on the other side of the edge. When a later window has
its edge on that same gcell line, the router takes the wire end as a
connection to the pin and looks for one of the pin's access points inside
the window. It finds none and stops with DRT-1231. After its first
iteration the router only runs windows that hold violations, so a latent
end is met only where the new routing leaves a violation in such a window.
The first route never came back to those lines, since its last windows
there were clean.

On ``g_port[2].u_hash/key[50]_reg/D`` the wire comes in from the west on
M2 and ends at x = 18.810 um, which is gcell line 33 (570 nm gcells). The
pin's M2 shape runs from 18.806 to 18.958 um, and its access points are at
18.837, 18.873 and 18.909 um. The windows of offset -2 have an edge on line
33, and the one west of it holds the wire end and no access point.

A script reads, for every routed net, the wire points that lie on one of
its own pins and on a gcell line, and checks each against the pin's stored
access points and every window that the router's steps use. It finds 27
such ends on this database, all on M2, meeting windows of offsets -2, -3
and -5. It names three of the four pins of the earlier stops:

.. list-table::
   :header-rows: 1

   * - Pin (SDFHx1)
     - Wire end on the pin
     - Access points
     - Windows
     - Next to it
   * - ``g_port[2].u_hash/key[50]_reg/D``
     - (18.810, 141.597)
     - 18.837 to 18.909, east
     - offset -2
     - same row: ``_1840_`` XNOR2x1 and ``hold12595`` BUFx2, unchanged;
       nearest changed cell 15 um away; ``u_shard0`` 14.0 um away
   * - ``g_port[1].u_hash/key[70]_reg/D``
     - (17.100, 169.677)
     - 17.109 to 17.181, east
     - offset -5
     - same row: ``hold10050`` BUFx2, ``key[69]_reg``, unchanged;
       ``u_shard2`` 2.7 um away
   * - ``lk2_rsp_tag[7]_reg/SI``
     - (196.650, 140.517)
     - 196.569 to 196.641, west
     - offset -5
     - same row: ``place7942`` BUFx3 abutting, unchanged;
       ``u_shard1`` 13.0 um away
   * - ``lk2_rsp_tag[0]_reg/SI``
     - not latent here
     - 196.569 to 196.641
     - none
     - its stop was on the database of run top-route-4, which is not kept

None of the other candidates fits. The router computes pin access again in
each run (``[INFO DRT-0165] Start pin access``), and the pins' access points
from the stored sets put the failing windows exactly where the router
stopped. No changed or moved cell stands beside any of the pins, and the
failing window in the first round holds no changed cell, only new routing.
The supply rails run along the row edges on M1 and M2, and the M3 landing
pads of the strap vias stand 0.2 um or more beside the pins, none over a
pin shape. The partitions stand 2.7 um or more away.

Fix
---

The router's own steps are run one at a time (``detailed_route
-single_step_dr``, then ``drt::step_dr`` for each step and
``drt::step_end``), with the stock sizes, costs and order. A step whose
window would meet a latent end is moved to the nearest offset that meets
none; a step with no free offset is left out. Here offsets -2, -3 and -5 of
the 7-gcell windows, and every offset of the 3- and 5-gcell windows, meet a
latent end. With the stock ripup modes the router also tore up and routed
again untouched nets next to its violations, so every step runs in INCR
mode, in which nets routed before the run are never ripped up.

Results
-------

.. list-table::
   :header-rows: 1

   * - Round
     - Router
     - Violations by iteration
     - Time
     - Untouched nets changed
   * - top-eco-drt-1
     - stock
     - 2,287, then DRT-1231 in the second
     - 4,353 s, stopped
     - (no routing written)
   * - top-eco-drt-2
     - stepped, windows moved, stock ripup
     - 2,287, 769, 711, 58, 0
     - 7,648 s
     - 569 of 33,136 (same geometry for 32,567)
   * - top-eco-drt-3
     - stepped, windows moved, INCR throughout
     - 657 at 10% of the 5th iteration, then stopped
     - stopped unfinished
     - not compared

The wires were compared net by net against the signed-off database, for
every net without a changed instance: the merged area of its wire on each
layer (exclusive or) and its via placements. In round 2 every net kept a
wire and no net of two or more pins was left open.

Change for the repair stage (rounds 1 to 3)
-------------------------------------------

Not made after round 3. Round 2 shows that the latent ends are the cause: with the
windows moved off them, the router ran to 0 violations where the stock
router stopped. It still changed the wires of 569 untouched nets, so it does
not yet meet the stage's rule that every untouched wire stays. Round 3,
which keeps every earlier net in place, was stopped unfinished, and a
fourth run with the same settings ended with it. The repair stage keeps
working by Vt swaps alone until a round routes clean with every untouched
wire kept.

What was not checked (rounds 1 to 3)
------------------------------------

Round 3 and the fourth run did not finish. No round was run on top-route-6's
database. Timing after round 2 was not measured. The script that finds
latent ends was not seen to fail on a database without them.

Holding the untouched nets (top-eco-drt-4 to 6)
===============================================

The router reads a net whose wire starts with a ``FIXED`` path as fixed: it
routes around its shapes and never rips it up (``io::Parser`` in the
router's reader marks such a net fixed). ``eco/keep_wires.tcl`` (now ``flow/common/keep_wires.tcl``) writes a
net's wire again with the other wire type, path by path through the
database's wire decoder and encoder, and compares the new opcode and data
streams with the old ones: anything but the paths' wire-type bits stops the
script. On the partition's final database all 28,326 signal and clock
nets were written as ``FIXED`` in 39 s with no difference; the comparison
was seen to fail on every net in the script's first versions, in which the
encoder took a point's property for an extension. The rounds below
mark every net that the round did not change ``FIXED`` before the detailed
route and ``ROUTED`` after it, with the stock router and its stock steps, on
a copy of top-route-5's ``11_eco.odb`` with the same edits as rounds 1 to 3
(250 cells one drive size up, 40 ``BUFx4f`` buffers, 461 nets routed again).
The script is ``eco/scratch_top_round.tcl`` with ``ROUND_ROUTER=held``.

.. list-table::
   :header-rows: 1

   * - Round
     - Held
     - Router
     - Result
   * - top-eco-drt-4
     - all 33,136 untouched nets
     - stock, 4 threads
     - killed by the kernel's out-of-memory handler at 50% of the first
       iteration (802 violations), with a second top-level run beside it;
       no result
   * - top-eco-drt-5
     - 32,900 nets; the 236 whose M1 or M2 wires run over a changed cell
       were left to the router
     - stock, 6 threads
     - 1,623 violations after the first iteration, then
       ``[ERROR DRT-1231] Pin g_port\[2\].u_hash/key\[50\]_reg/D does not
       have access point`` in the second (2,776 s): the same pin as in
       round 1, whose net ``head_key[258]`` was held ``FIXED``
   * - top-eco-drt-6
     - 32,873 nets; the nets over a changed cell left to the router, and
       every net with a latent wire end routed anew
     - stock, 4 threads
     - 1,708 violations after the first iteration, then 113, 60, 4, 4 and
       0 after the sixth (5,184 s); every held net and every net of the
       round with a wire

Round 5 shows that holding a net does not keep the router off its wire
ends: the router still builds each held net's connections in every window
that it crosses, takes the latent end for a connection to the pin, and
stops. The latent ends themselves must go. Round 6 therefore destroys the
wires of the nets that carry one (27 latent ends found by
``latent_wire_ends`` on this database) and routes those nets anew with the
changed ones.

The nets left to the router over a changed cell come from a trial of the
kit-update ECO on top-route-6's database (doc "Kit-update ECO record",
section "Top ECO"): with every untouched net held, its router went from 1,350
violations to 79, 54, 11 and 11 and kept 7 shorts, 3 end-of-line keep-outs
and 1 end-of-line spacing violation on M2 for five iterations. A resized or
new cell brings pins where a held M2 wire may lie. ``nets_over_instances``
lists the nets with a path segment on M1 or M2, or a via with its bottom on
M1 or M2, inside a changed cell's box widened by one placement site on each
side.

Round 6's own summary (``eco/scratch_top_round.tcl``)::

   round: 250 resized, 40 added, 0 moved only; 461 nets routed again
   round: 27 latent wire ends on pins, 27 nets with one routed anew; 236 nets with wires over a changed cell left to the router; 32873 nets held FIXED
   round: detailed route: 0 violations in 5184 s
   round: 0 nets of two or more pins without wire
   round: untouched nets: 32873 wires kept, 0 changed or lost
   round: nets over a changed cell, left to the router: 223 wires kept, 13 changed

"Kept" means the same opcode and data streams in the net's wire, compared
with a checksum taken before the round. So the round sized and buffered 290
cells and routed again 461 changed nets, 27 nets with a latent end and 13 of
the 236 nets over changed cells, with no router violation, and every other
net kept its wire exactly. Timing of the round's database, each on its own
extraction (``eco/scratch_round_timing.tcl``, the installed kit's rules and
top-route-5's partition views)::

   timing .../round3/routed.odb: setup -42.7 ps (TNS -862.9) at SS, hold 2.1 ps at FF with scan_en free, 23 slew violations
   timing .../timing/start.odb: setup 8.9 ps (TNS 0.0) at SS, hold 1.5 ps at FF with scan_en free, 0 slew violations

The starting database reads top-route-5's sign-off figures (+8.9 ps, +1.5 ps).
The round's edits are a routing test, not a repair: the next drive size on
cells of the worst paths loads their drivers more, and a buffer on each of
the 40 nets of most loads adds a stage, so setup falls to -42.7 ps and 23
nets go over the slew limit. No timing repair ran in the round.

Change for the repair stage (rounds 4 to 6)
-------------------------------------------

The kit-update ECO's script (``eco/kit_eco.tcl``) routes the top this way
(``ECO_ROUTER=held``), with the procedures now in
``flow/common/keep_wires.tcl``. The specification states the rule for
routing again, in "Timing closure rules".

The top's repair stage (run top-repair-1)
-----------------------------------------

The flow's own repair stage at the top (``flow/fulmar_em/eco.tcl``) now
routes again the same way. It swaps Vt flavours first, and where setup,
hold or slew still misses it runs one round of the shared repair
(``flow/common/eco.tcl``) with three additions: the nets with a latent wire
end lose their wires ahead of the incremental global route, which allows
congestion; every other wired net is held ``FIXED`` through the detailed
route, but for those whose M1 or M2 wires run over a changed cell; and the
round's setup repair may size and buffer only (no pin swap, clone or buffer
removal, each of which moves loads between nets on cells whose held wires
would then join the wrong pins). Each held wire's opcode and data streams
are checked after the route, and a changed one stops the stage.

The stage ran on top-route-6's routed database in a scratch folder
(``FLOW_INPUT=build/fulmar_em/10_droute.odb``, 12 threads, 2026-12-25, 05:57
to 06:51), before the last two additions (the check of held wires and the
restriction of the setup moves). That database misses slew on the 64
partition input pins, which the Vt swaps cannot mend, so the round ran.
From the stage's summary:

.. code-block:: text

   routed, extracted: setup -21.6 ps (TNS -26.8) at slow, hold 7.6 ps at fast with scan_en free, 65 slew violations
   Vt swaps on the routed wires: 22 instances, 1 of them drivers of nets over the slew limit
   after the Vt swaps: setup 3.5 ps (TNS 0.0) at slow, hold 7.6 ps at fast with scan_en free, 64 slew violations
   round 1: 16 drivers of nets over the slew limit, 0 sized up, 0 given a buffer
   round 1: 9 instances new, resized or moved; 18 nets routed again
   round 1: 20 nets with a latent wire end routed anew
   round 1: 37853 nets held in place, 23 with wires over a changed cell left to the router
   round 1, detailed route: 0 violations
   round 1, extracted: setup 3.5 ps (TNS 0.0) at slow, hold 10.2 ps at fast with scan_en free, 64 slew violations

The round added nine hold buffers. The router went from 59 violations
after its first iteration to 1, then 0, in 33 minutes at 12 threads beside
the clean build's detailed routing (peak 24.3 GB). The wires of every net in the input and output databases were
compared afterwards by their opcode and data streams: 37,878 of the 37,905
wired nets are unchanged, which includes all 37,853 held nets; the 27 that
changed are among the 52 routed again or left to the router, and the 9 new
nets are the buffers' outputs.

Two things the round did not do. It did not mend the 64 partition pins,
since its slew repair aims at 10% under the libraries' 320 ps and these
nets reach 242 ps against the pins' 150 ps; the placement stage's pin
buffers meet that limit in the current flow. And setup stayed at +3.5 ps
against the stage's 12 ps aim: the resizer found no sizing or buffering
move on the paths left after the Vt swaps.

The check of held wires was seen to report a changed wire: on the
partition's final database, a wire retyped ``FIXED`` and a destroyed wire
were each reported, and the wire retyped back to ``ROUTED`` was not.

What was not checked (rounds 4 to 6)
------------------------------------

Only round 6 ran to its end, once, on top-route-5's database; the held
router has not yet finished inside the ECO stage. The latent-end finder has
been seen to find ends on two databases but not to report none on a database
without them. The comparison in ``wire_retype`` was seen to fail on wrong
re-encodings; the check of held wires after the route (added after round 6
and top-repair-1) was seen to fail on a retyped and a destroyed wire, not on
a wire that the router changed, since no run has changed one.
