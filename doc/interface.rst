=========================
Fulmar-EM interface
=========================

This is what an integrator sees at the ports and registers of ``fulmar_em``,
and what the top sees at the ports of each ``fulmar_shard``. Sizes and the
lookup pipeline are derived in the block specification.

Top-level ports
===============

``p`` is 0 to 3. All lookup signals are on ``core_clk``, all register-port
signals on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``lkp_req_valid``
     - in
     - 1
     - request present
   * - ``lkp_req_ready``
     - out
     - 1
     - from a flop; a request is taken in a cycle where valid and ready are both high
   * - ``lkp_req_key``
     - in
     - 104
     - key
   * - ``lkp_req_tag``
     - in
     - 8
     - tag, returned with the response
   * - ``lkp_rsp_valid``
     - out
     - 1
     - from a flop; response present
   * - ``lkp_rsp_ready``
     - in
     - 1
     - the response is taken in a cycle where valid and ready are both high
   * - ``lkp_rsp_hit``
     - out
     - 1
     - the key is in the table
   * - ``lkp_rsp_action``
     - out
     - 20
     - the entry's action on a hit, 0 on a miss
   * - ``lkp_rsp_tag``
     - out
     - 8
     - the request's tag
   * - ``csr_req``
     - in
     - 1
     - request level
   * - ``csr_we``
     - in
     - 1
     - 1 for a write; stable while ``csr_req`` is high
   * - ``csr_addr``
     - in
     - 12
     - byte address, bits 1:0 ignored; stable while ``csr_req`` is high
   * - ``csr_wdata``
     - in
     - 32
     - write data; stable while ``csr_req`` is high
   * - ``csr_ack``
     - out
     - 1
     - acknowledge level, from a flop
   * - ``csr_rdata``
     - out
     - 32
     - read data, valid while ``csr_ack`` is high, from flops
   * - ``core_clk``, ``cfg_clk``
     - in
     - 1
     - clocks
   * - ``core_rst_n``, ``cfg_rst_n``
     - in
     - 1
     - active-low resets, asynchronous at the pins
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - scan chains; chain 8 is the ``cfg_clk`` domain

All lookup outputs come straight from flops, because the neighbouring pipeline
uses 425 ps of the cycle. ``lkp_rsp_ready`` is used directly to pop the
two-entry response buffer.

Lookup port
-----------

A request is taken at a rising ``core_clk`` edge where ``lkp_req_valid`` and
``lkp_req_ready`` are both high. A request presented while ready was high is
never lost, because the ingress is a two-entry skid buffer. Every taken request
gets exactly one response on the same port, with its tag. Responses of one port
may come back in any order, so the tag is the only link between a request and
its response. Without contention the response is valid 12 cycles after the
edge that took the request (the first edge at which ``lkp_rsp_valid`` is seen
high is 12 edges later). At ``LANE_QUEUE_DEPTH`` 4 a lane cannot take a
request in every cycle, and a port at full rate into one lane sees up to 14.
A request may be withdrawn or changed until it is taken.

``lkp_req_ready`` is low from the seventh ``core_clk`` edge of a core reset,
when the synchronized reset has reached the ports, until table initialization
has finished, and ``lkp_rsp_valid`` is low then too. Before that edge both
show registers that the reset has not cleared yet, which after power-up can
hold any value. Requests taken before a
core reset get no response.

A response is held stable while ``lkp_rsp_valid`` is high and
``lkp_rsp_ready`` is low. Holding one port's ready low stops only that port's
requests, once its landing pool is full; other ports and commands go on at
their full rate.

Register port
-------------

A transfer is four-phase. The requester drives ``csr_we``, ``csr_addr`` and
``csr_wdata`` and raises ``csr_req``, and holds all four until ``csr_ack``
rises. It then lowers ``csr_req``, and the port lowers ``csr_ack``. A new
request may be raised once ``csr_ack`` is low. Read data is valid while
``csr_ack`` is high, and a write is acknowledged with read data 0. A write of
a read-only register is acknowledged and does nothing. A read of an address with no register returns 0.

A transfer to a core register takes at most 5 ``cfg_clk`` cycles from the
edge that raises ``csr_req`` to the edge that raises ``csr_ack`` while the
core is ready, a request raised at the first edge after initialization ends
included. It waits while the core is in reset or initializing, and is then
acknowledged at most 5 cycles after the first ``cfg_clk`` edge at which the
core is ready. A transfer that a core reset cuts is acknowledged
with read data 0, has no effect, and counts in ``ABORTS``. A request that is
already high when a cfg reset takes effect, and held through it, is
acknowledged after the reset without an access and counts in ``ABORTS``. A
request raised during a cfg reset is served once the reset ends.

Registers
=========

Addresses are byte addresses. Fields not listed read 0 and ignore writes.

