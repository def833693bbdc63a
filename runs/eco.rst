===========
ECO runs
===========

Runs of the late kit update's ECO. The updated kit and its figures are in
the document "Kit-update ECO record".

shard-eco-1
===========

``eco/fulmar_shard_eco.tcl`` (now ``eco/kit_eco.tcl``) at 3 threads on the final database of run
route-6, with the updated kit of ``eco/make_kit.tcl``; GDS and views by the
rules of ``mk/eco.mk``. The build lay in a scratch folder, and its sign-off
was run on it with ``-D build=FOLDER``::

   signoff run signoff/fulmar_shard_eco.toml -j 4 --record -D build=FOLDER --out OUT
   SIGNOFF PASS fulmar_shard_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The stage's own summary (its extraction with the updated rules)::

   banned instances: 0 before the swap, 0 after, of 100 banned masters
   signed off, raised capacitance: setup -33.8 ps (TNS -184.6) at SS, 212.9 ps at FF; hold 28.6 ps at SS, 9.8 ps at FF; 82 slew and 0 capacitance violations
   Vt swaps on the routed wires: 32 instances, 26 of them drivers of nets over a limit
   after the Vt swaps, extracted: setup 5.7 ps (TNS 0.0) at SS, 213.4 ps at FF; hold 2.9 ps at SS, -3.5 ps at FF; 0 slew and 0 capacitance violations
   round 1: 2 instances new, resized or moved, 27419 held in place; 4 nets routed again
   round 1, detailed route: 0 violations
   ECO, extracted: setup 1.5 ps (TNS 0.0) at SS, 212.9 ps at FF; hold 28.5 ps at SS, 10.3 ps at FF; 0 slew and 0 capacitance violations

Sign-off's figures: setup +1.5 ps at SS, hold +8.1 ps at FF, 4,017.0 um2 of
cells, 305,125 um of wire, 33.24 mW (estimate); ``frozen``: 0 changes of
outline, pins, pin order, ports, logic and placement, 32 cells resized, 2
added, 0 removed, 0 moved, 169 nets routed again.

On the same build, ``scripts/scan_shift_sim.sh fulmar_shard`` with
``SHARD_DB`` set to the ECO database (``PASS: every scan flop shifted once,
4809 in 2 chains``) and ``tb/four_state/run_gates.sh fulmar_shard`` with
``SHARD_NETLIST`` set to its netlist (``FOUR-STATE PASS``).

