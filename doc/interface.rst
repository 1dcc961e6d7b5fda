Vault controller interface
==========================

The vault controller (``vault_ctrl``) takes requests from the die switch on two request channels, serves them from one vault of stacked DRAM through an abutted PHY, and returns one tagged response for every request. This document gives everything that can be seen at the ports and registers. Times are in cycles of ``core_clk`` unless a unit is given.

Ports
-----

All switch and PHY ports are sampled and driven on the rising edge of ``core_clk``. APB ports are on ``apb_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock from the PHY, 900 MHz (half the TSV rate)
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to both clocks
   * - ``apb_clk``
     - in
     - 1
     - register clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - register reset, active low, asynchronous
   * - ``sw_req_valid``, ``sw_req_ready``, ``sw_req_flit``
     - in, out, in
     - 1, 1, 128
     - ordinary request channel (READ, WRITE, READ_LOCK, ADD, CAS, BIT_WRITE)
   * - ``sw_req_unlock_valid``, ``sw_req_unlock_ready``, ``sw_req_unlock_flit``
     - in, out, in
     - 1, 1, 128
     - unlock request channel (UNLOCK, WRITE_UNLOCK)
   * - ``sw_rsp_valid``, ``sw_rsp_flit``
     - out
     - 1, 128
     - response flits, one per cycle at most
   * - ``sw_rsp_credit``
     - in
     - 1
     - one returned response credit per cycle in which it is high
   * - ``phy_cmd_code``
     - out
     - 3
     - DRAM command
   * - ``phy_cmd_bank``
     - out
     - 4
     - bank of ACT, RD, WR and PRE
   * - ``phy_cmd_addr``
     - out
     - 16
     - row of ACT, column of RD and WR
   * - ``phy_wr_valid``, ``phy_wr_data``
     - out
     - 1, 144
     - write data beat, in TSV order
   * - ``phy_rd_valid``, ``phy_rd_data``
     - in
     - 1, 144
     - read data beat, in TSV order
   * - ``apb_psel`` ... ``apb_pslverr``
     - 
     - 
     - APB slave (``apb_paddr`` 12 bits, data 32 bits, ``apb_pready``, ``apb_pslverr``)
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable and scan mode; both are 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains 0 to 6 on ``core_clk``, chain 7 on ``apb_clk``

Switch request channels
-----------------------

A flit moves on a channel in a cycle in which valid and ready are both high. Valid may be raised or dropped between flits at any time, also between the flits of one request. The switch holds a flit and its valid until the flit moves. The two channels are independent: a flit on one never waits for the other. Requests of one channel are taken in the order that they arrive. The order between the two channels is free, except that the unlock channel is never held behind the ordinary channel.

A request is a header flit followed by its data flits.

.. list-table:: Request header flit
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - command (table below)
   * - 6:4
     - length in 16-byte beats, minus one (16 to 128 bytes)
   * - 17:7
     - tag, returned in the response
   * - 51:18
     - byte address (34 bits); bits 3:0 must be zero
   * - 127:52
     - reserved, sent as zero and ignored

.. list-table:: Commands
   :header-rows: 1

   * - Code
     - Command
     - Channel
     - Data flits in
     - Data flits out
   * - 0
     - READ
     - ordinary
     - 0
     - length
   * - 1
     - WRITE
     - ordinary
     - length
     - 0
   * - 2
     - READ_LOCK
     - ordinary
     - 0
     - length
   * - 3
     - WRITE_UNLOCK
     - unlock
     - length
     - 0
   * - 4
     - UNLOCK
     - unlock
     - 0
     - 0
   * - 5
     - ADD
     - ordinary
     - 1
     - 1
   * - 6
     - CAS
     - ordinary
     - 1
     - 1
   * - 7
     - BIT_WRITE
     - ordinary
     - 2
     - 0

Data flit ``k`` of a WRITE or WRITE_UNLOCK carries the bytes at ``address + 16k`` to ``address + 16k + 15``, with the byte at the lower address in bits 7:0. ADD, CAS, BIT_WRITE and UNLOCK name one 16-byte granule and must have length field 0. An ADD flit carries the addend in bits 63:0. A CAS flit carries the compare value in bits 63:0 and the swap value in bits 127:64. BIT_WRITE sends the new data in its first flit and a bit mask in its second. ADD and CAS act on the 64-bit little-endian word in bytes 0 to 7 of the granule.

