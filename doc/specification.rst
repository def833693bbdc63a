=============================
Fulmar-EM block specification
=============================

Fulmar-EM is an exact-match lookup engine for the tunnel-termination and label
table of a router's forwarding chip. Four lookup ports each present a 104-bit
key with an 8-bit tag, and the engine answers hit, a 20-bit action and the same
tag. Responses of one port may come back in any order. The table holds 4,096
entries: 4 shards of 256 buckets with 4 slots each. A bucket stores a seed, and
the seed maps the member hash of each of its members to a slot of its own, so a
lookup reads one bucket word and then exactly one key word.

Inserts and deletes arrive over the register port on ``cfg_clk``. The rebuild
unit finds a seed that places every member of the bucket in its own slot, and
the shard then permutes the bucket in place, in one write cycle.

The chip holds 16 engines, two per packet pipeline, so the block is built for
area: each shard is a hardened partition (``fulmar_shard``) placed four times
in the top level (``fulmar_em``).

Ports, registers and the outcome of colliding requests are given in the
document "Fulmar-EM interface". The review of the plan is kept in the document
"Design review".

Levels and sizes
================

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Top level
     - ``fulmar_em``
     - 4 shadow SRAMs, about 18,000 cells planned
   * - Partition
     - ``fulmar_shard``, instances ``u_shard0`` to ``u_shard3``
     - 6 SRAMs, about 22,000 cells planned
   * - Lane queue depth
     - ``LANE_QUEUE_DEPTH`` in ``fulmar_pkg``
     - 4 to 12 accepted; the value is chosen from the first cell count
   * - Landing pool
     - ``LANDING_DEPTH`` in ``fulmar_pkg``
     - 16 entries per lookup port

Both levels share the package ``fulmar_pkg``, so the partition is instantiated
without parameter overrides.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 0.943 ns (1.0604 GHz) at SS, 0.63 V, 100 C
     - lookup path, tables, rebuild, core registers
   * - ``cfg_clk``
     - 8.0 ns, asynchronous to ``core_clk``
     - register port and its own registers

Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks in both
modes. There are two modes. In ``func`` both clocks run at speed and
``scan_en`` is held at 0. In ``shift`` both clocks run at 10 ns and
``scan_en`` is an ordinary timed input, so the switch between shift and
capture is timed into every scan mux, clock-gate test enable and SRAM enable.

Flip-flops are ASAP7 scan flops, which have no asynchronous reset, so every
control register (valids, pointers, counters, credits and state) is reset
synchronously. Data registers that are only read together with a valid bit
have no reset, which saves about one gate per flop; their outputs (for example
``lkN_rsp_action`` before the first response) are unknown until first
loaded. ``core_rst_n`` and ``cfg_rst_n`` are active
low and asynchronous at the pins. Each goes through a two-flop synchronizer in
its own domain (``fulmar_sync``). The synchronized core reset then passes a
registered tree of two stages at the top before it reaches each partition as
``rst_n``, and the partition registers it once more before use.

Reset of one domain
-------------------

A core reset alone:

* clears every core control register, drops every lookup in flight without a response,
  and clears the staging mask, the result and the counters;
* holds ``lkN_req_ready`` and ``lkN_rsp_valid`` low from the first cycle in
  which the synchronized reset is seen until table initialization has finished;
* clears all tables by initialization after the reset ends (see below);
* drops the core side's ready level, so the cfg side completes a transfer that
  was crossing with an abort, and starts no new one until the core is ready.

A cfg reset alone:

* clears the cfg-side state and the abort counter, and holds ``csr_ack`` low;
* leaves the tables, the core registers and a running command untouched;
* never makes the core side see a request twice or a request that the port
  did not make. A request that is already high when the synchronized cfg
  reset takes effect, and is held until the reset ends, is acknowledged
  afterwards without crossing and counted as aborted. A request raised in the
  two cfg cycles before the reset reaches the logic may still cross once and
  take effect; it is then acknowledged as aborted too. A request raised
  during the reset waits, and is served normally once the reset ends.

Both resets together do both of the above.

Minimum reset lengths
---------------------

``core_rst_n`` must stay low for at least 48 ``core_clk`` cycles, and
``cfg_rst_n`` for at least 8 ``cfg_clk`` cycles. We derive them as follows.

The core reset needs 2 cycles through its synchronizer, 2 through the top's
reset tree and 1 at the partition input, so the deepest register sees it 5
cycles after the pin. Every pipeline is cleared by one cycle of synchronous
reset. The cfg side must see the core's ready level fall; ready stays low for
the whole of initialization (at least 256 cycles), so this adds no length.
The core side's request synchronizer (3 cycles) must also be held long enough
to forget the level it had. A core reset of 48 cycles (45 ns) covers all of
this with a margin of more than five cfg cycles, which lets a single cfg_clk
edge observe the reset at the pin for test.

