Clean build: make signoff from a fresh clone (run clean-1)
==========================================================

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

State when this record was written (2026-12-25, 04:50)
------------------------------------------------------

The top's detailed routing had not ended, so the top's repair stage,
finish, GDS and sign-off, the own checks and the ECO part of the recipe had
not run. The session that started the build ends before the rest can run,
which stops the build; its folder keeps every finished stage, and the next
``make signoff`` in the same clone goes on from the top's global-routed
database, since every stage's stamp follows content. This is not yet a
clean build with SIGNOFF PASS at both levels.
