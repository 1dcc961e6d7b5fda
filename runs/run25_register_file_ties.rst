Run 25: shared register file ties
=================================

Run 25 is ``make build/flow/11_route.odb THREADS=8`` with the RTL of 6caaa10, from the scan stitch
stage on (floorplan, placement and the netlist are run 24's), at 0165f6b for the scan stitch and tree
stages, 63dc671 for the global route stage and accc5fd from the global route stage's second round on.

Cause
-----

Run 24's detailed route left 15 violations after 12 passes, 11 of them on M4 and M6 at
``u_header_ram``. A probe of its database (``10_route_timing.odb``) read where its tie cells were:

* The scan stitch stage gave every tied pin a tie cell of its own (``repair_tie_fanout``): 1,096 tie
  cells on register file pins, 1,024 TIEHI on the write mask pins and 72 TIELO on unused write data
  pins.
* Each pair of register files turns its pin edges to a channel that has no rows, so legalization put
  the ties in the nearest row. For the middle pair that is east of ``u_header_ram``: the 200 ties of
  ``u_header_ram`` and ``u_descriptor_ram`` sat in a strip about 2 um wide at x = 173.2 to 175.4 um,
  y = 103 to 121.5 um, each net crossing ``u_header_ram`` to a pin edge at x = 163.74 um (or on to
  ``u_descriptor_ram``'s at 156.74 um).
* The register files block M1 to M4 over their whole area, so each of those nets climbed to M6 in that
  strip, crossed the macro under its M6 supply straps and came down at the pin edge. Run 24's
  violations there were shorts with the macro's M4 blockage at its east edge and spacing to the M6
  straps, on those nets (``net12834``, ``net12816``, ``net12784`` and others).

Fix
---

* The scan stitch stage joins the tied pins of each register file: one tie cell drives each run of up
  to 16 neighbouring pins, which lie 0.096 um apart on one macro edge. 70 ties are kept and 1,026
  removed; 13 are now east of ``u_header_ram`` instead of 200.
* The detailed route's passes are bounded at 20 instead of 12, since run 24's were still falling at
  its bound (86, 41, 35, 35, 15) while its clean-up round spent 30 minutes on its first pass and rose to
  136 violations.

Two stops on the way, each mended before the run went on:

* The global route stage's first legalization stopped with DPL-0036 on two repeaters of the slew
  repair (``wire17029``, ``wire17033``). A probe read them at the core's top edge, y = 123.12 um,
  over the write buffer's second column, about 34 um above the nearest row; the legalizer reaches
  100 rows (27 um) by default. Legalization in the global route stage and its second round now
  reaches 30 um across and 40 um up or down (1ae7d85).
* The next try's first incremental global route after the repair ended with overflow (GRT-0116, an
  overflow of 1), where the whole route before the repair had ended without overflow. An incremental
  route that leaves overflow now routes the whole design again (63dc671); in run 25 that whole route
  ended without overflow (1,008,840 um).
* The second round's slew repair then found 256 wires over 80 um and 29 slew violations, and its 292
  repeaters, with the last hold round, took setup from +24.5 ps (the setup repair's own figure) to
  -21.3 ps at SS with no setup repair after them. The detailed route that had started on that database
  was stopped within its first minute, and the second round now repairs setup once more after the slew
  repair (accc5fd).

Placement, tree and global route
--------------------------------

.. list-table:: Run 25 against run 24 (setup at SS, hold at FF; the flow's own figures)
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 24
   * - after the tree and repair: setup, hold
     - +6.1 ps, +4.2 ps
     - +6.1 ps, +4.2 ps
   * - global route: wire; setup and hold on the first routes
     - 1,006,535 um; -61.5 ps (tns -2.4 ns), -22.3 ps
     - 1,069,797 um; -245.1 ps (tns -8.6 ns)
   * - after the global route stage: setup, hold
     - -19.9 ps, +0.5 ps
     - -21.7 ps, +4.9 ps
   * - after the second round: setup, hold, pins over the slew limit
     - +7.1 ps, +5.0 ps, 0
     - +4.5 ps, -3.5 ps, 0

The global route stage's slew repair found 433 wires over 80 um and 86 slew violations and inserted 550
buffers in 441 nets; its setup repair inserted 165 buffers and resized 1,200 cells (1,009 of them by
threshold voltage), and its two hold rounds inserted 115 and 146 delay cells. The second round's setup
repair after the slew repair inserted 106 buffers and resized 492 cells, and ended at +6.3 ps on its
own figure with 25 endpoints under its margin of 40 ps.

Detailed route
--------------

The detailed route started at 00:46 UTC on 8 threads (peak 32.9 GB) and ended clean after its eighth
pass, in 2 h 16 min of routing (the stage ended at 03:06 UTC).

.. list-table:: Detailed route passes of run 25, against runs 24 and 23
   :header-rows: 1

   * - Pass
     - Time
     - Violations after it
     - Run 24
     - Run 23
   * - 0
     - 31 min
     - 38,502
     - 39,249
     - 36,613
   * - 1
     - 42 min
     - 6,458
     - 7,050
     - 6,017
   * - 2
     - 36 min
     - 5,006
     - 5,273
     - 4,735
   * - 3
     - 22 min
     - 179
     - 353
     - 164
   * - 4 to 7
     - 3 min, 1 min, 32 s, 16 s
     - 21, 11, 4, 0
     - 121, 105, 97, 86
     - 2, 0

No clean-up round ran. The routed wire is 821,785 um with 1,133,699 vias.

Extraction and the timing change stage
--------------------------------------

From ``build/flow/12_eco_repair.log`` (``flow/extract.tcl``, then ``flow/eco_repair.tcl``)::

    == routed, extracted
    slow setup worst -26.7 ps, tns -170.1 ps, hold worst 18.4 ps, tns 0.0 ps
    fast setup worst 329.1 ps, tns 0.0 ps, hold worst 3.3 ps, tns 0.0 ps
    nets without wire: 0; pins over the slew limit on the extracted wires: 0
    cells may be added or resized: no
    ...
    == after repair on extracted wires
    slow setup worst -9.3 ps, tns -16.2 ps, hold worst 18.4 ps, tns 0.0 ps
    fast setup worst 311.8 ps, tns 0.0 ps, hold worst 5.0 ps, tns 0.0 ps
    22 cells swapped to another threshold voltage, 0 cells added or resized

No pin is over the slew limit and every net has its wire, so the stage added no cell and its route
part had nothing to route. Setup swaps stopped at -9.3 ps after four rounds (10 swaps); 13 hold swaps
took hold at FF from +3.3 to +5.0 ps.

The rest of ``make final``: the second round of the timing change stage on its own extraction made no
change (setup -9.3 ps, hold +5.0 ps), and finish wrote ``final.odb``, ``final.v`` and ``final.gds``
at 03:20 UTC.

Sign-off
--------

One whole ``signoff run signoff/vault_ctrl.toml --record -j 6`` on run 25's final database (about 26
minutes) gave::

    SIGNOFF FAIL vault_ctrl (not signed off): 24 passed; failed: clocks, electrical, goals, record;
    open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

* slack (open): setup -9.3 ps at SS in func, 3 of 35,306 endpoints, 16.2 ps in all, from
  ``u_bank_sched.g_bank[8].u_queue.cand_cmd[0]`` to ``u_bank_sched.rdi_col[1]``: 26 stages, every one
  SLVT, with the launch flop's clock at 376.2 ps and the capture flop's at 320.2 ps. Hold passes in both
  modes at every corner (+5.0 ps at FF at its worst), and every other slack item passes.
* clocks (failed): core_clk's skew at its port registers is 59.1 ps at SS against at most 55.55 ps.
  One of 709 port registers, ``u_datapath.u_wr_path.buffer_beat[3]``, takes its clock at 285.1 ps
  against a mean of 344.3 ps. Run 23 passed this check. It is now a pending row.
* electrical, goals and record failed only on their pending rows, under which nothing fails any more:
  no pin is over the slew limit, the die is the frozen 30,315 um2, and the record was written anew by
  this run. Those rows are removed, and ``runs/signoff.csv`` holds this run's figures.
* Passed, among the rest: equivalence of the routed netlist with the changed RTL (scan_en and
  scan_mode at 0), the gate-level bench (24 of 24 runs), LVS, DRC (65 of the die's 325 windows),
  routing (0 opens, 0 shorts), IR drop (1.59% on VDD, 1.22% on VSS), power (58.61 mW at TT), the bench
  (bus busy 71.1%, atomic turnaround 6), coverage (99.4% of lines, 98.9% of branches) and mutants (29
  of 30).

The project's own scripts on the same database: ``scripts/check_physical.sh`` passes at SS, TT and
FF (SLVT 12.04%, core_clk insertion at the port registers 386.9 ps at SS against 444.4 ps, spread
66.3 ps), and the scan shift simulation passes on ``final.v`` (8 chains, 414 s). The scan chain trace
failed on chain 0 at accc5fd: the hold round with scan_en free had put a delay cell (HB4xp67) on the
scan_en branch to ``scan_out[0]``'s gate, and the trace took only BUF cells as buffers on that branch.
With delay cells read as buffers there (eaff0ba) all eight chains pass, and a chain file with two
flops of chain 0 swapped gives 3 faults. The picture ``runs/routed.png`` is of this database.

Outcome
-------

The changed RTL is routed clean on the frozen outline, and sign-off passes everything but setup (3
endpoints, 9.3 ps) and core_clk's port register skew (one register, 3.6 ps over). Both misses lie in
the clock tree's arrival times: the worst setup path is SLVT from end to end, and its launch clock is
56 ps later than its capture clock.

Next
----

Threshold voltage swaps on clock leaf buffers keep every footprint and wire, so they need no route:
a slower leaf buffer for the early port register and for the three capture flops, or a faster one for
the launching flop, each checked for the hold and skew of the other flops on the same leaf, as a
scripted stage on the final database.

A probe after the landing's sign-off run read this on ``13_eco.odb`` with the flow's extraction
(``12_eco.spef``), in a session of its own, nothing written back: the capture flop's leaf buffer
``clkbuf_leaf_200_core_clk_regs`` (8 loads) from BUFx12 L to R took setup at SS from -9.3 to -6.2 ps,
and the launching flop's ``clkbuf_leaf_325_core_clk_regs`` (10 loads) from L to SL took it to
-4.5 ps, with hold unchanged (+5.0 ps at FF, +18.4 ps at SS). The worst endpoint is then
``u_bank_sched.phy_cmd_addr[1]`` (leaf ``clkbuf_leaf_201_core_clk_regs``, a port register), launched
from bank 13's ``cand_active`` (leaf ``clkbuf_leaf_539_core_clk_regs``). The early port register
``buffer_beat[3]`` hangs on ``clkbuf_4_2__f_u_datapath.u_wr_path.buffer_clk`` (BUFx12 L, 4 loads).
Port register skew was not read in the probe.

Then the late change (``make eco-final``, with its whole route
of about 2.5 hours), its sign-off and the views of both levels.
