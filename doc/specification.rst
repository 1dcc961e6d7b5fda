Vault controller specification
==============================

The vault controller serves one of the 32 vaults of a stacked-DRAM cube from the cube's logic die. It takes requests from the die switch, orders them per bank, drives the vault's DRAM through an abutted PHY, runs atomics next to the memory, and returns tagged responses out of order. It is a flat ASAP7 block, timed at 900 MHz at the slow corner (SS, 0.63 V, 100 C, 5% OCV), of about 50,000 standard cells and 16 SRAM macros. What is seen at the ports and registers is given in the Vault controller interface document, which this one does not repeat.

Pipeline
--------

A request passes these stages, each registered:

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - capture
     - ``req_decode``
     - port register and skid buffer of each channel
   * - decode
     - ``req_decode``
     - header decode, checks, address map, request slot and response slot allocation, data flits to the buffers, descriptor write
   * - lookup
     - ``lock_table``
     - compare against 32 lock entries and 16 waiter slots, registered hit vector
   * - dispatch
     - ``lock_table``
     - take or release an entry, become a waiter, or go to a bank queue
   * - bank queue
     - ``bank_sched``
     - one queue a bank, ``BANK_QUEUE_DEPTH`` entries
   * - pick
     - ``bank_sched``
     - one candidate a bank, then one command for the vault
   * - command
     - ``bank_sched``
     - command register at the pins
   * - read data
     - ``rd_path``, ``atomic_unit``
     - pin register, syndrome, correction, operation, encode, output register
   * - write data
     - ``wr_path``
     - buffer read, encode, TSV order, output register at the pins
   * - response
     - ``rsp_path``
     - completion queue, header and data flits, credits, port register

Decode writes the two descriptor words of a request in consecutive cycles, so a header that arrives in the cycle after the last flit of the request before it waits one cycle. A request that nothing holds back, such as a lock, a full bank queue or decode, is sent from dispatch to its bank queue six cycles after its last flit moves on its channel.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``req_decode``
     - both request channels, header decode and checks, address map, allocation of request slots (64, 4 of them kept for the unlock channel) and response slots (32), writes of data flits to the write data buffer, of operands to the operand buffer and of descriptors
   * - ``lock_table``
     - 32 lock entries, 16 waiter slots with dependency vectors, one-cycle lookup, dispatch to the bank queues, completion of UNLOCK and of malformed requests
   * - ``bank_sched``
     - 16 bank queues, bank state and timing counters, the command arbiter, read and write batching, refresh, the start-up sequence, release of read-modify-write entries
   * - ``rd_path``
     - read data pin register, TSV order to code words, syndrome and correction, read data to the response buffer
   * - ``atomic_unit``
     - 64-bit add, compare and swap, bit-write and partial-write merge, re-encode, the pinned write-back and the parked result
   * - ``wr_path``
     - write data from the buffer, encode, code words to TSV order, write data output register
   * - ``rsp_path``
     - completion queue in the header memory, response assembly, credit counter, response port register
   * - ``apb_regs``, ``core_regs``
     - APB register file, request and acknowledge crossings, core copies of the configuration, status and error counters
   * - wrappers
     - ``sram_array``, ``sram_2p_128x64``, ``sram_2p_64x64``, ``clock_gate`` (ICGx1 with SE on ``scan_en``), ``sync_2ff``, ``reset_sync``

Request slots
~~~~~~~~~~~~~

Every request in flight holds one of 64 request slots from decode until its response has been sent. A plain write, and a read-modify-write whose result is parked, also keep the slot until their last WR has read its data from the write data buffer (at WR + WL - 2), because the next request in the slot would overwrite those beats. The response of a plain write is sent at its last WR and does not wait for that read, and that of a parked read-modify-write at its last write-back WR. The slot number ``id`` indexes the other per-request stores, so no further allocator is needed for them:

.. list-table::
   :header-rows: 1

   * - Store
     - Organization
     - Use by slot ``id``
   * - write data buffer ``u_wr_buffer``
     - 512 x 128, eight 128x64 macros
     - beats ``8*id`` to ``8*id + 7``: the 128-byte block of the request, beat ``g`` holding granule ``g`` of the block
   * - operand buffer ``u_operand_buffer``
     - 64 x 128, two 64x64 macros
     - word ``id``: the ADD or CAS operand flit, or the BIT_WRITE mask
   * - descriptor memory ``u_descriptor_ram``
     - 128 x 64, one 128x64 macro
     - word ``2*id``: response fields; word ``2*id + 1``: datapath fields
   * - response data buffer ``u_rsp_buffer``
     - 256 x 128, four 128x64 macros
     - 32 response slots of 8 beats, allocated at decode to every request that returns data or may (READ, READ_LOCK, ADD, CAS, BIT_WRITE)
   * - header memory ``u_header_ram``
     - 64 x 64, one 64x64 macro
     - the completion queue: one entry for each completed request, in completion order

