Clean builds: make signoff from a fresh clone
=============================================

Run clean-1
===========

``make signoff`` on a fresh clone of commit d4b97c3, with ``build/`` a link
to an empty folder, started on 2026-12-24 at 23:20 (UTC). The commit's
recipe runs the partition's sign-off beside the top's build (two jobs), then
the top's sign-off and the own checks. Later commits change the ECO scripts,
the own-check scripts, the Makefile's sign-off recipe and the documents, but
no file that a stage of either level reads, so their stamps match this
build's.

Partition
---------

Built from synthesis to GDS in 1 h 26 min (23:20 to 00:46). Its final
database is byte for byte the database of route-6 (the same MD5,
``1a427c37...``), and so are its timing views; only the GDS differs, in its
time stamps. ``signoff run signoff/fulmar_shard.toml -j 8`` from the
Makefile, 9 minutes::

   SIGNOFF PASS fulmar_shard: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable there because the clone has no locked limits
beside it; the repository's own copy of the limits was read, and the
check ``record`` found every figure equal to ``runs/signoff.csv``: setup
+9.3 ps at SS, hold +8.4 ps at FF, 17,995.8 um2 die, 4,016.9 um2 of cells,
27,419 placed cells, port skew 24.1 ps, IR drop 0.39% (estimate).

Top
---

The top's stages ran on the partition's new views, with the flow that
sizes up and buffers the partition input pins' drivers and holds the port
registers within 20 ps at the tree and after stitching. Stage figures from
the logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis to power grid
     - 00:51
     - 23,818 cells synthesized (as at top-route-6)
   * - placement
     - 00:57
     - ``partition input pins over 80% of their slew limit: 64 on 16 nets,
       whose drivers took a stronger buffer; 56 left``; ``56 given a buffer
       beside them; 0 still over 80% of their limit``
   * - clock tree
     - 01:04
     - port registers of core_clk worst 19.1 ps from the mean of 603.0 ps
       at slow (2 delay buffers taken out); each partition copy -4.7 to
       +10.3 ps from the top registers at slow after repair (11 delay
       buffers); setup +8.5 ps
   * - stitch
     - 01:09
     - port registers worst 33.1 ps from the mean of 601.3 ps at slow (one
       delay buffer taken out); setup +3.7 ps, hold +9.0 ps
   * - global route
     - 01:26
     - -82.3 ps setup before repair; after the four repair rounds
       ``setup 7.9 ps (TNS 0.0), hold 10.0 ps with scan_en free, 0 slew
       violations``, the figures of the scratch build C of the seventh run;
       35,925 cells, SLVT 0.0%
   * - detailed route
     - not ended at 04:47
     - 20,661 violations after the first iteration, then 5,784, 4,231,
       694, 337, 214, 168, 124, 89, 62, 36 and 8 after the twelfth; the
       last iterations ran on one worker each (about 20 minutes each)

Detailed routing and its miss (2026-12-25)
------------------------------------------

The session that started the build ended during the top's detailed routing,
which stopped it. The next ``make signoff`` in the same clone, pulled first to
commit 13645a5 (no stage input changed since d4b97c3), went on from the
global-routed database at 05:00. The detailed routing ran again from its
start at 12 threads and ended at 08:35, after 3 hours 35 minutes, with 4
violations (peak 21.6 GB)::

   detailed route: 4 violations
   Error: droute.tcl, 6 detailed route left 4 violations; see build/fulmar_em/reports/10_droute_drc.rpt

Its iterations did not repeat the first attempt's (17,473 violations after
the first iteration against 20,661; 36 after the twelfth against 8), though
the input and the thread count were the same. The four violations are two
shorts and two spacing violations on M2 and M3 at the south edge, between
the pins ``scan_in[3]`` and ``csr_wdata[24]`` and the shadow memories
``u_control.u_rebuild/u_shadow1/u_mem`` and ``u_shadow0/u_mem``. The pin
``scan_in[3]`` overlaps the memory's outline by 8 nm and ``csr_wdata[24]``
stands 10 nm from it, against the 0.3 um that the placement stage keeps
between south pins and a macro reaching the south edge. The cause is a
regression in the top's placement stage at commit 2317d7b: its exclusion
loop, meant for every macro at the south edge, was narrowed to the partition
copies, so the memories lost their exclusions. The top's floorplan check
(``scripts/check_floorplan.tcl``) names both pins on the routed database; it
runs among the own checks after sign-off, so it had not run. Top-route-6 was
placed before that commit, and its pins stand 0.298 and 0.316 um clear.

The placement stage now excludes every macro again and stops when a south
signal pin stands closer than the clearance to a macro (28 such pins on
clean-1's database, none on top-route-5's). The change redoes the top from
placement. The failed database and its router report are kept in the build
folder as ``10_droute_failed.odb``.

