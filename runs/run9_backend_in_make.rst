Run 9: back end in make, delay cells for hold, repair on routed wires
=====================================================================

Run 9 is the first run of the back-end stages from ``make`` (``build/flow``, 8 threads), from the
placed database of the committed flow at RTL 828845e. It changed three things against run 8 and
was stopped in detailed routing when the trial sign-off of its netlist showed a fault in the scan
stitching.

Tie cells
---------

Synthesis left one TIEHI driving the write masks of all 16 register files. The scan stage now gives
every load of a tie cell a tie cell of its own next to it::

    [INFO RSZ-0042] Inserted 1024 tie TIEHIx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 270 tie TIELOx1_ASAP7_75t_L instances.

Hold repair with delay cells
----------------------------

In run 8 most hops of the chains got two or more BUFx2 in series. A hop from QN to SI at the fast
corner is 10 to 20 ps short (12.8 ps of library hold time, 10 ps of uncertainty and the repair
margin against about 20 ps of clock-to-output). Hold repair may now use HB1xp67 to HB4xp67, and its
margin went from 10 to 5 ps.

.. list-table:: Clock tree stage, run 8 and run 9
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - hold buffers
     - 14,485
     - 6,625
   * - cells after the stage
     - 95,805
     - 89,404
   * - setup, slow, after repair (ps)
     - -7.4
     - +20.2
   * - hold, fast, after repair (ps)
     - -12.8
     - +4.3
   * - run time of the stage
     - about 30 min
     - 12 min

The flops of ``core_clk`` arrive between 320 and 426 ps at the slow corner (placement parasitics),
most of them between 360 and 420 ps. The skew of 235 ps that ``report_clock_skew`` gives is to the
clock pins of the clock gates, which are early by design.

Repair on routed wires
----------------------

The first global route of this run read -86.4 ps of setup, beyond the 5% gate, so detailed routing
was not started::

    slow setup worst -86.4 ps, tns -644.5 ps, hold worst -40.8 ps, tns -94.1 ps
    Error: global_route.tcl, 33 setup slack -86.4 ps is beyond 5% of the period, detailed route not started

The worst path ran from ``u_datapath.u_atomic_unit.o_column_bad`` to the write data of the write
buffer's register files, through two HB4xp67 that hold repair had put on it. The second of them drove
the long wire to the macro pin and took 240 ps at the slow corner, where placement had estimated
far less::

    116.38 1158.81 v hold11788/Y (HB4xp67_ASAP7_75t_R)
    239.67 1478.25 v hold11789/Y (HB4xp67_ASAP7_75t_R)
    20.34 1498.60 v u_wr_buffer.g_row[3].g_col[1].g_128.u_sram.u_macro/wdata_in[33] (fakeregfile_128x64)

The global route stage now repairs design rules, setup (10 ps margin) and hold (5 ps margin, delay
cells allowed) on the parasitics of the global route, legalizes and routes the changed nets again
incrementally. After that::

    [INFO RSZ-0038] Inserted 104 buffers in 73 nets.
    [INFO RSZ-0051] Resized 43 instances: 12 up, 0 up match, 0 down, 31 VT
    [INFO RSZ-0032] Inserted 270 hold buffers.
    == after repair on routed wires
    slow setup worst 10.5 ps, tns 0.0 ps, hold worst 10.9 ps, tns 0.0 ps
    fast setup worst 293.5 ps, tns 0.0 ps, hold worst 5.0 ps, tns 0.0 ps

Global routing left no overflow (M2 54.3%, M3 46.0%, M4 41.4%, M5 21.2%, M6 25.9%, M7 4.7%).

Trial sign-off of the netlist
-----------------------------

The netlist of the globally routed database was judged by sign-off's logic and gate-level checks
while detailed routing ran (``--only size,structure,crossings,equiv,rtl,gatesim``, into a folder of
its own). Size, structure, crossings and equivalence passed. Every run of the bench on the final
netlist failed at the same point::

    BENCH FAIL cycle 514: scan_out is not 0 in functional operation

The interface document holds ``scan_out`` at 0 in functional operation, as the RTL does, but the
stitched chains drove each ``scan_out`` straight from the last flop. The scan stage now puts an
AND2 with ``scan_en`` ahead of each port buffer, and the chain check fails on a ``scan_out`` that
does not pass exactly one such gate (seen on the database of this run). Detailed routing of run 9
was stopped at 10% of its first pass, and run 10 starts again from the scan stage.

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
   * - 9
     - 828845e
     - back end in make, delay cells for hold, repair on routed wires
     - detailed route started, stopped
     - +10.5 at global route
     - 0
     - +5.0 ps (fast)
     - 0 (global route)
     - not run
     - 89,965 after global route
     - not recorded

Not checked
-----------

The shift mode, port skew and the figures of sign-off's timing were not run on this database.