Hand-off views of shard-eco-1, written by ``make handoff-fulmar_shard
HANDOFF_BUILD=FOLDER HANDOFF_KIT=build/kit_update HANDOFF_OUT=OUT
HANDOFF_THREADS=4`` (2 minutes 29 seconds, one session a corner, with the
updated kit's Liberty and extraction rules)::

   check_handoff fulmar_shard: 14 views, 963 ports in every model and the abstract
   check_handoff: PASS

shard-eco-2
===========

The partition's ECO by ``make`` in clean-1's clone (commit b5cf905, after
the move of ``keep_wires.tcl`` into the flow, which renewed the ECO's
stamp), on clean-1's partition database, which is route-6's byte for byte:
``make signoff-eco-fulmar_shard SIGNOFF_ARGS=--record`` (2026-12-25, 08:48 to
09:53, beside the top's rebuild). Its ECO database is byte for byte
shard-eco-1's (MD5 ``049bfe46...``), with the same summary::

   ECO, extracted: setup 1.5 ps (TNS 0.0) at SS, 212.9 ps at FF; hold 28.5 ps at SS, 10.3 ps at FF; 0 slew and 0 capacitance violations
   against the signed-off database: 32 cells resized, 2 added, 0 removed, 0 moved; 4 nets routed again in 1 rounds; 0 banned instances

and sign-off::

   SIGNOFF PASS fulmar_shard_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone without the locked limits beside it,
and ``record`` in a recording run; ``runs/signoff.csv`` came out unchanged.
Setup +1.5 ps at SS, hold +8.1 ps at FF, 27,421 placed cells, ``frozen`` 6 of
6 items passed. ``make banned-eco-fulmar_shard``: ``count_banned fulmar_shard:
0 banned instances of 236614, 100 masters listed``.

On the same build, ``make scan-sim-eco-fulmar_shard
four-state-gates-eco-fulmar_shard``: ``PASS: every scan flop shifted once,
4809 in 2 chains`` and ``FOUR-STATE PASS``.

Its hand-off views, with the resolved constraints, by ``make
handoff-fulmar_shard HANDOFF_BUILD=build/eco HANDOFF_KIT=build/kit_update
HANDOFF_THREADS=4`` in the same clone::

   check_handoff fulmar_shard: 14 views, 963 ports in every model and the abstract
   check_handoff fulmar_shard: abstract inside its outline, constraints on the slow corner's reference registers core_clk g_lane[0].u_lane/result_action[7]_reg/CLK
   check_handoff: PASS

top-eco-t1 to t3
================

Trials of the top's stage (``eco/kit_eco.tcl`` with ``FLOW_LEVEL=fulmar_em``,
``ECO_VIEWS`` set to shard-eco-1's views, 6 threads) on top-route-6's final
database, which is not signed off. Neither wrote a database; the figures are
in the document "Kit-update ECO record", section "Top ECO". The first
stopped with GRT-0116 at the incremental global route of its first round;
the second, with congestion allowed there and every unchanged net held
``FIXED``, went from 1,350 router violations to 11 on M2 and stayed there
for five iterations, and was stopped.
A third trial (top-eco-t3) ran the stage as committed now, with the nets
over changed cells left to the router and the nets with a latent wire end
routed anew; its router stood at 774 violations halfway through its second
iteration (1,409 after the first) when the session that ran it ended, and
it wrote nothing.

top-eco-t5
==========

The same stage at 8 threads on the same inputs (2026-12-25, 06:53 to 08:38,
scratch folder), with the check of held wires and the setup repair limited
to sizing and buffering. From its log::

   after the Vt swaps, extracted: setup -30.2 ps (TNS -30.2) at SS, 110.6 ps at FF; hold 31.4 ps at SS, -18.8 ps at FF; 64 slew and 0 capacitance violations
   round 1: 16 drivers of nets over a limit, 16 sized up, 0 given a buffer
   round 1: 35 instances new, resized or moved, 36682 held in place; 70 nets routed again
   round 1: 37583 nets held in place, 63 with wires over a changed cell left to the router, 20 with a latent wire end routed anew
   round 1, detailed route: 0 violations; 37583 held wires kept exactly
   round 1, extracted: setup -30.8 ps (TNS -34.0) at SS, 110.2 ps at FF; hold 31.3 ps at SS, 10.0 ps at FF; 1 slew and 0 capacitance violations
   round 2: 1 drivers of nets over a limit, 1 sized up, 0 given a buffer
   round 2: 6 instances new, resized or moved, 36711 held in place; 18 nets routed again
   round 2: 37878 nets held in place, 14 with wires over a changed cell left to the router, 8 with a latent wire end routed anew
   round 2, detailed route: 0 violations; 37554 held wires kept exactly
   Error: kit_eco.tcl, 581 eco: the router changed 324 held wires: net15206 {head_key\[298\]} {head_key\[395\]} {launch\[3\]} {rb_word\[16\]} ...

The first round's detailed route went from 1,261 violations to 0 in 56
minutes (peak 26.9 GB), the second's in 40. The setup miss left is the scan input path of ``scan_in[6]``
(section "Top ECO" of the ECO record). The stage now runs one round a
session with the router held.

shard-eco-t12
=============

A trial of the partition's ECO with its setup aim raised from the flow's
5 ps to 12 ps (one line added to a scratch copy of ``eco/kit_eco.tcl``), on
clean-2's partition database (route-6's byte for byte) and the updated kit
of the same clone, at 3 threads. Shard-eco-1 and shard-eco-2 had ended at
+1.5 ps: the Vt swaps left +5.7 ps, just over the 5 ps aim, and round 1's
two hold buffers and the final extraction took the rest. The trial's
summary::

   Vt swaps on the routed wires: 36 instances, 26 of them drivers of nets over a limit
   after the Vt swaps, extracted: setup 21.0 ps (TNS 0.0) at SS, 213.7 ps at FF; hold 2.9 ps at SS, -3.5 ps at FF; 0 slew and 0 capacitance violations
   round 1: 2 instances new, resized or moved, 27419 held in place; 4 nets routed again
   round 1, detailed route: 0 violations; 0 held wires kept exactly
   ECO, extracted: setup 8.4 ps (TNS 0.0) at SS, 212.9 ps at FF; hold 28.3 ps at SS, 10.3 ps at FF; 0 slew and 0 capacitance violations
   against the signed-off database: 36 cells resized, 2 added, 0 removed, 0 moved; 4 nets routed again in 1 rounds; 0 banned instances

The ECO script now aims at 12 ps at both levels (the top's repair stage
aims at 12 ps too). The trial was not signed off; the ECO build of the
clean build clean-2 carries the change.

top-eco-c2a and c2b
===================

The top's stage on clean-2's signed-off top (final database MD5
``963a0bd6...``), with the partition's ECO views of the same clone (the
12 ps aim, ECO database MD5 ``a5b5a8ed...``), at 12 threads with the
router held. The first start (c2a) ran by ``make kit-eco-fulmar_em`` at
commit cc84054, the second (c2b) by hand with the same command line at
ec8262a. Both began alike::

   Vt swaps on the routed wires: 85 instances, 15 of them drivers of nets over a limit
   after the Vt swaps, extracted: setup 12.7 ps (TNS 0.0) at SS, 206.3 ps at FF; hold 27.2 ps at SS, 2.5 ps at FF; 1 slew and 0 capacitance violations
   round 1: 1 drivers of nets over a limit, 1 sized up, 0 given a buffer
   round 1: 110 instances new, resized or moved, 32822 held in place; 220 nets routed again

