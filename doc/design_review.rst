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
     - After a core reset the APB side resends the configuration, then the core waits at least the longest of tRAS, tRC, tRRD, tRTP, WL + 2 + tWR, WL + 2 + tWTR, RL + 4 - WL and tRFC, precharges every bank, waits tRP and refreshes before it opens the request channels.
     - ``core_reset``: non-default density and timing, a request in the first cycle after the reset ends, DRAM model checks of bank state, tRAS, tWR and tRP. The same run then resets the core in the cycle after a REF with tRFC 600, and resets just after a RD and a WR with large tRAS, tRC, tRTP, tWR, tWTR and tRRD at a slow ``core_clk``, where the resend no longer covers the rules, with the DRAM model keeping every rule across the reset.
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

Late change to BIT_WRITE
------------------------

The late change was reviewed in the same way, by readers who had no part in it, from the requirements, the sections Late change to BIT_WRITE of the Vault controller interface and of the Vault controller specification, and the ECO's RTL and testbench patches applied to a copy of the frozen files. Each row is a case worked through the patched RTL, cycle by cycle where the timing matters. The RTL change holds in every case. The faults are in the wording of the interface and in cases that no run decided, and directed cases were added for the latter. They form the BIT_WRITE phase that ends the patched bench's ``atomic`` run, because sign-off allows twelve bench runs and the frozen bench has twelve.

