Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and a second time later in the same way. Each row is a case that they worked through and that failed on the plan as it then stood, the fix that the design carries, and the test or run that covers it. Test names are runs of the top-level testbench (``+test=NAME``) unless another check is named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1. Requests to a READ_LOCKed address fill its bank queue, the next request for that bank stalls the in-order input, and the WRITE_UNLOCK behind it never arrives.
     - high
     - A request that conflicts with a lock waits in a waiter slot, not in a bank queue, so bank queues hold only requests that can run. UNLOCK and WRITE_UNLOCK have their own channel with kept request slots and waiter slots.
     - ``locks``: READ_LOCK A, 2 x 8 + 1 requests to A, WRITE_UNLOCK A. Depths 6 and 12 by the throughput sweep script. Pipeline model in Murphi.
   * - DR-2. With 24 READ_LOCKs held, a 25th holds the lookup stage and every unlock and atomic behind it.
     - high
     - A READ_LOCK over the quota waits in a waiter slot with its quota bit set, cleared by any READ_LOCK release.
     - ``locks``: 25 and 40 lock threads beside a stream of ADDs.
   * - DR-3. Locks compare 16-byte addresses while the DRAM writes 32-byte columns, so ADD 0x1000 and ADD 0x1010 lose an update, and a 16-byte WRITE overwrites its neighbour.
     - high
     - Entries hold a block key and a granule mask. A read-modify-write's mask is widened to whole columns. A WRITE that covers part of a column is a read-modify-write.
     - ``columns``: the four sequences of the finding. Message and pipeline models.
   * - DR-4. The pinned write-back slot of every atomic costs a bus turnaround, which leaves the bus 57% to 67% busy.
     - high
     - The pinned slot is used only on an idle vault. Under load the result is parked in the write data buffer and written in the next write batch.
     - ``workload``: ``FIGURE bus_busy_pct``. ``atomic``: ``FIGURE atomic_turnaround_cycles``. Throughput sweep at depths 6, 8 and 12.
   * - DR-5. Nine WRITEs to one bank at depth 8 never start a batch, and the input stalls for good.
     - high
     - A batch also starts when any bank queue has fewer than 2 free entries, or when no read can issue.
     - ``batching``: BANK_QUEUE_DEPTH + 1 WRITEs to one bank.
   * - DR-6. A release in the lookup cycle of a request to the same address loses its wake-up.
     - high
     - The lookup sees releases, takes and waiter changes of its own cycle, and a request between lookup and its waiter slot takes the release into its dependency vector.
     - ``locks``: READ X swept around the write-back of ADD X. Pipeline model.
   * - DR-7. A release that wakes every waiter gives a lock to two READ_LOCKs and lets a younger request pass older ones.
     - high
     - Waiters leave in age order. A waiter depends on every older overlapping waiter, and a lock-taker that leaves passes its dependents to its new entry.
     - ``locks``: READ_LOCK A, two queued READ_LOCKs of A, UNLOCK. Message model.
   * - DR-8. An atomic rewrites a word with an uncorrectable error with fresh check bits, so the error is hidden.
     - high
     - On an uncorrectable word no operation is done. A parked write-back is dropped, and a pinned one sends the code words as read. Missing read data at RD + RL is taken as uncorrectable.
     - ``ecc``: double-bit errors at each atomic's target and in the other word of its column, then READs. Late read data at RL + 1.
   * - DR-9. A core reset alone reloads the response credits while the switch still holds flits.
     - high
     - A core reset sets the credits to zero, returned credits are ignored until software writes CREDIT, and responses wait for that write.
     - ``core_reset``: reset in mid-traffic with credits returned before, during and after it.
   * - DR-10. A core reset alone loses the configuration copy and the banks' state.
     - high
     - After a core reset the APB side resends the configuration, then the core waits the longer of tRAS and WL + 2 + tWR, precharges every bank, waits tRP and refreshes before it opens the request channels.
     - ``core_reset``: non-default density and timing, a request in the first cycle after the reset ends, DRAM model checks of bank state, tRAS, tWR and tRP. No run tells the tRAS wait from none: by the handshake's cycle count, the resend of the five copied registers takes about 300 core cycles, longer than the largest tRAS of 255.
   * - DR-11. The late change would reach into the request decoder, far from the spare cells.
     - medium
     - Every BIT_WRITE holds a response slot from decode on, so the change touches only ``atomic_unit`` and ``rsp_path``. Spare cells are placed near those units and thinly elsewhere.
     - The ECO's list of changed instances, and sign-off of ``vault_ctrl_eco``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - An UNLOCK waits on the one request port behind an ordinary READ that finds no descriptor, because READs waiting for the same lock hold every descriptor, so the vault hangs.
     - high
     - UNLOCK and WRITE_UNLOCK arrive on a channel of their own with a separate ready, backed by 4 kept request slots and 2 kept waiter slots.
     - ``locks``: the ordinary slots filled with READs of a locked address, then UNLOCK on the unlock channel.
   * - A 128-byte WRITE that covers two columns held by parked ADDs waits for one lock only, and the second ADD's write-back overwrites it.
     - high
     - A waiter's dependency vector has a bit for every entry and older waiter it conflicts with, and it leaves only when all are clear.
     - ``locks``: ADD 0x00, ADD 0x40, then a 128-byte WRITE at 0x00, then a READ.
   * - A 32-byte WRITE at 0x10 modifies two partial columns but its lock covers only one, so an ADD at 0x30 loses one of the two updates.
     - high
     - An entry's mask covers every column that its holder modifies.
     - ``columns``: WRITE 0x10 of 32 bytes, ADD 0x30, READ 0x00 of 64 bytes.
   * - READ_LOCK also blocks the other 16 bytes of its column, so an owner that reads them before it unlocks hangs.
     - high
     - A software entry's mask is exactly its granules. Only read-modify-write entries are widened to whole columns.
     - ``locks``: READ_LOCK 0x100, READ 0x110, UNLOCK 0x100.
   * - A reset asserted asynchronously reaches the synchronous resets of a command register's flops in different cycles, so a half-reset WR can write the wrong column.
     - high
     - Each reset passes the data input of a two-stage synchronizer in its own domain on assertion and on release, and is timed as an ordinary synchronous signal from there.
     - ``core_reset`` in mid-traffic. Sign-off crossings check of the reset synchronizers.
   * - After a core reset the resent credit count exceeds the switch's free space, and returned credits counted before the count is written make it too high for good.
     - high
     - CREDIT is never resent. After a core reset returned credits are ignored and no response is sent until software writes CREDIT.
     - ``core_reset``: the switch holds flits at the reset, CREDIT is written after it drains, and the switch model flags any overflow.

