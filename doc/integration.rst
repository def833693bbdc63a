===========================
Fulmar-EM integration notes
===========================

The chip integrates ``fulmar_em`` as one hard block. It holds four copies of
the hardened partition ``fulmar_shard`` (``u_shard0`` to ``u_shard3``) and
four shadow SRAMs. The top's netlist instantiates the partition as a module,
so both levels are handed off, each with its own layout, abstract, netlist,
constraints, and a timing model and parasitics at each corner. Ports and
registers are described in the document "Fulmar-EM interface", and the
design in the document "Fulmar-EM block specification".

Views
=====

``make handoff`` writes the views of both levels into
``build/handoff/LEVEL/`` from each level's final database and GDS
(``build/LEVEL/final.odb`` and ``final.gds``). ``make handoff-fulmar_shard``
writes the partition's alone, and ``make handoff-fulmar_em`` writes the top's
with the partition's beside them. The rules are in ``mk/handoff.mk``, and
``scripts/handoff_views.tcl`` writes every view but the GDS, which is copied.
Each corner is written in an OpenROAD session of its own, because with
several corners loaded the fast model takes the slow corner's clock to
output and hides hold misses at the level above. The abstract and netlist
come from one more session without a corner, and each mode's constraints
from a session of their own (see `Port budgets and their reference`_).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - the layout, with the kit's cells and, at the top, the partition's layout merged in
   * - ``LEVEL.lef``
     - abstract: outline, signal and supply pins, and every layer blocked inside the outline
   * - ``LEVEL.v``
     - netlist without taps and fillers (every cell that has supply pins only)
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode, with the reference registers of the port budgets written in
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics extracted with the kit's rules
   * - ``LEVEL_slow.latency``, ``_typical.latency``, ``_fast.latency``
     - each clock's latency at the level's own registers and its reference register (see `Clock latency`_)

The top's netlist instantiates ``fulmar_shard`` four times and
``fakeram_256x128`` four times. The partition's netlist instantiates
``fakeram_256x128`` four times and ``fakeram7_256x32`` twice. The memories'
views are the kit's own and are not copied. The kit ships no layout for them,
so they are empty cells in both GDS files.

The kit has one set of extraction rules, which serves every corner, so the
three SPEF files of a level hold the same values.

Each target ends with ``scripts/check_handoff.py``, which fails when a view
is missing or empty, when a model lacks a cell named after the level or any
port of the level's netlist, when the abstract lacks the level's macro or a
pin for any port, when a SPEF names another design or a latency file has
no ``core_clk`` figure, and when the top's
netlist instantiates a block that is not handed off beside it. It also
fails when a pin or obstruction rectangle of an abstract lies outside the
abstract's ``SIZE``, when a latency file names no reference register for one
of its clocks, and when a hand-off SDC still calls ``at_mean_arrival``,
names a file of the sign-off command, or takes a reference register other
than the one in the slow corner's latency file. It was seen
to fail on a broken copy of the hand-off folder, in which the partition's
fast model had ``rb_done`` renamed, its abstract had lost the ``scan_en``
pin, the top's typical SPEF was empty and its GDS missing::

   check_handoff fulmar_shard: fulmar_shard_fast.lib: lacks 1 of 963 ports, first ['rb_done']
   check_handoff fulmar_shard: fulmar_shard.lef: lacks 1 of 963 ports, first ['scan_en']
   check_handoff fulmar_em: fulmar_em.gds: missing
   check_handoff fulmar_em: fulmar_em_typical.spef: empty
   check_handoff: FAIL

With the GDS and SPEF back and the top's model and abstract renamed to
another cell, it reported ``no cell fulmar_em`` and ``no MACRO fulmar_em``.
Run on the top alone, it reported that ``fulmar_em.v`` instantiates
``fulmar_shard``, which is not handed off beside it.