The scan input path that had stopped top-eco-t5 at -30.8 ps is gone: with
each chain starting at the register nearest its port, setup after the Vt
swaps is +12.7 ps on the raised capacitance.

In c2a the held router left 207 nets over changed cells to the router and
held 33,524. Its violations went 1,663, 103, 65, 7, 6, 5 and 5 over the
first seven iterations (3 M2 shorts and 2 M3 spacing violations), and it was
stopped in the eighth. The rule then widened to M1 to M3 and to ten sites
and one row around each changed cell (ec8262a), which left 1,121 nets to
the router in c2b. Its violations went 1,693, 95, 13, 11, 10 and 10 (M1 to
M3 spacing and M2 shorts), and the kernel ended it for memory at 19:21
(``Out of memory: Killed process 31089 (openroad.bin) ... anon-rss:24864676kB``),
while the release run's partition ECO and sign-off ran beside it. Neither
wrote a database or a violation report. The rule now also takes every
standard cell that a net routed again reaches (4b80a40), since the new
wires need those cells' pins as well, and the router writes its violations
every eight iterations.

top-eco-c2c
===========

The same stage at 4b80a40, by hand in clean-2's clone (19:52 to 20:46, 12
threads, nothing else running). With every standard cell on a net routed
again taken into the rule, 2,668 nets were left to the router::

   round 1: 110 instances new, resized or moved, 32822 held in place; 220 nets routed again
   round 1: 31068 nets held in place, 2668 with wires over a changed cell left to the router, 29 with a latent wire end routed anew

Its violations went 1,733, 173, 135, 15, 8, 5, 5, 1 and 0 by the eighth
iteration, so c2a, stopped in its seventh at 5, may well have ended clean
too. The round's end::

   round 1, detailed route: 0 violations; 31068 held wires kept exactly
   ECO, extracted: setup -0.6 ps (TNS -0.6) at SS, 181.3 ps at FF; hold 26.7 ps at SS, 9.3 ps at FF; 0 slew and 0 capacitance violations
   against the signed-off database: 85 cells resized, 109 added, 0 removed, 1 moved; 249 nets routed again in 1 rounds; 0 banned instances

Sign-off of the result (``signoff run signoff/fulmar_em_eco.toml -j 8
--record`` by hand, 20:49 to 21:03) failed on two items and passed every
other check, drc, lvs and the router's ``routing`` among them::

   FAIL  frozen       5 of 6 items passed, 156 s
           fail placement: 1 changes: place11428 (was 203.472 172.8 R0, is 203.364 172.8 R0)
   FAIL  slack        35 of 36 items passed, 196 s
           fail setup/func/SS: -0.000628 ns (at least 0), u_control.u_rebuild/u_shadow2/u_mem/rd_out[40] to u_control.u_rebuild/shadow_good_reg/D; 1 of 14400 endpoints miss, by 0.000628 ns in all

