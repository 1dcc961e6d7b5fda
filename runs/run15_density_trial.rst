Run 15: a lower placement density, the third attempt on detailed routing time
=============================================================================

Run 15 is a trial for the detailed route's time, judged at placement and global route. It ran the
frozen RTL (8ccce63) with the stages of commit 177429c in a checkout of its own, with one change to
``flow/settings.tcl``: the global placer's target density from 0.62 to 0.52. It ran on 4 threads
beside run 14's detailed route, so its figures are not those of an 8-thread run, and it was not
adopted.

Cause read from run 14
----------------------

Run 14's second detailed-route pass left 5,144 violations (``scripts/report_route_passes.py`` on the
router's report of that pass). They lie over the whole standard-cell area south of the register
files, not in the pin band or the macro channels: 476 within 10 um of the south edge, the rest spread
over the 20 um tiles with the most in the middle rows. Against the cell area of each 20 um tile of
run 14's database after its global-route timing round (tiles with at least 100 um2 free of macros),
their count per area rises with the tile's density (correlation 0.52):

.. list-table:: Violations after the second pass by tile density, run 14
   :header-rows: 1

   * - Cell share of the tile
     - Violations per 400 um2
   * - 0.02 to 0.49
     - 46.2
   * - 0.50 to 0.56
     - 63.5
   * - 0.57 to 0.60
     - 93.2
   * - 0.61 to 0.63
     - 95.0
   * - 0.63 to 0.67
     - 98.5
   * - 0.67 to 0.68
     - 149.8

So the router spends its later passes where the cells are densest. The cells fill 50% of the core
outside the macros on average, but the placer packs them to its target of 0.62, and the clock tree,
repair and delay cells then add to the same places (densest 10 um bin 79% after the tree in runs 13
and 14). A lower target spreads the placement over the free area, which should lower the densest
bins.

Figures
-------

.. list-table:: Run 14 (target 0.62) against run 15 (target 0.52)
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - wire (HPWL) after legalization
     - 568,556 um
     - 563,701 um
   * - setup after placement, before and after repair (SS)
     - -38.4 ps, +49.8 ps
     - -23.4 ps, +50.6 ps
   * - placed: 10 um bins over 60% cell area, densest
     - 54, 70%
     - 36, 71%
   * - setup after the tree (SS), hold (SS, FF)
     - +20.2 ps, +13.5 ps, +4.8 ps
     - +8.8 ps, +13.7 ps, +3.9 ps
   * - global route: overflow, M2 demand, wire
     - 0, 229,532, 1,046,353 um
     - 0, 230,659, 1,051,827 um
   * - setup on the first global routes, after their repair and hold round (SS)
     - -152.7 ps, -101.7 ps
     - -258.9 ps, -159.7 ps
   * - after the tree and global route: 10 um bins over 60%, densest; delay cells
     - 133, 79%; 2,201 (224.4 um2)
     - 128, 79%; 2,513 (256.1 um2)

The densest bins lie in the same places in both runs (x 150 to 170 um, y 80 um, just south of the
register files, and along the south edge). The lower target thinned the placed design, but the cells
that the tree, repair and hold add after placement filled the same bins again: after global route the
count of dense bins fell by 4 of 277 and the densest bin stayed at 79%. M2 demand did not fall.
Setup on the global routes was 58 ps worse before the second round, and that round stopped in its
first setup repair move with ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
(255, 78) usage=65535 limit=3300`` (an edge count that wrapped below zero in the incremental global
route), so the trial has no database after global-route timing and no detailed route.

Judged at global route, a lower placement target does not change the density that the router meets,
and it was not carried further. This is the third attempt on the detailed route's time (derates in
run 13, a free site beside every cell in run 14, placement density here), none of which moved the
first pass's violations or the densest bins.

What the maps show instead
--------------------------

The rows of 10 um bins from y = 0 to 80 um hold 55% to 63% cell area on average, and those from 90 to
120 um, beside the register files, 22% to 31%. The register files stand in mirrored pairs whose pins
face a channel of 7 or 9 um between them, and ``flow/macros.tcl`` removes every row shorter than
14 um, which leaves those channels without cells (the white columns between the pairs in
``runs/placed.png``). The channels hold about 2,000 um2 of core, a tenth of what the standard cells
fill, next to the pins that need drivers and delay cells, whose drivers now stand south of the
register files with up to 34 um of wire to the pins. Rows in the channels would both lower the density
of the southern band and shorten the register files' pin and clock wires; it has not been tried.
