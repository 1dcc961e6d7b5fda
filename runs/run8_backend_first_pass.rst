Run 8: scan chains, clock tree and global route, first pass
===========================================================

Run 8 takes the placed database of run 7 (``7_placed.odb`` as written at 09:46, SHA-1
``4399d6b6``) through the stages of the back end on 8 threads. Timing is at the slow corner for
setup and the fast corner for hold, both in one session, with the functional constraints and
parasitics estimated from placement or from the global route.

Scan chains
-----------

The 16,831 clocked scan flops were stitched into eight chains of 2,372 to 2,380 flops on
``core_clk`` and 219 on ``apb_clk``. The stitching added 73,300 um to the placed wire length
(4.4 um a hop), and setup was unchanged::

    original HPWL          498573.5 u   (placed)
    original HPWL          571869.5 u   (chains stitched)
    worst slack max 2.85

The first clock tree run then showed that ``scan_en`` had never been buffered, because the
functional constraints hold it at 0. With it freed for hold repair, setup read -75.8 ns on its
17,068 SE pins. The scan stage now frees it for ``repair_design``, which buffered it::

    [INFO RSZ-0038] Inserted 714 buffers in 10 nets.

The stitched database of this run was written before ``connect_supplies`` was added after that
repair, so its 714 buffers got their supplies in the clock tree stage.

Clock tree
----------

Three runs of the clock tree stage decided its form.

#. The register files' clock pins were hung on the nearest register leaf after the tree. Those
   leaves drove their flops and up to four macro pins 36 to 47 um away, and the macros came out
   at 502 ps against 162 to 291 ps at the flops. This run was stopped at setup repair because of
   ``scan_en`` (see above).
#. Each register file got a BUFx12 of its own at the mouth of its channel, fed from the parent of
   the nearest leaf. The macros then came out at 434 to 436 ps. Hold repair inserted 600 buffers,
   but the stage stopped on 29,026 supply pins of the repair buffers that were not connected.
#. The same with ``connect_supplies`` after hold repair. It wrote ``9_cts.odb``.

.. list-table:: Clock tree of the third run (slow corner, after repair)
   :header-rows: 1

   * - Clock
     - Latency (ps)
     - Skew (ps)
   * - ``core_clk``
     - 162 to 436
     - 274
   * - ``apb_clk``
     - 70 to 162
     - 92

The latest ``core_clk`` sinks are the register files (436 ps), and the flops reach 371 ps. The
spread among the flops comes from the gated branches, which the tree builder puts on a separate
tree and balances coarsely. The skew is far over the 30 ps that sign-off allows for port registers,
and the tree must be rebalanced in the next pass.

Timing
------

.. list-table:: Worst slack and total negative slack, in ps
   :header-rows: 1

   * - Point
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - after the tree
     - -16.0 (TNS -104)
     - -66.0
     - -94.4 (TNS -88,727)
   * - after setup and hold repair
     - -7.4 (TNS -10)
     - +12.9
     - -12.8 (TNS -2,361)
   * - after global route
     - -16.8 (TNS -169)
     - -41.1
     - -32.0 (TNS -8,197)

Setup repair reached -7.3 ps and stopped (RSZ-0062) on 18 endpoints in ``u_bank_sched``. Hold
repair met most of the 9,066 violating endpoints. Its summary reads 600 buffers, but the database
holds 14,485 of them (BUFx2 RVT, named ``hold*``), and the cells placed went from 81,292 to 95,805
across the repair, for 5.9% more area::

    [INFO RSZ-0032] Inserted 600 hold buffers.
    Total cells:                   95805

Each buffer was counted by what its output drives, in ``9_cts.odb``:

.. list-table:: Loads of the hold buffers
   :header-rows: 1

   * - Load
     - Buffers
   * - SI pin of a scan flop
     - 6,729
   * - another hold buffer
     - 4,946
   * - logic
     - 1,911
   * - D pin of a flop
     - 479
   * - register file input
     - 409
   * - SE pin
     - 11

Most of the buffers are on the hops of the chains, since neighbours in a serpentine often hang on
different branches of a tree with 274 ps of skew. Ordering the chains
by clock leaf as well as by row, and a better balanced tree, are the fixes to try. Repair left the
paths from ``sw_req_flit`` into the port registers of ``u_req_decode`` failing (RSZ-0064)::

    Startpoint: sw_req_flit[34] (input port clocked by core_clk)
    Endpoint: u_req_decode.u_ordinary_channel.port_flit[34]$_DFF_P_
             -12.76   slack (VIOLATED)

Those registers are clocked later than the mean arrival that the port budget counts from, so the
fix belongs to the tree (see above) rather than to more hold buffers.

Global route
------------

The first global route ran with ``scan_en`` freed, as in hold repair, and its setup of -2,306 ps
stopped the stage before detailed routing. The routing stage now keeps the functional
constraints as they are. The second run stopped on a deprecated option of ``detailed_route``
(DRT-0509). The third reached detailed routing. Global routing needed five extra iterations and
then left no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              625726        339117           54.20%             0 /  0 /  0
    M3              895020        382978           42.79%             0 /  0 /  0
    M4              694178        280237           40.37%             0 /  0 /  0
    M5              705352        123929           17.57%             0 /  0 /  0
    M6              494709        115046           23.26%             0 /  0 /  0
    M7              497082          8460            1.70%             0 /  0 /  0
    Total          3912067       1249767           31.95%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 896427 um

Setup at -16.8 ps is within 5% of the period (55.6 ps), so detailed routing was started. The
tie-high net ``_073502_`` has 1,025 loads (GRT-0281) and should be split by the tie repair in the
next pass. ``repair_antennas`` found no diode cell (GRT-0246), as the kit has no antenna rules.

Finish, on the globally routed database
---------------------------------------

The finish stage was run once on ``10_global_route.odb``, into a scratch folder, to try the fill
and the streaming while detailed routing ran. The first try stopped because only LVT fill was
given::

    [ERROR DPL-0050] No fillers found for RVTN.

With fill of all three threshold voltages it placed 293,065 filler cells, found both supply nets
connected, and streamed a GDS in which only the register files are empty::

    [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.
    [WARNING] LEF Cell 'fakeregfile_64x64' ignored. Matches GDS_ALLOW_EMPTY.
    [INFO] No orphan cells in the final layout

That GDS has cells and the supply grid but no signal wires, so it says nothing about the routed
layout.

Row for the table of runs
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - 8
     - working tree of 09:46, after bbe4bf1
     - scan chains, clock tree, global route, from the placed database of run 7
     - detailed route started
     - -16.8 at global route
     - -169
     - -32.0 ps (fast)
     - 0 (global route)
     - not run
     - 95,805 placed after the tree
     - not recorded

Open
----

* The worst paths of the global route reports were listed by path group, not by slack, and the
  worst hold paths at that point were not read. The reports are sorted by slack from now on.
* Detailed routing was still in its first iteration when this record was written, 20 minutes in,
  at 70% with 17,484 violations and 26.3 GB::

      Completing 70% with 17484 violations.
      elapsed time = 00:20:24, memory = 26331.26 (MB).

  The antenna check, extraction, fill and the GDS of the routed design were not reached, and
  nothing here was timed by sign-off.
* Port skew, clock slew and the shift mode were not checked.