The slack miss traces to the Vt swaps. The path's buffer
``u_control.u_rebuild/place13948`` drives 31.7 fF after the round, but in
the extraction after the swaps its net had no wire at all. A count of the
databases' nets without wires found 0 in the signed-off top, 181 after the
swaps and 0 after the round: ``repair_timing -sequence vt_swap`` had taken
the wires off every net on a cell it swapped (the top's own repair stage
avoids it for that reason), so the +12.7 ps after the swaps lacked those
nets' parasitics and the round's repair never saw the path. The stage now
swaps by ``replace_cell`` and stops if a net loses its wire (711ae22). The
placement miss is a resized cell that the legalizer moved; the stage now
gives such a cell its master and place back (56c8e3d).

shard-eco-f1
============

The partition's stage at commit 711ae22 (Vt swaps by
``replace_cell``), by hand at 3 threads on clean-2's partition database,
written to a scratch folder (21:04 to 21:22)::

   Vt swaps on the routed wires: 114 instances, 26 of them drivers of nets over a limit
   after the Vt swaps, extracted: setup 12.1 ps (TNS 0.0) at SS, 212.9 ps at FF; hold 28.6 ps at SS, 9.8 ps at FF; 0 slew and 0 capacitance violations
   against the signed-off database: 114 cells resized, 0 added, 0 removed, 0 moved; 0 nets routed again in 0 rounds; 0 banned instances

Every wire stayed, and the swaps alone met every aim, so no round ran. The
ECO of clean-2's clone (12 ps aim, ``repair_timing -sequence vt_swap``) had
swapped 36 cells, lost the wires of their nets and routed 178 nets again
for +8.4 ps. Sign-off, by hand with ``-D build`` on a folder of links to the
trial and to clean-2's partition::

   SIGNOFF PASS fulmar_shard_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with setup +12.1 ps at SS, hold +8.6 ps at FF, and ``frozen``: 114 cells
resized, 0 added, 0 removed, 0 moved, 0 nets routed again. The check
``record`` passed against clean-2's ECO figures.

top-eco-f3 and f4
=================

The top's stage with the fixed Vt swaps, by hand in clean-2's clone on
clean-2's top and the partition's ECO views of the same clone (12 ps aim).
f3 (2c33c31) judged hold after every swap and was still swapping after 13
minutes, each change of case analysis timing the whole top again; it was
stopped. f4 (50ced4c) judges hold once a pass::

   Vt swaps on the routed wires: 119 instances, 15 of them drivers of nets over a limit
   after the Vt swaps, extracted: setup 6.5 ps (TNS 0.0) at SS, 185.7 ps at FF; hold 26.6 ps at SS, 1.9 ps at FF; 1 slew and 0 capacitance violations
   round 1: 1 drivers of nets over a limit, 1 sized up, 0 given a buffer
   round 1: 1 resized cells moved by the legalizer, given back their master and place
   round 1: 134 instances new, resized or moved, 32815 held in place; 286 nets routed again
   round 1: 29878 nets held in place, 3989 with wires over a changed cell left to the router, 29 with a latent wire end routed anew

With every wire in place, the swaps' +6.5 ps is the true figure, where c2c
read +12.7 ps without 181 nets. The partition's stage at the same commit
(shard-eco-f2) gave shard-eco-f1's database byte for byte (MD5
``d378bcfa...``).

The round of f4 (21:48 to 22:35) routed clean, its violations going 699,
121, 125, 10, 1, 1 and 0::

   round 1, detailed route: 0 violations; 29878 held wires kept exactly
   ECO, extracted: setup 9.3 ps (TNS 0.0) at SS, 185.2 ps at FF; hold 26.6 ps at SS, 9.3 ps at FF; 1 slew and 0 capacitance violations
   against the signed-off database: 126 cells resized, 127 added, 0 removed, 0 moved; 315 nets routed again in 1 rounds; 0 banned instances

The slew miss is one pin, ``place11427/A`` at 325.4 ps against 320 ps at
SS. Its driver ``place11428`` is the buffer that the round sized up for that
very net and that the legalizer then moved, so the stage gave it back its
start master and place, and the net's slew with it. A resized cell that
cannot stay in place needs the round's other remedy, a buffer on its net.

