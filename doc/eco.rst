=====================
Kit-update ECO record
=====================

After sign-off the ASAP7 kit changed in two ways. Every one-third-drive
(xp33) cell is banned in the RVT, LVT and SLVT flavours, and so are the SLVT
clock gates. Wire capacitance on M1 to M7 rises by 12%, while M8, M9 and the
vias stay as they were. The ECO runs on the signed-off databases of both
levels with the updated kit.

The ECO build of release 1.1
============================

The release run release-2 (run record "Clean builds: make signoff from a
fresh clone", section "Release run from empty with the route stage's
change (release-2)") built the ECO of both levels from their signed-off
databases (partition ``final.odb`` MD5 ``1a427c37...``, release 1.0's byte
for byte; top ``f39a1c11...``, laid out from commit 012901f's RTL) and
signed both off on the updated kit with ``--release``. The top's stage
counts 20 ps more setup uncertainty at the partitions' clock pins than the
clock (section "Paths into the partitions: fix and trial"), which its setup
figures include. Figures before the ECO are the signed-off databases on
the raised capacitance, as the stage extracts them; figures after are the
ECO databases. Slew and capacitance violations count pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, signed off
     - Partition, ECO
     - Top, signed off
     - Top, ECO
   * - banned instances (``eco/count_banned.tcl``)
     - 0 of 236,616
     - 0 of 236,616
     - 0 of 666,552
     - 0 of 666,407
   * - setup at SS, TNS (stage's extraction)
     - -33.8 ps, -184.6 ps
     - +12.1 ps, 0
     - -65.4 ps, -2,325.8 ps
     - +1.9 ps, 0
   * - setup at FF
     - +212.9 ps
     - +212.9 ps
     - +182.9 ps
     - +182.9 ps
   * - hold at SS, FF (``scan_en`` free)
     - +28.6 ps, +9.8 ps
     - +28.6 ps, +9.8 ps
     - +29.5 ps, +5.3 ps
     - +29.6 ps, +8.8 ps
   * - slew, capacitance violations
     - 82, 0
     - 0, 0
     - 8, 0
     - 0, 0
   * - cells resized, added, removed, moved (sign-off ``frozen``)
     - 
     - 114, 0, 0, 0
     - 
     - 236, 93, 0, 0
   * - nets routed again (sign-off ``frozen``)
     - 
     - 0
     - 
     - 422
   * - sign-off on the updated kit: setup at SS, hold at FF
     - 
     - +12.1 ps, +8.6 ps
     - 
     - +1.9 ps, +8.8 ps
   * - wire capacitance at SS (sign-off), against the signed-off run
     - 53.91 pF
     - 60.38 pF (+12.0%)
     - 128.34 pF
     - 143.79 pF (+12.0%)

The partition's stage, 3 minutes at 3 threads, gave release 1.0's ECO
database byte for byte (MD5 ``d378bcfa...``) at each of the script's
changes below::

   banned instances: 0 before the swap, 0 after, of 100 banned masters
   signed off, raised capacitance: setup -33.8 ps (TNS -184.6) at SS, 212.9 ps at FF; hold 28.6 ps at SS, 9.8 ps at FF; 82 slew and 0 capacitance violations
   Vt swaps on the routed wires: 114 instances, 26 of them drivers of nets over a limit
   after the Vt swaps, extracted: setup 12.1 ps (TNS 0.0) at SS, 212.9 ps at FF; hold 28.6 ps at SS, 9.8 ps at FF; 0 slew and 0 capacitance violations
   against the signed-off database: 114 cells resized, 0 added, 0 removed, 0 moved; 0 nets routed again in 0 rounds; 0 banned instances

The top's stage, about 47 minutes at 12 threads (the router's peak
25.2 GB), on the partition's ECO views, MD5 ``5dec159c...`` (third start,
section "Runs on release-2's top")::

   setup figures count 20 ps more uncertainty at the partitions' clock pins (48 ps)
   banned instances: 0 before the swap, 0 after, of 100 banned masters
   signed off, raised capacitance: setup -65.4 ps (TNS -2325.8) at SS, 182.9 ps at FF; hold 29.5 ps at SS, 5.3 ps at FF; 8 slew and 0 capacitance violations
   Vt swaps on the routed wires: 164 instances, 8 of them drivers of nets over a limit
   after the Vt swaps, extracted: setup -13.9 ps (TNS -13.9) at SS, 182.9 ps at FF; hold 29.5 ps at SS, 5.3 ps at FF; 1 slew and 0 capacitance violations
   round 1: 1 drivers of nets over a limit, 0 sized up, 1 given a buffer
   round 1: 2 resized cells moved by the legalizer, given back their master and place; 0 of their nets given a buffer
   round 1: 161 instances new, resized or moved, 33168 held in place; 395 nets routed again
   round 1: 30705 nets held in place, 3435 with wires over a changed cell left to the router, 14 with a latent wire end routed anew
   round 1, detailed route: 0 violations; 30705 held wires kept exactly
   round 1, extracted: setup -5.9 ps (TNS -5.9) at SS, 182.9 ps at FF; hold 29.6 ps at SS, 8.8 ps at FF; 0 slew and 0 capacitance violations
   closing Vt swaps 1: 2 instances
   closing Vt swaps 1, extracted: setup -4.7 ps (TNS -4.7) at SS, 182.9 ps at FF; hold 29.6 ps at SS, 8.8 ps at FF; 0 slew and 0 capacitance violations
   closing Vt swaps 2: 2 instances
   closing Vt swaps 2, extracted: setup 1.9 ps (TNS 0.0) at SS, 182.9 ps at FF; hold 29.6 ps at SS, 8.8 ps at FF; 0 slew and 0 capacitance violations
   ECO, extracted: setup 1.9 ps (TNS 0.0) at SS, 182.9 ps at FF; hold 29.6 ps at SS, 8.8 ps at FF; 0 slew and 0 capacitance violations
   against the signed-off database: 236 cells resized, 93 added, 0 removed, 0 moved; 409 nets routed again in 1 rounds; 0 banned instances

The stage counts 409 nets routed again, the nets whose wires it destroyed.
Sign-off's ``frozen`` counts 422, since it also counts held nets that the
router was left to rework beside the changed cells. Of the 93 added cells,
92 are the round's hold buffers and one is the BUFx12f ``eco_buffer_1_0``
that took the ``scan_en`` tree's net over the slew limit, as the stage's
log reports them. The worst setup path at SS, before and after, is a shadow
memory's read data into ``u_control.u_rebuild/shadow_good_reg``, the
signed-off top's worst path too (+0.3 ps).

Sign-off with the updated kit and ``--release``, each run with the locked
limits and the record compared::

   SIGNOFF PASS fulmar_shard_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fulmar_em_eco: 31 passed; not applicable: antenna, rebuilt, faults

with, in the top's run::

   PASS  frozen       6 of 6 items passed, 210 s
   PASS  electrical   13 of 13 items passed, 234 s
   PASS  slack        36 of 36 items passed, 236 s
   PASS  drc          3 of 3 items passed, 2417 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

The project's own checks on the ECO build (``make eco-checks``) passed:
``count_banned fulmar_shard: 0 banned instances of 236616`` and
``count_banned fulmar_em: 0 banned instances of 666407``; scan shift
(``PASS: every scan flop shifted once, 4809 in 2 chains`` and ``24656 in 9
chains``);
the gate-level four-state runs (``FOUR-STATE PASS`` at both levels); the
SLVT share (0.3%, 93 cells, and 0.4%, 145 cells); flat timing across the
hierarchy, whose paths into the partitions read +16.1 ps at SS::

   mode   corner  check  flat WNS  flat TNS  top WNS  flat - top  top only  into    out of  inside
   func   SS      setup  +0.002    0.000     +0.002   +0.000      +0.002    +0.016  +0.023  +0.014
   func   FF      hold   +0.009    0.000     +0.009   +0.000      +0.009    +0.071  +0.017  +0.010
   flat_timing: PASS

Release 1.0's ECO build (release run release-1c, on the top of the clean
build clean-2) gave trial top-eco-g1's database byte for byte; the next
section gives its figures.

