=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan raised five more cases (R2-1 to R2-5). Each row gives the
failing case, its severity, the fix, and the test or run that covers it, with
its state at the commit named in the README. A bench run is named by its
plusargs (``test=...``) in the top-level testbench.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A single response register with a registered ``lkN_rsp_ready`` either
       loses or repeats a response, or idles every other cycle (2.0 lookups
       per cycle at most).
     - high
     - Two-entry response buffer with flop outputs, popped by
       ``lkN_rsp_ready`` directly; two-entry ingress skid buffer so
       ``lkN_req_ready`` is a flop.
     - ``test=backpressure`` (random ready on both sides, every tag returned
       once); ``test=workload``.
   * - DR-02
     - Results waiting in a shard for a landing credit let one port's
       back-pressure stall the other port of the lane and a commit, up to a
       deadlock.
     - high
     - The route stage reserves the landing place with the lane credit, so
       results never wait in a shard; a full pool stops only its own port.
     - ``test=backpressure`` (one port not ready for thousands of cycles while
       the others and an insert run).
   * - DR-03
     - Both ports of a lane take the last credit in one cycle; a request is
       overwritten and the counter wraps.
     - high
     - Both ports take credits together only with two or more left; with one
       left they alternate.
     - Credit assertions in the route stage and lane queue; a directed fill of
       one lane from both ports in ``test=backpressure``; ``--check`` of the
       cycle model.
   * - DR-04
     - A request that bypasses an empty lane queue returns no credit, so
       isolated lookups drain the counter to zero.
     - high
     - A credit returns for every request that leaves the lane toward the
       bucket read.
     - ``test=latency`` (thousands of isolated lookups) and the credit
       assertions.
   * - DR-05
     - Uncleared key banks give parity errors on power-up contents, and the
       error counter goes unknown in four-state simulation.
     - medium
     - Initialization clears every table; key-word parity is checked only for
       occupied slots.
     - ``test=parity`` (exact error count); gate-level runs from random and
       all-ones starts; the four-state reset simulation.
   * - DR-06
     - ``scan_en`` held by case analysis in both modes leaves the
       shift-to-capture switch untimed and fails the sign-off check
       ``constrained``.
     - high
     - Case analysis in ``func`` only; a timed input in ``shift`` at both
       levels, with a partition budget.
     - Sign-off timing in ``shift`` at both levels: the partition meets it
       (+3.01 ns, run route-5). The top missed it by 5.46 ns in the scratch
       run top-snap-3, for two causes: ``scan_en`` reached its 5,516 loads
       through a chain of buffers, and the shift SDC's 943 ps bound between
       the two clocks also took ``scan_en``'s launch by one domain's clock
       into the other's pins. The top now builds a ``scan_en`` tree before
       repair (run top-route-4: 4 levels, 428 buffers) and bounds every
       ``scan_en`` path by one shift period from the pin; the early sign-off
       of top-route-4's global-route database passes sdc, constrained and
       exceptions. The figure of the top's full run is in the run record
       "Top clock tree and routing", fourth run.
   * - DR-07
     - A core reset clears the read-data holding register while its
       acknowledge is crossing, and the cfg side completes a read with 0.
     - high
     - The holding register has no reset and loads only on a read.
     - ``test=reset_core`` (a core reset in each cycle of a register read).
   * - DR-08
     - A core reset between staging writes lets a key nobody wrote be
       inserted.
     - high
     - A staging mask; a command with an incomplete mask returns
       ``INCOMPLETE``.
     - ``test=reset_core`` (reset between staging writes, then the partial key
       must miss).
   * - DR-09
     - Counted at the ports, the register crossing adds about 12 core cycles
       to an insert, which the first budget left out.
     - medium
     - Insert to commit is counted from the cfg edge that samples the command
       write; the fixed work is held to 30 cycles.
     - ``test=insert`` (``FIGURE insert_commit_cycles``, with a bucket whose
       only working seed is the last one tried).
   * - DR-10
     - Four shadow SRAMs do not fit a 25 um central column.
     - medium
     - Central column of about 45 um with mirrored upright pairs; outline
       about 341 x 284 um.
     - Top floorplan with legal macro placement; the floorplan check in CI.
   * - DR-11
     - With rebuild nets in the spine, about 1,160 nets cross it east of the
       central column, 98% of M4 and M6.
     - medium
     - Rebuild pins face the central column; port arbiters move into the
       spine; about 710 nets remain.
     - Top global route without overflow and its congestion map. The first
       top global route overflowed by 4,461 edges, mostly on M2, M4 and M6
       in the spine west of the central column. With the spine at 45 um,
       the route stage and the landing pools fenced in it (lane 0's pools
       west of the central column, lane 1's east of it), the lookup pins
       spread along the west edge and a layer adjustment of 0.15, the second
       run's global route ended without overflow (run top-route-2; map and
       probes in the run record "Top clock tree and routing").
   * - DR-12
     - Using the bucket word straight from the SRAM in the slot stage misses
       the period by about 73 ps.
     - medium
     - The bucket word is registered first; the lookup takes 12 of 14
       cycles.
     - Placed timing at the slow corner of the partition; ``test=latency``.
   * - DR-13
     - A first queueing estimate gave 3.17 lookups per cycle at depth 4.
     - low
     - The cycle model reports the rate at depths 4, 6, 8 and 12 before the
       depth is chosen.
     - The cycle model's report; ``test=workload``.
   * - R2-1
     - Staging the next key during a long insert lets the commit write the
       new key's first word with the running key's other words.
     - high
     - Accepted commands work on a copy of key and action; a command written
       during a run is acknowledged, changes nothing and sets
       ``STATUS.rejected``.
     - ``test=registers`` (staging and a command during a running insert).
   * - R2-2
     - A request held across a cfg reset is either executed twice or never
       acknowledged.
     - high
     - A register without reset follows ``csr_req`` through the reset; such a
       request is acknowledged after the reset without crossing and counted
       as aborted.
     - ``test=reset_cfg`` (an insert command held across a cfg reset).
   * - R2-3
     - A table clear started at the top while a partition's input registers
       are still in reset leaves bucket 0 uncleared.
     - medium
     - Each partition clears its own tables once its own registered reset
       has risen, and reports the end.
     - ``test=reset_core`` and ``test=reset_both`` (old keys in buckets 0 to 3
       of every shard miss after a core reset).
   * - R2-4
     - A key with one flipped stored bit can be neither deleted nor inserted
       again.
     - medium
     - Delete clears a slot whose key word fails parity and reports
       ``CLEARED_BAD``; moved words keep their stored parity.
     - ``test=parity`` (inject into a key word, delete, insert again).
   * - R2-5
     - A flipped bit in a shadow member hash lets an insert move another key
       to a wrong slot.
     - medium
     - Shadow parity is checked before any command uses the entry; an error
       returns ``PARITY`` and changes nothing; a clear-bucket command
       recovers the bucket.
     - ``test=parity`` (shadow injection, then insert and clear bucket).

The reviewers also worked through the commit sequence, duplicate and
member-hash collisions, the bounded seed search, the lane load, the word
layouts, and the budgets of the compare stage, the seed-step loop, the hash
stage, the lookup ports and the spine wires, and found them sound.
