===================================
Bench, coverage and mutants
===================================

These come from ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants``
on the RTL at the commit named in the README. The partition is tested where it
stands, by the top-level testbench, as ``dut.u_shard0`` to ``dut.u_shard3``.

Bench
=====

All eleven runs pass at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Value
     - Limit
   * - ``bench_lookups_per_cycle``
     - ``test=workload``
     - 3.998
     - at least 3.8
   * - ``bench_lookup_latency_cycles``
     - ``test=latency``
     - 12
     - at most 14
   * - ``bench_insert_commit_cycles``
     - ``test=insert``
     - 269
     - at most 300

The insert figure is measured from the ports: from the ``cfg_clk`` edge that
samples the command write to the commit, which the bench locates between the
bucket reads of the last lookup that missed the new key and the first that hit
it. It is an upper bound, about one cycle pessimistic.

The run ``test=lane_turn`` holds all four ports on one key for 2,000 cycles.
Both lanes of its shard then read one key bank, whose round-robin grant
returns each lane a credit every other cycle, so the two ports of a lane
meet at the last credit nearly every time. The route stage used to pass a
lane's turn on in every cycle in which both ports wanted the shard with
fewer than two credits, cycles with none included, and every returned
credit then found the same turn::

   port 0 on one key: 0.500 requests taken and 0.500 responses per cycle
   port 1 on one key: 0.000 requests taken and 0.000 responses per cycle
   BENCH FAIL port 1 took only 0.000 requests per cycle on a shared lane (cycle 3060, 2886.052 ns)

With the turn passed only when the last credit is taken (commit 012901f)
every port takes and is answered 0.250 lookups per cycle, at seeds 1 to 7,
and the sustained rate and latency above do not change.

The RTL as Yosys reads it
=========================

The first mutants run stopped before drawing a mutant, because the workload run
failed on the RTL as Yosys reads it, while it passed in the simulator::

   error run: with no mutant on, run test=workload of fulmar_em_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL insert fb3e8f6930ef1963442fa40039: RESULT 01006b3e (PARITY shard 3 bucket 107 slot 0 seed 1),
   expected OK shard 3 bucket 107 slot 3 seed 4

The rebuild unit built the shadow entry, and the commit's occupancy and
permutation, with variable part-selects on the left-hand side of a loop in an
``always_comb``. Yosys read these differently from the simulator, so the
synthesized logic wrote wrong shadow entries (a parity error on the next
command) and then wrong permutations (a missed key). Each slot now gathers its
member with a compare on the slot number, and the run passes on both readings.
The same pattern was searched for in the rest of the RTL and not found.

Coverage
========

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - fulmar_em
     - 99.46% (737 of 741)
     - 99.33% (298 of 300)
   * - fulmar_shard
     - 100% (177 of 177)
     - 100% (86 of 86)

The lines not reached are the saturation branches of the 32-bit
``PARITY_ERRORS`` and ``LOOKUPS`` counters, which need 2^32 events. No
exclusion is used.

Mutants
=======

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - fulmar_em
     - 29 of 30
     - 19 of 20
   * - fulmar_shard
     - 29 of 30
     - 19 of 20

Four bench changes caught survivors of earlier draws: bursts in which one
port receives results from all four shards in one cycle, lookups of a damaged
bucket on all four ports so that both lanes see it, a check that each lane
gets at least 0.45 key-bank reads per cycle when both want the same bank,
and a full bucket in every shard whose members are each inserted again and
deleted, so that every key bank serves both single key-word reads. The last
came with the route stage's change, whose draw at the top left shard 2's
key bank 2 without its chip enable on those reads, and no run had read
that bank that way::

   BENCH FAIL insert abc055b156d01ef56e0ffd6e57: RESULT 0e02ca2a (UNSOLVABLE shard 2 bucket 202 slot 2 seed 14), expected DUPLICATE shard 2 bucket 202 slot 0 seed 14

The survivors left change nothing that the ports can show:

* ``fulmar_csr_cfg`` line 77 (top): the cfg side captures ``csr_we``,
  ``csr_addr`` and ``csr_wdata`` again while a crossing is open, and the
  protocol holds them stable then.
* ``fulmar_csr_core`` line 104 (top): differs only if the request level is
  still high when the core becomes ready, which needs ``cfg_clk`` stopped
  through a core reset. Otherwise the first access after a reset is one core
  cycle later, and no exact timing is specified.
* ``fulmar_shard_lane`` line 322 (partition): changes ``rs0_port`` only while
  ``rs0_valid`` is low, when the top ignores it.
* ``fulmar_shard_maint`` line 73 (partition): the top changes the shared
  ``rb_*`` fields only with an ``rb_valid`` pulse, so the loaded values are
  the same.