A request that waits for a lock keeps its request slot, so waiters can hold at most the 60 ordinary slots, and the 4 kept for the unlock channel always let an UNLOCK or WRITE_UNLOCK in.

.. list-table:: Descriptor fields
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - ``2*id``
     - 10:0
     - tag
   * - 
     - 14:11
     - command
   * - 
     - 17:15
     - length field
   * - 
     - 22:18
     - response slot
   * - ``2*id + 1``
     - 29:0
     - granule address (byte address bits 33:4)
   * - 
     - 33:30
     - command
   * - 
     - 41:34
     - granule mask in the 128-byte block
   * - 
     - 46:42
     - response slot

Address map and lock keys
~~~~~~~~~~~~~~~~~~~~~~~~~

Decode maps the byte address to bank, row and column by DENSITY, and computes the granule mask of the request in its 128-byte block. A 128-byte block always lies in one row of one bank, because the column field starts at bit 5 and has at least 3 bits. Lock entries and waiters compare the block key (bank, row and column bits 6:2, 25 bits) and the granule mask, so two addresses that differ only in the cube's and vault's own bits never alias.

Lock table
~~~~~~~~~~

A granule is 16 aligned bytes, a column 32, and a block 128. A request's mask is the granules that it covers. A read-modify-write is ADD, CAS, BIT_WRITE, or a WRITE or WRITE_UNLOCK that covers part of a column. Its mask is widened to whole columns.

Each of the 32 entries holds a block key, an 8-bit mask and a kind. READ_LOCK takes a software entry with exactly its granules, and at most 24 entries are software entries at once. A read-modify-write takes a read-modify-write entry whose mask is widened to whole columns. It is released by ``bank_sched`` when the last write-back of the request is issued or dropped.

A request conflicts with an entry when their block keys are equal and the request's own granules overlap the entry's mask. The request's mask is never widened for this test, so a partial WRITE at 0x110 does not hit a READ_LOCK of 0x100, while any writer of the column waits for a running read-modify-write of the column. UNLOCK and WRITE_UNLOCK do not conflict with the software entry that they release, which is the one with the same block key and mask. A request conflicts with an older waiter when their block keys are equal, their granules overlap and they are not both READs, so two reads never order each other.

A request that conflicts with an entry or an older waiter takes a waiter slot. The slot records a dependency vector with one bit for each entry and each waiter slot that it conflicts with, a quota bit for a READ_LOCK beyond 24, and a full bit for a request that needs an entry when none is free. An entry's release, or a waiter's dispatch, clears its bit in every slot. A release of a software entry, and the exchange of one for a read-modify-write entry, clear every quota bit, and any release clears every full bit. One waiter with no bit left is dispatched in a cycle, the oldest first, and a dispatch goes ahead of a new lookup for the last free entry of a bank queue. A waiter that takes an entry, and a partial WRITE_UNLOCK before it turns its software entry into a read-modify-write entry, is compared again with the entries as they stand in its dispatch cycle (the WRITE_UNLOCK with read-modify-write entries only). Plain waiters need no such check, because a plain write covers whole columns and any read-modify-write of its column waits behind it. If it conflicts with an entry taken since its lookup, or finds no free entry or no quota, it keeps its slot with that bit set. When it takes an entry, the waiters that depended on its slot depend on that entry from the same cycle on. A waiter that takes no entry goes to its bank queue. A request that finds no room in its bank queue takes a waiter slot with an empty vector and leaves it when its queue has room, so the unlock channel never waits behind it.

Two waiter slots are kept for the unlock channel, which has its own capture and decode registers and goes first into lookup. An ordinary request enters lookup only while more than two waiter slots are free beyond those that requests already in lookup and dispatch could take, so the pipeline never stops on a full waiter store. An UNLOCK or WRITE_UNLOCK that names no software entry is answered NOT_LOCKED in dispatch, so the unlock channel never waits for a software lock. One that releases an entry but conflicts with a read-modify-write entry waits with its software entry still held. A plain WRITE_UNLOCK releases its entry when it enters its bank queue. A partial WRITE_UNLOCK turns its software entry into a read-modify-write entry in place.