A second broken copy, of the hand-off of route-6 and top-route-5, held the
partition's functional constraints as the repository keeps them, one
partition obstruction 5 nm past the north edge, the top's shift SDC on the
typical corner's ``core_clk`` register, the top's fast latency file without
its ``cfg_clk`` reference, and one of the top's M9 pins back at 9 nm below
the outline::

   check_handoff fulmar_shard: fulmar_shard.func.sdc: still uses /opt/signoff
   check_handoff fulmar_shard: fulmar_shard.func.sdc: names no reference register
   check_handoff fulmar_shard: fulmar_shard.lef: 1 of 1023 rectangles outside SIZE 141.21 BY 127.44, first 'OBS LVTN RECT 0.54 0.175 141.21 127.445 ;'
   check_handoff fulmar_em: fulmar_em_fast.latency: no reference register for cfg_clk
   check_handoff fulmar_em: fulmar_em.shift.sdc: core_clk reference u_route/request_key[137]_reg/CLK, but fulmar_em_slow.latency has u_route/request_mhash[23]_reg/CLK
   check_handoff fulmar_em: fulmar_em.lef: 1 of 3174 rectangles outside SIZE 347.4 BY 299.976, first 'PIN VDD M9 RECT 344.8 -0.009 346.4 299.976 ;'
   check_handoff: FAIL

The ECO build is handed off by the same rules from its own databases and the
updated kit's Liberty and extraction rules::

   make handoff HANDOFF_BUILD=build/eco HANDOFF_KIT=build/kit_update

which writes ``build/eco/handoff/LEVEL/``. The memories keep the installed
kit's views, since the kit update does not change them.

Timing models
=============

A model is written by ``write_timing_model`` from the level's functional
constraints without their driving cells, which would otherwise count in
every arc. Data inputs are taken at 150 ps of slew and clock pins at 40 ps,
and the model states these slews as each input pin's ``max_transition``. Its
setup, hold and clock tree figures are scalar at those slews, so the chip
must keep every input within them. ``scan_en`` is left free, so the models
carry the shift mode's arcs too. The source latency is zero, and the model's
arcs count from the clock edge at the level's clock pin, with the level's
whole clock tree inside them.

On the final database of run route-6 the hand-off sessions wrote the
partition's models, abstract and netlist identical byte for byte to the
views that the top's stages and the top's sign-off read, and the same
parasitics.

The memories have a typical-corner Liberty only. Both levels time them at
every corner with a 10% derate, so every path through a memory, and every
figure in the models that rests on one, is an estimate.

The models carry no OCV derate. The hand-off sessions write them with the
derates off, and the clock tree arcs with them. The block's own sign-off
derates cell and net delays by 5% (10% on the memories), late on the
launching side and early on the capturing side, so every arc of a model is
optimistic by 5% of the clock latency inside it plus 5% of its data path.
The chip must add that at each corner, as a derate on the arcs or as
margin. The clock part alone, 5% of the mean register latency in `Clock
latency`_, is:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``fulmar_shard``
     - ``core_clk``
     - 12.3
     - 9.4
     - 7.6
   * - ``fulmar_em``
     - ``core_clk``
     - 26.9
     - 20.8
     - 17.2
   * - ``fulmar_em``
     - ``cfg_clk``
     - 8.4
     - 6.5
     - 5.3

