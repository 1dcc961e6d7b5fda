Model checking of the lock table
================================

The lock and same-address ordering rules of ``vault_ctrl`` are checked in two Murphi models with rumur. They use the rules of the specification (lock table, waiter slots with dependency vectors, separate unlock channel, atomic write-back and write batching) at the smallest size at which requests collide.

The models use one 128-byte block. Three granules carry data: 0x100 and 0x110 share the column at 0x100, and 0x120 lies in the next column. The granule at 0x130 is never written on its own, so the models do not store its value.

Message model
-------------

``murphi/lock_messages.m`` holds three requesters, the ordinary and the unlock request channels, the lock table, the waiter slots, one bank queue that keeps order per column, the atomic write-back and the responses. A lookup, a waiter dispatch, a column command and an atomic write-back are each one atomic step, and the steps interleave freely.

Every requester has one request outstanding at a time and picks it from this list:

.. list-table::
   :header-rows: 1

   * - request
     - class
   * - READ 0x100, READ 0x110 (16 bytes)
     - plain read
   * - READ 0x100, 48 bytes
     - plain read over two columns
   * - WRITE 0x100, 32 bytes
     - plain write
   * - WRITE 0x110, 16 bytes
     - partial write (RMW)
   * - WRITE 0x110, 32 bytes
     - partial write in two columns (RMW)
   * - ADD 0x100, ADD 0x110, ADD 0x120
     - RMW
   * - READ_LOCK 0x100, READ_LOCK 0x120 (16 bytes)
     - lock-taker
   * - UNLOCK or WRITE_UNLOCK of the lock it holds
     - unlock channel
   * - UNLOCK 0x110
     - unlock channel, never locked (NOT_LOCKED)

A lock holder sends no other READ_LOCK and does not touch its locked bytes. Unless ``HOLDER_ACCESS`` is set, it sends nothing but its unlock. A column read of an RMW can return an uncorrectable word, in which case the write-back is dropped.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - requesters
     - 3
   * - ordinary requests in one run
     - 4 (unlocks are not counted)
   * - lock entries
     - 2
   * - READ_LOCK quota
     - 1
   * - waiter slots
     - 3, of which 1 is kept for the unlock channel
   * - data values
     - 0 to 3 (ADD adds 1 modulo 4)

Pipeline model
--------------

``murphi/lock_pipeline.m`` steps the controller one clock cycle per rule. Each cycle takes an optional ordinary request from the same list (less WRITE 0x110 of 32 bytes, ADD 0x120 and UNLOCK 0x110), an optional unlock of the held lock, and the error status of a column read. In one cycle the model does, in this order:

#. the bank issues at most one command: the fixed-slot WR of an atomic, a WR from the write batch (parked write-back or plain write), or a RD
#. atomic results that are due are parked, dropped or answered
#. the write batch starts or ends
#. the oldest waiter with an empty vector is dispatched, if the bank queue has room
#. the request in the lookup register is compared against the entries and waiter slots as they stand after the steps above, and is placed in a waiter slot, an entry or the bank queue
#. the unlock decode register, or else the ordinary decode register, moves into lookup, and the capture registers move into decode

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - ordinary requests in one run
     - 4
   * - request tags in flight
     - 4
   * - lock entries, quota, waiter slots
     - 2, 1, 3 (1 kept for the unlock channel)
   * - bank queue
     - one bank, depth 2
   * - write batch threshold
     - 3 pending writes, standing for 32
   * - fixed write-back slot
     - WR 2 cycles after RD, standing for RL + 6 - WL
   * - atomic result
     - 3 cycles after RD, after the fixed WR as in the real timing

Checks
------

Both models check the same properties:

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - software lock ownership
     - no request other than the unlock touches bytes whose READ_LOCK has been answered and not yet unlocked, and at most one such lock is held per granule
   * - RMW exclusion
     - at most one RMW per column between its RD and its write-back
   * - data
     - a reference memory is updated with the meaning of each request when it takes effect, and every read and every write-back must match it, so a lost ADD or partial write is caught
   * - order
     - each request records the older unfinished requests that overlap its granules, and none of them may take effect after it
   * - quota
     - at most 1 SW entry
   * - deadlock
     - from every reachable state, a state in which every request is answered and every lock released must be reachable (rumur ``liveness``)

A request takes effect at its RD (READ, READ_LOCK), its WR (plain write) or its write-back issue or drop (RMW). UNLOCK and WRITE_UNLOCK are ordered by the lock rather than by arrival, because the reads waiting on a lock arrived before its WRITE_UNLOCK and must return its data.

Running
-------

``make model`` at the top, or ``make -C murphi``, builds and runs both models on 4 threads and fails if either reports an error, leaves no result or runs past 300 s. ``make -C murphi faults`` runs each model with one rule broken and fails unless every such run ends in an error trace. The broken pipeline runs use 3 ordinary requests, because rumur reports a liveness failure only after the whole state space is explored, and at 4 requests the run without the lookup bypass passes the 300 s limit. Build products and logs are placed in ``build/murphi``.

Results of the last run:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``lock_messages``
     - 1,895,863
     - 6,067,397
     - 68 s
     - no error
   * - ``lock_pipeline``
     - 1,575,107
     - 4,981,858
     - 118 s
     - no error

Counterexamples
---------------

Each counterexample is a bench test. The first two were found in the first version of the models, in which the rules did not yet fix the order of the steps of a dispatch. The third is found in the rules as written. The others were found with one rule broken on purpose and show that the checks catch the fault.