A request is malformed when its command is 8 or above, when it arrives on the wrong channel, when address bits 3:0 are not zero, when it crosses a 128-byte boundary, when an ADD, CAS, BIT_WRITE or UNLOCK has a length field other than 0, or when its address lies outside the vault's capacity (see DENSITY). The data flits of a malformed request are still taken (as many as its command and length field say; none for a command of 8 or above), and it is answered with status BAD_REQUEST and has no other effect.

Responses
---------

Every request gets exactly one response: a header flit, then the data flits of its command.

.. list-table:: Response header flit
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - command of the request
   * - 7:4
     - number of data flits that follow (0 to 8)
   * - 18:8
     - tag of the request
   * - 21:19
     - status (table below)
   * - 127:22
     - zero

.. list-table:: Status
   :header-rows: 1

   * - Code
     - Status
     - Meaning
   * - 0
     - OK
     - done
   * - 1
     - CORRECTED
     - done; a single-bit error was corrected in a code word that the request read
   * - 2
     - UNCORRECTABLE
     - a code word that the request read had an uncorrectable error (below)
   * - 3
     - NOT_LOCKED
     - UNLOCK or WRITE_UNLOCK that names no held READ_LOCK; no effect
   * - 4
     - BAD_REQUEST
     - malformed request; no effect
   * - 5
     - COMPARE_FAILED
     - CAS whose compare value did not match; the word is not changed

READ and READ_LOCK return their bytes in ``length + 1`` data flits, in address order. ADD and CAS return one flit: the 16 bytes of the granule before the operation. WRITE, WRITE_UNLOCK, UNLOCK and BIT_WRITE return no data. A BAD_REQUEST or NOT_LOCKED response has no data flits.

The late change gives BIT_WRITE one data flit as well (see Late change to BIT_WRITE).

Responses leave in the order in which their requests complete, which is not the order of arrival. The flits of one response leave in order and are never interleaved with those of another. Each flit needs one credit. After a core reset the vault holds no credits and ignores ``sw_rsp_credit`` until software writes the CREDIT register, which loads the count. From then on each cycle with ``sw_rsp_credit`` high adds one credit, and each flit sent uses one. CREDIT is written once after each core reset, when the switch port holds none of the vault's flits, with the number of flits that the port can hold (at most 255). Requests are accepted before the write, and their responses wait for it.

A request completes:

* READ and READ_LOCK, when the last of its data has been read and corrected,
* WRITE that covers whole 32-byte columns, when the last of its WR commands has been issued,
* ADD, CAS, BIT_WRITE and a WRITE that covers part of a column, when the read data of its last column has been operated on and its last WR has been issued, or, when it writes nothing because a column holds an uncorrectable word, when the read data of its last column has been operated on,
* UNLOCK, and any NOT_LOCKED or BAD_REQUEST, when it is looked up,
* WRITE_UNLOCK, as a WRITE of the same size.

Memory semantics
----------------

The vault holds bytes at addresses of the vault's capacity. Writes change the bytes they cover and nothing else.

* READ returns the bytes.
* WRITE writes the bytes. A WRITE that covers part of a 32-byte column is done as a read-modify-write of that column, because the PHY has no write mask. A WRITE that covers part of any column reads and counts every column that it covers, and writes none of them if any holds an uncorrectable word.
* ADD adds the addend to the word modulo 2\ :sup:`64`. CAS writes the swap value if the word equals the compare value, else the word is not changed and the status is COMPARE_FAILED. Both return the granule before the operation.
* BIT_WRITE replaces each bit of the granule whose mask bit is 1 with the bit of the new data.
* READ_LOCK returns the bytes, and locks them.
* WRITE_UNLOCK writes the bytes, and unlocks a READ_LOCK of the same address and length.
* UNLOCK unlocks a READ_LOCK of the same address and length.

Lock, unlock and bit-write follow the operations of the same names in "SRAM Control Interface Supporting Heterogeneous Parallel Multiprocessors" (abstract), which lists read-lock, write-unlock, unlock and bit-write operations and capacity configured through control registers without a change of hardware.

Locks
~~~~~