The cfg reset needs 2 cfg cycles through its synchronizer before the request
level falls. The core side then needs up to 3 core cycles to see the fall and
lower its acknowledge, which is below one cfg cycle. The cfg-side acknowledge
synchronizer needs 2 more cfg cycles to carry that low level, and it must hold
the true level when reset ends. That gives 5 cfg cycles, and we ask for 8.

Four-state reset simulation
---------------------------

A short Icarus Verilog simulation checks that reset brings every control
output to a known level. Flops start at x there, so a control flop that the
reset misses shows up at a port. The RTL run (``make four-state``) has Yosys
elaborate the RTL with read_slang first, because plain Icarus rejects some of
its constructs, and then simulates the result with the project's memory and
clock-gate models. The gate-level runs (``make four-state-gates-fulmar_shard``
and ``make four-state-gates-fulmar_em``) read the finish stage's netlists in
plain Icarus, with the kit's Verilog cell models and the project's memory
models. The top's run links the partition netlist into its four instances.

The kit models only its RVT cells, so ``tb/four_state/run_gates.sh`` copies
each model file once per Vt suffix under ``build/four_state_gates``. Its empty
models cover tap, filler and decap cells. The copies give every flop a 10 ps
clock-to-output delay. The clock tree has no delay in this simulation, and
without it a flop a few buffers deeper in the tree would take its neighbour's
new value in the same edge.

Each run holds the core reset for 48 ``core_clk`` cycles, and at the top
``cfg_rst_n`` for 8 ``cfg_clk`` cycles, with both clocks running, ``scan_en``
at 0 and every input at a defined value. From the tenth ``core_clk`` edge on
(the fourth ``cfg_clk`` edge for the register port) the outputs below must be 0
or 1 at every edge, through table initialization and the traffic that
follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs
     - Data checked while qualified
     - Traffic after reset
   * - ``fulmar_em``
     - ``lkp_req_ready``, ``lkp_rsp_valid``, ``csr_ack``
     - response fields with ``lkp_rsp_valid``, ``csr_rdata`` with ``csr_ack``
     - random lookups on all ports with random back-pressure; register reads and writes with an insert
   * - ``fulmar_shard``
     - ``rq_credit``, ``rs0_valid``, ``rs1_valid``, ``rb_done``
     - result fields with ``rsl_valid``, ``rb_status`` with ``rb_done``, ``rb_rdata`` with a read's ``rb_done``
     - after the initialization pulse, random lookups on all four request ports (at most 4 outstanding per lane) and one rebuild read

The RTL run also checks ``scan_out``, which is tied low there. At gate level
each scan output shows the last flop of its chain, and in the partition both
are data flops without reset (a lane queue entry and an input tag register),
so ``scan_out`` is only counted there. It stays unknown until traffic loads
those flops.

