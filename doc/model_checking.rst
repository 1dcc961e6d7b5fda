Model checking of the lock table
================================

The lock and same-address ordering rules of ``vault_ctrl`` are checked in two Murphi models with rumur. They use the rules of the specification (lock table, waiter slots with dependency vectors, separate unlock channel, atomic write-back and write batching) at the smallest size at which requests collide.

The models follow the second version of the conflict tests. A request is compared with an entry by its exact granule mask against the entry mask, which is widened to whole columns for an RMW entry and exact for a SW entry. A request is compared with an older waiter by the exact masks of both, and two READs never wait for each other. A lock-taker that leaves its waiter slot is compared again with the entries in its dispatch cycle.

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

A lock holder sends no other READ_LOCK and does not touch its locked bytes. It can send other requests and waits for each response before it sends its unlock. The software rule of the interface document is applied at the time the holder sends: its request must not overlap (unless both are READs) an unanswered request of another requester that waits for the lock. Such a request is one that overlaps the locked granule, a READ_LOCK (which waits for the quota), or one that overlaps such a request, again unless both are READs. The model ignores arrival order in this test, which makes it stricter than the rule. ``HOLDER_ACCESS=0`` restores the holder that sends nothing but its unlock, and ``SOFTWARE_RULE=0`` drops the rule.

A column read of an RMW can return an uncorrectable word, in which case the write-back is dropped.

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
     - 4, of which 1 is kept for the unlock channel
   * - data values
     - 0 to 3 (ADD adds 1 modulo 4)

Four waiter slots are used so that both other requesters can wait for the lock while the request of the holder still enters the lookup. With three slots the holder's request is held on the ordinary channel, which is the third exception of the software rule and not a fault of the vault.

Pipeline model
--------------

``murphi/lock_pipeline.m`` steps the controller one clock cycle per rule. It has no requesters, so the unlock of the held lock can be sent in any cycle and a holder never waits for its own requests. Each cycle takes an optional ordinary request from the same list (less WRITE 0x110 of 32 bytes, ADD 0x120 and UNLOCK 0x110), an optional unlock of the held lock, and the error status of a column read. In one cycle the model does, in this order:

#. the bank issues at most one command: the fixed-slot WR of an atomic, a WR from the write batch (parked write-back or plain write), or a RD
#. atomic results that are due are parked, dropped or answered
#. the write batch starts or ends
#. the oldest waiter with an empty vector is dispatched, if the bank queue has room, after a lock-taker or a partial WRITE_UNLOCK has been compared again with the entries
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
     - each request records the older unfinished requests that overlap its granules, unless both are READs, and none of them may take effect after it
   * - quota
     - at most 1 SW entry
   * - deadlock
     - from every reachable state, a state in which every request is answered and every lock released must be reachable (rumur ``liveness``)

A request takes effect at its RD (READ, READ_LOCK), its WR (plain write) or its write-back issue or drop (RMW). UNLOCK and WRITE_UNLOCK are ordered by the lock rather than by arrival, because the reads waiting on a lock arrived before its WRITE_UNLOCK and must return its data.

The message model also has a cover property that must be reached: a holder of READ_LOCK 0x100 is answered on its WRITE 0x110 of 32 bytes. A run in which it is not reached fails.

Running
-------

``make model`` at the top, or ``make -C murphi``, builds and runs both models on 4 threads and fails if either reports an error, leaves no result or runs past 300 s. Build products and logs are placed in ``build/murphi``.

``make -C murphi faults`` runs each model with one rule broken and fails unless every such run ends in an error trace. The broken pipeline runs use 3 ordinary requests, because rumur reports a liveness failure only after the whole state space is explored. The run with the unlock on the ordinary channel uses 3 waiter slots and a holder that sends nothing but its unlock. With 4 slots and 3 requesters the ordinary channel always has room for the unlock, so the fault cannot show.

``make -C murphi holder_hang`` runs the message model without the software rule. That run is expected to end in a liveness error, and the target fails if it does not. It is not part of ``make model``.

Results of the last runs:

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``lock_messages``
     - 2,620,831
     - 8,310,631
     - 98 s
     - no error, cover reached 11,278 times
   * - ``lock_pipeline``
     - 1,671,360
     - 5,357,202
     - 118 s
     - no error
   * - ``messages_holder_hang``
     - 2,629,557
     - 8,329,115
     - 99 s
     - liveness error, as expected