.. list-table::
   :header-rows: 1
   :widths: 24 38 8 30

   * - Case
     - Finding
     - Severity
     - Resolution or test
   * - A BIT_WRITE response is a header and one data flit. Its response slot, with 8 beats of response data, is taken at decode as in the frozen design, and the correction stage writes the granule to beat 0.
     - The sender reads beat 0 in the cycle in which it sends the data flit, and pops the entry there instead of at the header. The response slot returns with ``done_valid`` when the data flit is at the port, and so does the request slot unless a parked write-back has still to read it. Decode can give them out two cycles later. A BIT_WRITE holds its response slot for one flit longer than before and uses no other entry.
     - none
     - The BIT_WRITE phase of ``atomic``. The ``rsp_path`` unit bench, whose slot model now frees a BIT_WRITE's slot with its data flit.
   * - The credits run out after a BIT_WRITE's header has left.
     - ``in_data`` stays high and ``send`` stays low while the count is 0, so ``table_head`` does not move and no other header can come between. The data flit leaves with the next credit.
     - none
     - The BIT_WRITE phase of ``atomic`` sends 40 BIT_WRITEs on 7 credits with none returned and expects three whole responses and one header. The switch model fails any flit sent without a credit.
   * - A stream of BIT_WRITEs, more of them than there are response slots, or at the vault's full rate.
     - Every well-formed BIT_WRITE already held a response slot from decode on, so the 32 response slots and the response data buffer limit BIT_WRITEs as before, and the next one waits at decode with ready low until a response leaves. Credits are used twice as fast. A BIT_WRITE takes a RD and a WR, four cycles of the data bus, so it returns at most two flits in four cycles and the response port is not the limit. The interface's Resource limits do not change.
     - none
     - The BIT_WRITE phase of ``atomic`` (40 BIT_WRITEs against 32 response slots). ``workload`` on the patched RTL keeps the data bus 72.3% busy at depth 8.
   * - The read data of a BIT_WRITE's RD issued in cycle ``c`` reaches the pins at ``c + RL``.
     - Beat 0 passes the pin register, the syndrome and the correction stage and is operated on in ``rd_path`` phase 7, beat 1 in phase 8. ``rmw_response_write`` is high in the target beat's operation cycle, the cycle that ADD and CAS use, and ``rd_path`` writes the corrected beat to ``{d_slot, d_index + beat}``, which is beat 0 of the slot for either granule of the column. The completion reaches ``rsp_path`` two cycles after that write, and the header memory and descriptor reads come before the sender's buffer read. Only the buffer's write enable changes, so the path from ``phy_rd_data`` to ``phy_wr_data`` keeps its six registers and the specification's atomic turnaround of 6 cycles.
     - none
     - ``atomic`` gives ``atomic_turnaround_cycles`` 6 on the patched RTL. Its BIT_WRITE phase uses granules at offsets 0 and 16, with the write-back pinned on an idle vault and parked under reads to other banks. The ``datapath`` unit bench now expects the BIT_WRITE response write.
   * - An ADD, a CAS whose compare matches or fails, a 16-byte or 32-byte WRITE, or another BIT_WRITE of the granule arrives just before or just after a BIT_WRITE.
     - The BIT_WRITE's read-modify-write entry covers its column from dispatch until its write-back is issued or dropped, and its data comes from its own RD. An earlier read-modify-write of the column holds its entry until its own write-back, and an earlier plain WRITE is ahead of it in the bank queue, where a read never passes an older write to the same column. A later writer of the column waits for the release. The data flit is the granule as every earlier request left it and as no later one did.
     - none
     - The BIT_WRITE phase of ``atomic``, idle and loaded, and a whole-column WRITE sent right behind a BIT_WRITE (added). In ``mixed`` with seeds 1 and 2, 63 of 165 and 63 of 173 BIT_WRITEs arrive while an overlapping write is open, and the reference model checks their data.
   * - A BIT_WRITE arrives while software holds a READ_LOCK of its granule, and the holder then sends a 16-byte WRITE_UNLOCK, a 32-byte WRITE_UNLOCK or an UNLOCK.
     - The BIT_WRITE waits in a waiter slot. A 16-byte WRITE_UNLOCK turns the software entry into a read-modify-write entry in place, so the BIT_WRITE waits on for its write-back. A 32-byte WRITE_UNLOCK releases the entry when it enters its bank queue, and the BIT_WRITE's RD follows its WR there. The BIT_WRITE returns the WRITE_UNLOCK's data, or the locked bytes after an UNLOCK. The BIT_WRITE phase had no such case, and ``mixed`` reaches it only by chance. The interface's Order paragraph for the late change says that the data flit shows no request that arrived after the BIT_WRITE, which the WRITE_UNLOCK that releases its lock contradicts.
     - low
     - Directed cases for the three releases, idle and loaded, added to the BIT_WRITE phase of ``atomic``. The interface should limit that sentence to the ordinary channel, since Locks orders the unlock channel by the lock.
   * - The column holds an uncorrectable word in the BIT_WRITE's granule or in the other granule, or the read data is late.
     - No operation is done, the parked write-back is dropped or the pinned one sends the code words as read, and the entry is released, so a second BIT_WRITE reads the same words. The data flit is the correction stage's output. An uncorrectable word comes back as read, as the interface says. A single-bit error in the other word of the granule comes back corrected, and a beat that the PHY did not deliver comes back as zeros, as the specification's Late change to BIT_WRITE says. The interface calls the whole flit the granule as read, and the reference model masks these two words, so no run decides them.
     - low
     - The interface's BIT_WRITE status and data table should give the rule per word, as the specification does, so that the model can check those words. The BIT_WRITE phase of ``atomic`` and ``ecc`` cover the uncorrectable cases that the interface states, and ``ecc +rd_delay=1`` checks the status of late data.
   * - A single-bit error lies in the BIT_WRITE's own granule, or only in the other granule of its column.
     - A read-modify-write counts every code word of its column, so both give CORRECTED with the granule returned clean. The BIT_WRITE phase pinned only the first, and the reference model also accepts OK for the second, so the interface's CORRECTED row was not held for it.
     - low
     - A case with a single-bit error in the other granule, expecting CORRECTED and the clean granule, added to the BIT_WRITE phase of ``atomic``.
   * - A BIT_WRITE is malformed, or is answered NOT_LOCKED.
     - A malformed BIT_WRITE takes no response slot and is answered BAD_REQUEST. ``head_refused`` clears ``head_has_data``, so its header counts no data flit and none follows. Only UNLOCK and WRITE_UNLOCK are answered NOT_LOCKED, and ``rsp_path`` would send no data flit for that status either.
     - none
     - ``registers`` sends a BIT_WRITE with length field 3 among its malformed requests, ``mixed`` sends random ones, and the model expects no data flit.
   * - A core reset takes effect after a BIT_WRITE's header has left, while its data flit waits for a credit.
     - The reset clears ``in_data``, ``table_head``, the flit stage and ``port_valid``, so the data flit never leaves and the request is lost with its slots. READ, ADD and CAS responses could already be cut this way, and nothing on the path depends on the command. The interface's Resets section says that requests in flight are lost without a response, but not that the switch can be left holding a header whose data flits never come.
     - low
     - The Resets section should state the cut response. ``core_reset`` covers the path, and its switch model drops a response cut by the reset. On the patched RTL its two resets in traffic cut READ responses, one after the header and one after the first data flit.
   * - DR-11 predicted that the change stays in ``atomic_unit`` and ``rsp_path``, next to the spare cells.
     - The patch changes those two units only and adds no register, port or width. A Yosys equivalence of each frozen unit against its patched copy, register by register, differs in ``atomic_unit`` only at the output ``rmw_response_write``, and in ``rsp_path`` only in the next state of ``in_data``, ``beat``, ``table_head``, ``stage_bits``, ``pop_stage`` and ``pop_stage_id`` and in the header memory read enable, which feeds ``queue_head``, ``table_issue`` and ``header_returned``. In the frozen design's synthesized netlist the write enable of ``u_rsp_buffer`` is a cone of about 20 gates from the ``d_cmd``, ``d_mask``, ``d_rmw`` and phase flops of ``rd_path`` and the phase flops of ``atomic_unit`` to the four macros, so the changed cells belong to that cone. In the routed database of run 12 those flops lie within 8 um of the centre of the ``atomic_unit`` spare sets. Nothing in ``req_decode`` changes.
     - none
     - The ECO's list of changed instances and the sign-off of ``vault_ctrl_eco`` still close DR-11.