A READ_LOCK holds its granules until an UNLOCK or WRITE_UNLOCK with the same address and length arrives on the unlock channel. Any other request that covers a locked granule waits until the lock is released, and then runs in arrival order among the requests that waited for that granule. A READ_LOCK of a locked granule waits in the same way and takes the lock when its turn comes. Requests to other granules, including the other half of the same 32-byte column, do not wait. The vault does not know which requester holds a lock: an UNLOCK from any requester releases it.

At most 24 READ_LOCKs are held at once. A READ_LOCK beyond that waits until one is released, and READ_LOCKs that wait only for the quota are granted in arrival order. UNLOCK and WRITE_UNLOCK are never held behind requests that wait for a lock or for a resource that such requests hold.

A read-modify-write (ADD, CAS, BIT_WRITE, and a WRITE or WRITE_UNLOCK that covers part of a column) excludes every other write to its 32-byte column from its read to its write-back, so no update is lost between two read-modify-writes of one column or between one and a write. A read of the other granule of the column may run meanwhile, because that granule is written back unchanged.

The vault does not know which requester holds a lock. A holder may send other requests while it holds the lock and wait for their responses before it unlocks, with three exceptions, in which the request is held until the unlock and the holder must therefore not wait for it:

* a request that covers one of the holder's own locked granules,
* a READ_LOCK while 24 READ_LOCKs are held,
* a request that overlaps, unless both are READs, an earlier request that is waiting: one that covers a locked granule, a READ_LOCK beyond the quota, or one that overlaps such a request in turn,
* any ordinary request while requests waiting for locks fill the waiter store (see Resource limits).

The unlock itself is never held. Two READs of the same bytes may complete in either order.

Order
~~~~~

Requests whose bytes overlap take effect in their order of arrival on their channel. In particular a READ after a WRITE of the same bytes returns the written data, and two ADDs to one word both take effect. Two requests to different bytes take effect in any order. Between the two channels the order is free, but a READ_LOCK's lock holds back every later request to its granules until the unlock arrives, so software that waits for each response before it sends the next request sees its own order.

The vault sets no bound on how long a write (a WRITE, WRITE_UNLOCK or the write-back of a read-modify-write) can wait behind reads to other bytes. A write batch can end before the row of a write is open, and the write then waits for a later batch.

Errors
~~~~~~

Every 64 bits in the DRAM are stored as a (72,64) code word. A single-bit error is corrected in the data returned and counted in ECC_CORRECTED, and the status is CORRECTED. A code word with an uncorrectable error is counted in ECC_UNCORRECTABLE, its address is kept in ERROR_ADDRESS, and the status is UNCORRECTABLE. A READ returns each word corrected where it can be, an uncorrectable word as read, and zeros for a beat that the PHY did not deliver. A read-modify-write whose column holds any uncorrectable word does no operation. If its WR was issued RL + 6 - WL cycles after its RD (one column on an idle vault), that WR writes the code words as read, with data 0 and check bits 0x03 for each word of a beat that the PHY did not deliver (both beats when beat 0 was missing), so a later READ still reports UNCORRECTABLE. Otherwise nothing is written. Read data that the PHY does not deliver at RD + RL is taken as uncorrectable.

A READ or READ_LOCK counts, for its status and for the error counters, only the code words of its own granules. A read-modify-write counts all four code words of its 32-byte column, because it rewrites the column. ADD and CAS return the granule as read when it holds an uncorrectable word. A READ_LOCK takes its lock whatever the status of its data, and a partial WRITE_UNLOCK whose column holds an uncorrectable word writes no new data (see above) but still releases its lock.

Resource limits
~~~~~~~~~~~~~~~

The vault holds up to 64 requests in its request slots, of which 4 are kept for the unlock channel, and each channel's capture stage takes up to two more, so up to 62 ordinary requests and 68 in all can be accepted and not yet answered. It holds up to 16 requests that wait for locks, of which 2 are kept for the unlock channel. A channel's ready is low while the request it would take cannot be held. Ready then rises again without any action of the switch, except where responses wait for credits, or where the ordinary channel waits for a lock to be released because its waiter store is full.

PHY interface
-------------