The top from placement again (2026-12-25)
-----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in the same clone, pulled to commit
38791ee, from 08:42. The partition's sign-off ran again and gave
``SIGNOFF PASS fulmar_shard: 27 passed`` (``record`` not applicable in a
recording run; ``runs/signoff.csv`` came out unchanged). The top's stages
from placement, from the logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - placement
     - 08:48
     - south pins clear of the macros; 64 partition input pins over 80% of
       their limit on 16 nets, drivers sized up, 56 given a buffer, 0 left
   * - clock tree
     - 08:54
     - port registers worst 30.5 ps from the mean of 624.1 ps at slow;
       partition copies 15 to 88 ps early before their delay buffers;
       setup +3.1 ps
   * - stitch
     - 08:58
     - port registers worst 31.8 ps from the mean of 622.3 ps; setup
       -41.8 ps on one path, hold +7.5 ps
   * - global route
     - 09:18
     - no overflow (26.2% usage); setup -65.8 ps before repair, then
       ``setup -49.5 ps (TNS -274.0), hold 10.0 ps with scan_en free, 0 slew
       violations`` after the fourth round; 36,409 cells, SLVT 0.0%

The first attempt's global route had ended at +7.9 ps with the pins at the
memories' edges. The misses now are of two kinds:

- ``scan_in[6]`` to the scan input of ``g_port[3].u_ingress/spill_key[6]_reg``,
  the first register of chain 6, -49.5 ps: the port's 425 ps budget, then
  about 390 ps through four buffers from the south edge to the west column,
  to a register that the tree clocks 37 ps before the mean (the stitch
  stage's derated figures, 581.9 against 619.3 ps). The same path was the
  kit-update ECO's last miss on top-route-6 (-30.8 ps); top-route-5 signed
  off with a worst setup slack of +8.9 ps.
- ``u_control.u_rebuild/member_hash[49]_reg`` to ``candidate[0..7]`` and
  ``state[0..2]`` in the rebuild unit, -34.6 to -4.9 ps. The launch register
  sits behind the rebuild unit's load clock gate, on a branch through eleven
  delay buffers from the root; the capture register is on the register
  tree, through twelve others. The two branches share only the root (5.4 ps
  of reconvergence credit), so each carries its own derate. At placement
  the path met with +4.8 ps (launch clock 687.6 ps, capture 581.3 ps); at
  global route the launch clock read 744.8 ps and the capture 602.4 ps.
  The tree builder put the clock gates on the macro net
  ``core_clk_entry`` (91 sinks: the gates, the partitions and the
  memories) and the registers on ``core_clk_entry_regs`` (1,752 sinks),
  and balanced the two with chains of delay buffers from the root, so every
  path from a gated register to a free one, or between two gated branches,
  carries the derates of two long unshared branches.

Detailed routing started on its own and was stopped after five minutes,
since the top's timing was not nearly met. The build's folder keeps every
stage up to global routing.

The partition's hand-off views of clean-1, by ``make handoff-fulmar_shard
HANDOFF_THREADS=4`` in the clone::

   check_handoff fulmar_shard: 14 views, 963 ports in every model and the abstract
   check_handoff fulmar_shard: abstract inside its outline, constraints on the slow corner's reference registers core_clk g_lane[1].u_lane/u_queue/g_entry[7].stored[48]_reg/CLK
   check_handoff: PASS

The partition's own checks in the clone (``make -k check-floorplan-fulmar_shard
vt-share-final-fulmar_shard scan-sim-fulmar_shard
four-state-gates-fulmar_shard``, exit 0)::

   check_floorplan: fulmar_shard meets its floorplan and scan targets
   vt_share fulmar_shard: SLVT 0.1% of 27419 cells (limit 25%)
   PASS: every scan flop shifted once, 4809 in 2 chains
   FOUR-STATE PASS

State when this record was written (2026-12-25, 09:40)
------------------------------------------------------