.. list-table::
   :header-rows: 1

   * - case
     - request sequence
     - expected outcome
   * - waiter moved to an entry
     - ADD 0x100 holds column 0x100 and READ_LOCK 0x100 waits on it. After the ADD, WRITE 0x110 (32 bytes) waits on the READ_LOCK's slot. The READ_LOCK is dispatched, then WRITE_UNLOCK 0x100 (16 bytes).
     - The WRITE waits for the WRITE_UNLOCK's write-back. The slot bit must become an entry bit in the same cycle that the slot frees, or the WRITE runs beside the WRITE_UNLOCK.
   * - woken lock-taker finds the quota gone
     - WRITE 0x110 (16 bytes) holds column 0x100 and READ_LOCK 0x100 waits on it. READ_LOCK 0x120 is granted. READ 0x100 (48 bytes) waits behind both. The WRITE's read is uncorrectable and its write-back is dropped. UNLOCK 0x120 follows.
     - READ_LOCK 0x100 keeps its slot with its quota bit set, and the READ does not pass it. The READ is answered only after 0x100 is unlocked.
   * - holder waits inside its lock
     - Requester A holds READ_LOCK 0x100 and sends WRITE 0x110 (32 bytes), or A holds READ_LOCK 0x120 while B's READ 0x100 (48 bytes) waits on it and A sends ADD 0x100. In both, A waits for the answer before its UNLOCK.
     - With the rules as written the vault hangs. The WRITE is an RMW whose column mask covers A's own lock, and the ADD waits behind B's READ (granule 0x100). This is an open point, and the default run does not let a holder wait for its own requests.
   * - no waiter slot dependency
     - WRITE 0x110 (16 bytes) holds column 0x100. READ 0x100 (48 bytes) waits. ADD 0x120 follows.
     - The ADD waits behind the READ, which returns 0x120 as it was before the ADD.
   * - one entry recorded (two locks)
     - WRITE 0x110 (16 bytes) and ADD 0x120 are in flight. READ 0x100 (48 bytes) follows. The WRITE's read is uncorrectable.
     - The READ waits for both entries and returns 0x120 after the ADD.
   * - no column widening
     - WRITE 0x110 (16 bytes), then ADD 0x100 while the WRITE is in flight.
     - A 32-byte READ of 0x100 shows the sum and the written bytes.
   * - unlock on the ordinary channel
     - READ_LOCK 0x100 is granted. Two WRITE 0x100 (32 bytes) wait, which leaves only the reserved slot free. UNLOCK 0x100 follows.
     - The UNLOCK is answered, then both WRITEs complete in arrival order.
   * - no lookup bypass
     - READ_LOCK 0x120 is granted. WRITE 0x110 (16 bytes) runs on an idle vault with the fixed write-back slot, and READ 0x100 (48 bytes) is looked up in the cycle of its WR. UNLOCK 0x120 follows. The same case with ADD 0x100 in place of the WRITE.
     - The READ is answered after the UNLOCK and returns 0x110 as left by the WRITE or ADD.
   * - waiter dispatched on one dependency
     - READ_LOCK 0x100 is granted. ADD 0x100 waits on it, and READ 0x100 waits on the lock and on the ADD. WRITE_UNLOCK 0x100 (16 bytes) follows.
     - The READ returns the value after the ADD.
   * - batch on the threshold alone
     - READ_LOCK 0x100 is granted. ADD 0x110 and WRITE 0x100 (32 bytes) wait. WRITE_UNLOCK 0x100 (16 bytes) follows, and one of the column reads is uncorrectable.
     - Every request is answered with fewer than 3 writes pending, because a batch starts when the queue is short of free entries or no read can run.

Rules fixed by the models
-------------------------

The rules left some points open. The models use the following, and the RTL must do the same:

* A waiter whose vector is empty but that finds no free entry, or finds the quota reached, keeps its slot and sets its full or quota bit again. The waiters behind it keep their slot bits.
* When a lock-taker leaves its slot and takes an entry, the bits of the waiters behind it move from the slot to the entry in the same cycle.
* A partial WRITE_UNLOCK turns its own SW entry into an RMW entry in place, so the waiters on that entry keep their bits. The change clears every quota bit.
* A plain WRITE_UNLOCK releases its SW entry when it enters the bank queue, and the waiters woken by it are placed in the bank queue behind it. The bank queue keeps the order in which requests enter it.
* The quota bit clears on the release of any SW entry, and the full bit on the release of any entry.
* At most one waiter is dispatched per cycle, and it is served before the lookup when both need the last bank queue entry. A lookup whose request finds its bank queue full holds and compares again in the next cycle. A dispatched waiter that finds the queue full stays in its slot.
* The unlock channel has its own capture and decode registers and has priority into the lookup stage. The ordinary decode register holds for that cycle.
* The ordinary decode register enters lookup only while the free waiter slots are at least the reserve plus one, because the lookup places its result in the same cycle.
* A write batch ends when no write is pending.
* An atomic on the fixed slot releases its entry at its WR. If its read turns out uncorrectable, the WR has written the column as read and the response carries the error.
* The lock table holds no owner. A holder that reads or writes its own locked bytes with an ordinary request waits for its own unlock, and a holder that sends READ_LOCK over the quota waits for itself. Software must avoid both.

What the models leave out
-------------------------

The models leave out the response path and its credits, descriptors and buffer space (assumed always available), more than one bank and block, DRAM timing other than the fixed slot and the result delay, refresh, resets, CAS and BIT_WRITE (ADD stands for every RMW), and READ_LOCK of more than 16 bytes. The reserve of one slot is enough at this size, because a quota of 1 allows only one WRITE_UNLOCK to wait at a time. The models do not show that two reserved slots are enough at the full size of 16 slots and a quota of 24.