A request takes effect at its RD (READ, READ_LOCK), at its WR (a plain write) or at its write-back's issue or drop (a read-modify-write). UNLOCK and WRITE_UNLOCK are ordered by the lock rather than by arrival. The bank queues keep the order in which requests enter them. These rules were model-checked in Murphi (see Model checking of the lock table).

The lookup compares the registered request against all entries and waiter slots in one cycle and registers the hit vector. Dispatch of the previous request, and any release or waiter dispatch in the same cycle, are applied to the compare, so a lock taken or released in the lookup cycle is seen by that lookup, and a request between lookup and its waiter slot misses no release.

Bank scheduler
~~~~~~~~~~~~~~

Each bank queue keeps its requests in arrival order. The pick stage takes, for each bank, the oldest request that can issue a command now, where a read may pass an older write only to another column. Its second stage picks one command for the vault: reads before writes outside a write batch, row hits first, then the oldest. A command is issued in every cycle in which one is legal.

A request needs ACT if its row is not open, PRE first if another row is, and one column command for each 32-byte column that it covers. Banks are left open after the last column (open-page policy) and closed when a request for another row is picked or for refresh.

Writes wait in their queues, and a write batch starts when 32 writes are pending, when any bank queue has fewer than 2 free entries, or when no read can issue. A batch takes the writes and parked write-backs pending at its start. It ends when it has issued all of them, or earlier as given below, and reads then resume. The bank queues hold only requests that can run, so every batch ends.

A read-modify-write issues one RD for each of its columns. When the vault is idle (no other request queued and the data bus free) and the request has one column, its WR is issued RL + 6 - WL cycles after the RD, with the bank held open, and the result goes from the atomic pipeline straight to the pins. Otherwise the result of each column is parked in the write data buffer and the request's write-backs are issued in the next batch. The request's entry is released, and a parked request completes, when its last write-back has been issued, or when ``atomic_unit`` reports that a column held an uncorrectable word, in which case no write-back is issued and the request completes with its read data.

The vault pick takes banks in round-robin order at each level, with banks that have fewer than 2 free entries first and ACT above PRE, while each bank serves its own oldest request first. A request that may share a column with a queued request of the other direction waits until it is the oldest in its bank. The comparison uses the block and four row bits, so it can hold a request that shares no column, which costs time but never order. A batch follows the writes pending at its start. It may end after 16 cycles once they lie in six banks or fewer and no full bank holds any of them, or once a full bank holds reads but no batched writes. A batch that ends early leaves the writes of its start that it has not issued, and every write that arrived during it, for a later batch. Such a write can be left again by each later batch when its bank cannot open the write's row within the batch (tRAS after a read's ACT, then tRP and tRCD, against at least 18 cycles of the turn and the batch) while reads keep the bank busy in between, so the scheduler sets no bound on a write's wait behind reads. A batch that ended with a full bank of writes would leave that bank full through the read phase, and every later request for it would wait in the waiter store until the store stops the ordinary channel. A batch starts at the earliest after a read phase of 64 cycles, or after 512 cycles of waiting. Around each turn, open rows finish their hits while the rows for the other direction are opened. The pinned write-back is chosen only when exactly one request is queued, nothing is arriving, no refresh is pending and no other pinned write-back is active. These are the conditions of the cycle before the RD is picked, and the RD is issued in the cycle after its pick. A request is arriving in the cycle in which dispatch sends it to its bank queue, and is queued from the next cycle until its last command is picked. A request that is sent two or more cycles before the atomic's RD is issued, and whose last command is issued after that RD, therefore parks the result, while one sent in the cycle before the RD is not seen. A write-back that would release its entry waits one cycle while a dropped atomic's release goes out, so at most one release leaves in a cycle.

Refresh is due every tREFI cycles. A due refresh closes every bank and issues REF as soon as the timing rules allow, and no ACT is issued in between.

After reset the scheduler waits for the configuration copy, then until a count from that point reaches each of tRAS, tRC, tRRD, tRTP, WL + 2 + tWR, WL + 2 + tWTR, RL + 4 - WL and tRFC, so that every timing rule holds against commands issued before the reset, whatever the registers hold. It then issues PREA, waits tRP, issues REF, waits tRFC, and then signals the request channels to open.

Read data and atomics
~~~~~~~~~~~~~~~~~~~~~

The read data pipeline has six registers from ``phy_rd_data`` to ``phy_wr_data``: pin register, syndrome, correction, operation, encode and output register. Beat 1 of a column is one cycle behind beat 0, so the operation stage of beat 0 already knows whether either beat holds an uncorrectable word. A READ writes the corrected beats of its own granules to its response slot. A read-modify-write operates on the corrected column, writes the old granule to its response slot (ADD and CAS), and re-encodes the column. If any word of the column is uncorrectable, it does no operation and passes the code words as read. A beat that the PHY does not deliver at RD + RL is replaced by a word that decodes as uncorrectable.