The PHY drives 72 TSVs at 1.8 GT/s, two unit intervals per ``core_clk`` cycle in each direction. One beat is 16 bytes, stored as two (72,64) code words: code word 0 holds bytes 0 to 7 of the beat and travels in unit interval 0, code word 1 holds bytes 8 to 15 and travels in unit interval 1.

.. list-table:: TSV order
   :header-rows: 1

   * - TSV ``t``
     - Carries
   * - ``9*lane + k``, ``k`` 0 to 7
     - data bit ``8*lane + k`` of the code word (lane 0 to 7)
   * - ``9*lane + 8``
     - check bit ``lane`` of the code word

Bit ``u`` of TSV ``t`` in a beat is ``phy_wr_data[2t + u]`` and ``phy_rd_data[2t + u]``, so the four pins of a TSV stand together.

The code is a Hsiao code. Check bit ``i`` is the XOR of the data bits ``j`` for which bit ``i`` of column ``h(j)`` is 1, where ``h(0)`` to ``h(55)`` are the 56 8-bit values of weight 3 in increasing order, and ``h(56)`` to ``h(63)`` are the first eight 8-bit values of weight 5 in increasing order. The column of check bit ``i`` is ``1 << i``. The syndrome is the received check bits XOR the check bits computed from the received data. A zero syndrome is no error. A syndrome equal to a column marks a single-bit error in that bit. Any other syndrome is uncorrectable.

.. list-table:: DRAM commands
   :header-rows: 1

   * - ``phy_cmd_code``
     - Command
     - ``phy_cmd_addr``
   * - 0
     - NOP
     - 0
   * - 1
     - ACT: open a row in a bank
     - row
   * - 2
     - RD: read one 32-byte column
     - column (32-byte units)
   * - 3
     - WR: write one 32-byte column
     - column
   * - 4
     - PRE: close the bank's row
     - 0
   * - 5
     - PREA: close every bank
     - 0
   * - 6
     - REF: refresh; every bank must be closed
     - 0

A column command moves two beats, the lower 16 bytes first. The read beats of a RD issued in cycle ``c`` are on ``phy_rd_data`` with ``phy_rd_valid`` high in cycles ``c + RL`` and ``c + RL + 1``. The write beats of a WR issued in cycle ``c`` are on ``phy_wr_data`` with ``phy_wr_valid`` high in cycles ``c + WL`` and ``c + WL + 1``. ``phy_wr_valid`` is low in every other cycle. Columns are addressed within the open row. The vault issues at most one command per cycle and keeps these rules, all in cycles between the commands named:

.. list-table:: DRAM timing rules
   :header-rows: 1

   * - Rule
     - From
     - To
     - At least
   * - tRCD
     - ACT
     - RD or WR, same bank
     - tRCD
   * - tRAS
     - ACT
     - PRE, same bank
     - tRAS
   * - tRC
     - ACT
     - ACT, same bank
     - tRC
   * - tRRD
     - ACT
     - ACT, any other bank
     - tRRD
   * - tRP
     - PRE (PREA)
     - ACT or REF of that bank (any bank)
     - tRP
   * - tCCD
     - RD or WR
     - RD or WR, any bank
     - 2
   * - tRTP
     - RD
     - PRE, same bank
     - tRTP
   * - tWR
     - WR
     - PRE, same bank
     - WL + 2 + tWR
   * - tWTR
     - WR
     - RD, any bank
     - WL + 2 + tWTR
   * - read to write
     - RD
     - WR, any bank
     - RL + 4 - WL (two idle bus cycles)
   * - tRFC
     - REF
     - ACT or REF
     - tRFC

ACT needs its bank closed. RD and WR need it open. PRE of a closed bank is allowed. A REF is due every tREFI cycles from the first REF after reset, and each due REF is issued within tREFI cycles of becoming due, so at most one is pending. Each due point lies tREFI after the one before, with tREFI as it stands at the earlier point, whether or not refresh is enabled, and a REF is due at a point only while enable is 1. The vault drives NOP in every other cycle.

Registers
---------