The partition is signed off. The top stands at global routing with setup
-49.5 ps, and needs a change at the cause of both kinds of miss (the chain
start's distance from its port, and the unshared clock branches) before it
is routed. This is not yet a clean build with SIGNOFF PASS at both levels.

Run clean-2
===========

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 3c8418d,
with ``build/`` a link to an empty folder on a new machine (nothing of
clean-1's build was left), started on 2026-12-25 at 11:17 (UTC). The
commit carries the top's clock trunk for the partitions and the scan chain
heads (run record "Top routing", section "Clock trunk and chain heads").
The project's CI (``.ci/run`` on another fresh clone of the same commit,
with an empty ``HOME``) ran beside it from 11:18 to 11:29 and passed.

Partition
---------

Built from synthesis to its views from 11:17 to 13:01 (1 h 44 min, with the
CI run and the top's synthesis beside it). Its final database is again byte
for byte the database of route-6 and clean-1 (MD5 ``1a427c37...``).
``signoff run signoff/fulmar_shard.toml -j 8 --record`` from the Makefile,
12:59 to 13:09::

   SIGNOFF PASS fulmar_shard: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The recording run wrote the same 17 figures that ``runs/signoff.csv``
already held (no line changed): setup +9.3 ps at SS, hold +8.4 ps at FF,
17,996 um2 die, 4,016.9 um2 of cells, 305,180 um of wire, 33.2 mW
(estimate).

The partition's kit-update ECO (``make kit-eco-fulmar_shard``, started by
hand in the same clone beside the top's placement, 13:02 to 14:05) gave
the database of shard-eco-1 and shard-eco-2 byte for byte (MD5
``049bfe46...``), with the same summary line::

   ECO, extracted: setup 1.5 ps (TNS 0.0) at SS, 212.9 ps at FF; hold 28.5 ps at SS, 10.3 ps at FF; 0 slew and 0 capacitance violations

Top
---

The top's stages, from the logs. Every figure up to global routing equals
scratch run top-tree-1's, which started from clean-1's placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis to power grid
     - 13:04
     - 23,818 cells synthesized
   * - placement
     - 13:11
     - 64 partition input pins over 80% of their limit on 16 nets, drivers
       sized up, 56 given a buffer, 0 left
   * - detailed placement
     - 13:14
     - 28,205 placed cells; setup -28.3 ps on the placement estimate
   * - clock tree
     - 13:20
     - partitions on a trunk of 6 buffers; the top's tree on
       ``core_clk_partition_trunk_4_net`` with no delay buffer at its root;
       12 delay buffers to the near copies; after repair ``core_clk at
       slow: 5319 registers, latency 498.3 to 565.1 ps, mean 524.9 ps``
       (330.3 ps at fast); setup -0.3 ps
   * - stitch
     - 13:24
     - chain heads 5.2 to 90.2 um from their ports; setup +11.4 ps, hold
       +8.7 ps
   * - global route
     - 13:37
     - no overflow (26.19% usage); -28.4 ps before repair, then
       ``setup 37.3 ps (TNS 0.0), hold 10.0 ps with scan_en free, 0 slew
       violations`` after the third round; 32,823 cells, SLVT 0.0%
   * - detailed route
     - 15:36
     - ``detailed route: 0 violations`` after 13 iterations (20,081 after
       the first, then 5,668, 3,932, 821, 387, 306, 212, 189, 137, 115,
       29, 4 and 0); 1 h 56 min at 12 threads, peak 21.3 GB; 427,200 vias
   * - repair
     - 15:41
     - ``routed, extracted: setup -14.6 ps (TNS -15.9) at slow, hold 1.1 ps
       at fast with scan_en free, 1 slew violations``; 8 Vt swaps for setup
       and slew, 7 for hold, no round of sizing and routing needed;
       ``after the Vt swaps for hold: setup 13.0 ps (TNS 0.0) at slow, hold
       6.3 ps at fast with scan_en free, 0 slew violations``
   * - finish
     - 15:42
     - ``func slow: setup 13.0 ps (TNS 0.0), hold 25.4 ps``; ``func fast:
       setup 197.2 ps (TNS 0.0), hold 6.3 ps``

The first sign-off of the top
-----------------------------

``signoff run signoff/fulmar_em.toml -j 8 --record`` from the Makefile,
15:42 to 16:13::

   SIGNOFF FAIL fulmar_em (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

- ``slack`` failed on the pending list alone: ``fail pending/*: nothing
  fails under the pending row fulmar_em:slack:*: remove the row``. Every
  slack item passed: setup +13.0 ps at SS, hold +6.3 ps at FF (+16.7 ps at
  TT), shift setup +670 ps.
- ``clocks`` failed one item: ``fail port_skew/func/SS/core_clk: 0.051628 ns
  (at most 0.04715), lk0_rsp_action[7]_reg/CLK at 0.5818, mean 0.5302; 2 of
  1044 port registers over``. The other was ``lk0_rsp_tag[1]_reg`` at
  +49.5 ps; the next latest port register stood at +22.3 ps and the
  earliest at -19.6 ps. Each of the two hangs on a far-sink buffer
  (``clkbuf_far_215353``, ``clkbuf_far_315354``) of the gated branch under
  clock gate ``_1002_``, which runs from the gate at x = 125 um west through
  three BUFx12 to x = 56 um and back east to the registers at x = 111 and
  121 um. The tree stage's estimate had put the latest port register at
  +40.5 ps, over the stage's 20 ps aim, but the tree stage only takes out
  delay buffers above late registers, and this branch has none.

Every other check passed, ``drc``, ``lvs`` and ``routing`` among them; the
recorded figures: 32,823 placed cells, 5,027.1 um2 of cells, 679,305 um of
wire, 166.7 mW (estimate), IR drop 0.75% (estimate), clock slew 45.6 ps,
105,219 cells in all levels.

The top's repair stage now takes the clock buffers above a port register
that is more than 30 ps after the mean at SS to faster Vt flavours, which
keeps every wire (commit 940bf0e; the specification, "Timing closure
rules"). Tried first on a scratch copy of the stage on clean-2's routed
database::

   port registers: 2 more than 30 ps after the mean at slow; 5 clock buffers to faster flavours; now -19.5 to +29.4 ps from the mean
   after the clock buffer swaps: setup 13.0 ps (TNS 0.0) at slow, hold 6.3 ps at fast with scan_en free, 0 slew violations

The row ``fulmar_em:slack:*`` left the pending list in the same commit.
``make signoff SIGNOFF_ARGS=--record`` then ran again in the clone, pulled
to 940bf0e, from 16:17: the partition's sign-off again, and the top from its
repair stage, since only the repair stage's script had changed among the
stages' inputs.

The sign-off at 940bf0e
-----------------------

The partition's sign-off ran again, with the top's repair and finish stages
beside it (16:17 to 16:23)::

   SIGNOFF PASS fulmar_shard: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The repair stage gave the scratch copy's figures line for line (``port
registers: 2 more than 30 ps after the mean at slow; 5 clock buffers to
faster flavours; now -19.5 to +29.4 ps from the mean``; ``after the clock
buffer swaps: setup 13.0 ps (TNS 0.0) at slow, hold 6.3 ps at fast with
scan_en free, 0 slew violations``). The top's final database (MD5
``963a0bd6...``) was written at 16:23, and ``signoff run
signoff/fulmar_em.toml -j 8 --record`` from the Makefile ran from 16:23 to
16:53::

   SIGNOFF PASS fulmar_em: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both levels of one clean build give SIGNOFF PASS, the ``goals`` check (the
outlines of 18,000 and 104,300 um2 at most) among the passed checks.
``lock`` is not applicable in a clone without the locked limits beside it;
the repository's own copy of them was read. The top's figures, recorded in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - fulmar_em (clean-2)
     - top-route-5 (the last signed-off top before)
   * - setup at SS, func
     - +13.0 ps
     - +8.9 ps
   * - hold, worst corner (FF)
     - +6.3 ps (+16.7 ps at TT)
     - +1.5 ps
   * - setup in shift at SS
     - +670 ps
     - +630 ps
   * - port skew (limit 47.15 ps), clock slew at TT (limit 60 ps)
     - 38.9 ps, 45.6 ps
     - met
   * - mean core_clk arrival at the top's registers, SS / TT / FF
     - 530.1 / 407.1 / 336.5 ps
     - 574.6 / 437.2 / 358.1 ps (hand-off sessions)
   * - placed cells, cell area
     - 32,823; 5,027.1 um2
     - 36,698 (top-route-6); 4,980.3 um2
   * - wire length
     - 679,305 um
     - 672,313 um
   * - power (estimate), IR drop (estimate)
     - 166.7 mW, 0.75%
     - 167.0 mW, 0.75%
   * - die
     - 104,211.7 um2
     - 104,211.7 um2

The partition's kit-update ECO, with the setup aim raised to 12 ps, by
``make signoff-eco-fulmar_shard SIGNOFF_ARGS=--record`` run by hand in the
same clone (15:34 to 16:42, beside the top's runs)::

   ECO, extracted: setup 8.4 ps (TNS 0.0) at SS, 212.9 ps at FF; hold 28.3 ps at SS, 10.3 ps at FF; 0 slew and 0 capacitance violations
   SIGNOFF PASS fulmar_shard_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The hand-off views of both levels of clean-2, by ``make handoff-fulmar_em
HANDOFF_THREADS=4`` run by hand in the clone once the top's final database
was written (16:27 to 16:43)::

   check_handoff: PASS

The project's own checks, by the same ``make signoff`` after the top's
sign-off (16:53 to 17:14)::

   check_floorplan: fulmar_shard meets its floorplan and scan targets
   check_floorplan: fulmar_em meets its floorplan and scan targets
   vt_share fulmar_shard: SLVT 0.1% of 27419 cells (limit 25%)
   vt_share fulmar_em: SLVT 0.0% of 32823 cells (limit 25%)
   PASS: every scan flop shifted once, 4809 in 2 chains
   PASS: every scan flop shifted once, 24656 in 9 chains
   FOUR-STATE PASS        (RTL elaborated by Yosys)
   FOUR-STATE PASS        (partition netlist, plain Icarus)
   FOUR-STATE PASS        (top netlist with the partition's, plain Icarus)
   flat_timing: PASS

The top has 7 SLVT cells: the 2 of the flow's repair and the 5 clock
buffers of the late port registers. Flat timing is recorded in the run
record "Flat timing across the hierarchy", section "Seventh run".

The top model's clock tree paths (handoff-fix-1)
------------------------------------------------

clean-2's top model had a ``core_clk`` ``min_clock_tree_path`` of 487.8 ps
and a ``max_clock_tree_path`` of 298.3 ps at SS (rise). A session on the
final database at SS with the partition's slow model printed, with the
derates of the functional constraints::

   fall -> fall
    504.22         network latency u_control.u_rebuild/u_shadow1/u_mem/clk
            337.71 network latency u_shard3/core_clk
      0.00  310.16 internal clock latency
   ---------------
    504.22  647.87 latency

The latest sink is a partition's clock pin once its own latency is added,
and the model writes that sink's network latency alone. The hand-off
script now writes both arcs again from ``report_clock_latency
-include_internal_latency`` with the derates unset, as the model's own
figures are. Its sessions on clean-2's top (scratch, 17:50 to 18:05) left
every arc that was right unchanged and mended two::

   handoff fulmar_em slow: core_clk max_clock_tree_path rise 298.25009 -> 572.854 ps
   handoff fulmar_em fast: core_clk min_clock_tree_path rise 173.46617 -> 309.194 ps

The hand-off check now compares each model's clock tree paths with each
other and with its registers' latency. On clean-2's first hand-off it
failed::

   check_handoff fulmar_em: fulmar_em_slow.lib: pin core_clk min_clock_tree_path rise 487.8 above max 298.3
   check_handoff fulmar_em: fulmar_em_slow.lib: pin core_clk clock tree paths 487.8 to 298.3 do not span its registers' 502.8 to 563.0

and with the corrected SS and FF models in their place it passed. Its span
test can't see a minimum that is too low, such as the FF model's 173.5 ps,
since that still lies below the registers' earliest arrival.

State when this record was written (2026-12-25, 17:15)
------------------------------------------------------

Both levels of clean-2 give SIGNOFF PASS, and every script of the
project's own passes on the same build. The stages up to the top's detailed
routing were built at commit 3c8418d and the top's repair stage onward at
940bf0e; between the two commits no input of an earlier stage changed, as
the content stamps of those stages showed when make passed them at
940bf0e. The make then went on to the kit-update ECO build
(``signoff-eco``), which had not ended when this record was written; the
top's ECO has not been built on clean-2.

Release run, first start (release-1a)
=====================================

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of 2acf7f3 beside
the locked limits, with an empty ``build/``, from 17:24 on 2026-12-25. The
clone was pulled to ec8262a at 18:26, while the partition's repair stage
ran; that commit changed only the kit-update ECO script, the hand-off
scripts and documents, none of them an input of a stage that had run. The
partition came out byte for byte as in route-6, clean-1 and clean-2
(``final.odb`` MD5 ``1a427c37...``, the views' Liberty files too), and its
release sign-off compared the locked limits and the record::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fulmar_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition's kit-update ECO, beside the top's build, gave clean-2's ECO
database byte for byte (MD5 ``a5b5a8ed...``). The top reached global route
at +37.3 ps (clean-2's figure). The run was stopped at 19:51, 35 minutes
into the top's detailed route, since that router and a top ECO trial could
not share the memory and the trials had to settle the ECO script first.
The release is therefore still to be built, at the commit that carries the
settled ECO script.

Release run (release-1b)
========================

``make signoff SIGNOFF_ARGS=--release`` in the same clone, beside the
locked limits, from 2026-12-25 23:12 to 2026-12-26 03:22 (UTC). The clone
was pulled to 014edc1 (the ECO stage's buffer for a restored driver's net)
before the run started, and three times while it ran, each time before the
step that reads the changed file and at no stage input that had been built:

- 43d7692 at 23:26, during the top's detailed route: the ECO checks also
  count the SLVT share of both ECO databases;
- 28ed6a4 at 23:27: the pending row of the top ECO's slew removed, since a
  row under which nothing fails would fail the run;
- 9ccdfe3 at 02:36, while the top ECO's sign-off ran and before its
  ``record`` check: ``runs/signoff.csv`` holds the top ECO's power as
  166.91 mW. Trial top-eco-f4 had recorded 33.96 mW, since its sign-off ran
  with no partition run beside it and so counted the four partitions at
  0 mW. The figure was renewed by ``signoff run signoff/fulmar_em_eco.toml
  --only power,levels,record --record`` in the clone on this run's ECO
  build, with the partition's ECO run beside it (``each fulmar_shard counts
  with the 33.24 mW of its own run``).

The stages that release-1a had built kept their content stamps: the
partition to its final database and views, and the top to global route.
Everything after them was built in this run. The top's detailed route
(1 h 56 min at 12 threads, peak 21.1 GB) gave clean-2's database byte for
byte (``10_droute.odb`` MD5 ``5a3359cb...``), with the same violation
counts at every iteration, and so did its repair and finish stages
(``final.odb`` MD5 ``963a0bd6...``). The partition's kit-update ECO took
3 minutes (Vt swaps only) and gave trial shard-eco-f1's database byte for
byte (``d378bcfa...``); the top's took 53 minutes (run record "ECO runs",
section "release-1b").

Sign-off, each run with ``--release``, the locked limits and the record
compared::

   SIGNOFF PASS fulmar_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fulmar_em: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fulmar_shard_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fulmar_em_eco: 31 passed; not applicable: antenna, rebuilt, faults

The project's own checks on the signed-off build all passed: floorplan
check of both levels, SLVT share (0.1% and 0.0%), scan shift simulation
(``PASS: every scan flop shifted once, 4809 in 2 chains`` and ``24656 in 9
chains``), four-state reset runs on the RTL and both final netlists
(``FOUR-STATE PASS``) and flat timing (``flat_timing: PASS``; setup +12 ps
at SS, hold +6 ps at FF). On the ECO build, ``count_banned`` (0 of 236,616
and 0 of 666,492), scan shift (both levels), the gate-level four-state runs
and the SLVT share (0.3% and 0.2%) passed, and flat timing failed::

   func   SS      setup  -0.002    -0.002    +0.009   -0.011      +0.009    -0.002  +0.015  +0.014
   flat_timing: func SS setup: flat WNS -0.002 ns
   flat_timing: FAIL

The path runs from ``u_route/request_key[107]_reg`` through four BUFx3 on
the top's long wire (slews up to 228 ps) into ``u_shard1/rq1_key[3]`` and
three hold buffers to ``g_lane[0].u_lane/input_key[107]_reg``. A probe
session on the ECO stage's own timing read the same path at +12.9 ps, the
partition ending at its timing model; the model's setup arc (-68.6 ps)
carries no OCV derate on the partition's own capture clock (219.7 ps flat)
and data path (149.3 ps flat), which flat timing derates by 5%. The stage
aims at 12 ps, so it left this path alone. ``signoff/pending`` lists the
miss under ``flat_timing_eco``; trial top-eco-g1 tries the fix (run record
"ECO runs").

The hand-off views of both builds followed (``make handoff``, then with
``HANDOFF_BUILD=build/eco HANDOFF_KIT=build/kit_update``), each ending in
``check_handoff: PASS``. The make ended at 03:22 with exit status 2, since
``flat-timing-eco`` had failed; every other target passed. From the run's
start the rebuild took 4 h 10 min, the top's detailed route half of it.

Release run (release-1c): release 1.0
=====================================

``make signoff SIGNOFF_ARGS=--release`` in the same clone, beside the
locked limits, pulled to e92e588 before the start, from 2026-12-26 04:44 to
06:46 (UTC), at one commit throughout. Since release-1b the commits had
changed one stage input, the kit-update ECO script (3358e7e: 20 ps more
setup uncertainty at the partitions' clock pins, at the top only), and
``signoff/pending``; every stage whose inputs' content was unchanged kept
its stamp, so both signed-off builds are release-1b's, themselves byte for
byte clean-2's (partition ``final.odb`` MD5 ``1a427c37...``, top
``963a0bd6...``). Both kit-update ECO stages ran again:

- the partition's, 3 minutes: 114 Vt swaps, the database byte for byte
  release-1b's (``d378bcfa...``);
- the top's, 52 minutes at 12 threads (peak 25.0 GB): 152 Vt swaps, one
  round, 0 router violations, every held wire kept; the database is byte
  for byte that of trial top-eco-g1 (``e5a84d4c...``). Stage summary::

     ECO, extracted: setup 9.3 ps (TNS 0.0) at SS, 185.2 ps at FF; hold 26.6 ps at SS, 9.3 ps at FF; 0 slew and 0 capacitance violations
     against the signed-off database: 159 cells resized, 128 added, 0 removed, 0 moved; 317 nets routed again in 1 rounds; 0 banned instances

Sign-off, each run with ``--release``, the locked limits and the record
compared (``lock`` and ``record`` passed in every run)::

   SIGNOFF PASS fulmar_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fulmar_em: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fulmar_shard_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fulmar_em_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every one of the project's own checks passed, on both builds:

- signed-off build: floorplan check of both levels; SLVT share (0.1% and
  0.0%); scan shift (``PASS: every scan flop shifted once, 4809 in 2
  chains`` and ``24656 in 9 chains``); four-state reset runs on the RTL and
  both final netlists (``FOUR-STATE PASS``); flat timing (``flat_timing:
  PASS``, setup +12 ps at SS into the partitions, hold +6 ps at FF);
- ECO build: ``count_banned fulmar_shard: 0 banned instances of 236616``
  and ``count_banned fulmar_em: 0 banned instances of 666492``; scan shift
  at both levels; gate-level four-state runs at both levels; SLVT share
  (0.3%, 93 cells, and 0.2%, 64 cells); flat timing::

     mode   corner  check  flat WNS  flat TNS  top WNS  flat - top  top only  into    out of  inside
     func   SS      setup  +0.009    0.000     +0.009   +0.000      +0.009    +0.021  +0.015  +0.014
     func   FF      hold   +0.010    0.000     +0.010   -0.000      +0.010    +0.070  +0.013  +0.010
     flat_timing: PASS

The hand-off views of both builds ended in ``check_handoff: PASS``; the ECO
build's clock latency and the models' clock tree paths are release-1b's to
the tenth of a picosecond. The run's exit status was not captured (it ran
under ``nohup`` without it); its log holds no failed recipe and ends with
the ECO build's ``check_handoff: PASS``.

This run is release 1.0 at commit e92e588: SIGNOFF PASS at every level and
on both builds, and every own check passing. The clone's ``build/`` was
empty at the start of release-1a (2acf7f3); release-1a, release-1b and this
run each redid what their commits' content changed, so no single run here
built everything from empty at e92e588. A run from a fresh clone of e92e588
with an empty ``build/`` (release-1d, next section) was started at 04:45
beside this one.

Release run from empty (release-1d)
===================================

``make signoff SIGNOFF_ARGS=--release`` in a new clone of e92e588 beside the
locked limits, with ``build/`` a link to an empty folder, from 04:45 on
2026-12-26. Until 06:48 it ran at a lower priority (``nice`` 10) beside
release-1c; the thread counts are pinned, so that changed its times only.
Every database it reached is byte for byte release-1c's:

.. list-table::
   :header-rows: 1

   * - Database
     - MD5
     - Built by
   * - partition ``10_droute.odb``
     - ``b8ec7700...``
     - 05:54
   * - partition ``final.odb``
     - ``1a427c37...``
     - 06:33
   * - partition ECO ``final.odb``
     - ``d378bcfa...``
     - 06:35
   * - top ``9_groute.odb``
     - ``23813bf1...``
     - 06:58
   * - top ``10_droute.odb``
     - ``5a3359cb...``
     - 08:44 (1 h 45 min at 12 threads, peak 21.2 GB)
   * - top ``final.odb``
     - ``963a0bd6...``
     - 08:50
   * - top ECO ``final.odb``
     - ``e5a84d4c...``
     - 09:39 (router's peak 24.7 GB)

By 10:03 it had given::

   SIGNOFF PASS fulmar_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fulmar_em: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fulmar_shard_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

and every own check of the signed-off build had passed (floorplan check of
both levels, SLVT share 0.1% and 0.0%, scan shift at both levels,
four-state runs on the RTL and both final netlists, ``flat_timing:
PASS``). The run was stopped at 10:03, during the top ECO's sign-off, so
that this record could land within the session. The top ECO's sign-off,
the own checks of the ECO build and the hand-off views have not run from
this build. Its stages keep their stamps, so ``make signoff
SIGNOFF_ARGS=--release`` in the same clone goes on from the top ECO's
sign-off. Until that run ends, release 1.0 rests on release-1c.

Release run from empty with the route stage's change (release-2)
=================================================================

The route stage's change (commit 012901f: a lane's turn for its last credit
passes only when that credit is taken) is in the top's RTL only, so the top
is laid out again from synthesis; the partition's RTL, flow and views are
unchanged. The machine's build folder was empty, so the run started from
nothing, on 2026-12-26 from 15:03 (UTC), in the main working tree beside
the locked limits. It ran the targets of ``make signoff
SIGNOFF_ARGS=--release`` step by step, with steps that share no input run
side by side. The testbench reached its present content (58a6800) before
the first sign-off started at 16:27; the later commits change documents and
run records only.

.. list-table::
   :header-rows: 1

   * - Database or step
     - Result
     - Done
   * - partition ``10_droute.odb``
     - ``b8ec7700...``, release 1.0's byte for byte
     - 15:55
   * - partition ``final.odb`` and views
     - ``1a427c37...``, release 1.0's byte for byte
     - 16:27
   * - partition ECO ``final.odb``
     - ``d378bcfa...``, release 1.0's byte for byte
     - 16:30
   * - partition sign-off, ``--release``
     - ``SIGNOFF PASS fulmar_shard: 29 passed``
     - 16:36
   * - partition ECO sign-off, ``--release``
     - ``SIGNOFF PASS fulmar_shard_eco: 30 passed``
     - 16:51
   * - top synthesis
     - 23,743 cells (release 1.0: 23,823)
     - 15:06
   * - top ``9_groute.odb``
     - no overflow; setup +27.6 ps, hold +10.0 ps after four repair rounds, one slew violation left to the later stages
     - 17:02
   * - top ``10_droute.odb``
     - 0 violations after 13 iterations (29 left from the 8th to the 10th), 2 h 47 min at 12 threads, peak 22.2 GB
     - 19:51

Both partition sign-offs compared the locked limits and the record, and the
partition's figures are release 1.0's. The top's detailed routing took
50 minutes longer than clean-2's, in stubborn-tile iterations on a few
dozen violations.

The top's repair stage found the routed database 26.9 ps short of setup at
SS (TNS -53.3 ps, hold +1.9 ps at FF); its Vt swaps (5 on 3 paths) brought
that to -12.6 ps on one endpoint, and it then ran one round of sizing and
routing again with every untouched net held (100 instances new, resized or
moved; 231 nets routed again, 33,996 held). Clean-2's top had needed no
round::

   routed, extracted: setup -26.9 ps (TNS -53.3) at slow, hold 1.9 ps at fast with scan_en free, 0 slew violations
   after the Vt swaps: setup -12.6 ps (TNS -12.6) at slow, hold 1.9 ps at fast with scan_en free, 0 slew violations
   eco round 1: 100 instances new, resized or moved, 33138 held in place; 231 nets routed again
   round 1: 33996 held wires kept exactly
   detailed route: 0 violations
   round 1, extracted: setup 0.3 ps (TNS 0.0) at slow, hold 8.5 ps at fast with scan_en free, 0 slew violations

The top's ``final.odb`` (``3ca6d418...`` for its repair stage's database)
and GDS were written at 20:39, and ``make picture-fulmar_em`` drew it
(``doc/images/fulmar_em_routed.png``, the README's picture). The top's sign-off with
``--release`` and its kit-update ECO then started side by side, and the
first session ended before either did.

A second session the same day, from 20:54, found ``build/`` as the first
had left it and went on with the same targets; the stamps kept every
stage up to the top's final database. Times are UTC.

.. list-table::
   :header-rows: 1

   * - Database or step
     - Result
     - Done
   * - top sign-off, ``--release``
     - ``SIGNOFF PASS fulmar_em: 30 passed`` (record 20 of 20)
     - 21:32
   * - own checks of the signed-off build
     - all pass: floorplan check of both levels, SLVT share (0.1% at both), scan shift (``24656 in 9 chains``), four-state runs on the RTL and both final netlists, flat timing (run record "Flat timing across the hierarchy", section "Eighth run (release-2)")
     - 21:57
   * - top kit-update ECO, first start
     - stopped at 20:59 with ODB-0372: the round's slew buffer on the one net still over its limit, a net of the ``scan_en`` fanout tree, which the flow sets dont_touch; mended in 7e9c300
     - 20:59
   * - hand-off views of the signed-off build
     - ``check_handoff: PASS``
     - 22:09
   * - top kit-update ECO, second start
     - routed clean (0 violations, every held wire kept), but its extraction read setup -5.9 ps at SS on a shadow memory's read path into ``u_control.u_rebuild/shadow_good_reg``, which the round's estimate had put above its 12 ps aim; mended in f51c51a, closing Vt swaps on the extraction
     - about 22:15
   * - partition ECO ``final.odb``, again after each change of the ECO script
     - ``d378bcfa...``, release 1.0's byte for byte
     - 22:25
   * - partition ECO sign-off, ``--release``, again
     - ``SIGNOFF PASS fulmar_shard_eco: 30 passed``
     - 22:40
   * - top ECO ``final.odb``, third start
     - ``5dec159c...``; round 1 as in the second start, then two passes of closing Vt swaps (2 and 2 instances): setup +1.9 ps at SS, hold +8.8 ps at FF on the stage's extraction
     - 23:11
   * - hand-off views of the ECO build
     - ``check_handoff: PASS``
     - 23:26
   * - top ECO sign-off, ``--release``
     - ``SIGNOFF PASS fulmar_em_eco: 31 passed`` (``frozen`` 6 of 6: 236 cells resized, 93 added, 0 moved, 422 nets routed again; record 20 of 20)
     - 23:54
   * - own checks of the ECO build
     - all pass: banned instances 0 at both levels, scan shift, gate-level four-state runs, SLVT share (0.3% and 0.4%), flat timing (into the partitions +16.1 ps, flat WNS +1.9 ps)
     - 00:13

Every sign-off compared the locked limits and the record. The signed-off
top met setup by +0.3 ps at SS and hold by +8.5 ps at FF, and its ECO build
by +1.9 ps and +8.8 ps; both worst setup paths are a shadow memory's read
data into ``u_control.u_rebuild/shadow_good_reg``. Each database in
``build/`` is the one that make's content stamps ask for at the release
commit, since each stage's stamp records its inputs' content; the commits
after f51c51a change documents, run records, ``scripts/handoff_figures.tcl``
and ``mk/handoff.mk``'s figure target only, none of them an input of a
stage. Figures: README, document "Kit-update ECO record",
section "The ECO build of release 1.1", and document "Fulmar-EM
integration notes".