The late change adds BIT_WRITE to the requests that write their old granule to the response slot (see Late change to BIT_WRITE).

The write data buffer is read three and two cycles before the data cycle of the command that needs it (RD + RL for ``atomic_unit``, WR + WL for ``wr_path``). The timing rules keep these reads in distinct cycles, so one read port serves both users. The descriptor and the operand buffer, which only the datapath reads, are read in the cycle after the first read beat, in time for the operation stage.

A read-modify-write counts all four code words of its column for its status and the error counters, because it rewrites the whole column. A READ counts only the code words of its own granules. The status is the first that applies of UNCORRECTABLE, COMPARE_FAILED, CORRECTED and OK. A CAS whose compare fails parks its column unchanged and writes it back like any other. A missing beat is replaced by data 0 with check bits 0x03, which decodes as uncorrectable. When beat 0 of a column is missing, beat 1 is taken as missing too, because a late beat 0 would otherwise stand in for beat 1 with valid check bits.

Responses
~~~~~~~~~

``lock_table``, ``bank_sched`` and ``rd_path`` report completions to ``rsp_path``, which writes them into the completion queue. For a parked read-modify-write, ``rd_path`` reports only its status (OK, CORRECTED or COMPARE_FAILED), which ``rsp_path`` keeps by request slot, and ``bank_sched`` reports the completion when it issues the last write-back. ``rd_path`` reports the status in the cycle in which ``bank_sched`` registers the result of the last column, before any write-back of it can be granted, so the kept status is always written first. ``rsp_path`` reads the head's descriptor and response slot, sends the header and data flits while it holds credits, and then returns the request slot and response slot to ``req_decode``. The descriptor memory's read port serves the datapath first, and ``rsp_path`` in the other cycles.

Clocks and resets
-----------------

``core_clk`` clocks every flip-flop but the APB register file, which is on ``apb_clk``. The configuration crosses to ``core_clk`` by a request and acknowledge handshake on two-stage synchronizers, with the data held until acknowledged. Status crosses back the same way. Each reset enters the data input of a two-stage synchronizer in its own domain, and every flip-flop has a synchronous reset, so a reset's assertion reaches every flop on the same edge and no command register can be half reset. ``scan_mode`` holds the synchronized resets off.

Clock gates are ICGx1 cells with SE on ``scan_en``, behind the ``clock_gate`` wrapper, on register groups that share a load enable (bank queue entries, lock entries, waiter slots, the configuration copy). The SRAMs' clock pins are on the register tree.

Scan is inserted after synthesis: plain flops are swapped for scan flops and stitched by location into eight chains, seven on ``core_clk`` and one on ``apb_clk``, so no chain mixes clocks. No chain ends on a synchronizer's first stage.

Late change to BIT_WRITE
------------------------

The late change makes BIT_WRITE return the granule as it was before the write, as given in the section Late change to BIT_WRITE of the Vault controller interface. It is an ECO on the frozen RTL and touches two units. Decode already allocates a response slot to every BIT_WRITE and writes it into both descriptor words, and a BIT_WRITE always has length field 0, so no other unit changes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Signal
     - Change
   * - ``atomic_unit``
     - ``rmw_response_write``
     - also high in the target beat of a BIT_WRITE, so ``rd_path`` writes that beat of the correction stage to beat 0 of the response slot, before the merge
   * - ``rsp_path``
     - ``head_atomic``
     - also true for BIT_WRITE, so the header counts one data flit, the sender reads beat 0 of the response slot after the header, and the request slot returns with the data flit

Each change adds one term to a command decode that the unit already makes. No register is added or removed, and no port or width changes. In ``atomic_unit`` only the write enable of the response data buffer changes. In ``rsp_path`` the next-state logic changes for the registers that depend on ``head_has_data``, directly or through ``pop``. These are the sender's ``in_data``, ``beat`` and ``table_head``, the count in ``stage_bits``, the header memory read (``queue_head``, ``table_issue``, ``header_returned``) and the slot return's ``pop_stage`` and ``pop_stage_id``.

The beat written is the one that the ADD and CAS paths already write. A single-bit error in it is corrected, a word with an uncorrectable error is passed as read, and a beat that the PHY did not deliver is the replacement word with data 0. The column status in ``rd_path`` is unchanged. The write happens in the operation stage, and the completion reaches ``rsp_path`` at least two cycles later, so the sender never reads the slot before it has been written.