f4's sign-off (``signoff run signoff/fulmar_em_eco.toml -j 10 --record -D
build=FOLDER``, 22:35 to 23:00)::

   PASS  frozen       6 of 6 items passed, 148 s
   FAIL  electrical   11 of 13 items passed, 192 s
   PASS  slack        36 of 36 items passed, 193 s
   PASS  drc          3 of 3 items passed, 1450 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail fulmar_shard: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL fulmar_em_eco (not signed off): 27 passed; failed: electrical, levels; not applicable: lock, antenna, rebuilt, faults, record

Setup +9.3 ps, hold +10.0 ps, 5,036.4 um2 of cells, 679,440 um of wire.
``levels`` failed because the folder of links held no partition run. The
run's 18 figures are the first of ``fulmar_em_eco`` in ``runs/signoff.csv``.

top-eco-h1
==========

The top's stage at 014edc1 (a driver sized up for slew, moved by the
legalizer and given back its start master, now gets a BUFx12f on its net
when the net is still over its limit less the margin), by hand at 4 threads
on clean-2's top with the partition's ECO views of release-1b's clone
(shard-eco-f1's database byte for byte), 2026-12-25, 23:25 to 23:30. A
scratch harness, not committed, replaced ``detailed_route`` by a report of
slew and capacitance violators on the global-route estimate and a stop, so
the trial judges the new step before routing (peak 3.7 GB)::

   after the Vt swaps, extracted: setup 6.5 ps (TNS 0.0) at SS, 185.7 ps at FF; hold 26.6 ps at SS, 1.9 ps at FF; 1 slew and 0 capacitance violations
   round 1: 1 drivers of nets over a limit, 1 sized up, 0 given a buffer
   round 1: 1 resized cells moved by the legalizer, given back their master and place; 1 of their nets given a buffer
   round 1: 135 instances new, resized or moved, 32815 held in place; 288 nets routed again
   round 1: 29840 nets held in place, 4027 with wires over a changed cell left to the router, 29 with a latent wire end routed anew

The estimate after the incremental global route showed no slew or
capacitance violator, with many EST-0026 warnings (pins whose routes the
estimate lacks). The same steps as f4 up to the round, and the new buffer
``eco_buffer_1_r0``: the routed result is judged by release-1b's ECO build.

release-1b
==========

The ECO build of the release run release-1b (run record "Clean builds: make
signoff from a fresh clone", section "Release run (release-1b)"), by make at
014edc1 on the signed-off databases (partition MD5 ``1a427c37...``, top
``963a0bd6...``). The partition's stage (23:13 to 23:16, 3 threads) gave
trial shard-eco-f1's database byte for byte (MD5 ``d378bcfa...``), 114 Vt
swaps and nothing else. The top's stage (01:17 to 02:10, 12 threads, peak
25.2 GB) on the partition's ECO views::

   Vt swaps on the routed wires: 119 instances, 15 of them drivers of nets over a limit
   after the Vt swaps, extracted: setup 6.5 ps (TNS 0.0) at SS, 185.7 ps at FF; hold 26.6 ps at SS, 1.9 ps at FF; 1 slew and 0 capacitance violations
   round 1: 1 resized cells moved by the legalizer, given back their master and place; 1 of their nets given a buffer
   round 1, detailed route: 0 violations; 29840 held wires kept exactly
   ECO, extracted: setup 9.3 ps (TNS 0.0) at SS, 185.2 ps at FF; hold 26.6 ps at SS, 9.3 ps at FF; 0 slew and 0 capacitance violations
   against the signed-off database: 126 cells resized, 128 added, 0 removed, 0 moved; 317 nets routed again in 1 rounds; 0 banned instances

The router went 668, 121, 122, 10, 1, 1 and 0 over seven iterations. Both
ECO levels gave SIGNOFF PASS with ``--release`` (30 and 31 passed); the
top's sign-off read setup +9.3 ps, hold +10.0 ps (FF), 0 pins over a slew
limit, and ``frozen``: 126 cells resized, 128 added, 0 removed, 0 moved,
361 nets routed again. Flat timing on the ECO build failed by 2.0 ps on a
path into ``u_shard1`` that the stage's timing reads at +12.9 ps through the
partition's model (document "Kit-update ECO record", section "The ECO build
of release run release-1b").

top-eco-g1
==========

The top's stage at 3358e7e (20 ps more setup uncertainty at the partitions'
clock pins), by hand at 12 threads on release-1b's signed-off top and the
partition's ECO views of the same build, written to a scratch folder, from
03:11::

   setup figures count 20 ps more uncertainty at the partitions' clock pins (48 ps)
   signed off, raised capacitance: setup -54.1 ps (TNS -1406.0) at SS, 179.0 ps at FF; hold 26.6 ps at SS, 1.9 ps at FF; 26 slew and 0 capacitance violations
   Vt swaps on the routed wires: 152 instances, 15 of them drivers of nets over a limit
   after the Vt swaps, extracted: setup 6.5 ps (TNS 0.0) at SS, 185.7 ps at FF; hold 26.6 ps at SS, 1.9 ps at FF; 1 slew and 0 capacitance violations

