================================
Flat timing across the hierarchy
================================

The top's sign-off times the four partitions by their Liberty views, so a
path inside a partition, or across its edge, is judged by the view alone. The
flat run times the whole chip as one netlist instead: the top's final netlist
with the partition's netlist linked under u_shard0 to u_shard3, the top's SPEF,
and the partition's SPEF under each copy. It reads the top's SDC of one mode
with the clock tree taken as built and every clock propagated, and the cell
and memory libraries of one corner.

``bash scripts/flat_timing.sh`` runs ``scripts/flat_timing.tcl`` in OpenSTA
once for each mode (``func``, ``shift``) and corner (SS, FF, and TT where the
kit has its libraries), two sessions at a time with 4 threads each. It reads
both levels' sign-off outputs under ``build/signoff/`` and writes, under
``build/flat_timing/``, a folder for each mode and corner (``sta.log``,
``summary.json``, ``paths.rpt`` with the worst path of each group in full) and
``table.rst``, which sets the flat worst slack beside the top's own figure
(``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` in the top's
``report.json``). The run passes only when every session ends cleanly, every
figure is found and no flat setup or hold slack is negative.

Paths are grouped by where their worst path to each endpoint starts and ends:

.. list-table::
   :header-rows: 1

   * - Group
     - Start
     - End
   * - top
     - top register or port
     - top register or port
   * - into
     - top register or port
     - partition register
   * - out_of
     - partition register
     - top register or port
   * - inside
     - partition register
     - register of the same partition
   * - across
     - partition register
     - register of another partition

Guards
======

A session stops with an error, and the run fails, on any of these:

- a missing netlist, SPEF, library, SDC or report (the driver lists every
  missing file before it starts a session);
- a SPEF whose ``*DESIGN`` is not the level it stands for;
- a warning while a SPEF is read (a net or pin that the netlist lacks);
- a partition copy that is not linked to the partition's netlist, or any cell
  with signal pins and no timing view;
- a driver with loads and no parasitics, or with parasitics that miss some of
  its loads (``report_parasitic_annotation``). Drivers without any load (tree
  dummy loads, unread memory outputs, unread ports) are counted and left out.

The order of the SPEF files matters. OpenSTA stitches a net that crosses a
partition's edge from both files only when the top's file is read first. In
a first draft the top's file was read a second time after the SDC, and the
stitched nets lost their partition half::

   Found 1735 unannotated drivers.
   Found 2109 partially unannotated drivers.

On one rebuild net (``rb_bucket[6]`` into u_shard2 and u_shard3) the driver
then saw 15.2 fF instead of 16.8 fF, with no wire delay into the partition.
The script now reads the top's file once, before the partitions', and the
partial count is held at zero. The SDC is read after the parasitics, because
it picks its port reference registers by the clocks' mean arrival. Read before
them, it took a memory clock pin inside u_shard0 as the reference of core_clk.

Mechanics test
==============

The script was written before either level was routed, so it was tried on
what placement gives. This is a test of the mechanics only, and none of its slack
figures says anything about the design:

- partition netlist written by ``write_verilog`` from the stitched partition
  database (clock tree built, chains stitched), top netlist from the top's
  detailed placement, which has no clock tree yet;
- SPEF of each level from ``estimate_parasitics -placement -spef_file`` in a
  scratch OpenROAD session, one file per level used for all three corners;
- the top's early sign-off report in place of a full one, since no full run
  exists.

The flat netlist holds about 136,000 cells besides taps (26,000 at the top and
27,500 in each partition). Each session took 61 to 70 s and about 2 GB, and
the six sessions took 201 s. Every session linked both netlists and annotated
every loaded driver::

   parasitics: 1735 unloaded drivers without parasitics, 0 loaded ones, 0 partly annotated
   func SS setup: WNS -9110.1 ps, TNS -63299703.7 ps, 52681 endpoints
     group   endpoints   failing   worst (ps)  worst path
     top         10488      6681      -9110.1  g_port[3].u_ingress/head_valid_reg/QN -> g_port[3].u_ingress/_854_/ENA
     into         3004      2746      -8960.7  u_route/request_mhash[5]_reg/QN -> u_shard0/g_lane[0].u_lane/input_mhash[5]_reg/D
     out_of       1093      1089      -7630.7  u_shard3/g_lane[1].u_lane/result_port_reg/QN -> g_port[2].u_landing/g_entry[9].u_gate.u_icg/ENA
     inside      38096     16040      -2568.3  u_shard3/g_lane[0].u_lane/grant_mhash[11]_reg/QN -> u_shard3/g_lane[0].u_lane/u_queue/read_pointer[2]_reg/D
     across          0         0            -

The slack is many nanoseconds short because core_clk still drives every top
register and the four partition clock pins through one unbuffered net (1.58 pF
at the port, and slews of 12 to 34 ns). The run ended as it must on this data::

   flat_timing: build/signoff/fulmar_em.early/report.json has no setup_slack_func_SS_ns or setup_slack_func_slow_ns
   flat_timing: func SS setup: flat WNS -9.110 ns
   ...
   flat_timing: FAIL

Bad inputs
==========

Each of these failed the run:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - partition folder holding the top's SPEF (``tests/cases/flat_timing_wrong_spef.sh``)
     - ``SS.spef is the SPEF of fulmar_em, not of fulmar_shard``, in every session
   * - partition folder without the FF and TT SPEF
     - ``missing input .../parasitics/FF.spef`` and ``TT.spef``, before any session
   * - no sign-off report
     - ``missing input .../fulmar_em/report.json``, before any session
   * - partition SPEF from the placed partition, before its tree and hold buffers
     - ``11560 warnings reading .../SS.spef (-path u_shard0 ...)``
   * - partition netlist without the fulmar_shard module
     - ``u_shard0 is not linked to the partition's netlist``

Not run yet
===========

- The flat run on routed, extracted data of both levels, and with it every
  figure in ``table.rst``. It needs both levels' full sign-off runs.
- The comparison with the top's own figures was tried only on a report without
  them (the early run) and on a hand-written report with artificial figures,
  which checked that both the report's own figure list and each check's are
  read. The partition's full run since then names its figures
  ``setup_slack_func_SS_ns`` and so on, as the script expects; the top has no
  full run yet.
- The SPEF of a full sign-off run comes from extraction, not from placement
  estimates, and may bring messages that the estimated files did not.