Every broken run of ``make -C murphi faults`` ended in an error:

.. list-table::
   :header-rows: 1

   * - run
     - broken rule
     - error reported
     - time
   * - ``messages_no_slot_dependency``
     - a request does not wait for older waiters
     - same-granule order broken
     - 1 s
   * - ``messages_first_entry_only``
     - only the first entry hit is recorded
     - same-granule order broken
     - 1 s
   * - ``messages_no_widening``
     - RMW entries hold only their own granules
     - one RMW in flight per column
     - 0 s
   * - ``messages_shared_unlock``
     - unlocks use the ordinary channel
     - liveness
     - 75 s
   * - ``messages_widened_request``
     - request masks of RMWs widened for the entry test (first version)
     - liveness
     - 96 s
   * - ``messages_no_recheck``
     - no dispatch re-check
     - one RMW in flight per column
     - 0 s
   * - ``pipeline_no_bypass``
     - lookup compares against the state at the start of the cycle
     - one RMW in flight per column
     - 0 s
   * - ``pipeline_single_dependency``
     - only the first hit is recorded
     - same-granule order broken
     - 0 s
   * - ``pipeline_threshold_batch``
     - a write batch starts on the threshold alone
     - liveness
     - 7 s
   * - ``pipeline_no_recheck``
     - no dispatch re-check
     - one RMW in flight per column
     - 1 s

Counterexamples
---------------

Each counterexample is a bench test. The first two were found in the first version of the models, in which the rules did not yet fix the order of the steps of a dispatch. The next three concern a holder that waits for its own requests. The others were found with one rule broken on purpose and show that the checks catch the fault.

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
   * - holder writes beside its lock
     - Requester A holds READ_LOCK 0x100 and sends WRITE 0x110 (16 or 32 bytes), then waits for the answer before its WRITE_UNLOCK 0x100.
     - The WRITE takes an RMW entry and is answered, then the WRITE_UNLOCK waits for its write-back. With the request mask widened to the column (the first version of the entry test, run ``messages_widened_request``) the WRITE hits A's own lock and the vault hangs.
   * - holder behind a waiter on its lock
     - A holds READ_LOCK 0x120. B sends WRITE 0x110 (32 bytes), which waits on the lock. A sends ADD 0x110 and waits for the answer before its UNLOCK. The same holds for READ 0x100 (48 bytes) from B and ADD 0x100 from A.
     - The vault hangs, because the ADD waits behind the WRITE (or READ) of B. This breaks the software rule, and the run ``messages_holder_hang`` must end in this liveness error.
   * - waiter slots full of lock waiters
     - With 3 waiter slots, 1 of them reserved: A holds READ_LOCK 0x120. B sends READ_LOCK 0x100, which waits for the quota, and C sends READ 0x100, which waits behind it. A sends READ 0x110.
     - The READ of A is held on the ordinary channel until a slot frees, so A hangs. This is the third exception of the software rule, and the models use 4 slots to stay clear of it.
   * - no waiter slot dependency
     - WRITE 0x110 (16 bytes) holds column 0x100. READ 0x100 (48 bytes) waits. ADD 0x120 follows.
     - The ADD waits behind the READ, which returns 0x120 as it was before the ADD.
   * - one entry recorded (two locks)
     - WRITE 0x110 (16 bytes) and ADD 0x120 are in flight. READ 0x100 (48 bytes) follows. The WRITE's read is uncorrectable.
     - The READ waits for both entries and returns 0x120 after the ADD.
   * - no column widening of the entry
     - WRITE 0x110 (16 bytes), then ADD 0x100 while the WRITE is in flight.
     - The ADD waits for the WRITE's write-back. A 32-byte READ of 0x100 shows the sum and the written bytes.
   * - unlock on the ordinary channel
     - With 3 waiter slots: READ_LOCK 0x120 is granted. ADD 0x120 waits on the lock and READ_LOCK 0x100 waits for the quota, which leaves only the reserved slot free. UNLOCK 0x120 follows.
     - The UNLOCK is answered, then the ADD completes and READ_LOCK 0x100 is granted.
   * - no dispatch re-check (message model)
     - ADD 0x120 holds column 0x120, and WRITE 0x110 (32 bytes) waits on it. The ADD writes back. Before the WRITE is dispatched, ADD 0x100 arrives and takes column 0x100, because its granule does not overlap the WRITE.
     - The WRITE compares again, finds the entry of ADD 0x100 and keeps its slot until that write-back. It must not run a second read-modify-write on column 0x100.
   * - no dispatch re-check (pipeline model)
     - READ_LOCK 0x100 is granted and ADD 0x100 waits on it. WRITE_UNLOCK 0x100 (16 bytes) turns the lock into an RMW entry, and ADD 0x110 waits on that entry. The WRITE_UNLOCK writes back on the fixed slot and wakes both ADDs.
     - ADD 0x100 is dispatched first and takes column 0x100. ADD 0x110 compares again in the next cycle and waits for the write-back of ADD 0x100.
   * - no lookup bypass
     - READ_LOCK 0x100 is granted and ADD 0x100 waits on it. UNLOCK 0x100 follows, then WRITE 0x110 (16 bytes), which is looked up in the cycle in which the ADD is dispatched and takes its entry.
     - The WRITE sees the new entry and waits for the ADD's write-back.
   * - waiter dispatched on one dependency
     - READ_LOCK 0x100 is granted and READ_LOCK 0x120 waits for the quota. WRITE_UNLOCK 0x100 (16 bytes) turns the lock into an RMW entry, which clears the quota bit, and READ 0x100 (48 bytes) is looked up in the cycle in which READ_LOCK 0x120 takes its entry.
     - The READ records both entries and is answered only after 0x120 is unlocked.
   * - batch on the threshold alone
     - READ_LOCK 0x100 is granted. ADD 0x110 and WRITE 0x100 (32 bytes) wait. WRITE_UNLOCK 0x100 (16 bytes) follows, and one of the column reads is uncorrectable.
     - Every request is answered with fewer than 3 writes pending, because a batch starts when the queue is short of free entries or no read can run.

