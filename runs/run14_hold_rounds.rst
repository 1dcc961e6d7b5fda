Run 14: padded placement and hold repair in two rounds
======================================================

Run 14 rebuilds the frozen RTL (8ccce63) from an empty build folder with the closure changes of
run 13 and three more: one free site on each side of every cell at legalization, hold repair in
functional mode before the round for the chain hops, and a second setup and hold round on the global
routes. The stages it ran are those of commit 304e1d9, and every stage ran on 8 threads.

Causes read from the first attempt
----------------------------------

The padded placement first went through the clock tree stage of run 13, which repairs hold once with
``scan_en`` free. After the tree, setup read -99.3 ps at the slow corner (run 13 on its own
placement: -37.7 ps), and the worst path ran through three delay cells that hold repair had put on
the way to a register file's write address::

    85.68  457.47 v u_datapath.u_atomic_unit.o_column_bad$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
   152.80  610.27 v hold13504/Y (HB4xp67_ASAP7_75t_R)
   ...
   165.91  900.81 v hold13505/Y (HB4xp67_ASAP7_75t_R)
   ...
    89.67 1204.43 ^ hold13064/Y (HB4xp67_ASAP7_75t_R)
   ...
   -99.27   slack (VIOLATED)   u_wr_buffer.g_row[0].g_col[0].g_128.u_sram.u_macro/waddr_in[4]

With ``scan_en`` free its buffer tree reads -2.2 ns of setup to the clock gates' SE pins::

    -2197.89   slack (VIOLATED)   u_bank_sched.g_bank[11].u_queue.g_entry[0].u_entry_gate.u_icg/SE

and with the design's setup already negative, hold repair no longer holds back the delay cells that
cost other paths their setup. Run 13's -37.7 ps after the tree had the same shape (226 ps delay cells
on a path to a register file). The register files need the delay cells at all because their clock,
on a BUFx12 of its own with 48 ps of wire to the pins, arrives about 110 ps after the launching flops'
at the fast corner while the two agree at the slow corner. The register files' ``wclk`` and ``rclk``
pins lie at the macros' north side (y = 121.2 um, the macros spanning 89.5 to 123.1 um), while their
buffer stands 2 um south of the macro (y = 87.5 um), so each clock crosses 34 um of the macro. That
wire's delay does not shrink at the fast corner as the flops' buffers do. A tree that reaches those
pins from the north, or earlier at the fast corner, would cut the delay cells on every register file
input. One trial of the second kind ran the tree stage on run 14's stitched database with each
register file's buffer fed one level higher in the tree (a copy of ``flow/cts.tcl`` outside the
project, not adopted):

.. list-table:: Register file clock one level higher, after the tree stage
   :header-rows: 1

   * - Figure
     - Run 14
     - Trial
   * - hold before repair, FF (worst, total)
     - -94.9 ps, -42,075 ps
     - -71.2 ps, -24,157 ps
   * - delay cells after repair
     - 1,614 (164.7 um2)
     - 1,326 (135.3 um2)
   * - setup after repair, SS
     - +20.2 ps
     - +18.4 ps
   * - hold after repair, SS and FF
     - +13.5 ps, +4.8 ps
     - +5.6 ps, +3.8 ps

It was judged at the tree stage only, since the run was already routing.

The global route stage was stopped once that cause was found, and the clock tree stage was run again
with hold repaired first in functional mode.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Class
     - Change
     - Judged on
   * - hold
     - hold repair in functional mode first, then with ``scan_en`` free for the chain hops (clock tree,
       global route and timing change stages)
     - after the tree, same placement: setup -99.3 ps to +20.2 ps, hold +13.5 ps at SS and +4.8 ps at
       FF; 560 endpoints' worth of delay cells in the first round, 5 in the second
   * - setup at global route
     - a stage of its own repairs setup and hold once more on the routes of the delay cells
       (``flow/route_timing.tcl``)
     - -101.7 ps to +14.5 ps, hold +12.0 ps at SS and +5.0 ps at FF
   * - detailed route
     - one free site on each side of every cell at every legalization
     - placement: average move 0.3 um, wire +3% at legalization, setup after placement -38.4 ps
       (run 13: -37.6 ps) before repair and +49.8 ps (+50.1 ps) after it

Clock tree and global route
---------------------------

Clock leaves after the tree (``scripts/report_closure.tcl``): 2,159 leaves, none with sinks 30 um or
more apart (gated: 594 under 10 um, 581 from 10 to 20 um, 224 from 20 to 30 um).

