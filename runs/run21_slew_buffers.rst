Run 21: slew buffers on the frozen routed database
==================================================

Run 21 is ``make final THREADS=8`` at 00af291 on run 18's routed database and its SPEF
(``build/flow/11_route.odb`` and ``11_route.spef``, whose stamps matched), so that only the timing
change stage and finish run again. Its aim is sign-off's one open check of run 19, electrical: 24 pins
over the 0.32 ns slew limit at SS on 4 long nets, which only buffers mend. The stage now repairs setup
and hold by threshold voltage swaps first in every case, and adds cells when the database has nets
without wire or when the extracted wires break the slew limit (``flow/eco_repair.tcl``, back-end
document, Timing change on the routed database).

Repair
------

From ``build/flow/12_eco_repair.log`` (started 09:29 UTC, about 3 minutes)::

    == routed, extracted
    slow setup worst -3.0 ps, tns -3.0 ps, hold worst 14.5 ps, tns 0.0 ps
    fast setup worst 316.0 ps, tns 0.0 ps, hold worst -2.8 ps, tns -4.8 ps
    nets without wire: 0; pins over the slew limit on the extracted wires: 24
    setup swaps, round 1: 1 cells; setup worst 7.3 ps (slow); hold worst -2.8 ps (fast), 14.5 ps (slow)
    hold swaps, round 1: 61 cells; hold worst 1.9 ps (fast), 14.5 ps (slow); setup worst 7.3 ps (slow)
    hold swaps, round 2: 2 cells; hold worst 5.0 ps (fast), 14.5 ps (slow); setup worst 7.3 ps (slow)
    [INFO RSZ-0034] Found 9 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 10 buffers in 9 nets.
    == after repair on extracted wires
    slow setup worst 7.3 ps, tns 0.0 ps, hold worst 14.5 ps, tns 0.0 ps
    fast setup worst 305.4 ps, tns 0.0 ps, hold worst 5.0 ps, tns 0.0 ps
    64 cells swapped to another threshold voltage, 11 cells added or resized

The flow's count of 24 pins over the limit equals sign-off's of run 19. The swaps are run 19's (1 for
setup, 63 for hold), so no delay cell was needed. The stage's count after ``repair_design`` (18 pins)
is not a result: the timer keeps the old parasitics of a net that a buffer splits until the next
extraction. Legalization moved the 11 changed cells by at most 21.8 um, and no cell of the routed
database moved.

Route
-----

The route part started at 09:36 UTC with 20 nets without wire after the incremental global route, 95
nets beside changed cells, 748 scan enable leaf nets and the tree's 172 ruled nets to route, their
wires removed, and the guides of 85,855 other wired nets set aside. It is the first route of added
cells on the frozen routed database that met no DRT-1231: run 19's, with 73 changed cells, stopped in
its third pass. Counts and times from ``build/flow/12_eco.log``:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Violations after it
   * - 0
     - 31 min
     - 12,482
   * - 1
     - 36 min
     - 1,738
   * - 2
     - 19 min
     - 993
   * - 3
     - 10 min
     - 225
   * - 4 to 7
     - 4 to 5 min each
     - 148, 106, 115, 69
   * - 8 to 11
     - 5 to 6 min each
     - 64, 60, 59, 59
   * - 12
     - 51 min
     - 18

So the bounded route took 3 h 8 min and left 18 violations (metal spacing and shorts on M2 to M6) on
28 nets. In the reports of iterations 11 and 12 most of them lie on the roots of gated clocks
(``clknet_0_*`` of the lock table's waiter fields and the bank queues' entries), the nets that lost
the tree's double spacing rule and their wires for this route. The stage's first clean-up round
removed the wires of those 28 nets and routed them again: 752, 88, 60, 57 and 44 violations after its
first five iterations (28, 27, 3, 6 and 4 minutes), 44 again after its sixth (5 minutes), again mostly
on gated-clock roots. Its seventh iteration stood at 40 violations at 70% after 13 minutes when the run
was stopped at 14:18 UTC, before the landing, so run 21 has no routed database, no finish and no
sign-off run.

The 11 changed cells stand at y = 86 to 109 um (the north half, under the register files), except one
delay cell at (80.4, 44.3) um. The violations left after iteration 12 and after the clean-up round's
fifth iteration lie at x = 80 to 172 um and y = 20 to 66 um, in the lock table's waiter fields and the
bank queues, none within 20 um of a changed cell (cell origins from ``12_eco_repair.odb``, violation
boxes from ``eco_drc.rpt`` and ``eco_drc_cleanup_1.rpt-4.rpt``). Each names a gated-clock root
against a signal net. So what is left comes from the nets that the route part frees to avoid DRT-1231
and the clock-to-rail violations, not from the change.

What it shows
-------------

- Buffers on the routed database can be routed without DRT-1231 when few cells change: run 20 (18
  cells) and run 21 (11 cells) passed every iteration, and run 19 (73 cells) did not.
- The route part now spends its time on the nets that it frees itself, not on the change: the 748
  scan enable leaf nets and the 172 gated-clock roots are freed to avoid DRT-1231 and the
  clock-to-rail violations of runs 17 and 18, and the last violations stay on the clock roots. With
  their wires kept (runs 17 and 18) the router's passes put them against the supply rails instead;
  how to route these roots so that the change route ends was not found. The last bounded iteration
  alone took 51 minutes to go from 59 to 18 violations, so the bound is also worth reading again.
- Sign-off's electrical check stays open with run 19's figures (``signoff/pending``).
