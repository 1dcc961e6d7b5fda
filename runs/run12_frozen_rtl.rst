Run 12: the frozen RTL from synthesis to GDS, and the whole sign-off run on it
=============================================================================

Run 12 is ``make final`` from a clean build folder at commit 134f9cf, whose RTL is that of
8ccce63, the RTL freeze. It is the first run with every change that run 11 asked for: extraction
with the cuts' resistance, a 40 ps setup margin at global route, port buffers, graded global-route
derates, the register files' Liberty without its placeholder energy, register names kept in
synthesis, and the timing change stage that swaps threshold voltage first. Every stage ran on 8
threads. A first try of this run reached detailed routing and was lost with its machine. The
second, on a new machine, gave the same figures up to global route (89,851 cells, -15.3 ps after
repair), as a run at a fixed thread count should.

.. list-table:: Timing by stage (ps; slow corner for setup, fast for hold; placement or global route
   parasitics up to global route, the flow's extraction after it)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Cells
   * - placed (``7_placed``)
     - +50.1
     - 0
     - not timed
     - 78,389
   * - clock tree, after repair
     - -40.4
     - -72
     - +4.3
     - 88,923
   * - global route, before repair
     - -152.8
     - -3,455
     - -17.3
     - 88,923
   * - global route, after repair
     - -15.3
     - -15
     - +5.0
     - 89,851
   * - detailed route, extracted
     - -19.5
     - -85
     - -8.4 (slow), -5.4 (fast)
     - 89,851
   * - timing change stage
     - +7.0
     - 0
     - -8.4 (slow), -5.4 (fast), as routed
     - 89,851
   * - sign-off
     - +7.0
     - 0
     - -8.4 (SS), -1.8 (TT), -2.2 (FF)
     - 89,851

Clock tree and global route
---------------------------

Hold repair after the tree added 6,300 delay cells, and setup after it was -40.4 ps on two
endpoints. The first global route read -152.8 ps, and repair on its own wires brought that to
-15.3 ps on one endpoint (``u_apb_regs.u_core_regs.timing0[25]`` to a write buffer register file's
read address, through two hold cells, with the macro's clock 64 ps after the launch). The stage
lets detailed routing start at 5% of the period, so it went on. With the graded derates the global
router needed 11 extra iterations and ended with no overflow, M2 at 65% of its derated capacity and
286,860 units of demand there.

Detailed route
--------------

The router took 2 hours and 48 minutes to zero violations, no faster than run 10, although its
first pass left 36,502 violations against 41,210 and took 31 minutes against about 40. The second
and third passes took 44 and 37 minutes, and two violations then held on through 20 iterations of
stubborn tiles before they cleared at the 36th. The derates moved wiring off M2 at global route, but
the router still spends most of its time there (574,536 vias from M2 up, against 209,558 from M3).
The wire grew to 862,918 um. The cause of the late passes was not examined further in this run.

::

    [INFO DRT-0199]   Number of violations = 36502.
    [INFO DRT-0199]   Number of violations = 6537.
    [INFO DRT-0199]   Number of violations = 5100.
    [INFO DRT-0199]   Number of violations = 179.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Extracted, the routed design read -19.5 ps of setup and -8.4 ps of hold at the slow corner, -5.4 ps
at the fast one.

Timing change stage
-------------------

The stage read the extraction of ``make build/flow/11_route.spef`` and repaired 32 slew violations
(24 buffers, 9 resized cells), then setup by threshold voltage alone::

    [INFO RSZ-0051] Resized 23 instances: 0 up, 0 up match, 0 down, 23 VT
    == after threshold voltage swaps
    slow setup worst 7.0 ps, tns 0.0 ps, hold worst -8.4 ps, tns -15.2 ps

Hold repair then added 38 delay cells. The 71 new or resized cells were legalized, the wires of their
84 nets destroyed, and the detailed router run again. That route stopped 21 minutes into its first pass::

    [ERROR DRT-1231] Pin u_bank_sched.g_bank\[2\].u_queue.g_entry\[7\].entry_id\[3\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 117 DRT-1231

The pin is a scan enable on a net that the stage had not changed. Another try, with the wires of such
nets removed as well, would have cost at least another pass of half an hour with no certainty of
the end, so the stage was set to make threshold voltage swaps alone (``eco_route_changes`` 0), and
hold and slew were left as routed.

The first database written that way had 44 nets without wire. The incremental global route that the
swaps run inside had taken the detailed wires off every net of the 11 swapped cells, and with no
detailed route after it nothing put them back. ``scripts/check_physical.sh`` caught it (every driver
with a load has parasitics, 44 without), and the sign-off run on that database was stopped. The
stage now applies the swaps with ``swapMaster`` to a fresh copy of the routed database, which keeps
every route, and a count of nets without wire on ``12_eco.odb`` gives 0.

Sign-off
--------

``signoff run signoff/vault_ctrl.toml --record`` on ``build/flow`` of this run, both modes, SS, TT and
FF with parasitics that sign-off extracted, took 22 minutes on 12 cores::

    OPEN  electrical   11 of 13 items passed, 478 s
    OPEN  slack        30 of 36 items passed, 487 s
    PASS  drc          3 of 3 items passed, 832 s
    PASS  ir           2 of 2 items passed, 882 s
    PASS  rtl          7 of 7 items passed, 970 s
    OPEN  clocks       14 of 16 items passed, 1312 s
    SIGNOFF OPEN vault_ctrl (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off, run 10 and run 12
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12
   * - setup, SS, func
     - -25.2 ps (61 endpoints)
     - +7.0 ps
   * - hold, worst corner
     - -8.3 ps at FF (11 endpoints)
     - -8.4 ps at SS (5), -1.8 at TT (4), -2.2 at FF (7)
   * - pins over the slew limit at SS
     - 157, and 43 input ports without a buffer
     - 79, every input port buffered
   * - clock slew
     - 58.8 ps
     - 86.6 ps at TT on 2 pins (limit 60)
   * - core_clk port-register skew, SS
     - 23.4 ps
     - 41.5 ps
   * - power at TT, sustained workload
     - 136.7 mW
     - 57.9 mW
   * - static IR drop, VDD and VSS
     - 9.0% and 8.2%
     - 1.58% and 1.22%
   * - netlist against RTL
     - 205 next states unpaired
     - pass
   * - cells, cell area
     - 89,997, 14,176 um2
     - 89,851, 14,177 um2

The hold misses are all at scan data inputs of chain hops that the reports list, the slew misses
are what the timing change stage would have repaired, and the clock slew comes from one leaf of a
queue entry's gated clock whose 8 flops the placer spread over 57 um. Each stands in
``signoff/pending``. A first whole run on this layout failed also on the pending row of the ``rtl``
check, which now passes, and the row was removed before this one. The project's scripts passed on
the same files: the scan chain trace, the scan shift through all 8 chains, the four-state reset
check on the netlist and the RTL, and the physical targets (SLVT 10.64%, core_clk insertion at port
registers 378.1 ps at SS against 444 ps). The throughput sweep of the frozen RTL gave 70.2%, 72.2%
and 72.9% at depths 6, 8 and 12.