Each setup, hold and clock-to-output arc needs its own data part on top of
this. On the path into the partition that the document
"Kit-update ECO record" follows (section "Paths into the partitions: fix
and trial"), the partition's model gave +12.9 ps where flat timing, derated
as the sign-off derates, gave -2.0 ps: 5% of 219.7 ps of capture clock and
149.3 ps of data. For the ECO build's models, take 5% of the ECO build's
latencies (second table below).

Clock latency
=============

The latency below is the clock's arrival at the level's own registers, from
the clock pin at 40 ps of slew, with the extracted parasitics. Memories and
partitions are not counted. The model's clock tree path gives the earliest
and the latest sink of any kind (rising edge).

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Registers
     - Mean (ps)
     - Min to max (ps)
     - Model's clock tree path (ps)
   * - ``fulmar_shard``
     - ``core_clk``
     - SS
     - 4,809
     - 246.1
     - 224.1 to 270.2
     - 220.1 to 274.6
   * - ``fulmar_shard``
     - ``core_clk``
     - TT
     - 4,809
     - 187.4
     - 169.9 to 205.1
     - 167.1 to 208.3
   * - ``fulmar_shard``
     - ``core_clk``
     - FF
     - 4,809
     - 152.9
     - 137.9 to 169.3
     - 135.7 to 172.7
   * - ``fulmar_em``
     - ``core_clk``
     - SS
     - 5,319
     - 538.0
     - 488.6 to 564.7
     - 481.5 to 578.9
   * - ``fulmar_em``
     - ``core_clk``
     - TT
     - 5,319
     - 415.4
     - 375.7 to 436.8
     - 370.6 to 442.1
   * - ``fulmar_em``
     - ``core_clk``
     - FF
     - 5,319
     - 343.8
     - 309.8 to 365.1
     - 305.8 to 369.6
   * - ``fulmar_em``
     - ``cfg_clk``
     - SS
     - 101
     - 168.6
     - 155.6 to 208.2
     - 153.0 to 211.0
   * - ``fulmar_em``
     - ``cfg_clk``
     - TT
     - 101
     - 129.1
     - 118.8 to 159.2
     - 117.0 to 161.1
   * - ``fulmar_em``
     - ``cfg_clk``
     - FF
     - 101
     - 106.1
     - 97.2 to 130.6
     - 95.8 to 132.0

The partition's rows come from run route-6, whose views and hand-off give
the same figures; every later build of the partition, the release run
release-2's included, is route-6's database byte for byte. The top's rows
were measured by the hand-off sessions (``make handoff``) on the final
database of the release run release-2, the top laid out from commit
012901f's RTL, with the partition's models of the same build.

The ECO build's views, written by release-2's ``make handoff
HANDOFF_BUILD=build/eco HANDOFF_KIT=build/kit_update`` on the updated kit
(12% more wire capacitance on M1 to M7), give a later clock:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Registers
     - Mean (ps)
     - Min to max (ps)
     - Model's clock tree path (ps)
   * - ``fulmar_shard``
     - ``core_clk``
     - SS
     - 4,809
     - 252.4
     - 229.5 to 277.6
     - 225.5 to 281.7
   * - ``fulmar_shard``
     - ``core_clk``
     - TT
     - 4,809
     - 192.2
     - 174.0 to 210.8
     - 171.2 to 214.4
   * - ``fulmar_shard``
     - ``core_clk``
     - FF
     - 4,809
     - 156.9
     - 141.1 to 174.4
     - 138.9 to 177.8
   * - ``fulmar_em``
     - ``core_clk``
     - SS
     - 5,319
     - 559.1
     - 508.5 to 585.4
     - 501.6 to 597.7
   * - ``fulmar_em``
     - ``core_clk``
     - TT
     - 5,319
     - 431.6
     - 390.9 to 453.9
     - 385.8 to 459.0
   * - ``fulmar_em``
     - ``core_clk``
     - FF
     - 5,319
     - 357.3
     - 322.2 to 379.4
     - 314.9 to 383.9
   * - ``fulmar_em``
     - ``cfg_clk``
     - SS
     - 101
     - 171.6
     - 158.2 to 213.7
     - 155.6 to 216.4
   * - ``fulmar_em``
     - ``cfg_clk``
     - TT
     - 101
     - 131.4
     - 120.6 to 163.5
     - 118.9 to 165.4
   * - ``fulmar_em``
     - ``cfg_clk``
     - FF
     - 101
     - 108.0
     - 98.7 to 134.0
     - 97.3 to 135.4

Both builds' views of release-2 pass ``scripts/check_handoff.py``
(``check_handoff: PASS`` for each build). A chip that integrates the ECO
build balances its tree to the ECO rows. The ECO build's hand-off
constraints name the ECO build's own reference registers at SS
(``core_clk``: ``g_port[0].u_egress.spill_action[16]_reg``; ``cfg_clk``:
``u_control.u_csr_cfg/reset_n_reg``).


The model's clock tree paths include each partition's own clock latency.
``write_timing_model`` picks the latest sink (and the earliest) with that
latency added, but writes the chosen sink's path without it. On clean-2's
top the latest sink at SS is a partition's clock pin, so the first
hand-off gave a ``max_clock_tree_path`` of 298.3 ps, below the 487.8 ps
minimum, and at FF a ``min_clock_tree_path`` of 173.5 ps. The hand-off
script therefore writes both arcs again from ``report_clock_latency
-include_internal_latency`` without derates, which leaves every arc that
was right unchanged to the last digit. The hand-off check fails a model
whose minimum lies above its maximum, or whose paths do not span its own
registers' latency. The top rows above come from these sessions.

Port budgets and their reference
================================

Every port budget of the top counts from the mean clock arrival at the top's
own registers, not from the clock pin. The repository's constraints take it
from ``at_mean_arrival``, which the sign-off command's ``sdc.tcl`` provides
(the constraints source it). It names as reference the register whose
latency is nearest the mean, leaving out memories and partitions. The flow's
stages and sign-off resolve it again in each session, on their own database.
The chip's tree must therefore treat the ``core_clk`` pin as a sink with the
mean latency of the table above. The model's latest clock tree path lies
41 ps beyond the mean at SS, and balancing to it would clock the top's
registers that much early.

The hand-off SDC carries the reference registers written in, so it needs no
``sdc.tcl``. Each mode is resolved in a session of its own, which reads the
slow corner's libraries and parasitics and then the mode's constraints with
their driving cells, in the order sign-off uses. Each ``at_mean_arrival``
call is replaced by the words that it returned, the ``source`` of
``sdc.tcl`` is dropped, and ``set_propagated_clock [all_clocks]`` is added
at the end, since ``at_mean_arrival`` propagates every clock on a built
tree. The file's header names the constraint file, the database and the
corner. On release-2's top the budgets read::

   set core_clock [list -clock [get_clocks core_clk] -reference_pin [get_pins {g_port[1].u_hash/mhash[8]_reg/CLK}]]
   set cfg_clock [list -clock [get_clocks cfg_clk] -reference_pin [get_pins {u_control.u_csr_cfg/reset_n_reg/CLK}]]

Each corner's latency file names the register that ``at_mean_arrival``
takes at that corner, found in the same way with that corner's libraries
and parasitics. For the partition these are the registers that its sign-off
took on route-6. They differ between corners, since many registers lie
within a fraction of a picosecond of the mean. The hand-off SDC keeps the SS
register at every corner. The table gives each register's latency against
the mean at each corner on route-6 and release-2's top, as sign-off's
session sees it (clock pin driven by ``BUFx2_ASAP7_75t_R``), measured by
``make handoff-figures`` (``scripts/handoff_figures.tcl``, one session a
corner, on the hand-off's own parasitics and the partition's hand-off
models; the figures go to ``build/handoff/figures.txt``). At TT
and FF the SS register of the top's ``core_clk`` arrives 5.2 and 7.1 ps
after the mean, and that of ``cfg_clk`` 1.4 and 2.2 ps after it, so there
the hand-off SDC counts the budgets up to 7.1 ps later than the
repository's constraints do.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Corner's own register
     - Its offset (ps)
     - SS register's offset (ps)
   * - ``fulmar_shard``
     - ``core_clk``
     - SS
     - ``g_lane[1].u_lane/u_queue/g_entry[7].stored[48]_reg``
     - +0.02
     - +0.02
   * - ``fulmar_shard``
     - ``core_clk``
     - TT
     - ``g_lane[1].u_lane/read_request[100]_reg``
     - -0.01
     - +0.11
   * - ``fulmar_shard``
     - ``core_clk``
     - FF
     - ``g_lane[0].u_lane/grant_key[55]_reg``
     - -0.03
     - +0.32
   * - ``fulmar_em``
     - ``core_clk``
     - SS
     - ``g_port[1].u_hash/mhash[8]_reg``
     - +0.02
     - +0.02
   * - ``fulmar_em``
     - ``core_clk``
     - TT
     - ``g_port[3].u_landing/g_entry[8].stored[22]_reg``
     - +0.03
     - +5.18
   * - ``fulmar_em``
     - ``core_clk``
     - FF
     - ``g_port[1].u_landing/occupied[1]_reg``
     - -0.02
     - +7.12
   * - ``fulmar_em``
     - ``cfg_clk``
     - SS, TT
     - ``u_control.u_csr_cfg/reset_n_reg``
     - +0.36, +1.38
     - the same
   * - ``fulmar_em``
     - ``cfg_clk``
     - FF
     - ``u_control.u_csr_cfg/u_ack_sync.meta_reg``
     - -1.01
     - +2.18

Read in a session on the same database at SS with the same parasitics, in
sign-off's order, each hand-off SDC gave exactly the worst slack of the
repository's constraints (``make handoff-figures``, on route-6 and
release-2's top). Inputs are the data inputs, clocks left
out; the top's worst input setup path runs from ``lk3_rsp_ready`` into the
enable of a clock gate:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup (ps)
     - Hold (ps)
     - From inputs, setup and hold (ps)
     - To outputs, setup and hold (ps)
   * - ``fulmar_shard``
     - ``func``
     - 9.316
     - 28.046
     - 140.274, 40.914
     - 75.965, 112.211
   * - ``fulmar_shard``
     - ``shift``
     - 3,009.461
     - 28.046
     - 3,009.461, 40.914
     - 5,765.953, 112.211
   * - ``fulmar_em``
     - ``func``
     - 0.295
     - 26.989
     - 34.735, 44.412
     - 41.963, 123.688
   * - ``fulmar_em``
     - ``shift``
     - 675.023
     - 26.989
     - 889.069, 44.412
     - 5,660.601, 123.688

On the ECO build (``make handoff-figures HANDOFF_BUILD=build/eco
HANDOFF_KIT=build/kit_update``, on the updated kit) each hand-off SDC again
gave exactly the worst slack of the repository's constraints: at the top
setup 1.930 ps and hold 29.590 ps in ``func`` (from inputs 12.616 and
49.145 ps, to outputs 24.194 and 125.159 ps), and setup 664.430 ps in
``shift``; at the partition setup 12.060 ps and hold 28.556 ps in
``func``. Against each corner's mean, the top's SS reference registers
arrive -0.04 ps (``core_clk``) and +1.26 ps (``cfg_clk``) at SS, and at
most +1.54 and +2.95 ps at TT and FF; the partition's arrives +0.03 ps at
SS and at most 0.20 ps before the mean at TT and FF.

For example, at SS on release-2's top the top's registers take
``core_clk`` 534.5 ps after the pin on average, as sign-off's session sees
it without derates. If the neighbouring pipeline's registers
are clocked at that same moment, a lookup input that leaves them at their
clock edge must reach the pin within 425 ps, and a lookup output is valid at
the pin 425 ps before their next edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` (ps, input and output)
     - ``shift`` (ps, input and output)
   * - ``lkp_*``
     - ``core_clk``
     - 425 max, 0 min
     - 425 max, 0 min
   * - ``csr_*``
     - ``cfg_clk``
     - 4,000 max, 0 min
     - 4,000 max, 0 min
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 425 max, 0 min
     - 2,000 max, 0 min
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``cfg_clk``
     - 2,000 max, 0 min
     - 2,000 max, 0 min
   * - ``scan_en``
     - both
     - held at 0
     - 2,000 max, 0 min against each clock
   * - ``core_rst_n``, ``cfg_rst_n``
     - none
     - at most 943 and 8,000 from the pin to the first synchronizer stage, no hold check
     - as in ``func``

Outputs are loaded with 5 fF, and sign-off drives every input, clocks
included, with ``BUFx2_ASAP7_75t_R``. The partition's own budgets (470 ps
into its inputs, 435 ps before the edge at its outputs) are met inside the
top and need nothing from the chip. They are derived in the block
specification, section "Partition budgets".

Resets
======

Both resets are active low and asynchronous at the pins. Each passes a
two-flop synchronizer of its own domain, and every control register is
reset synchronously after it. The lengths are derived in the block specification,
section "Minimum reset lengths", and the behaviour at the ports in the
interface, sections "Lookup port", "Register port" and "Requests that meet".

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``core_rst_n``
     - 48 ``core_clk`` cycles
     - drops every lookup in flight without a response, holds ``lkp_req_ready`` and ``lkp_rsp_valid`` low from the seventh ``core_clk`` edge until every table is cleared (256 cycles or more after the reset ends), and ends a register transfer that it cuts with an abort
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - clears the register port and ``ABORTS`` and holds ``csr_ack`` low; tables, core registers and a running command are untouched
   * - both
     - both of the above
     - both of the above

Either reset may be asserted alone, in any cycle, with traffic running.
Register accesses to core registers wait until the core has cleared its
tables. A lookup may be presented in the first cycle in which
``lkp_req_ready`` is high again.

Scan
====

The design uses full scan with the kit's SDFH flops.
Shift runs ``core_clk`` and ``cfg_clk`` at 10 ns (100 MHz) with ``scan_en``
high. ``scan_en`` is a timed input in the shift mode, so the switch between
shift and capture is timed into every scan multiplexer, clock-gate test
enable and memory enable. The memory wrappers hold the chip enable low while
``scan_en`` is high, so shift never writes a table. Clock gates take
``scan_en`` on their test enable. The SDFH flop has an inverted output only,
and every chain links one flop's inverted output to the next one's scan
input, so each flop inverts, and a chain of odd length returns its input
inverted.

The top has nine chains. Chain ``c`` (0 to 7) runs through a segment of top
flops and then partition chain ``c mod 2`` of ``u_shard(c / 2)``, and chain
8 holds the ``cfg_clk`` domain. The lengths below are those of release-2's
top with route-6's partition, whose scan shift simulation reported ``PASS:
every scan flop shifted once, 24656 in 9 chains``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Top flops
     - Partition segment
     - Flops
   * - 0, 2, 4, 6
     - ``core_clk``
     - 665
     - chain 0 of ``u_shard0`` to ``u_shard3`` (2,405)
     - 3,070
   * - 1, 3, 5
     - ``core_clk``
     - 665
     - chain 1 of ``u_shard0`` to ``u_shard2`` (2,404)
     - 3,069
   * - 7
     - ``core_clk``
     - 664
     - chain 1 of ``u_shard3`` (2,404)
     - 3,068
   * - 8
     - ``cfg_clk``
     - 101
     - none
     - 101

The flop order of each chain is the stitch stage's report
(``build/LEVEL/reports/8_stitch_chains.rpt``), which the scan shift
simulation reads. No chain ends on a synchronizer's first stage. The
partition alone has two chains (``scan_in[1:0]``, ``scan_out[1:0]``), timed
at 4,000 ps in shift inside the top.

Supply
======

Both levels have one supply, ``VDD`` and ``VSS``. Static IR drop is limited
to 3% of the supply, shared out as 1.0% inside a partition and 2.0% in the
top's own grid, because the drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply pins
     - IR share
     - Sign-off drop (estimate)
   * - ``fulmar_shard``
     - M2 to M6
     - M6 straps, 0.288 um wide at a 5.4 um pitch, joined by the top's M7 straps
     - 1.0%
     - 0.39%, run route-6
   * - ``fulmar_em``
     - M2 to M7
     - M9 straps over the whole height, 1.6 um wide, ``VDD`` and ``VSS`` alternating 5.4 um apart (32 of each)
     - 2.0%
     - 0.75%, release run release-2

The top's grid runs rails on M1 and M2, straps on M5 and M6 in the top's own
regions, and M7, M8 and M9 straps over the whole die. M8 and M9 carry power
only. The chip connects the supply on M9. The abstract also shows the rail
and strap ends that meet the outline on M1, M2, M5, M6 and M8 as supply pin
shapes.

Every pin and obstruction rectangle of the abstract is clipped to the
outline. The layout is unchanged, so its M9 straps still reach 9 nm below
the south edge and 3 nm beyond the north edge, and one M1 and one M2 rail
end reach 3 nm beyond the north edge. On release-2's top 81 of the
abstract's 3,174 rectangles were clipped: the 64 M9 straps, that M1 and
that M2 rail end, and 15 obstruction rectangles, one a layer, that reached
9 nm below the south edge. The chip's own metal near the top's edges must
keep its spacing to these ends, which the GDS holds and the abstract does
not show.

Sign-off computed the drop at TT (0.70 V) on the bench workload's activity,
with the memories at the project's estimates (3.0 mW for each 256x128 and
1.2 mW for each 256x32, without characterized data) and each partition at
its own run's 33.2 mW. It fed the top's grid over the whole length of every
M9 strap. The chip's bump or pad plan therefore decides the top's real drop,
which must stay under its 2.0% share.

Estimates and what is not checked
=================================

These figures are estimates:

* every timing figure that rests on a memory, whose Liberty is typical only
  and derated by 10%;
* the memories' power and both IR drop figures;
* the models' arcs away from the stated input slews, since each arc is taken
  at one slew.

These were not checked:

* the scan lengths and the supply figures of this note on the ECO build:
  they come from the signed-off build (release-2 where they name it), and
  the ECO changes no port, pin, chain or grid;
* reading the views into a chip-level timing or place-and-route tool;
* the hand-off constraints in any timer but OpenROAD's, in particular
  whether it finds the reference registers by their names, which hold the
  hierarchy divider because the netlist is flat (``\g_port[1].u_hash/mhash[8]_reg``);
* the GDS beyond its copy, since its checks are those of each level's
  sign-off run.