Rules fixed by the models
-------------------------

The rules left some points open. The models use the following, and the RTL must do the same:

* A waiter whose vector is empty but that finds no free entry, or finds the quota reached, keeps its slot and sets its full or quota bit again. The waiters behind it keep their slot bits.
* The dispatch re-check also applies to a partial WRITE_UNLOCK, which compares with the RMW entries but not with its own SW entry before it turns that entry into an RMW entry. Other waiters need no re-check. A plain write covers whole columns, so any RMW of its column overlaps it exactly and waits behind it.
* The re-check, the full bit and the quota bit are evaluated together in the dispatch cycle. If any bit is set the waiter keeps its slot, and the next waiter is tried no earlier than the next cycle.
* When a lock-taker leaves its slot and takes an entry, the bits of the waiters behind it move from the slot to the entry in the same cycle.
* A partial WRITE_UNLOCK turns its own SW entry into an RMW entry in place, so the waiters on that entry keep their bits. The change clears every quota bit.
* A plain WRITE_UNLOCK releases its SW entry when it enters the bank queue, and the waiters woken by it are placed in the bank queue behind it. The bank queue keeps the order in which requests enter it.
* The quota bit clears on the release of any SW entry, and the full bit on the release of any entry.
* At most one waiter is dispatched per cycle, and it is served before the lookup when both need the last bank queue entry. A lookup whose request finds its bank queue full holds and compares again in the next cycle. A dispatched waiter that finds the queue full stays in its slot.
* The unlock channel has its own capture and decode registers and has priority into the lookup stage. The ordinary decode register holds for that cycle.
* The ordinary decode register enters lookup only while the free waiter slots are at least the reserve plus one, because the lookup places its result in the same cycle.
* A write batch ends when no write is pending.
* An atomic on the fixed slot releases its entry at its WR. If its read turns out uncorrectable, the WR has written the column as read and the response carries the error.
* Two READs of the same bytes can complete in either order, since neither waits for the other.

What the models leave out
-------------------------

The models leave out the response path and its credits, descriptors and buffer space (assumed always available), more than one bank and block, DRAM timing other than the fixed slot and the result delay, refresh, resets, CAS and BIT_WRITE (ADD stands for every RMW), and READ_LOCK of more than 16 bytes. Only the message model has requesters, so only it checks a holder that waits for its own requests. It has three requesters and one lock, so a chain of waiters on the lock is at most two long. The reserve of one slot is enough at this size, because a quota of 1 allows only one WRITE_UNLOCK to wait at a time. The models do not show that two reserved slots are enough at the full size of 16 slots and a quota of 24, nor how many ordinary slots software may fill with lock waiters before a holder is held.