Global route: 0 overflow after 10 extra iterations, M2 demand 229,532 (run 13: 229,370), 1,046,353 um
of wire (1,033,733). After the first route, setup read -152.7 ps. Repair on the routes took it to
+21.7 ps, but the hold round and the legalization after it left -101.7 ps on two kinds of path::

    55.57 1213.68 ^ place6302/Y (BUFx5_ASAP7_75t_L)
   328.06 1541.75 ^ hold14933/Y (HB4xp67_ASAP7_75t_R)
   -101.67   slack (VIOLATED)   u_wr_buffer.g_row[2].g_col[1].g_128.u_sram.u_macro/raddr_in[2]

    64.91  703.86 ^ place8752/Y (BUFx3_ASAP7_75t_L)
   285.80  989.66 ^ place8749/Y (BUFx3_ASAP7_75t_L)
   -85.40   slack (VIOLATED)   u_bank_sched.writes_added$_SDFF_PN0_/D

``hold14933`` stands beside its driver and drives 23 um to the register file's pin, and
``place8749`` drives 14 loads spread over 60 um. The stage that followed repaired setup (88 cells
resized, 9 buffers, 2 clones) and hold (7 delay cells) on those routes and ended at +14.5 ps of
setup, with hold at +12.0 ps (SS) and +5.0 ps (FF). The database holds 85,668 cells (taps left out)
and 2,202 delay cells of 224.5 um2, 424 of them on the way to a scan data input (run 13 at global
route: 2,127, 216.7 um2 and 400).

The padding did not change the density in 10 um bins: 131 of 277 bins over 60% cell area after the
tree, the densest at 79% (the same placement without padding: 126, the densest at 81%).

Detailed route
--------------

The detailed route started at 17:47 UTC on 8 threads. Its first pass took 68 minutes and left 35,210
violations (run 13: 33,779), with the same mix on M2::

    [INFO DRT-0199]   Number of violations = 35210.
    Viol/Layer          M1     M2     V2     M3     V3     M4 ...
    Recheck             14   5460      0   3953      0   1431
    Short                0   1794     49    407     28   1388
    eolKeepOut           0   7899      0    678      0   2012

So one free site beside every cell did not ease the router. The violations are not between the pins
of neighbouring cells but in M2's end-of-line keep-out and in rechecks of the dense bins, whose cell
density the padding left as it was. The second pass ended at 5,144 violations after 38 minutes
(run 13: 5,202), and the run was in its third pass when the work landed. It has no routed database,
extraction, timing change or sign-off run. The padding stays in the flow only because the stopped
run was built with it. Its timing cost was small (setup after placement +49.8 ps against +50.1 ps).

The detailed route was started again from the database after global-route timing, on 8 threads, at
22:05 UTC the next day (``make routed``). It repeated the first pass exactly (35,210 violations in
68 minutes) and its passes then went as follows:

.. list-table:: Detailed route passes of run 14
   :header-rows: 1

   * - Pass
     - Time
     - CPU time
     - Violations after it
   * - 0
     - 68 min
     - 8 h 44 min
     - 35,210
   * - 1
     - 106 min
     - 13 h 46 min
     - 5,144
   * - 2
     - 94 min
     - 12 h 14 min
     - 3,883
   * - 3
     - 49 min
     - 6 h 13 min
     - 93
   * - 4
     - 15 min
     - 33 min
     - 16
   * - 5 to 7
     - 4 to 5 min each
     - 8 min each
     - 8, 7, 7

Run 12 took 31, 43, 37 and 25 minutes for its first four passes and ended at 0 violations after
2 h 48 min. Run 14 holds almost the same number of violations after each of the first two passes but
takes two to two and a half times as long for each, and its third pass removed only a quarter of what
was left. The fourth pass then took 93 violations to 16, and from the sixth pass on seven held, so the
route was still going after 5 h 55 min when the work landed, and the run has no routed database. The
seven that held after the eighth pass::

    Metal Spacing          clknet_0_u_bank_sched.g_bank[3].u_queue.g_entry[5].entry_clk   M5 (96.7, 69.4)
    Lef58CutSpacingTable   the same net                                                 V4 (96.7, 69.5)
    Metal Spacing          net8673 and VDD                                              M3 (7.0, 4.0)
    Metal Spacing          VSS and clknet_2_2__leaf_u_bank_sched.g_bank[13]...entry_clk M3 (87.8, 51.3)
    Metal Spacing          net10884 and the header RAM's obstruction                    M4 (172.0, 116.2)
    Short                  _015601_ and VDD                                             M4 (71.7, 73.2)
    Short                  VSS and clknet_0_u_bank_sched.g_bank[5]...entry_clk          M4 (71.5, 75.6)

Four of the seven are clock nets of the gated queue entries, whose roots carry the tree's double
spacing rule, and five are against a supply strap or a register file, where the router cannot move
the other shape. The runs were made in different sessions, whose machines may differ in speed, so the flow's
share of that cannot be told from these figures. The one change of run 14 that touches every cell's
place is the free site beside each cell, which did not lower the first pass's violations either. It
will be taken out of the next run.

The timing change stage was not run. Its new steps were tried on the global-route database of this
run with a hold margin of 12 ps, which added or resized 1,511 cells and swapped 20. ``pin_access`` then
found no pin without an access point (47 s on 4 threads), and the wire clearing had nothing to clear
on a database without detailed routes.