The RTL run and the partition's gate-level run below are from commit
012901f, the partition's on the final netlist of run route-6, which every
later build of the partition has repeated byte for byte. Each ran on one
thread. The bad input is that netlist with the flop behind ``rq_credit[0]``
made to hold its own value, so it has no reset
(``tests/cases/four_state_unreset_flop.py``). The top's gate-level run is
that of the release run release-2, on the final netlist of the top laid out
from commit 012901f's RTL (``12_finish.v`` MD5 ``a1d4d2cd...``) with the
partition's.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlists
     - Result
     - Cycles and traffic
   * - RTL, ``fulmar_em``
     - RTL elaborated by Yosys
     - PASS
     - 1,260 cycles, 1,837 responses
   * - gate, ``fulmar_shard``
     - ``build/fulmar_shard/12_finish.v``
     - PASS
     - 536 cycles, 313 results, 313 credits, 2 ``rb_done`` pulses
   * - gate, ``fulmar_em``
     - ``build/fulmar_em/12_finish.v`` with the partition's
     - PASS
     - 1,260 cycles, 1,837 responses (the RTL run's stimulus)
   * - gate, bad input
     - partition netlist from ``tests/cases``
     - FAIL, ``FOUR-STATE unknown at cycle 10: rq_credit 0x``
     - 526 unknown samples

The partition's testbench gives the same counts on the partition's RTL,
elaborated the same way. At the top, ``csr_rdata`` is checked while
``csr_ack`` is high on writes too, which return read data 0 (Fulmar-EM
interface, section Register port).

Lookup path
===========

A lookup passes these stages. A cycle is named by the stage whose register
holds the request during it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Place
   * - 0
     - ``lkN_req_*`` sampled into the two-entry ingress skid buffer
     - west column
   * - 1
     - hash: shard (2 bits), bucket (8), member hash (24), registered
     - west column
   * - 2
     - route: lane credit and landing reservation, launch on the spine
     - spine
   * - 3
     - partition input register
     - partition edge
   * - 4
     - enqueue into the lane queue, or bypass an empty one
     - partition
   * - 5
     - bucket-table read; lane ``l`` reads copy ``l``
     - partition
   * - 6
     - bucket word register
     - partition
   * - 7
     - slot = f(seed, member hash), occupancy check, bank grant
     - partition
   * - 8
     - key-bank read and bank mux
     - partition
   * - 9
     - key compare and parity check
     - partition
   * - 10
     - result register at the partition edge
     - partition
   * - 11
     - landing pool, port arbiter
     - spine
   * - 12
     - response output buffer drives ``lkN_rsp_valid``
     - west column

Without contention a response is valid 12 cycles after its key was accepted,
against the limit of 14. The two spare cycles are kept for repeater stages
that the floorplan may still need. The bucket word is registered before f
because the SRAM's clock-to-output (218 ps, 240 ps with the 10% derate), f, the
occupancy select and the bank grant do not fit one cycle together.

Lane ``l`` of every shard serves ports ``2l`` and ``2l+1``. The crossbar is
therefore a broadcast of each port's request along the spine with one valid per
shard, and each lane queue has two write ports and one read port.

Hash
----

Each port has a hash unit, and the rebuild unit has a fifth. Hash bit ``i``
(0 to 33) is the parity of the key ANDed with row ``i`` of a fixed matrix.
Bits 1 to 0 give the shard, bits 9 to 2 the bucket and bits 33 to 10 the member
hash. The rows are drawn from a fixed seed with 48 to 56 ones each until the 34
rows have full rank, so every shard, bucket and member-hash value is reached by
the same number of keys. Each key bit reaches between 9 and 24 rows (17 on
average). The rows are generated into ``rtl/fulmar_hash_pkg.sv`` by
``model/hash_rows.py``.

Slot function
-------------

The slot of a member is ``f(seed, mhash)``, 2 bits, defined by
``fulmar_pkg::slot_of``:

#. ``x = seed ^ mhash[7:0]``;
#. ``lo = S(x[3:0])`` and ``hi = S(x[7:4])`` with the 4-bit substitution
   ``S = c 5 6 b 9 0 a d 3 e f 8 4 7 1 2`` (hexadecimal, input 0 first);
#. ``lo2 = S(lo ^ rotl(hi, 1) ^ mhash[11:8])`` and
   ``hi2 = S(hi ^ rotl(lo, 2) ^ {2'b00, mhash[13:12]})``;
#. ``y = lo2 ^ hi2``;
#. ``slot = y[1:0] ^ y[3:2] ^ mhash[15:14] ^ {1'b0, &(seed ^ mhash[23:16])}``.

The two rounds mix the seed into every slot bit, so that a bucket's placement
changes freely from one seed to the next. Over 4,000 random sets of four
member hashes, 24.1 of the 256 seeds placed all four (24 is the ideal
``256 x 4!/4^4``), no set was unsolvable, and the search from a random seed
took 10.7 steps on average and 127 at most.

The last term (the needle) flips slot bit 0 at exactly one seed for each
member. It lets a test build a bucket whose only working seed is a given one:
four members that share ``mhash[13:0]`` see the same two S-box rounds at every
seed, which then cancel out of the comparison, so the needle alone decides.
f has about 11 gate levels, which fits the 300 ps that the seed-step loop
allows in LVT.

Lane queues and credits
-----------------------

The top keeps one credit counter for each of the 8 lanes, loaded with
``LANE_QUEUE_DEPTH`` at reset. A route stage takes a credit when it launches a
request. Both ports of a lane take a credit in the same cycle only when at
least two are left. With one left, the two ports alternate. The partition
returns one credit on ``rq_credit[l]`` for each request that leaves lane ``l``
toward the bucket read, whether it was popped or bypassed the empty queue, so
no counter can drift. A counter is never negative and never above the depth.

Landing storage
---------------

The route stage also reserves a place in the landing pool of its port, so a
result never waits inside a shard, and one port's back-pressure never stalls
another port or a commit. A port whose pool has no free place stops only its
own route stage. Each port's pool has ``LANDING_DEPTH`` entries and can take a
result from each of the four shards in one cycle. The pool drains into the
two-entry response output buffer oldest first, in the order in which results
arrived, one a cycle.

A place is taken when the route stage launches and given back when its result
drains into the output buffer, so at full rate a port holds about 10 places in
the loop, more while a lane waits for a key bank. The cycle model
(``model/cycle_model.py``) saw at most 14 of 16 places reserved, and gives
3.91 lookups per cycle with 12 places against 3.99 with 16, so the pool has
16 entries.

Sustained rate
--------------

With four busy ports a lane receives 0.5 requests per cycle on average and
drains up to one. The two lanes of a shard contend for a key bank with
probability 1/4 and are granted round-robin. The rate therefore depends on the
lane queues and the landing pools absorbing bursts. The cycle model reports
the rate at ``LANE_QUEUE_DEPTH`` 4, 6, 8 and 12 (see `Sizes`_), and the
testbench measures it on the RTL.

Memories
========

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Size (um)
   * - ``fakeram7_256x32``
     - bucket table, 2 copies per shard
     - 8
     - 8.36 x 42.0
   * - ``fakeram_256x128``
     - key bank, 4 per shard
     - 16
     - 16.72 x 84.0
   * - ``fakeram_256x128``
     - shadow, 1 per shard at the top
     - 4
     - 16.72 x 84.0

Both memories are single port without a write mask, read synchronously, and
have all pins on the left edge in M4. Their Liberty is typical-corner only, so
they are timed with a 10% derate at every corner. Each sits behind a wrapper
(``fulmar_sram_256x32``, ``fulmar_sram_256x128``) that forces the chip enable
low while ``scan_en`` is high, so shift never writes a table. A memory's read
data is only used in the cycle after a read with the chip enable high.

Word layouts
------------

Parity is even: a stored parity bit is the XOR of the bits that it covers.

.. list-table:: Bucket word (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - seed
   * - 11:8
     - occupancy, one bit per slot
   * - 14:12
     - count of members (0 to 4)
   * - 15
     - parity over bits 14:0
   * - 31:16
     - zero

.. list-table:: Key word (128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 103:0
     - key
   * - 123:104
     - action
   * - 124
     - valid
   * - 127:125
     - parity over bits 124:84, 83:42 and 41:0 (bit 125 covers 41:0)

.. list-table:: Shadow word (128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - seed
   * - 11:8
     - occupancy
   * - 14:12
     - count
   * - 15
     - zero
   * - 39:16, 63:40, 87:64, 111:88
     - member hash of slot 0, 1, 2 and 3 (zero where the slot is free)
   * - 126:112
     - zero
   * - 127
     - parity over bits 126:0

An all-zero word is a valid empty entry of every table.

Hit and parity
--------------

A lookup hits when the bucket word's parity is good, the occupancy bit of its
slot is set, and the key word's parity is good, its valid bit set and its key
equal to the request key. A lookup that sees a parity error misses and counts
once in ``PARITY_ERRORS``. The bucket word's parity is always checked. The key
word's parity is checked and counted only when the slot is occupied, because a
free slot may hold any value. A missed lookup returns action 0.

The ``INJECT`` register flips one bit in the next write of a table, for test.
Bit 0 flips key bit 0 of the key word that the next insert writes, after its
parity is computed, so the stored key neither matches nor passes parity. Bit 1
flips the parity bit of the next bucket word that an insert or a delete
writes. A clear writes a good empty word and leaves the bit set. Bit 2
flips the parity bit of the next shadow word written. Words that a commit
moves to another slot keep their stored value and parity unchanged.

Table initialization
====================

After a core reset every table is cleared: both bucket-table copies and the
four key banks of each shard, and the four shadows. Each partition runs its own
256-cycle address counter, started when its own registered ``rst_n`` rises, and
reports the end with one ``rb_done`` pulse. The top clears the shadows with its
own counter. The top is ready when its counter has finished and all four
partitions have reported. Until then the lookup ports are not ready and
register accesses to core registers wait.

A counter in each partition, rather than one at the top, guarantees that the
clear of address 0 is never sent while a partition's input registers are still
in reset, so no bucket keeps a key from before the reset.

Rebuild and commit
==================

The register port stages a key in four words (``KEY0`` to ``KEY3``) and an
action (``ACTION``), one write at a time. A mask records which of these five
registers have been written since the last accepted command or core reset.
Writing ``COMMAND`` then starts an operation. On acceptance the rebuild unit
copies the staged key and action into working registers, which it uses for
hashing, comparison and the commit, and clears the mask. The staging registers
may therefore be refilled at once while the command runs. A command written
while another runs is acknowledged, changes nothing and sets ``STATUS.rejected``.

A command whose mask is incomplete (insert needs all five registers, delete
needs the four key words) returns ``INCOMPLETE`` at once and changes no
table. It clears the mask like any other command, so words staged before it
never join a later key.

Insert
------

#. Hash the working key with the fifth hash unit and read the shadow entry of
   its bucket. A shadow entry that fails parity gives ``PARITY``, counts in
   ``SHADOW_ERRORS`` and changes nothing.
#. If an occupied slot holds the same member hash, read that slot's key word
   from the shard. An equal key with good parity gives ``DUPLICATE``. Any other
   word gives ``UNSOLVABLE``, because two members with one member hash always
   share a slot.
#. If the bucket holds 4 members, give ``FULL``.
#. Otherwise step one seed per cycle, starting after the current seed and
   trying each of the 256 seeds once, so the current seed is tried last. Each
   step evaluates f for the present members and the new one, checks that the
   slots differ, and accepts or advances. If no seed works, give
   ``UNSOLVABLE``.
#. Send the commit to the shard: the new bucket word, a permutation that names
   the old slot of each member in its new slot, the new member's slot, and its
   key and action.
#. When the shard reports the commit done, write the new shadow entry and give
   ``OK``.

Delete
------

#. Hash the working key and read the shadow entry; a parity error gives
   ``PARITY`` as for an insert.
#. If no occupied slot holds the key's member hash, give ``NOT_FOUND``.
#. Otherwise send a delete of that slot to the shard, with the bucket word that
   has the slot's occupancy cleared, the count lowered and the seed unchanged.
   The shard compares the stored key. An equal key with good parity is cleared
   and gives ``OK``. A word that fails parity is cleared too and gives
   ``CLEARED_BAD``, so a damaged key can always be removed and inserted again.
   A different key with good parity is left alone and gives ``NOT_FOUND``.
#. After a clear, write the shadow entry with the slot freed.

Clear bucket
------------

The clear command names a shard and a bucket. It writes an empty word to the
bucket-table copies, the four key words and the shadow entry, and gives
``OK``. It needs no staged key, and is the way to recover a bucket whose shadow
entry fails parity.

Commit in the shard
-------------------

A commit, delete, clear or key read runs in the shard as follows. The shard
stops both lanes from issuing bucket reads, and waits until no lookup is
between its bucket read and its key read. It then reads the key banks that it
needs (all four for a commit), and writes all four key banks and both
bucket-table copies in one cycle. Issue resumes in the next cycle. A lookup
therefore sees the whole old bucket or the whole new one, never a mixture, and
a commit is visible to the first bucket read after its write cycle. A new
member that lands in a slot that a present member leaves is safe, because all
four banks are read before any is written.

Insert to commit
----------------

The time is counted from the ``cfg_clk`` edge that samples the command write
at the register port to the core cycle in which the shard writes its tables.
The budget for an insert whose only working seed is the last one tried is:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - cfg side registers the request, two-flop synchronizer, edge detect
     - 12 at most
   * - command decode, working copy, hash, shadow read, checks
     - 6
   * - seed search, 256 steps
     - 256
   * - message to the shard, partition input register
     - 2
   * - stop issue, drain, read all banks, write
     - 8 at most without lookup traffic
   * - total
     - 284, against the limit of 300

``LAST_CYCLES`` keeps the core-side part of the last command for diagnosis.
The testbench measures the whole figure from the ports on its own.

Register port and clock crossing
================================

The register port is a four-phase request and acknowledge port on ``cfg_clk``.
Addresses ``0xF00`` and up are ``cfg_clk`` registers served without crossing.
Every other address is a ``core_clk`` register reached through one crossing.

The cfg side holds address, write data and direction stable and raises a
request level, which a two-flop synchronizer carries to ``core_clk``. The core
side performs the access, holds the read data stable and raises an acknowledge
level, which is synchronized back. The cfg side then takes the read data,
raises ``csr_ack``, and lowers its request once ``csr_req`` has fallen. Both
data groups are qualified crossings: they are stable for at least two cycles of
the receiving clock before the synchronized level that qualifies them
arrives.

The core read-data holding register has no reset and loads only on a read.
A core reset that lands while the acknowledge is in the synchronizer therefore
cannot change the value that the cfg side takes. Apart from the synchronizer
flops, it is one of two registers without a reset. The other is the cfg-side
flop that follows ``csr_req`` through a cfg reset, which must keep working
while the reset is asserted.

The core side also sends a ready level, low during core reset and table
initialization. The cfg side starts a crossing only while ready is high. If
ready falls while a crossing is open, the cfg side completes the transfer at
the port with read data 0 and counts it in ``ABORTS``; the access has no effect
after the reset. The core side only accepts a request after it has seen the
request level low since its own reset, so a level left high from before a core
reset is never taken as a new request.

Floorplan
=========

The outline is about 347 x 300 um (1.16:1). The top has three regions: a west
column about 20 um wide with the ingress skid buffers, hash units and response
output buffers next to their pins; a spine 45 um high at mid-height with the
route stage, landing pools and port arbiters; and a central column about 45 um
wide between the west and east partitions. The spine was planned at 35 um;
global routing overflowed there by thousands of edges with every placement
tried, and routed without overflow at 45 um (run record "Top clock tree and
routing"). In the spine the route stage sits at the west end, beside the west
column, the landing pools of ports 0 and 1 (lane 0) next to it and those of
ports 2 and 3 (lane 1) just east of the central column. The central column holds the
rebuild unit, the four upright shadow SRAMs (a mirrored pair north of the spine
and one south, each pair facing a shared pin channel), the register port logic
and the clock entry at the south edge.

Each partition is about 138 x 124.5 um. Its four key banks stand upright in two
mirrored pairs along the edge away from the spine, each pair facing a logic
column with the bank muxes, compare and permute paths. Lane queues, the two
bucket tables and the boundary registers run along the spine edge. The copies
are oriented R0 (south-west), MY (south-east), MX (north-west) and R180
(north-east), so every request edge faces the spine and every rebuild edge
faces the central column. Partitions meet top regions on every side, so no
plain channel is used. Any plain channel that appears later stays within
10 um.

The partition's request, result and credit pins are on its spine edge in M5,
and its rebuild, clock, reset and scan pins on its central-column edge in M4.
Each edge uses one layer only, because a mirrored copy keeps its pins on the
top's routing tracks only when every pin of an edge has the same track offset.
The order of the bits along an edge is not fixed. The pin placer orders them
from connectivity, next to the flops they serve, and the top's nets follow
that order through the mirrored copies. We tried keeping every bus in index
order as a placed group, and global routing of the partition then overflowed
beside the memories that reach the east and north edges. With the groups
moved clear of those memories it still overflowed in 4 cells at the
north-east corner. The placed partition of run route-6 has 495 of its 946 bus
bits out of index order. The floorplan check holds each bus to one edge and
every pin to its edge's layer, spacing and track offset, and reports the order
only.

Lookup pins are on the west edge in pipeline order, port 0 at the north, each
port's pins together, 0.2 um apart on alternate layers (M4 and M6) over 116 um
centred on the spine. The top's M6 supply straps run to the west edge, so a
slot whose M6 pin would stand on a strap or within its spacing takes the pin
on M4. The register port, clocks, resets and scan are on the south edge on
M3, the one vertical layer that carries no supply strap. No signal pin stands
within its layer's spacing of a supply shape.

Partitions route on M1 to M6 and keep their supply at M6 and below. The top
routes signals up to M7 and builds its grid on M7, M8 and M9. The static IR
drop limit of 3% is shared out as 1.0% in a partition and 2.0% at the top,
because the drops add.

Partition budgets
-----------------

Partition inputs are launched by top flops and outputs are captured by top
flops. The longest spine wire to a far partition is about 320 um, under 190 ps
with repeaters. Each side of the boundary therefore gets 0.40 ns of the
0.943 ns period for the wire outside the partition, and the partition's own
register at the pin takes the rest.

Timing closure rules
====================

The top's ``core_clk`` tree has two branches from the entry buffer at the
clock pin. The partitions' branch is a trunk of clock buffers up the central
column, which every partition's clock pin faces, with a tap at the height of
each pair of pins and a driver of its own beside each pin. The tree builder
builds the top's own tree for its registers and clock gates, with the
partitions' and memories' clock pins taken off; the memories then hang on
the register tree beside them. The top's tree hangs on the trunk at the net
where its registers' mean arrival comes within 12 ps of the far copies'
registers (pin arrival plus the view's mean latency), and the near copies
get delay buffers ahead of their drivers. So the top's registers and the
far copies share the trunk's first buffers, and all the top's registers
share the trunk below their tree.

No offset between the levels is intended: the far copies' registers are
balanced to the top's. In the release run release-2 the top's registers
take ``core_clk`` at a mean of 534.5 ps at SS, 410.7 ps at TT and 339.3 ps
at FF (sign-off's sessions, clock pin driven by ``BUFx2_ASAP7_75t_R``, by
``make handoff-figures``); the partition's own registers arrive 246.1,
187.4 and 152.9 ps after its clock pin (its views, route-6), and at the end
of the clock tree stage the four copies' pin arrival plus that latency lay
+0.5 to +9.5 ps from the top's registers at SS and -6.5 to -0.8 ps at FF
(the stage's log). Flat timing of release-2 agrees with the top's own
sign-off within half a picosecond at every corner and mode, and reads the
paths into the partitions at +4.0 ps at SS (run record "Flat timing across
the hierarchy", section "Eighth run (release-2)").

The partitions had been sinks of the tree builder's macro tree, beside the
clock gates. It balanced each one's pin arrival plus the view's latest
clock tree path (275 ps at SS) against the registers, put delay-buffer
chains into both the macro tree and the register tree to do so, and the
top's registers came at 607 ps at SS in clean-1. A register behind a clock
gate then shared only the root with a free register, and the derates on
the two unshared branches cost up to 60 ps on paths between them: clean-1's
top missed setup by 34.6 ps on the rebuild unit at global routing. With the
trunk, the same placement gave a top tree of 383 ps at SS with free and
gated registers 7 ps apart, and no delay buffer in it (scratch run
top-tree-1, figures at the clock tree stage).

The partition's timing views take each data input at 150 ps of slew and the
clock pin at 40 ps, and carry those slews as each pin's limit. The resizer
judges a net's slew at its driver only, not at a partition pin. In run
top-route-6 the 16 nets ``rb_word[16]`` to ``rb_word[31]``, each driven by one
synthesis buffer across the central column to all four copies, reached the
copies' pins at up to 242 ps, and no repair round touched them. The top's
placement stage therefore gives each partition input pin whose estimated
slew is over 80% of its limit a buffer of its own beside the pin.

Sign-off holds the registers on port paths within 47.15 ps (5% of the
period) of the mean clock arrival at every corner. The top's tree puts a
delay buffer ahead of each leaf whose port registers average more than 20 ps
before the mean at the slow corner, and takes out the delay buffer above each
leaf whose latest port register is more than 20 ps after it. The stitch stage
does the same once the chains' end registers are known. The figures are
placement estimates: routing moved the late registers of top-route-6 by 10
to 22 ps.

Each level repairs with margins that its sign-off has been seen to keep.

.. list-table::
   :header-rows: 1

   * - Item
     - Stage aim
     - Sign-off limit
     - Reason
   * - Setup, partition
     - 5 ps at SS in every repair stage
     - 0
     - run route-6 signed off at +9.3 ps
   * - Setup, top
     - 40 ps at global route, 12 ps in the repair stage on the routed extraction
     - 0
     - top-route-6's repair stage read +3.5 ps, sign-off -0.4 ps on an output path
   * - Hold, both levels
     - 10 ps in the resizer's repair; 6 ps in the top's repair stage (Vt swaps)
     - 0
     - top-route-5 signed off at +1.5 ps with a 3 ps aim
   * - Slew
     - 10% under 320 ps in the repair stages; 80% of a partition pin's limit at placement
     - 320 ps; 150 ps at partition inputs
     - routed nets came out slower than the global route's estimate
   * - Port register arrival
     - within 20 ps of the mean at the tree and after stitching; no later
       than 30 ps after it in the repair stage on the routed extraction
     - 47.15 ps
     - routing moves the arrivals by up to 22 ps; clean-2's routed top had
       two registers at +49.5 and +51.6 ps

Routing again on a routed database (the kit-update ECO, and any repair
round after detailed routing) holds every net that the round does not
change: its wire is marked ``FIXED`` for the router and ``ROUTED`` again
after it, so no untouched wire moves. Two kinds of net are routed with the
changed ones. Nets whose M1 or M2 wires run over a changed cell are left to
the router, since a resized or new cell brings pins where such a wire may
lie. Nets with a latent wire end, where the first route left the wire split
on a gcell line on one of the net's pins with the pin's access points on the
far side, are routed anew, since the router takes such an end for a
connection to the pin and stops with DRT-1231 (run record "Routing again on
the routed top").

The top's repair stage works on the routed, extracted database. It swaps
Vt flavours first, which keeps every wire, and where setup, hold or slew
still misses after the swaps it runs one round of sizing, buffering and
routing again under these rules. Its Vt swaps serve the port registers'
clock arrival too: a port register more than 30 ps after the mean at SS
gets faster flavours on the clock buffers above it, its own first and up to
its clock gate, while setup and hold keep their figures and no port register
comes more than 30 ps before the mean. In clean-2 two output registers of
lookup port 0, each on a far-sink buffer at the end of a gated branch that
runs 70 um west from its clock gate and back, came 49.5 and 51.6 ps after the
mean on the routed database; five buffers taken to SLVT brought them to
+29.4 ps. Clock gates keep their flavour, since the late kit update bans
the SLVT ones. The round's slew repair aims at 10% under
the libraries' 320 ps for every net. It does not yet aim at a partition
pin's own 150 ps limit, which the placement stage's pin buffers meet.

Scan
====

Full scan uses ASAP7 SDFH flops, swapped in by the project's own database
script after the floorplan. The chains are stitched after the clock tree,
leaf by leaf, so that neighbours in a chain share a clock leaf and need no
hold buffers between them. Each
partition has two chains (``scan_in[1:0]``, ``scan_out[1:0]``). The top has
nine: chains 0 to 7 run through a top segment and then partition chain
``c mod 2`` of shard ``c / 2``, and chain 8 holds the ``cfg_clk`` domain.
A scan input has the port budget of any input, counted from the top's port
registers, and the scan inputs stand in the middle of the south edge, where
few top registers lie. Each of chains 0 to 7 therefore starts at the free
``core_clk`` register nearest its port (5 to 90 um away) and hops from
there to its segment on a full cycle; the segment's other flops go to the
nearest partition, and the segment runs the way that keeps the longer of
its two end hops shorter. Started at its segment's end, chain 6 ran from
its port to the west column (266 um) and missed setup by 49.5 ps at global
routing in clean-1. No
chain ends on a synchronizer's first stage. Clock gates take ``scan_en`` on
their test enable. The scan ports stand in the RTL, with the outputs tied low
until the chains are stitched. In ``func`` the scan ports take the functional
port budgets, since the stitched chains are paths at the functional clock
too.

Threshold voltages
==================

Flops, clock gates and clock buffers are LVT. Logic is RVT and LVT, with SLVT
only on critical paths, at most 25% of the cells at each level, as measured by
``scripts/vt_share.tcl``.

Sizes
=====

The cycle model gives these sustained rates with uniformly hashed keys, all
ports busy and responses always taken (20,000 cycles, seed 1, landing pool of
16):

.. list-table::
   :header-rows: 1

   * - ``LANE_QUEUE_DEPTH``
     - Lookups per cycle
   * - 4
     - 3.16
   * - 6
     - 3.87
   * - 8
     - 3.99
   * - 12
     - 4.00

Depth 4 misses the 3.8 target, and also the 3.6 first expected of it, because
a returned credit passes a partition flop and a top flop and is away from its
counter for at least 5 cycles. Depths 6 to 12 meet it.

The first synthesis of the partition gave these cell counts (standard cells
after mapping, macros excluded):

.. list-table::
   :header-rows: 1

   * - ``LANE_QUEUE_DEPTH``
     - Partition cells
   * - 6
     - 18,125
   * - 8
     - 20,473
   * - 9
     - 22,429
   * - 10
     - 23,735

An entry costs about 1,000 cells over the two lanes. Depth 9 comes nearest the
planned 22,000 cells among the depths that sustain 3.8 lookups per cycle, so
``LANE_QUEUE_DEPTH`` is 9. The top synthesizes to about 23,800 cells with the
partitions as black boxes, over the planned 18,000 and within the ceiling of
36,000. The rebuild unit (about 5,800) and the four landing pools (about 1,550
each) take more than first estimated.

Placed cells
------------

The final databases hold more cells than synthesis gave, since the flow adds
the clock trees, the resizer's buffers, hold buffers and the scan stitching
after synthesis. Counts of standard cells without taps, fillers and decaps,
from the partition's run route-6 and the top's run top-route-6 (the
project's count by instance and master name):

.. list-table::
   :header-rows: 1

   * - Kind
     - ``fulmar_shard``
     - ``fulmar_em`` (own cells)
   * - synthesized
     - 22,571
     - 23,831
   * - flops
     - 4,809
     - 5,420
   * - clock buffers and gates
     - 1,134
     - 1,616
   * - hold buffers
     - 2,588
     - 3,898
   * - repair and other buffers
     - 2,975
     - 8,979
   * - placed in all
     - 27,419
     - 36,698

The whole engine, the top and its four partition copies, holds 146,374
placed cells against the requirements' estimate of about 106,000. The
difference lies in three places: the top's own logic synthesizes to 23,831
cells against the 18,000 planned (rebuild unit and landing pools, see
above); hold buffers, 14,250 over the engine; and buffers of synthesis and
of the resizer, 8,979 at the top and 11,900 in the four copies. Where the
hold buffers sit by path has not been counted.

RTL freeze
==========

The RTL is frozen at commit d51c265. The changes that the first routed runs
called for are in it: the top's credit and landing assertions wait for the
core reset pin as well, so that gate simulation from a random start does not
check registers that the synchronous reset has not reached. From here on an
RTL change needs a reason from a report, a review or a failing test, and
the coverage checks run in CI. The partition's outline at 56% utilization
(141.2 x 127.4 um die, 17,996 um2) is the size that the later passes keep.

Changes after the freeze, each with the report that asked for it:

- commit d256316, ``rtl/fulmar_lane_queue.sv``: the lane queue's assertion
  (no write onto a waiting entry) starts at the first clock edge with the
  registered reset low. The top's gate-level runs had failed at time 0 in
  20 of 40 runs of each netlist (``fulmar_lane_queue.sv:95: Assertion
  failed in fulmar_em_tb.dut.u_u_shard0.g_lane[1].u_lane.u_queue``, sign-off
  check gatesim of the scratch run top-snap-3): the top's reset-tree flops
  drive the partition's reset pin from their start values, so both resets
  can read high before the reset has reached the queue. The change is in
  simulation code only; the partition's synthesized netlist is unchanged
  byte for byte.

- commit b79362f, ``rtl/fulmar_csr_cfg.sv``: a write is acknowledged with
  read data 0. The top's gate-level four-state run on the netlist of
  top-route-5 had failed with 12 unknown samples, all ``csr_rdata`` while
  ``csr_ack`` was high on the register writes before the first read of a
  ``core_clk`` register. The cfg side had loaded ``csr_rdata`` from the
  core's read-data holding register at the end of every crossing, writes
  included, and that register has no reset and loads only on a read.
- commit 012901f, ``rtl/fulmar_route.sv``: a lane's turn for its last
  credit passes only in a cycle in which that credit is taken. With all
  four ports on one key, the testbench's test ``lane_turn`` found ports 1
  and 2 taking no lookups while ports 0 and 3 took 0.5 per cycle each.