cfg_clk registers
-----------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - ``0xF00``
     - ``ID``
     - read
     - ``0x464D0100``: block code ``0x464D`` and version 1.0
   * - ``0xF04``
     - ``ABORTS``
     - read
     - 15:0 transfers completed with an abort, saturating; cleared by a cfg reset
   * - ``0xF08``
     - ``CORE_STATE``
     - read
     - 0: the core is ready (synchronized copy of the ready level); follows the core's ready level within 3 ``cfg_clk`` cycles

core_clk registers
------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - ``0x000``
     - ``STATUS``
     - read, write 1 to clear bit 2
     - 0 ready: the core is out of reset and initialized (reads 1 whenever a read completes); 1 busy (a command runs); 2 rejected (a command was written while another ran)
   * - ``0x010``
     - ``KEY0``
     - read and write
     - 31:0 key bits 31:0
   * - ``0x014``
     - ``KEY1``
     - read and write
     - 31:0 key bits 63:32
   * - ``0x018``
     - ``KEY2``
     - read and write
     - 31:0 key bits 95:64
   * - ``0x01C``
     - ``KEY3``
     - read and write
     - 7:0 key bits 103:96
   * - ``0x020``
     - ``ACTION``
     - read and write
     - 19:0 action
   * - ``0x024``
     - ``STAGED``
     - read
     - 4:0 staging mask: ``KEY0`` to ``KEY3``, ``ACTION``
   * - ``0x030``
     - ``COMMAND``
     - write; reads 0
     - 1:0 operation (1 insert, 2 delete, 3 clear bucket; 0 does nothing, and is not rejected while a command runs); 5:4 shard and 15:8 bucket, for a clear only
   * - ``0x034``
     - ``RESULT``
     - read
     - 2:0 status; 3 done; 5:4 shard; 15:8 bucket; 17:16 slot of the key word that the command read or wrote, else 0 (an insert that ends ``OK`` gives the new member's slot, a command that found a member with the key's member hash gives that member's slot, and a clear gives 0); 31:24 seed of the bucket afterwards, and for ``PARITY`` the seed field of the failing shadow entry
   * - ``0x038``
     - ``LAST_CYCLES``
     - read
     - 15:0 core cycles of the last command, from its acceptance to its commit or status; 0 after a core reset and after ``INCOMPLETE``
   * - ``0x040``
     - ``PARITY_ERRORS``
     - read, any write clears
     - 31:0 lookups that saw a parity error, saturating
   * - ``0x044``
     - ``SHADOW_ERRORS``
     - read, any write clears
     - 15:0 commands that found a shadow parity error, saturating
   * - ``0x048``
     - ``INJECT``
     - read and write
     - 0 key word of the next insert; 1 bucket word of the next insert or delete that writes one, and a clear leaves it set; 2 next shadow write; each bit clears when used
   * - ``0x050``
     - ``LOOKUPS``
     - read, any write clears
     - 31:0 responses delivered on all ports, saturating

Command statuses in ``RESULT``:

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``OK``
     - done; for an insert, ``RESULT.slot`` is the new member's slot
   * - 1
     - ``FULL``
     - insert into a bucket with 4 members
   * - 2
     - ``UNSOLVABLE``
     - no seed places every member, or another key has the same member hash
   * - 3
     - ``DUPLICATE``
     - the key is already in the table
   * - 4
     - ``NOT_FOUND``
     - delete of a key that is not in the table
   * - 5
     - ``INCOMPLETE``
     - the staging mask lacked a register the command needs
   * - 6
     - ``PARITY``
     - the bucket's shadow entry failed parity; nothing was changed
   * - 7
     - ``CLEARED_BAD``
     - delete found the slot's key word failing parity, and cleared it

``RESULT.done`` is 0 from the acceptance of a command to its status, and after a
core reset until the first command ends. ``RESULT`` keeps the fields of the last
command that ended. ``INCOMPLETE`` commands end at once and report shard,
bucket, slot and seed 0.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two ports look up the same key in the same cycle
     - Both get the same answer, unless a commit on that bucket falls between their bucket reads; then each gets the old or the new answer.
   * - A lookup and a commit, delete or clear on one bucket
     - The lookup returns the whole old bucket's answer or the whole new one's, never a mixture. A lookup whose bucket read comes after the commit's write cycle sees the new bucket. Which side of the commit a lookup taken near the command falls on is free.
   * - An insert and a delete of one key
     - Commands run one at a time. The second, written while the first runs, is rejected (``STATUS.rejected``) and changes nothing.
   * - A staging write while a command runs
     - Allowed. It changes the staging registers and the mask, never the running command, which works on its own copy.
   * - A ``COMMAND`` write while a command runs
     - Acknowledged, changes nothing, sets ``STATUS.rejected``; ``RESULT`` stays as it is.
   * - Any core register access during a core reset or initialization
     - Waits until the core is ready. If the reset lands while the access is crossing, it ends with an abort.
   * - A register access in the first cycle after a cfg reset
     - Served normally. One whose request was already high when the reset took effect, and held since, ends with an abort, without an access.
   * - Lookups during an insert
     - Served; they only delay the commit's drain by up to the 5 cycles from bucket read to key read.
   * - A read or clear of ``PARITY_ERRORS`` or ``LOOKUPS`` while lookups are in flight
     - Whether each lookup counts before or after it is free.
   * - A register request lowered during a cfg reset
     - No acknowledge and no count in ``ABORTS``. It may have taken effect.
   * - An ``INJECT`` write while a command runs
     - The running command may use the bits written or clear them unused. Write ``INJECT`` while ``STATUS.busy`` is 0.

Partition ports
===============

``fulmar_shard`` has the ports below. ``p`` is the top port (0 to 3) and ``l``
the lane (0 to 1); lane ``l`` serves ports ``2l`` and ``2l+1``. Every input is
registered at the partition's edge, and every output comes from a flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rqp_valid``
     - in
     - 1
     - a request from port ``p`` for this shard
   * - ``rqp_key``, ``rqp_tag``
     - in
     - 104, 8
     - key and tag
   * - ``rqp_bucket``, ``rqp_mhash``
     - in
     - 8, 24
     - bucket and member hash from the top's hash unit
   * - ``rq_credit``
     - out
     - 2
     - one pulse per request that leaves lane ``l`` toward the bucket read
   * - ``rsl_valid``
     - out
     - 1
     - a result of lane ``l``
   * - ``rsl_port``
     - out
     - 1
     - 0 for port ``2l``, 1 for port ``2l+1``
   * - ``rsl_hit``, ``rsl_action``, ``rsl_tag``
     - out
     - 1, 20, 8
     - the result; action 0 on a miss
   * - ``rsl_perr``
     - out
     - 1
     - the lookup saw a parity error
   * - ``rb_valid``
     - in
     - 1
     - a rebuild operation, one cycle
   * - ``rb_op``
     - in
     - 2
     - 0 read, 1 commit, 2 delete, 3 clear
   * - ``rb_bucket``
     - in
     - 8
     - bucket
   * - ``rb_word``
     - in
     - 32
     - new bucket word (commit, delete)
   * - ``rb_perm``
     - in
     - 8
     - bits ``2j+1:2j``: old slot of the member that moves to slot ``j`` (commit)
   * - ``rb_slot``
     - in
     - 2
     - new member's slot (commit); slot to read or delete
   * - ``rb_key``, ``rb_action``
     - in
     - 104, 20
     - new member (commit); key to compare (delete)
   * - ``rb_inject``
     - in
     - 2
     - 0 flip key bit 0 of the new member's word; 1 flip the bucket word's parity (commit, delete)
   * - ``rb_done``
     - out
     - 1
     - operation finished, one cycle; also once after initialization
   * - ``rb_status``
     - out
     - 2
     - 0 ok, 1 mismatch, 2 parity; valid with ``rb_done``
   * - ``rb_rdata``
     - out
     - 128
     - key word read (read, delete); valid with ``rb_done``
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - clock; synchronous active-low reset from the top's reset tree
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan

Request and credit
------------------

A request on ``rqp_*`` during cycle ``n`` is in the partition input register
during ``n+1``, and without contention its result is on ``rsl_*`` during
``n+7``. The top never has more than ``LANE_QUEUE_DEPTH`` requests of a lane
outstanding, counting from launch to the credit's return. Both ports of a lane
may send in one cycle. ``rq_credit[l]`` pulses once for each request that leaves
lane ``l`` toward the bucket read, at most once a cycle.

Rebuild operations
------------------

The top sends at most one operation to a shard at a time and waits for
``rb_done`` before the next, and sends none before the shard's initialization
pulse. Every operation stops lookups from issuing bucket reads, drains the
lookups between bucket read and key read, and then acts:

.. list-table::
   :header-rows: 1

   * - Operation
     - Action
     - Status
   * - read
     - reads key word ``rb_slot`` of the bucket into ``rb_rdata``
     - parity if the word fails parity, else ok
   * - commit
     - reads the four key words; writes, in one cycle, for each slot ``j`` occupied in ``rb_word``: the new member's word at ``rb_slot``, else the old word of slot ``rb_perm[2j+1:2j]`` unchanged; zero at free slots; and ``rb_word`` to both bucket copies
     - ok
   * - delete
     - reads key word ``rb_slot``. If its parity fails, or it is valid with a key equal to ``rb_key``, writes zero there and ``rb_word`` to both bucket copies
     - parity, ok, or mismatch (nothing written)
   * - clear
     - writes zero to the four key words and both bucket copies
     - ok
