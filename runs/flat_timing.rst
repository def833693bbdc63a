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

First run on both levels' final data (top-snap-3)
=================================================

``FLAT_TOP=<scratch folder>/signoff/fulmar_em bash scripts/flat_timing.sh``
on the scratch sign-off run top-snap-3 of the top (run top-route-3's routed
database, finished without the repair stage; run record "Top clock tree and routing") and the
partition's signed-off run route-5, 4 threads a session, 203 s for six
sessions. Its first attempt ran every session and then stopped in the
comparison with ``TypeError: unsupported operand type(s) for -: 'float' and
'dict'``: sign-off 1.6d gives a check's figures as records
(``{'value': -0.047943, 'recorded': False, 'scale': None}``), which the
script had let overwrite the report's own numbers. It now takes numbers
only, the report's own list last. The run's table (slack in ns)::

   =====  ======  =====  ========  ==========  =======  ==========  ========  ======  ======  ======
   mode   corner  check  flat WNS  flat TNS    top WNS  flat - top  top only  into    out of  inside
   =====  ======  =====  ========  ==========  =======  ==========  ========  ======  ======  ======
   func   SS      setup  -0.065    -11.917     -0.048   -0.017      -0.048    +0.020  -0.065  +0.010
   func   SS      hold   +0.016    0.000       +0.016   +0.000      +0.016    +0.101  +0.138  +0.028
   func   FF      setup  +0.175    0.000       +0.196   -0.021      +0.175    +0.326  +0.207  +0.243
   func   FF      hold   +0.002    0.000       +0.002   -0.000      +0.002    +0.011  +0.070  +0.007
   func   TT      setup  +0.129    0.000       +0.150   -0.021      +0.129    +0.216  +0.140  +0.194
   func   TT      hold   +0.012    0.000       +0.012   -0.000      +0.012    +0.044  +0.096  +0.018
   shift  SS      setup  -6.219    -96777.083  -5.459   -0.760      -5.478    -6.219  +7.510  +9.067
   shift  SS      hold   +0.016    0.000       +0.016   +0.000      +0.016    +0.101  +0.138  +0.028
   shift  FF      setup  -3.845    -64280.990  -3.362   -0.483      -3.370    -3.845  +7.689  +9.300
   shift  FF      hold   +0.002    0.000       +0.002   -0.000      +0.002    +0.011  +0.070  +0.007
   shift  TT      setup  -4.683    -75762.866  -4.101   -0.582      -4.113    -4.683  +7.622  +9.251
   shift  TT      hold   +0.012    0.000       +0.012   -0.000      +0.012    +0.044  +0.096  +0.018
   =====  ======  =====  ========  ==========  =======  ==========  ========  ======  ======  ======

The run fails (``flat_timing: FAIL``) on four setup figures. What it shows
beyond the top's own sign-off:

- Paths out of the partitions miss at SS in func: 474 of 2,079 endpoints,
  worst -64.7 ps, TNS -11.7 ns, from
  ``u_shard3/g_lane[0].u_lane/result_valid_reg/QN`` to
  ``g_port[0].u_landing/g_entry[9].u_gate.u_icg/ENA``. The top's own run,
  which times the partitions by their Liberty views, finds only its 23
  top-to-top misses (worst -48.0 ps), so the partition's view is optimistic
  on its outputs by at least 65 ps at SS; at FF and TT the flat setup is
  21 ps below the top's figure.
- Hold agrees with the top's own figures at every corner (+2.0 ps at FF).
  Paths inside the partitions keep +10.0 ps of setup and +7.0 ps of hold in
  the flat run, against +9.3 ps and +8.4 ps in the partition's own run.
- Shift setup is 0.5 to 0.8 ns worse flat than in the top's own run, on the
  paths from ``scan_en`` into the partitions (-6.219 ns at SS), through the
  same chain of buffers on the top's ``scan_en`` net.

Run on the flow's own final databases (top-route-5)
===================================================