Paths into the partitions: fix and trial
----------------------------------------

The release run before, release-1b (at 9ccdfe3, the stage without the
extra uncertainty: 119 Vt swaps, 126 cells resized, otherwise the same
round and the same sign-off figures), passed every check above but flat
timing, which failed::

   func   SS      setup  -0.002    -0.002    +0.009   -0.011      +0.009    -0.002  +0.015  +0.014
   flat_timing: FAIL

on one path into a partition, ``u_route/request_key[107]_reg`` to
``u_shard1/g_lane[0].u_lane/input_key[107]_reg``, which a probe session on
the stage's own timing read at +12.9 ps through the partition's timing model. The
model's setup arc carries no OCV derate on the partition's own capture
clock (219.7 ps in flat timing) and data path (149.3 ps), which flat timing
derates by 5%. The stage aims at 12 ps and so left the path alone.

Since 3358e7e the stage gives the partitions' four clock pins 20 ps more
setup uncertainty than the clock (48 ps against 28 ps), at the top only, so
that its Vt swaps and its round aim past the model's gap on every path into
a partition. A pin's uncertainty replaces the clock's: a probe session with
48 ps on ``u_shard1/core_clk`` read the path above at -7.1 ps, 20 ps below
its +12.9 ps. The 20 ps cover the 5% derate on the path's 219.7 ps of
capture clock and 149.3 ps of data inside the partition (18.5 ps). The
stage's setup figures include the extra uncertainty.

