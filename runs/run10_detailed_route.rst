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
8 threads, at 28 to 30 GB. The violations fell slowly, most of them end-of-line keep-out, spacing
and shorts on M2::

    [INFO DRT-0199]   Number of violations = 41210.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   4042    175   1108     23    677     38    132     11    110      2      4
    eolKeepOut           0  12006      0   1819      0   1234      0    120      0     12      0      6
    [INFO DRT-0199]   Number of violations = 7112.
    [INFO DRT-0199]   Number of violations = 5539.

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
     - detailed route, third pass
     - +10.2 at global route
     - 0
     - -9.0 ps (fast, global route)
     - 0 (global route)
     - 5,539 router violations after the third pass
     - 89,997 after global route
     - not recorded