Registers are 32 bits wide at byte addresses. Reserved bits read 0, and writes to reserved bits are ignored. An address that the table does not list, including one that is not a multiple of 4, is unmapped. An access to an unmapped address completes with ``apb_pslverr``. A write that sets a field outside its range completes with ``apb_pslverr`` and changes nothing. A write to a read-only register changes nothing and completes without error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ID
     - RO
     - 31:0 0x5643_0001
   * - 0x004
     - STATUS
     - RO, core
     - 0 ready: the core has finished its start-up (0); 1 credits loaded (0)
   * - 0x010
     - DENSITY
     - RW
     - 3:0 COL_BITS, 3 to 7 (5); 12:8 ROW_BITS, 10 to 16 (14); 21:16 BANK_LSB, 5 + COL_BITS to 33 - ROW_BITS (10)
   * - 0x020
     - TIMING0
     - RW
     - 7:0 tRCD (13); 15:8 tRP (13); 23:16 RL, 8 to 24 (13); 31:24 WL, 4 to RL - 2 (9)
   * - 0x024
     - TIMING1
     - RW
     - 7:0 tRAS (30); 15:8 tRC (43); 23:16 tWR (14); 31:24 tWTR (7)
   * - 0x028
     - TIMING2
     - RW
     - 7:0 tRTP (7); 15:8 tRRD (4); 31:16 tRFC (144)
   * - 0x02C
     - REFRESH
     - RW
     - 15:0 tREFI, 256 to 65535 (3510); 16 enable (1)
   * - 0x030
     - CREDIT
     - RW, core
     - 7:0 write: loads the response credit count; read: credits held now (0)
   * - 0x040
     - ECC_CORRECTED
     - RO, core, a write clears
     - 31:0 corrected code words, saturating (0)
   * - 0x044
     - ECC_UNCORRECTABLE
     - RO, core, a write clears
     - 31:0 uncorrectable code words, saturating (0)
   * - 0x048
     - ERROR_ADDRESS
     - RO, core
     - 29:0 address bits 33:4 of the granule of the last uncorrectable code word, the last in the order read; a request reads its columns and words in address order (0)
   * - 0x050
     - LOCK_STATUS
     - RO, core
     - 5:0 lock entries in use; 13:8 READ_LOCKs held (0)

Timing fields not given a range take 1 to their field's maximum. The default timing set is an assumption of this specification, because the reference documents give no DRAM timing figures: tRCD 13, tRP 13, RL 13, WL 9, tRAS 30, tRC 43, tWR 14, tWTR 7, tRTP 7, tRRD 4, tRFC 144, tREFI 3510. Software changes DENSITY and the timing registers only while the vault is idle, so that no request is in flight, and DENSITY only while no READ_LOCK is held.

Address map
~~~~~~~~~~~

DENSITY gives the capacity without a change of hardware. The byte address splits into a 5-bit offset in a 32-byte column (bits 4:0), a column of COL_BITS bits (from bit 5), a bank of 4 bits (from BANK_LSB), and a row of ROW_BITS bits taken from the remaining bits above bit 5 + COL_BITS in increasing order, skipping the bank field. Address bits above the row are the cube's and vault's own and must be zero, else the request is malformed. The capacity is 2\ :sup:`5 + COL_BITS + 4 + ROW_BITS` bytes. With the reset values, bits 9:5 are the column, 13:10 the bank and 27:14 the row. Software sets BANK_LSB to at most 5 + COL_BITS + ROW_BITS, so that no address bit below the bank field is left out of the map.

Register clock crossing
~~~~~~~~~~~~~~~~~~~~~~~

DENSITY, TIMING0 to TIMING2 and REFRESH are held on ``apb_clk``, and the core keeps a copy. A write completes when the core has taken the new value, or at once while the core is in reset. Registers marked core are held on ``core_clk``, and their accesses wait for the crossing.

Resets
------

Each reset is asserted and released through a two-stage synchronizer of its own clock, so it takes effect two to three cycles after the pin changes, and each clock must run while its reset is low.

While the core is in reset, ``sw_req_ready`` and ``sw_req_unlock_ready`` are low, ``sw_rsp_valid`` and ``phy_wr_valid`` are low, ``phy_cmd_code`` is NOP, ``sw_rsp_credit`` and the read data are ignored, and an APB access to a core register completes with ``apb_pslverr``. Requests in flight are lost without a response, and a core reset releases every lock. A response cut by the reset can leave the switch holding a header whose data flits never come. A column whose WR was issued less than WL + 2 cycles before the reset took effect holds undefined data, and every other column keeps its data.