Trial top-eco-g1 (run record "ECO runs") ran the stage at 3358e7e by hand
on release-1b's signed-off top with the partition's ECO views of the same
build. 152 Vt swaps (119 before) met the tighter aim; the round changed the
same 135 instances and routed clean, every held wire kept::

   ECO, extracted: setup 9.3 ps (TNS 0.0) at SS, 185.2 ps at FF; hold 26.6 ps at SS, 9.3 ps at FF; 0 slew and 0 capacitance violations
   against the signed-off database: 159 cells resized, 128 added, 0 removed, 0 moved; 317 nets routed again in 1 rounds; 0 banned instances

Its sign-off (``signoff run signoff/fulmar_em_eco.toml -j 8 -D build=FOLDER``
on a folder of links to the trial and to release-1b's build, with
release-1b's partition ECO run beside its output folder) and flat timing on
that run and release-1b's partition ECO run::

   SIGNOFF PASS fulmar_em_eco: 31 passed; not applicable: antenna, rebuilt, faults
   func   SS      setup  +0.009    0.000     +0.009   +0.000      +0.009    +0.021  +0.015  +0.014
   flat_timing: PASS

Setup +9.3 ps and hold +10.0 ps at sign-off, as in release-1b; the paths
into the partitions now read +21 ps flat (-2 ps before), and flat timing
equals the top's own sign-off at SS. ``frozen``: 159 cells resized, 128
added, 0 removed, 0 moved, 361 nets routed again. Release-1c's ECO build by
``make`` then gave the trial's database byte for byte, with these figures
(release 1.0).

Updated kit
===========

The installed kit is never edited. ``make kit-update`` runs
``eco/make_kit.tcl``, which reads the installed platform and writes the
updated kit as a copy under ``build/kit_update`` (or the folder named by
``KIT_UPDATE``). A rebuild gives the same bytes, and the script stops with an
error when a layer, a cell or a table of the expected form is missing. The
copy holds these files:

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Read by
   * - ``dont_use.txt``
     - the 100 banned masters, one a line
     - the ECO stages' ``set_dont_use``, and ``eco/count_banned.tcl``
   * - ``lib/NLDM/*``
     - the 45 cell Liberty files of SS, TT and FF (AO, INVBUF, OA, SEQ and
       SIMPLE in three flavours), with ``dont_use : true;`` on every banned cell
     - the ECO stages' ``read_liberty``, and sign-off through ``lib`` of each
       ``[[corner]]``
   * - ``setRC.tcl``
     - layer capacitance of M1 to M7 and the two averaged ``set_wire_rc``
       figures raised by 12%, resistance and vias as before
     - the ECO stages' parasitics estimates
   * - ``rcx_patterns.rules``
     - coupling and fringe capacitance of every M1 to M7 table raised by 12%
     - the ECO stages' extraction, and sign-off through ``rcx`` of each
       ``[[corner]]``
   * - ``summary.txt``
     - the script's list of what it changed
     -

The memories' Liberty files are not changed and stay in the kit.

Banned cells
------------

The list is taken from the kit's cell LEFs and each name is checked against
the Liberty files of all three corners. Each banned cell sits in exactly one
Liberty file of each corner.

.. list-table::
   :header-rows: 1

   * - Liberty family
     - Cells
     - RVT
     - LVT
     - SLVT
   * - AO
     - A2O1A1I and the AOI gates, xp33
     - 12
     - 12
     - 12
   * - OA
     - O2A1O1I and the OAI gates, xp33
     - 13
     - 13
     - 13
   * - SIMPLE
     - NAND2, NAND3, NOR2, NOR3, xp33
     - 4
     - 4
     - 4
   * - INVBUF
     - INVxp33
     - 1
     - 1
     - 1
   * - SEQ
     - clock gates ICGx1 to ICGx8DC
     - 0
     - 0
     - 10
   * - Total (100)
     -
     - 30
     - 30
     - 40

Capacitance
-----------

The flow's estimates read the per-micron layer capacitance of ``setRC.tcl``.
The tech LEF carries no capacitance, so these figures and the extraction rules
are the only two places where wire capacitance enters.

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit (fF/um)
     - Updated (fF/um)
   * - M1
     - 1e-10
     - 1.12e-10
   * - M2
     - 0.184542
     - 0.206687
   * - M3
     - 0.153955
     - 0.172430
   * - M4
     - 0.189434
     - 0.212166
   * - M5
     - 0.171593
     - 0.192184
   * - M6
     - 0.176146
     - 0.197284
   * - M7
     - 0.147030
     - 0.164674
   * - signal average
     - 0.173323
     - 0.194122
   * - clock average
     - 0.144549
     - 0.161895

The kit's M1 figure is a placeholder of almost zero, and it stays one. The two
averages are raised too, because every signal and clock wire of both levels
runs on M1 to M7.

The extraction rules hold one density model. Each row of a table gives the
spacing, the coupling capacitance, the fringe capacitance and the resistance.
In 2,005 rows of the M1 to M7 tables both capacitance columns are raised by
12%. The RESOVER tables hold only spacings and resistance, so they stay as
they are, as do all tables of M8, M9 and the pad layer.

Sign-off extracts with the kit's ``rcx_patterns.rules`` for all three ASAP7
corners, one extraction serving SS, TT and FF, as its parasitics log of the
signed-off partition shows::

   [INFO RCX-0435] Reading extraction model file /opt/orfs/flow/platforms/asap7/rcx_patterns.rules ...

The ECO's sign-off configuration must therefore list SS, TT and FF as
``[[corner]]`` entries, each with ``rcx`` set to the copy's rules and ``lib``
set to the copy's 15 Liberty files of that corner. ``lib`` replaces the kit's
list, so the copy and the kit's files are never both read.

Raised capacitance on a routed net
----------------------------------

``eco/show_capacitance.tcl`` extracts a scratch copy of the partition's final
database from run route-6, first with the kit's rules and then with the
updated ones, and estimates the same net from placement with each
``setRC.tcl``. The net ``bank_rdata[188]`` is a key-bank read data bit that
runs 246.6 um on M2 to M6 to six loads, so all of its wire is in the raised
layers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit
     - Updated
     - Change
   * - ``bank_rdata[188]`` extracted, grounded (fF)
     - 17.458
     - 19.553
     - +12.00%
   * - ``bank_rdata[188]`` extracted, coupling (fF)
     - 29.708
     - 33.273
     - +12.00%
   * - ``bank_rdata[188]`` extracted, total (fF)
     - 47.167
     - 52.827
     - +12.00%
   * - sum over every routed net of the partition (pF)
     - 53.9
     - 60.4
     - +12.00%
   * - ``bank_rdata[188]`` placement estimate on M3 (fF)
     - 17.637
     - 19.754
     - +12.00%

The sum counts each coupling capacitance at both of its nets. The kit's
figure of 47.167 fF equals the net's total in the SPEF of the partition's
sign-off run (0.0471668 pF).

Banned instances in the signed-off databases
--------------------------------------------

``make banned-LEVEL`` runs ``eco/count_banned.tcl`` on a level's final
database. It prints each banned master found with its count and the total, and
fails when any is found or when the list is missing, empty or names a master
that the database's libraries lack. The counts below are the ECO's starting
figures. Instance counts include taps and fillers, and the top counts its own
cells only, since it holds the partitions as abstracts.

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Instances
     - Banned
   * - ``fulmar_shard``
     - final database of run route-6
     - 236,616
     - 0
   * - ``fulmar_em``
     - final database of run top-route-5
     - 667,895
     - 0
   * - ``fulmar_shard``
     - final database of the clean build clean-2 (route-6's byte for byte)
     - 236,616
     - 0
   * - ``fulmar_em``
     - final database of the clean build clean-2
     - 666,682
     - 0

Neither level holds a banned cell, because the flow's own don't-use list
already leaves out every xp and x1p drive, and the clock gates are LVT
(ICGx4) at both levels. The swap step of the ECO therefore has no cell to
change, and the ECO's work is the repair on the raised capacitance.

The check was seen to fail on a database from ``tests/cases/banned_cell.tcl``,
a copy of the partition in which one inverter (``_3_``, INVx2 LVT) is swapped
to INVxp33 LVT::

   INVxp33_ASAP7_75t_L               1
   count_banned fulmar_shard: 1 banned instances of 236616, 100 masters listed

It also fails with a missing list, an empty list and a list whose one name is
in no library.

Partition ECO
=============

``eco/kit_eco.tcl`` (named ``eco/fulmar_shard_eco.tcl`` until it took the
top too) repairs the partition's signed-off database on
the updated kit (``make kit-eco-fulmar_shard``, rules in ``mk/eco.mk``,
written to ``build/eco/fulmar_shard``). It reads the copied Liberty files at
the slow and fast corners and the copy's ``setRC.tcl``, bans every master of
``dont_use.txt`` again after each repair call, swaps any banned instance to an
allowed master of the same function, and then works on extractions made with
the copy's rules: Vt swaps first, which keep every wire, then rounds of
sizing, buffering and hold repair with every unchanged cell locked during
legalization, the changed nets' wires destroyed and routed again. The swap
step was seen to work on a scratch copy with five banned cells planted
(INVxp33, AOI21xp33 and an SLVT clock gate among them: 0 left, 16 nets routed
again, 0 router violations), and to fail with a banned list that left a cell
no allowed master of its function.

The run recorded here (shard-eco-1) started from the final database of run
route-6, with the stage's own figures on the raised capacitance:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6 on the raised capacitance
     - after the ECO
   * - setup at SS, TNS
     - -33.8 ps, -184.6 ps
     - +1.5 ps, 0
   * - setup at FF
     - +212.9 ps
     - +212.9 ps
   * - hold at SS, FF (``scan_en`` free)
     - +28.6 ps, +9.8 ps
     - +28.5 ps, +10.3 ps
   * - pins over the slew limit, capacitance violations
     - 82, 0
     - 0, 0
   * - banned instances
     - 0
     - 0

32 Vt swaps took setup to +5.7 ps but left hold at -3.5 ps at FF on the next
extraction; one round then added two hold buffers and routed 4 nets again
with 0 router violations, moving no existing cell.

Sign-off with the updated kit (``signoff/fulmar_shard_eco.toml``: the same
locked limits, ``[[corner]]`` SS, TT and FF with the copy's extraction rules
and Liberty files, and ``[frozen]`` against route-6's final database on
outline, pins, pin order, ports, logic and placement)::

   SIGNOFF PASS fulmar_shard_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +1.5 ps at SS and hold +8.1 ps at FF, no pin over a limit, drc and
lvs clean, and IR drop 0.39% (estimate, as at sign-off). Its ``frozen``
figures: 32 cells resized, 2 added, 0 removed, 0 moved, and 169 nets routed
again, where the stage itself routed 4: the router also reworked
neighbouring wires. The wire capacitance it extracted is 60.36 pF against
53.91 pF at route-6 (+12.0%), and the views of the ECO build give the
registers' mean clock latency at SS as 252.3 ps (246.1 ps at route-6). The run
wrote the ECO build's first figures to ``runs/signoff.csv`` (``--record``),
so its check ``record`` was not applicable.

On the ECO database and netlist the project's own scripts pass: the scan
shift simulation (``PASS: every scan flop shifted once, 4809 in 2 chains``,
with the chain order of route-6's stitch stage) and the gate-level
four-state run in plain Icarus (``FOUR-STATE PASS``).

The setup margin of +1.5 ps was thinner than the signed-off build's
+9.3 ps: the stage repaired with the flow's 5 ps setup aim, its Vt swaps
stopped at +5.7 ps, and the hold buffers and the final extraction took the
rest. The stage now aims setup repair at 12 ps, the top repair stage's aim.
Built that way in the clean build clean-2's clone (``make
signoff-eco-fulmar_shard SIGNOFF_ARGS=--record``, run by hand beside the
top's build), on the same route-6 database::

   ECO, extracted: setup 8.4 ps (TNS 0.0) at SS, 212.9 ps at FF; hold 28.3 ps at SS, 10.3 ps at FF; 0 slew and 0 capacitance violations
   against the signed-off database: 36 cells resized, 2 added, 0 removed, 0 moved; 4 nets routed again in 1 rounds; 0 banned instances
   SIGNOFF PASS fulmar_shard_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Sign-off's figures: setup +8.4 ps at SS, hold +8.1 ps at FF, 4,017.0 um2
of cells, 305,123 um of wire, 33.24 mW (estimate), 60.36 pF of wire
capacitance at SS; ``frozen``: 0 changes of outline, pins, pin order, ports,
logic and placement, 36 cells resized, 2 added, 0 removed, 0 moved, 178
nets routed again. On this ECO database ``make scan-sim-eco-fulmar_shard
four-state-gates-eco-fulmar_shard banned-eco-fulmar_shard`` in the same
clone then gave ``PASS: every scan flop shifted once, 4809 in 2 chains``,
``FOUR-STATE PASS`` (536 cycles, 0 unknown outputs) and ``count_banned
fulmar_shard: 0 banned instances of 236614``.

Both of those builds lost wires in their Vt step. ``repair_timing
-sequence vt_swap`` takes the wires off every net on a cell that it swaps,
so the extraction after the swaps lacked those nets, and the round routed
them again (the 169 and 178 nets of ``frozen`` against the stage's own 4).
The stage now swaps through ``replace_cell``, path by path from the
endpoint, as the top's own repair stage does, and stops if any net has lost
its wire. On the same database (trial shard-eco-f1) 114 swaps met every aim
with no round, no new cell and no net routed again::

   after the Vt swaps, extracted: setup 12.1 ps (TNS 0.0) at SS, 212.9 ps at FF; hold 28.6 ps at SS, 9.8 ps at FF; 0 slew and 0 capacitance violations
   SIGNOFF PASS fulmar_shard_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Sign-off read setup +12.1 ps at SS and hold +8.6 ps at FF, with 114 cells
resized and nothing else changed.

Top ECO
=======

The same script repairs the top (``make kit-eco-fulmar_em``, written to
``build/eco/fulmar_em``), with two additions:

- it reads the partition's timing models of the ECO build at each corner
  (``ECO_VIEWS``, the views that ``mk/eco.mk`` writes from the partition's
  ECO database on the updated kit);
- its router holds every net that a round did not change (``ECO_ROUTER=held``,
  ``flow/common/keep_wires.tcl``, which the top's repair stage shares): the net's wire is marked ``FIXED`` before the
  detailed route and ``ROUTED`` after it, so the router routes around it
  and never rips it up. Nets whose M1 or M2 wires run over a changed cell
  are left to the router, and nets with a latent wire end on a pin (the
  cause of the DRT-1231 stops at the top; run record "Routing again on the
  routed top") lose their wires and are routed anew.

Its incremental global route allows congestion and writes the congestion
report: on its first trial it stopped with GRT-0116 after routing 70 nets
again on top-route-6's database, and the detailed router, which must end
with no violation, is the judge. ``signoff/fulmar_em_eco.toml`` takes the
top's configuration with the updated kit's corners, the partition's ECO
views and GDS, and a ``[frozen]`` table against the signed-off top's final
database (outline, pins, pin order, ports, logic and placement, which holds
the partitions' copies and the memories). ``make signoff-eco`` signs off
both ECO levels, counts banned instances, and runs flat timing
(``make flat-timing-eco``, on the updated kit's Liberty), the scan shift
simulation and the gate-level four-state run on the ECO build.

Trials on top-route-6
---------------------

Top-route-6 is not signed off, but it was built with route-6's views, the
database that the partition's ECO build shard-eco-1 started from, so the
two make a consistent pair. Trials of the top's stage on it, at 6 threads,
with the scripts of this commit's parents:

.. list-table::
   :header-rows: 1

   * - Trial
     - What ran
     - Result
   * - top-eco-t1
     - the stage with the stock router
     - no banned instance at the top (``banned instances: 0 before the
       swap, 0 after, of 100 banned masters``); on the raised capacitance
       ``setup -39.2 ps (TNS -1307.8) at SS, 110.2 ps at FF; hold 31.4 ps
       at SS, 5.4 ps at FF; 73 slew and 0 capacitance violations``; 105 Vt
       swaps gave ``setup -30.2 ps (TNS -30.2) at SS ... hold -18.8 ps at
       FF ... 64 slew``; round 1 sized up the 16 drivers of the nets over
       a limit (the 64 pins are ``rb_word`` inputs of the four partition
       copies, as at top-route-6's sign-off), changed 35 instances and
       destroyed 70 nets' wires; the incremental global route then stopped
       with GRT-0116
   * - top-eco-t2
     - the same with congestion allowed at the incremental global route,
       every other net held ``FIXED``
     - detailed route: 1,350 violations after the first iteration, then
       79, 54, 11 and 11 (7 shorts, 3 end-of-line keep-outs, 1 end-of-line
       spacing, all on M2); stopped after 50 minutes so that the round of
       the run record could use the memory
   * - top-eco-t3
     - the stage as committed: nets over changed cells left to the router
       (63), nets with a latent wire end routed anew (20), 37,583 held
     - the same figures up to round 1; detailed route 1,409 violations
       after the first iteration, at 774 halfway through the second when
       this record was written; not ended
   * - top-eco-t5
     - the same at 8 threads, with the check of held wires and the setup
       repair limited to sizing and buffering (a fourth start, t4, was
       stopped for memory)
     - round 1: 0 router violations (1,261 after the first iteration),
       ``37583 held wires kept exactly``; extracted ``setup -30.8 ps
       (TNS -34.0) at SS ... hold 31.3 ps at SS, 10.0 ps at FF; 1 slew``;
       round 2 (one driver sized up, 6 instances changed) routed to 0
       violations, but its check stopped the stage: ``the router changed
       324 held wires``, among them nets that round 1 had routed

The setup miss that the rounds leave is one path, ``scan_in[6]`` through
four buffers across the die to the scan input of
``g_port[3].u_ingress/spill_key[6]_reg``, the first register of a chain. Its
port budget counts from the mean arrival, and top-route-6's tree clocks that
register 118 ps before its reference register, which is also why top-route-6
failed its port skew. The flow since holds such registers within 20 ps of
the mean, so this miss belongs to top-route-6's tree; the sizing and
buffering moves of the ECO cannot recover it.

After top-eco-t5, the stage runs one round a session when it holds the
router: a second detailed route in the same session changed wires that it
had been given ``FIXED``, which the first never did. The cause is not yet
known, and the database of such a round is now written before the stage
stops (``eco_roundN_held_changed.odb``).

Trials on clean-2's top
-----------------------

The stage ran on clean-2's signed-off top with the partition's ECO views of
the same clone (the 12 ps aim), at 12 threads with the router held. The
scan input path that had stopped top-eco-t5 is gone, since each chain now
starts at the register nearest its port. Three faults of the stage came to
light and are fixed:

- The held router kept 5 violations (c2a, stopped in its seventh
  iteration) and then 10 (c2b, ended by the kernel for memory). A held net
  is now left to the router when its M1 to M3 wires pass within ten sites
  and one row of a changed cell or of any standard cell that a net routed
  again reaches. With that, c2c left 2,668 nets to the router and routed
  clean in eight iterations, every held wire kept.
- ``repair_timing -sequence vt_swap`` took the wires off the nets of every
  cell it swapped, 181 nets on the top, so the figures after the swaps
  (+12.7 ps) lacked their parasitics. c2c's sign-off then failed setup by
  0.6 ps on a shadow SRAM's read path whose buffer drives 31.7 fF once
  routed. The swaps now go through ``replace_cell``; the stage stops if any
  net loses its wire, and it judges hold once a pass, since a change of
  case analysis times the whole top again.
- c2c's sign-off also failed ``frozen`` placement: a BUFx2 sized to BUFx4
  in the round had moved by two sites. A resized cell that the legalizer
  moves now gets back its master and place, and the new cells are
  legalized around it.

Every other check of c2c's sign-off passed, drc, lvs and routing among
them. With the fixes, the swaps alone read setup +6.5 ps after extraction
with every wire in place (trial top-eco-f4, 119 swaps). Its round left
3,989 nets to the router, which routed clean in seven iterations with every
held wire kept::

   ECO, extracted: setup 9.3 ps (TNS 0.0) at SS, 185.2 ps at FF; hold 26.6 ps at SS, 9.3 ps at FF; 1 slew and 0 capacitance violations
   against the signed-off database: 126 cells resized, 127 added, 0 removed, 0 moved; 315 nets routed again in 1 rounds; 0 banned instances

Its sign-off (by hand with ``-D build`` on a folder of links, with the
partition's ECO views of clean-2's clone) passed ``frozen`` (6 of 6),
``slack`` (36 of 36), lvs, routing, ir and every other finished check, and
failed one::

   FAIL  electrical   11 of 13 items passed, 192 s
           fail slew/func/SS: 1 pins over; worst place11427/A 0.3254 ns (at most 0.32)

The pin's driver, ``place11428``, is the buffer that the round sized up for
that net; the legalizer moved it, so the stage gave it back its start master
and place, and the net its slew. Such a net needs a buffer instead, which
the stage does not yet add. drc passed too (24 minutes). ``levels`` failed
because the folder of links held no sign-off run of the partition beside
it (``no run of its own has judged this GDS``), which make's build folder
does. The run wrote the top ECO's first figures to ``runs/signoff.csv``,
so that later runs are compared with them.

Runs on release-2's top
-----------------------

The top laid out again from commit 012901f's RTL (release run release-2)
met its sign-off with setup +0.3 ps at SS, and on the raised capacitance
its one worst path, a shadow memory's read data into
``u_control.u_rebuild/shadow_good_reg``, read -65.4 ps. Two faults of the
stage came to light there, each mended by a change of the script; the
partition's ECO database came out byte for byte the same after each:

- First start: after the Vt swaps one net was still over the slew limit, a
  net of the ``scan_en`` fanout tree that ``flow/common/fanout_tree.tcl``
  sets dont_touch, so that the flow's repair buffers none of them. The
  round's slew buffer then stopped the stage (``ODB-0372 Attempt to
  disconnect iterm net14567_tree_2_2_buffer15125/Y of dont_touch net``).
  The buffer now lifts the net's dont_touch for its edit, and the new net
  below the driver carries the flag too (commit 7e9c300).
- Second start: the round routed clean with every held wire kept, but its
  extraction read setup -5.9 ps on the same read path. The round's
  ``repair_timing`` had ended with every endpoint at +12.1 ps or more on
  its own estimate of the nets it touched, and the Vt swaps before it had
  left -13.9 ps there on the extraction. The Vt pass is now a procedure
  that runs again on the round's extraction while setup misses, with the
  same aim and hold guard, each pass judged on a new extraction (at most
  three; commit f51c51a). A Vt swap keeps every wire, so no routing
  follows. On the third start two passes of two swaps each brought the
  path to +1.9 ps.

Weaknesses and estimates
------------------------

- The stage's extra 20 ps at the partitions' clock pins covers the
  partition models' missing OCV derate on the path that missed in
  release-1b (18.5 ps); it is a margin, not a derated model, and a partition with
  a longer internal clock or data path would need more. Flat timing, which
  derates both, is the check that judges it.
- The ECO's figures rest on the memories' typical-only views, derated by
  10%, as the signed-off build's do, and are estimates where a path or a
  power figure passes through a memory.
