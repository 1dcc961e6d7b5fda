Run 10: gated scan_out, global route met, detailed routing
==========================================================

Run 10 repeats run 9 from the scan stage with ``scan_out`` gated by ``scan_en`` (``make
build/flow/11_route.odb``, 8 threads, RTL 828845e). The clock tree and global route stages gave
the figures of run 9 to within a few picoseconds.

.. list-table:: Timing by stage (ps; slow corner for setup, fast for hold; placement or global
   route parasitics)
   :header-rows: 1

   * - Point
     - Setup
     - Hold
     - Cells
   * - after the tree, before repair
     - -0.2
     - -82.0
     - 82,778
   * - after the tree's repair
     - +20.3
     - +4.3
     - 89,415
   * - after global route
     - -35.8 (TNS -387)
     - -26.3 (TNS -1,270)
     -
   * - after repair on routed wires
     - +10.2 (TNS 0)
     - -9.0 (TNS -17.4)
     - 89,997

The clock tree stage inserted 6,626 hold buffers, and the repair after global route 114 buffers
for slew, 11 for setup and 332 for hold. The hold miss that is left is at the write address of the
header RAM, whose clock arrives 87 ps after its launching flop at the fast corner, against a
library hold time of 50 ps::

    Startpoint: u_rsp_path.queue_tail[2]$_SDFFE_PN0P_
    Endpoint: u_header_ram.g_row[0].g_col[0].g_64.u_sram.u_macro
     208.81  208.81   clock network delay (propagated)
     295.85  295.85   clock network delay (propagated)
      50.00  331.58   library hold time
              -8.99   slack (VIOLATED)

The timing change stage on the routed database is meant for exactly such misses. The register
files' own clock buffers come out later than the flops (436 ps against at most 390 ps at the slow
corner in run 8), which costs hold buffers on every macro input. Feeding those buffers one level
higher in the tree is the fix to try in the next pass.

Global route
------------

No overflow. M2 carries the most demand::

    M2              627911        340849           54.28%             0 /  0 /  0
    M3              896919        413215           46.07%             0 /  0 /  0
    M4              697000        289275           41.50%             0 /  0 /  0
    M5              706733        151748           21.47%             0 /  0 /  0
    M6              496802        128704           25.91%             0 /  0 /  0
    M7              499026         25112            5.03%             0 /  0 /  0

Detailed route
--------------

Pin access took 15 minutes and each of the first three passes of the router 37 to 45 minutes on
8 threads, at 28 to 30 GB, and the fourth and fifth 15 minutes together. The violations fell
slowly, most of them end-of-line keep-out, spacing and shorts on M2::

    [INFO DRT-0199]   Number of violations = 41210.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   4042    175   1108     23    677     38    132     11    110      2      4
    eolKeepOut           0  12006      0   1819      0   1234      0    120      0     12      0      6
    [INFO DRT-0199]   Number of violations = 7112.
    [INFO DRT-0199]   Number of violations = 5539.
    [INFO DRT-0199]   Number of violations = 182.
    [INFO DRT-0199]   Number of violations = 0.

The router ended clean after its fifth pass, 2 hours and 42 minutes after it started (16:31).

M2 holds the cells' pins and 54% of the global route's demand, while M5 to M7 are a quarter full
or less. The global route derates every layer by the same 25%, so it has no reason to lift wires
off M2. Derating M2 and M3 more than the layers above is the fix for the next pass. It was judged
at global route on the clock tree database of this run, in a folder of its own and on 4 threads,
with the derates of M2 to M7 set to 0.55, 0.4, 0.25, 0.15, 0.15 and 0.15:

.. list-table:: Global route with even and with graded derates (demand in routing tracks)
   :header-rows: 1

   * - Figure
     - 0.25 on every layer
     - graded
   * - demand on M2
     - 340,849
     - 216,099
   * - demand on M3
     - 413,215
     - 352,416
   * - demand on M4 / M5 / M6 / M7
     - 289,275 / 151,748 / 128,704 / 25,112
     - 352,527 / 208,695 / 185,122 / 36,034
   * - overflow
     - 0
     - 0
   * - setup before / after repair (ps)
     - -35.8 / +10.2
     - -83.2 / +10.2
   * - hold at the fast corner after repair (ps)
     - -9.0
     - +4.2
   * - hold buffers added by that repair
     - 332
     - 481