``make flat-timing`` on the sign-off runs of route-6 (partition) and
top-route-5 (top), the partition's views written with their wires and one
corner a session. Each of the six sessions took about 95 s. Table
(``build/flat_timing/table.rst``, slack in ns)::

   =====  ======  =====  ========  ========  =======  ==========  ========  ======  ======  ======
   mode   corner  check  flat WNS  flat TNS  top WNS  flat - top  top only  into    out of  inside
   =====  ======  =====  ========  ========  =======  ==========  ========  ======  ======  ======
   func   SS      setup  -0.019    -0.095    +0.009   -0.027      -0.016    -0.019  -0.003  +0.011
   func   SS      hold   -0.029    -0.029    +0.010   -0.039      -0.029    +0.146  +0.042  +0.028
   func   FF      setup  +0.161    0.000     +0.189   -0.028      +0.213    +0.315  +0.161  +0.243
   func   FF      hold   -0.010    -1.247    +0.002   -0.012      -0.010    +0.050  +0.023  +0.008
   func   TT      setup  +0.095    0.000     +0.137   -0.042      +0.127    +0.191  +0.095  +0.194
   func   TT      hold   -0.003    -0.013    +0.015   -0.018      -0.003    +0.086  +0.036  +0.018
   shift  SS      setup  +0.630    0.000     +0.630   -0.000      +0.630    +3.944  +7.479  +9.068
   shift  SS      hold   -0.029    -0.029    +0.010   -0.039      -0.029    +0.146  +0.042  +0.028
   shift  FF      setup  +0.795    0.000     +0.795   +0.000      +0.795    +5.652  +7.643  +9.300
   shift  FF      hold   -0.010    -1.247    +0.002   -0.012      -0.010    +0.050  +0.023  +0.008
   shift  TT      setup  +0.737    0.000     +0.737   +0.000      +0.737    +5.041  +7.577  +9.251
   shift  TT      hold   -0.003    -0.013    +0.015   -0.018      -0.003    +0.086  +0.036  +0.018
   =====  ======  =====  ========  ========  =======  ==========  ========  ======  ======  ======

The run fails (``flat_timing: FAIL``) on func setup at SS and on hold at
every corner:

- Setup at SS, -18.6 ps on 5 endpoints into the partitions
  (``u_route/request_tag[10]_reg/QN`` to
  ``u_shard3/g_lane[0].u_lane/input_tag[10]_reg/D``), -15.5 ps on 4 top
  endpoints (``lk3_rsp_action[8]_reg/QN`` to the output port
  ``lk3_rsp_action[8]``) and -3.3 ps on one path out of a partition to
  ``scan_out[4]``. The top's own run reads +8.9 ps. The paths into the
  partitions are 27 ps worse flat: the partition's view still does not
  give the capture registers' clock arrival exactly.