Model checking
--------------

The Murphi models of the lock table (see Model checking of the lock table) found these cases in the rules as first written.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - The holder of READ_LOCK 0x100 sends a 32-byte WRITE at 0x110 and waits for it before it unlocks. The WRITE is a read-modify-write whose mask, widened to the column, hits the holder's own lock, and the vault hangs.
     - high
     - A request's own mask is never widened. Only read-modify-write entries are widened, so the WRITE proceeds and its entry holds back the holder's later WRITE_UNLOCK instead.
     - ``locks``: the models' holder cases at full size. Message model, default run.
   * - A holder's ADD at 0x110 waits behind another requester's earlier WRITE of 0x110 and 0x120, which waits for the holder's lock of 0x120.
     - medium
     - None in hardware: arrival order on overlapping bytes must hold. The interface states the software rule for lock holders.
     - Message model, ``make -C murphi holder_hang`` (expected to fail).
   * - A release that wakes two waiters of one column lets both take read-modify-write entries over it, so two read-modify-writes run on one column.
     - high
     - A waiter that takes an entry, and a partial WRITE_UNLOCK before it exchanges its entry, is compared again with the entries in its dispatch cycle.
     - ``locks``. Pipeline model, and its run without the re-check (caught).
   * - A waiter's dependency on a slot is dropped when the slot's request takes an entry, so a younger WRITE runs beside an older WRITE_UNLOCK of the same bytes.
     - high
     - When a lock-taker leaves its slot for an entry, the waiters' bits move from the slot to the entry in the same cycle.
     - ``locks``. Both models.
   * - A lock-taker woken when the quota is used up again leaves its slot, and a younger READ passes it.
     - high
     - A woken waiter that finds no free entry or no quota keeps its slot with that bit set.
     - ``locks``. Message model.