The graded derates take 37% of the wiring off M2 for longer routes above it, which repair makes good
at global route. Whether detailed routing then converges faster was not run.

Sign-off of the routed database
-------------------------------

The routed database was finished with ``flow/finish.tcl`` (308,222 fill cells, GDS streamed with the
platform's layer map) into a folder of its own and judged by one whole run of
``signoff run signoff/vault_ctrl.toml`` with ``layout`` pointed at that folder. The timing change
stage did not take part (see below). Every check ran. Those that failed on more than their pending
row:

.. list-table:: Misses of the whole sign-off run
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -25.2 ps at SS in func (61 endpoints, -401 ps in all); hold -8.3 ps at FF in func and
       shift (11 endpoints)
     - repair last ran on the global route's wires; the hold misses are at the header RAM's write
       address, whose clock comes late
   * - electrical
     - 157 pins over 0.32 ns of slew at SS, 34 at TT, 49 at FF; 43 input ports without a buffer
     - design rules last repaired at global route; the flow inserts no port buffers
   * - ir
     - 9.0% on VDD and 8.2% on VSS
     - 136.7 mW at TT on the sustained workload, of which 109.1 mW is the register files, whose
       placeholder Liberty energy sign-off adds to the specification's 2.0 and 1.2 mW
   * - rtl
     - 205 register next states, 84 register file inputs and one output not paired with the RTL
     - the synthesized netlist gives the same; 14 registers of synthesis have no name

Routing, antennas, DRC (65 of the die's 325 windows, 41,899 markers in 17 rules that stock blocks
break too), LVS, the grid, the macros, placement, power, the corners, parasitics, clocks at the
port registers, the constraints and exceptions, the gate-level bench, equivalence, structure,
crossings, coverage and mutants passed. The timing change stage, once it read its extraction
through a SPEF, gave the same -25.2 ps and -8.3 ps as sign-off.

Extraction was not reaching the timer
-------------------------------------

The routing stage's "extracted" report read +172 ps of setup and -32.6 ps of hold, and the
physical check found every driver unannotated. ``extract_parasitics`` fills the database's
parasitics but not the timer's; the flow now writes a SPEF and reads it for each corner, which
gave sign-off's figures exactly. The routing stage's own reports of this run are therefore void.

Timing change stage
-------------------

The first try stopped in its incremental global route::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The second, with congestion allowed, stopped in setup repair, because rebuffering needs global
routes that the routed database no longer holds::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place8789/Y' and net 'net8789'

The third mends setup by sizing and threshold voltage alone and hold with delay cells. It changed
266 cells and routed globally, but its detailed route began a first pass over the whole design,
as on a fresh route (10% in 5 minutes, then slower beside the sign-off run), and it was stopped
to leave the cores to sign-off. A detailed route held to the changed nets is the next step.

Project scripts on the routed design
------------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/check_scan_chains.tcl``
     - pass, 8 chains (2,370 to 2,376 flops on core_clk, 219 on apb_clk)
   * - ``scripts/scan_shift_sim.sh``
     - pass, every chain, 791 s in Icarus
   * - ``scripts/reset_x_sim.sh``
     - pass, 8 control outputs known through 3,000 cycles
   * - ``scripts/check_physical.sh``
     - pass: SLVT 10.72%, utilization 58.74% without fill, core_clk insertion at the port registers
       373.4 ps at SS (spread 35.1 ps)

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
   * - 10
     - 828845e
     - scan_out gated by scan_en
     - routed, whole sign-off run
     - -25.2 (sign-off, SS)
     - -401
     - -8.3 ps (sign-off, FF)
     - 0 (global route)
     - 0 router violations; DRC pass
     - 89,997
     - 14,176
