Run 18: a clean rebuild without the free site beside every cell
===============================================================

Run 18 is ``make final THREADS=8`` from an empty build folder, with the frozen RTL (8ccce63) and the
stages of commit f2d17a4. The build folder of runs 16 and 17 was gone at the start (a new machine of
the same kind), so every stage ran again from synthesis. The one change against run 16's stages is
``cell_padding 0`` in ``flow/settings.tcl``: no free site is kept beside every cell at legalization.
The timing change stage still places its own new cells one site from their neighbours.

Reason
------

Run 14 added the free site for pin access in the densest bins. Its own record found that the bins'
density and the first pass's violations stayed as they were (35,210 against run 13's 33,779), while
the routes built with it (runs 14 and 16) took 4 h 55 min or more to reach zero violations, against
2 h 40 min and 2 h 43 min for runs 12 and 13 without it. Taking it out is the fourth attempt at the
detailed route's time.

Placement, tree and global route
--------------------------------

Stage times on 8 threads: synthesis about 2 minutes, placement stage 11 minutes, the stages up to the
placed database done at 19:28 UTC after a start at 19:11, clock tree 5 minutes, global route and its
timing round 34 minutes.

.. list-table:: Run 18 against run 14 (with the free site) and run 13 (without it)
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 14
     - Run 13
   * - wire (HPWL) after legalization
     - 564,118 um
     - 568,556 um
     - not recorded
   * - setup after placement, before and after repair (SS)
     - -37.6 ps, +50.1 ps
     - -38.4 ps, +49.8 ps
     - -37.6 ps, +50.1 ps
   * - after the tree and functional hold repair: setup (SS), hold (SS, FF)
     - +21.7 ps, +13.7 ps, +5.0 ps
     - +20.2 ps, +13.5 ps, +4.8 ps
     - not recorded
   * - clock leaves over 25 um cut, buffers added
     - 277, 438
     - not recorded
     - not recorded
   * - global route: wire; setup on the first routes (SS)
     - 1,056,668 um; -295.8 ps
     - 1,046,353 um; -152.7 ps
     - 1,033,733 um; not recorded
   * - after repair on the routes and the second round: setup (SS), hold (SS, FF)
     - +40.1 ps, +15.6 ps, +5.0 ps
     - +14.5 ps, +12.0 ps, +5.0 ps
     - -29.3 ps, +5.0 ps (FF)

Placement repeats run 13's figures to the tenth of a picosecond, as it should with the padding gone.
Setup on the first global routes read worse than run 14's (-295.8 ps against -152.7 ps), and repair on
the routes (456 buffers in 274 nets, 38 more buffers, 537 delay cells) and the second round (4 buffers,
5 delay cells) left more margin than run 14's did.

Placement checks
----------------

On the placed database, the floorplan check (``scripts/check_floorplan.tcl``) passed 94 lines, each of
its bad cases (``tests/cases/run_floorplan_cases.sh``) failed as it must, and
``signoff run signoff/vault_ctrl.toml --early`` gave SIGNOFF PARTIAL with its 5 early checks passed.
These were the commands of ``make check``, ``check-cases`` and ``early``, run by hand beside the route.

Detailed route
--------------

The detailed route started at 20:08 UTC on 8 threads and reached 0 violations after 10 passes, in
2 h 48 min (21 h 28 min of CPU time), against run 16's 4 h 55 min (37 h 48 min) and run 12's
2 h 48 min. Its log line "0 violations after 12 passes" names the bound. No clean-up round ran.

.. list-table:: Detailed route passes of run 18, against run 16 (with the free site) and run 12
   :header-rows: 1

   * - Pass
     - Time
     - CPU time
     - Violations after it
     - Run 16
     - Run 12
   * - 0
     - 33 min
     - 4 h 15 min
     - 33,565
     - 34,771 (62 min)
     - 36,502 (31 min)
   * - 1
     - 55 min
     - 7 h 13 min
     - 5,249
     - 5,055 (101 min)
     - 6,537 (43 min)
   * - 2
     - 44 min
     - 5 h 45 min
     - 4,015
     - 3,764 (79 min)
     - (37 min)
   * - 3
     - 25 min
     - 3 h 15 min
     - 123
     - 128 (43 min)
     - (25 min)
   * - 4 to 6
     - 3, 1 and 1 min
     - 20, 2 and 1 min
     - 13, 11, 11
     - 11, 10, 10
     -
   * - 7 to 9
     - 4 min, seconds, 1 min
     - 32, 0 and 5 min
     - 2, 2, 0
     - 0 after pass 7
     -

The counts after each pass are within a few percent of run 16's, so the router met the same problem,
and each pass took about half of run 16's time. The flow's extraction of the routed database
(``11_route.spef``) reads::

    == after detailed route, extracted
    slow setup worst -3.0 ps, tns -3.0 ps, hold worst 14.5 ps, tns 0.0 ps
    fast setup worst 316.0 ps, tns 0.0 ps, hold worst -2.8 ps, tns -4.8 ps

(run 16: setup -8.8 ps, hold -7.5 ps at SS and -6.1 ps at FF), so the timing change stage has less to
repair than it had on run 16.