- Hold: -28.9 ps at SS (``scan_in[7]`` to
  ``g_port[1].u_landing/g_entry[8].stored[11]_reg/SI``), -10.4 ps at FF on
  282 endpoints (lookup key inputs such as ``lk1_req_key[94]`` to
  ``g_port[1].u_ingress/head_key[94]_reg/D``) and -3.0 ps at TT
  (``scan_in[2]`` to ``u_reset_tree.u_sync.meta_reg/SI``). The worst hold
  miss at each corner starts at an input port (the other failing endpoints
  were not listed one by one); the groups into, out of and inside the
  partitions meet hold at every corner.
  The ports' delays count from the clock arrival of a reference register,
  the one nearest the mean arrival; flat, that register is a partition's
  (``u_shard1/g_lane[0].u_lane/read_request[14]_reg/CLK`` at SS, 496 ps,
  where the top's landing-pool register captures at 646 ps), so the port
  budgets differ from the top's own run, which reads +9.8 ps on the same
  SS path. Whether the flat reference or the top's is the right one for the
  chip's integrator has not been settled; the misses stand as found.
- Paths inside the partitions keep +10.6 ps of setup and +2.8 ps of hold
  at SS flat (+8 ps of hold at FF).


Misses of top-route-5 by class
==============================

Each class below was worked on the sign-off runs of top-route-5 and route-6.
A scratch flat session and a scratch hierarchical session (the top's final
database with the partition's slow view) gave the figures.

Clock balance between the levels
--------------------------------

Flat, at SS, the top's 5,319 registers take core_clk at 571.1 ps on average.
The partitions' registers take it at 546.8, 523.8, 508.1 and 499.0 ps
(u_shard0 to u_shard3), so each copy ran 24 to 72 ps early. Less the arrival
at each copy's clock pin (303.1, 273.1, 252.2 and 245.0 ps), the partition's
own mean latency is 244 to 256 ps. The view gave the tree builder
``max_clock_tree_path`` of 264.8 ps (rise) and 298.0 ps (fall), which is the
latest register's latency, and the builder balanced the pins to their mean of
281.4 ps. The balance was also coarse: after the top's tree the four pins
stood -41.2 to +12.6 ps from the top's registers by the builder's own figure.

The view now records the partition registers' mean latency at each corner
(246.1 ps at SS and 152.9 ps at FF on route-6), and the top's tree gives each
copy a driver of its own at its clock pin and delay buffers ahead of it until
the copy's mean meets the top's within half a buffer. In top-route-6 that
took 10 buffers and left the copies at -4.7 to +9.4 ps at SS and +6.3 to
+19.6 ps at FF after the tree's repair (estimated wires).

Port reference
--------------

``scripts/flat_timing.tcl`` now leaves the partitions' registers out while
the SDC picks its reference register, as in the top's own run, where the
partitions are timing views. On the same data the flat hold equals the top's
own figure at every corner, and the top's own paths and the paths out of the
partitions pass:

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - reference among all registers
     - reference among the top's registers
   * - hold, SS
     - -28.9 ps (scan_in[7])
     - +10.2 ps (top's own run +10.0 ps)
   * - hold, FF
     - -10.4 ps, 282 endpoints
     - +1.5 ps (top's own run +1.5 ps)
   * - hold, TT
     - -3.0 ps
     - +15.2 ps (top's own run +15.0 ps)
   * - setup SS, top group
     - -15.5 ps (lk3_rsp_action[8])
     - +8.9 ps
   * - setup SS, out of the partitions
     - -3.3 ps (scan_out[4])
     - +38.4 ps
   * - setup SS, into the partitions
     - -18.6 ps
     - -18.6 ps

The reference registers at SS were
``u_shard1/g_lane[0].u_lane/read_request[14]_reg`` before and
``g_port[2].u_ingress/head_key[99]_reg`` after.

Into the partitions
-------------------

On ``u_route/request_tag[10]_reg`` to ``u_shard3/.../input_tag[10]_reg`` the
top's own run read +87.0 ps and the flat run -18.6 ps. The view's setup
arc at that pin is a scalar -86.5 ps, taken with the partition's input
driven at the few ps of slew that the view session gave it. The top drove
the pin at 717.9 ps of slew through 235 ps of wire, and the partition's
first buffer (hold5853) took 131 ps at that slew. The partition's input
pins had no slew limit in the view, so neither the top's repair nor its
sign-off saw this. Over all 3,064 partition input pins the top's slews were
291 ps at the median, 486 ps at the 90th percentile and 865 ps at worst.
The clock pin was driven at 101.7 ps.

The views are now written without driving cells and with 150 ps of slew at
every data input and 40 ps at the clock pin, and each input pin carries that
slew as its ``max_transition``, so the top must deliver it. The arc at the
same pin became -70.7 ps. The top rebuilt with these views (top-route-6)
had not finished at this record's commit.

Sixth run
=========

``bash scripts/flat_timing.sh`` on the final databases of top-route-6 and
route-6, with the parasitics of their sign-off runs (331 s for both modes at
three corners, 4 threads)::

   =====  ======  =====  ========  ========  =======  ==========  ========  ======  ======  ======
   mode   corner  check  flat WNS  flat TNS  top WNS  flat - top  top only  into    out of  inside
   =====  ======  =====  ========  ========  =======  ==========  ========  ======  ======  ======
   func   SS      setup  -0.007    -0.012    -0.000   -0.007      -0.000    -0.007  +0.024  +0.015
   func   SS      hold   +0.026    0.000     +0.025   +0.000      +0.026    +0.123  +0.060  +0.028
   func   FF      setup  +0.153    0.000     +0.153   +0.000      +0.153    +0.413  +0.174  +0.243
   func   FF      hold   +0.001    0.000     +0.001   -0.000      +0.001    +0.036  +0.016  +0.010
   func   TT      setup  +0.110    0.000     +0.110   +0.000      +0.110    +0.271  +0.116  +0.194
   func   TT      hold   +0.017    0.000     +0.017   -0.000      +0.017    +0.068  +0.032  +0.018
   shift  SS      setup  +0.656    0.000     +0.656   +0.000      +0.656    +4.061  +7.507  +9.072
   shift  SS      hold   +0.026    0.000     +0.025   +0.000      +0.026    +0.123  +0.060  +0.028
   shift  FF      setup  +0.801    0.000     +0.801   +0.000      +0.801    +5.786  +7.656  +9.300
   shift  FF      hold   +0.001    0.000     +0.001   -0.000      +0.001    +0.036  +0.016  +0.010
   shift  TT      setup  +0.749    0.000     +0.749   -0.000      +0.749    +5.173  +7.598  +9.251
   shift  TT      hold   +0.017    0.000     +0.017   -0.000      +0.017    +0.068  +0.032  +0.018
   =====  ======  =====  ========  ========  =======  ==========  ========  ======  ======  ======
   flat_timing: func SS setup: flat WNS -0.007 ns
   flat_timing: FAIL

Against top-route-5, every class moved as the changes meant:

- into the partitions: setup at SS -18.6 ps to -7.1 ps (3 endpoints,
  -11.6 ps in all). The worst path, ``u_route/request_key[31]_reg`` to
  ``u_shard1/g_lane[0].u_lane/input_key[31]_reg/D``, reaches the pin at
  100.3 ps of slew, within the view's 150 ps, but through four BUFx2 and
  BUFx3 of the resizer at 150 to 247 ps of slew (about 560 ps from the
  launching register to the pin). Hold into the partitions is +123 ps at SS;
- clock balance: the copies' registers and the top's registers now meet in
  the flat run; hold inside the partitions is +28 ps at SS and +10 ps at FF,
  and out of the partitions +60 ps and +16 ps;
- the top's own paths: -0.5 ps on ``lk3_rsp_tag[4]_reg`` to ``lk3_rsp_tag[4]``,
  the same path as the top's own sign-off miss (-0.36 ps);
- hold equals the top's own figure at every corner (+1 ps at FF).

The top's own run and the flat run were not compared path by path on the
boundary; the ``flat - top`` column compares the worst figures only.

Seventh run (clean-2)
=====================

``FLAT_OUTPUT=build/flat_timing_hand bash scripts/flat_timing.sh`` in the
clean build clean-2's clone, on the final databases of both levels and the
parasitics of their sign-off runs (``SIGNOFF PASS`` at both levels), run by
hand beside the make's own checks (275 s for both modes at three corners,
4 threads)::

   =====  ======  =====  ========  ========  =======  ==========  ========  ======  ======  ======
   mode   corner  check  flat WNS  flat TNS  top WNS  flat - top  top only  into    out of  inside
   =====  ======  =====  ========  ========  =======  ==========  ========  ======  ======  ======
   func   SS      setup  +0.012    0.000     +0.013   -0.001      +0.013    +0.012  +0.033  +0.015
   func   SS      hold   +0.025    0.000     +0.025   +0.000      +0.025    +0.135  +0.093  +0.028
   func   FF      setup  +0.204    0.000     +0.203   +0.001      +0.212    +0.386  +0.204  +0.243
   func   FF      hold   +0.006    0.000     +0.006   +0.000      +0.006    +0.066  +0.018  +0.010
   func   TT      setup  +0.141    0.000     +0.139   +0.002      +0.143    +0.256  +0.141  +0.194
   func   TT      hold   +0.017    0.000     +0.017   -0.000      +0.017    +0.093  +0.044  +0.018
   shift  SS      setup  +0.670    0.000     +0.670   +0.000      +0.670    +4.142  +7.520  +9.072
   shift  SS      hold   +0.025    0.000     +0.025   +0.000      +0.025    +0.135  +0.093  +0.028
   shift  FF      setup  +0.809    0.000     +0.809   +0.000      +0.809    +5.831  +7.686  +9.300
   shift  FF      hold   +0.006    0.000     +0.006   +0.000      +0.006    +0.066  +0.018  +0.010
   shift  TT      setup  +0.759    0.000     +0.759   +0.000      +0.759    +5.232  +7.623  +9.251
   shift  TT      hold   +0.017    0.000     +0.017   -0.000      +0.017    +0.093  +0.044  +0.018
   =====  ======  =====  ========  ========  =======  ==========  ========  ======  ======  ======
   flat_timing: PASS

Every class passes at every corner in both modes. Against top-route-6:

- into the partitions: setup at SS from -7.1 ps to +12.0 ps. The top's
  registers and the far copies now share the trunk's first buffers, and
  the partitions' pins are driven by buffers of their own from the
  placement stage (the specification, "Timing closure rules"); the top's
  own figure (+13.0 ps) and the flat one differ by 1 ps, within the 5 ps
  that the first class asked of boundary paths;
- the top's own paths: setup +13.0 ps at SS (-0.5 ps on top-route-6), equal
  to sign-off's;
- hold: +6.3 ps at FF, the top's own figure; out of the partitions +18 ps
  and inside them +10 ps at FF;
- the flat run and the top's own sign-off agree within 2 ps at every
  corner and mode.


Eighth run (release-2)
======================

``make own-checks`` in the release run release-2, on the top laid out again
from commit 012901f's RTL and the partition's final database of release 1.0,
with the parasitics of both levels' sign-off runs (``SIGNOFF PASS`` with
``--release`` at both levels; 376 s for both modes at three corners)::

   =====  ======  =====  ========  ========  =======  ==========  ========  ======  ======  ======
   mode   corner  check  flat WNS  flat TNS  top WNS  flat - top  top only  into    out of  inside
   =====  ======  =====  ========  ========  =======  ==========  ========  ======  ======  ======
   func   SS      setup  +0.000    0.000     +0.000   -0.000      +0.000    +0.004  +0.046  +0.015
   func   SS      hold   +0.027    0.000     +0.027   +0.000      +0.027    +0.139  +0.098  +0.028
   func   FF      setup  +0.214    0.000     +0.214   +0.000      +0.220    +0.391  +0.214  +0.243
   func   FF      hold   +0.009    0.000     +0.009   +0.000      +0.009    +0.063  +0.023  +0.010
   func   TT      setup  +0.158    0.000     +0.158   +0.000      +0.158    +0.259  +0.162  +0.194
   func   TT      hold   +0.018    0.000     +0.018   +0.000      +0.018    +0.090  +0.050  +0.018
   shift  SS      setup  +0.675    0.000     +0.675   -0.000      +0.675    +4.121  +7.528  +9.072
   shift  SS      hold   +0.027    0.000     +0.027   +0.000      +0.027    +0.139  +0.098  +0.028
   shift  FF      setup  +0.810    0.000     +0.810   +0.000      +0.810    +5.808  +7.696  +9.300
   shift  FF      hold   +0.009    0.000     +0.009   +0.000      +0.009    +0.063  +0.023  +0.010
   shift  TT      setup  +0.761    0.000     +0.761   -0.000      +0.761    +5.207  +7.644  +9.251
   shift  TT      hold   +0.018    0.000     +0.018   +0.000      +0.018    +0.090  +0.050  +0.018
   =====  ======  =====  ========  ========  =======  ==========  ========  ======  ======  ======

Every class passes at every corner in both modes, and the flat run and the
top's own sign-off differ by less than half a picosecond at every corner
and mode. The worst setup paths at SS (``sta.log``):

- the top's own: +0.3 ps, memory ``u_control.u_rebuild/u_shadow3/u_mem``
  read data to ``u_control.u_rebuild/shadow_good_reg``, equal to sign-off's;
- into the partitions: +4.0 ps, ``u_route/request_key[18]_reg`` to
  ``u_shard1/g_lane[0].u_lane/input_key[18]_reg`` (clean-2: +12.0 ps);
- out of the partitions +45.6 ps, inside them +14.8 ps.

Hold is +8.5 ps at FF on the top's own paths (into the partitions +63.0 ps,
out of them +23 ps, inside +10 ps).