The APB side learns that the core reset has ended through a two-stage synchronizer on ``apb_clk``, so an access to a core register can still complete with ``apb_pslverr`` for a few ``apb_clk`` cycles after the core reset ends. Software polls STATUS until it answers without error.

When the core reset ends, the core has the APB side send every copied register again and waits for them. It then waits at least the longest of tRAS, tRC, tRRD, tRTP, WL + 2 + tWR, WL + 2 + tWTR, RL + 4 - WL and tRFC cycles, so that every rule of the timing table holds against the commands issued before the reset, issues PREA, waits tRP, issues REF, waits tRFC, and only then raises both ready signals. The credit count is not resent (see Responses). STATUS bit 0 is set at that point.

A reset of the APB side alone sets the APB registers to their reset values, and the core keeps running on the copy that it holds. While ``apb_rst_n`` is low no APB transfer completes. After the APB reset the registers read their reset values until software writes them again.

Scan
----

With ``scan_mode`` and ``scan_en`` high, every flip-flop is in one of eight chains from ``scan_in[n]`` to ``scan_out[n]``: chains 0 to 6 on ``core_clk``, chain 7 on ``apb_clk``, both clocks at 10 ns. ``scan_mode`` holds both resets off. In functional operation ``scan_en`` and ``scan_mode`` are 0 and ``scan_out`` is 0.

Late change to BIT_WRITE
------------------------

After the first full sign-off run, BIT_WRITE was changed to return its granule as ADD and CAS do. The change is made as an ECO on the frozen design. The sections above describe the frozen design, and this section gives everything that the ECO changes.

.. list-table:: BIT_WRITE response
   :header-rows: 1

   * - Item
     - Frozen design
     - With the late change
   * - data flits (header bits 7:4)
     - 0
     - 1
   * - data flit
     - none
     - the 16 bytes of the granule before the write, the byte at the lowest address in bits 7:0
   * - flits of the response, and credits used
     - 1
     - 2

A BAD_REQUEST response to a BIT_WRITE still has no data flit.

Status and errors
~~~~~~~~~~~~~~~~~

The status does not change with the ECO. A BIT_WRITE counts all four code words of its 32-byte column, as any read-modify-write does, and its status is the first that applies of UNCORRECTABLE, CORRECTED and OK. The data flit follows the rule for ADD and CAS in Errors.

.. list-table:: BIT_WRITE status and data
   :header-rows: 1

   * - Column as read
     - Status
     - Data flit
     - Granule afterwards
   * - no error
     - OK
     - the granule before the write
     - written
   * - a single-bit error, no uncorrectable word
     - CORRECTED
     - the granule before the write, corrected
     - written, with every code word of the column encoded anew
   * - an uncorrectable word in the granule or in the other granule of the column
     - UNCORRECTABLE
     - the granule as read
     - no new data, as Errors gives for a read-modify-write with an uncorrectable word

Read data that the PHY does not deliver at RD + RL is taken as uncorrectable, as for every read-modify-write. In the granule as read, a single-bit error in its other word is corrected and a beat that the PHY did not deliver reads as zeros, as for ADD and CAS.

Order
~~~~~

A BIT_WRITE is still a read-modify-write and keeps the rules of Locks and Order. It excludes every other write to its column from its read to its write-back, and requests whose bytes overlap take effect in their order of arrival. Its data flit therefore shows the effect of every overlapping request that arrived before it on the ordinary channel and of none that arrived after it there. A WRITE_UNLOCK on the unlock channel that releases a software lock that the BIT_WRITE waits for takes effect first, and the data flit shows it. After an ADD, CAS or WRITE of the granule, a BIT_WRITE returns the bytes that they left, and of two BIT_WRITEs to one granule the second returns the granule as the first left it. A BIT_WRITE completes, as before, as a read-modify-write does (see Responses).

Credits and resources
~~~~~~~~~~~~~~~~~~~~~

The header and the data flit form one response and are never interleaved with another. Each flit needs one credit, so a BIT_WRITE response uses two credits where the frozen design used one. When the credits run out after the header, the data flit waits for the next credit. CREDIT keeps its meaning, the number of flits that the switch port can hold.

The vault already kept room for the data of every BIT_WRITE from its decode on, so a BIT_WRITE holds no resource that it did not hold before, and the limits of Resource limits do not change.