The machine
-----------

This machine is faster per core than the one that ran runs 14 and 16. The placement stage, which the
padding does not touch (the global placer does not read it, and its first timing-driven round is most
of the stage's time), took 11 minutes here against about 25 minutes in the CI measurements of the
earlier machine. So about a factor of two in the route's time is the machine's, and this run does not
separate the padding's own share. The first pass's CPU time (4 h 15 min against run 16's 8 h 03 min)
halved at the same count of violations, which a per-core speed-up alone would also give.

Timing change stage
-------------------

``make final`` went on into the timing change stage at 23:02 UTC. On the extracted wires it found 9
slew violations, 1 setup endpoint and 66 hold endpoints, and ended its repair at::

    == after repair on extracted wires
    slow setup worst 7.3 ps, tns 0.0 ps, hold worst 14.5 ps, tns 0.0 ps
    fast setup worst 305.4 ps, tns 0.0 ps, hold worst 5.0 ps, tns 0.0 ps
    1 cells swapped to another threshold voltage, 77 cells added or resized

``eco_changes.tsv`` lists 76 added cells, 1 resized and 1 swapped. Pin access found every pin
accessible and no routed cell moved; 157 nets had no wire after the incremental global route, 622
wired nets stood beside changed cells, and the tree's 172 ruled nets were freed of the double spacing
rule. The guides of 86,177 wired nets were set aside for the route.

The router stopped twice with DRT-1231, a pin without access point, on the scan enable pin of an
unchanged flop, although ``pin_access`` had just found none:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Pin
     - Where the route stopped
   * - 1
     - ``u_bank_sched.g_bank[4].u_queue.g_entry[5].entry_lock[3]$_DFF_P_/SE`` (flop at x 91.53 um,
       y 59.13 um, a gap of three sites on its east side in the routed database)
     - pin access of the route
   * - 2
     - ``u_bank_sched.g_bank[12].u_queue.col_wait[3]$_SDFF_PN0_/SE`` (flop at x 103.52 um, y 25.92 um,
       a gap of eight sites on its east side)
     - first pass, at 70%, after 25 minutes

In runs 16 and 17 every cell kept a free site and changed cells one more, so a changed cell stood two
sites from its neighbours, and neither of their routes met DRT-1231. Here no other cell keeps a site,
so a changed cell placed in such a gap can stand one site from the flop. That is the likely cause but
was not seen: the stopped attempts write no database, and which changed cell stood beside each flop
was not read. The third attempt, with both nets'
wires removed and routed anew, passed its first pass in 35 min 28 s (4 h 36 min of CPU time) with
1,193 violations, against about 2,400 in run 17 (M1 and M2 Metal Spacing 792, shorts 191, the rest
end-of-line and cut spacing). Its second pass took 32 min 45 s and left 806::

    Viol/Layer          M1     M2     M3     V3     M4     M5     V5     V6
    CutSpcTbl            0      0      0      1      0      0      9      1
    Metal Spacing      232    547      2      0      0      1      0      0

Of the 782 Metal Spacing violations, 775 name a clock net and 636 a supply net (``VDD`` or ``VSS``);
the nets are the roots of gated clocks (``clknet_0_*``, up to 11 violations each), the nets that had
the tree's double spacing rule. So taking the rule off and keeping their wires did not end the
violations that run 17 found on them, and the route, at half an hour a pass, was stopped at 01:29 UTC
in its third pass, since it was not converging.

Changes for the next attempt (commit 4a6e2fe)
---------------------------------------------

* Changed cells are legalized two sites from their neighbours (one before), as they effectively were
  in runs 16 and 17.
* A pin that an earlier attempt's router named with DRT-1231 counts as a pin without access point in
  the stage's own pin access rounds, so the changed cells beside it are placed again further away.
* The ruled nets lose their wires as well as the rule and are routed again from their guides, as the
  detailed route stage's clean-up rounds do with the nets that a route leaves in violation.

The stage was started again with these changes at 01:30 UTC (``make final THREADS=8``, only the
timing change stage out of date). Its first attempt stopped again with DRT-1231 on the
same pin as before (``g_bank[4].u_queue.g_entry[5].entry_lock[3]`` SE), this time in the route's pin
access, so two free sites beside the changed cells did not prevent it. In the second attempt that pin
counted as a pin without access point, and the stage's pin access round found no changed cell within
2 um of the flop in its row, so nothing was placed again: no changed cell stands beside that flop, and
the likely cause named above is wrong. What the two named pins share is the kind of net: each is the
scan enable pin of a flop on a leaf net of the scan enable tree (``net12759``, 29 pins over 3.7 by
5.8 um; ``net12674``, 26 pins over 12.8 by 7.4 um). Such a net joins the route set when any flop on it
stands within 1 um of a changed cell, and the router then routes it whole and needs an access point on
each of its pins, also on flops that no change stands beside. Whether these two nets joined the route
set that way was not read (the stage does not list the nets beside changed cells). The next step is to
list them, and to route again only the changed cells' own nets and those neighbours' nets whose pins
the change can reach. The second attempt
was in its first pass when the work landed, with the named net routed anew, as in the third attempt
above; it ends with the session.