With the paths into the partitions held 20 ps tighter, 152 Vt swaps (119
in release-1b) brought setup back to the same +6.5 ps.

The round changed the same 135 instances and routed 288 nets again; the
router went 668, 121, 122, 10, 1, 1 and 0 (03:11 to 03:55)::

   round 1, detailed route: 0 violations; 29840 held wires kept exactly
   ECO, extracted: setup 9.3 ps (TNS 0.0) at SS, 185.2 ps at FF; hold 26.6 ps at SS, 9.3 ps at FF; 0 slew and 0 capacitance violations
   against the signed-off database: 159 cells resized, 128 added, 0 removed, 0 moved; 317 nets routed again in 1 rounds; 0 banned instances

GDS by the flow's ``def2stream.py`` as make writes it, then sign-off from
the repository's root (03:55 to 04:23) on a folder of links to the trial and
release-1b's build, its output folder beside a link to release-1b's
partition ECO run, so that ``levels`` finds the partition's run::

   signoff run signoff/fulmar_em_eco.toml -j 8 -D build=FOLDER --out OUT/fulmar_em_eco
   PASS  frozen       6 of 6 items passed, 144 s
   PASS  electrical   13 of 13 items passed, 178 s
   PASS  slack        36 of 36 items passed, 179 s
   PASS  drc          3 of 3 items passed, 1676 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fulmar_em_eco: 31 passed; not applicable: antenna, rebuilt, faults

Flat timing on that run and release-1b's partition ECO run
(``FLAT_TOP=OUT/fulmar_em_eco FLAT_PARTITION=... bash
scripts/flat_timing.sh``, 04:23 to 04:27)::

   func   SS      setup  +0.009    0.000     +0.009   +0.000      +0.009    +0.021  +0.015  +0.014
   func   FF      hold   +0.010    0.000     +0.010   -0.000      +0.010    +0.070  +0.013  +0.010
   flat_timing: PASS

The paths into the partitions read +21 ps flat against -2 ps in
release-1b. Sign-off's figures: setup +9.3 ps, hold +10.0 ps, 166.91 mW
(estimate), ``frozen`` 159 resized, 128 added, 0 moved, 361 nets routed
again.

release-1c
==========

The ECO build of release run release-1c (run record "Clean builds: make
signoff from a fresh clone", section "Release run (release-1c): release
1.0"), by make at e92e588 on the same signed-off databases. The partition's
stage (04:44 to 04:47) gave release-1b's database byte for byte (MD5
``d378bcfa...``). The top's stage (04:50 to 05:42, 12 threads, the router's
peak 25.0 GB) gave trial top-eco-g1's database byte for byte (MD5
``e5a84d4c...``), with the same log: 152 Vt swaps, one round, the router
at 0 violations after seven iterations, every held wire kept::

   ECO, extracted: setup 9.3 ps (TNS 0.0) at SS, 185.2 ps at FF; hold 26.6 ps at SS, 9.3 ps at FF; 0 slew and 0 capacitance violations
   against the signed-off database: 159 cells resized, 128 added, 0 removed, 0 moved; 317 nets routed again in 1 rounds; 0 banned instances

SIGNOFF PASS with ``--release`` at both levels (30 and 31 passed), and flat
timing PASS on the ECO build (setup +9 ps at SS, +21 ps into the
partitions; hold +10 ps at FF).
