Run 17: the timing change stage's route on run 16's routed database
===================================================================

Run 17 is ``make final THREADS=8`` on run 16's routed database (``build/flow/11_route.odb`` and its
SPEF, stages of 304e1d9 and the detailed route stage of 54ab09e, RTL 8ccce63). Only the timing change
stage ran; it was tried twice, with ``flow/eco.tcl`` of commits e8aa52d and c4ff584, and both tries
were stopped in their third pass. There is no ``12_eco.odb``, so finish, the whole sign-off run and
the project's scripts did not run, and the README's sign-off figures stay run 12's.

Repair on the extracted wires
-----------------------------

Both tries made the same changes before routing, as the first run of the stage on run 16 had::

    == routed, extracted
    slow setup worst -8.8 ps, tns -17.3 ps, hold worst -7.5 ps, tns -7.5 ps
    fast setup worst 317.7 ps, tns 0.0 ps, hold worst -6.1 ps, tns -16.6 ps
    [INFO RSZ-0038] Inserted 17 buffers in 18 nets.
    == after threshold voltage swaps
    slow setup worst 5.4 ps, tns 0.0 ps, hold worst -7.5 ps, tns -7.5 ps
    [INFO RSZ-0032] Inserted 99 hold buffers.
    slow setup worst 5.4 ps, tns 0.0 ps, hold worst 13.5 ps, tns 0.0 ps
    fast setup worst 308.8 ps, tns 0.0 ps, hold worst 5.0 ps, tns 0.0 ps
    14 cells swapped to another threshold voltage, 124 cells added or resized
    126 nets to route again
    pin access round 1: 0 pins without access point
    0 cells of the routed database moved

The part of the stage before the route took about 25 minutes.

Cause read from run 16's change route
-------------------------------------

Run 16's change route assigned tracks to every net (471,225 vertical and 373,378 horizontal pieces,
as many as a whole route) and spent 7 h 27 min of processor time in its first pass (57 minutes),
which left 17,830 violations. The detailed router routes every net that has guides from those guides,
wired or not. A small routed design from the kit flow showed that a net with wires and no guides is
kept as it is: after three buffers were added by hand, the router with the guides of untouched nets
set aside assigned tracks to 29 pieces instead of 2,390, the wires of 407 untouched nets came out
identical, and the guides were put back exactly afterwards.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - the router gets guides only for the nets without wire and the nets of the cells within 1 um of a
       changed cell in its row; the guides of every other wired net are set aside for the route and put
       back before the database is written (``route_only``, ``restore_guides``; e8aa52d)
     - the router routed all 86,786 nets again
   * - the wires of the nets beside the pins of every net without wire are no longer removed
     - 6,614 nets lost their wires for 126 changed ones
   * - nets under a non-default rule are routed again too (c4ff584)
     - the first try's violations named 171 of the 172 nets under the tree's double spacing rule
   * - nets under a non-default rule lose it before the route and keep their wires without guides
       (after the second try, not yet run)
     - the second try left the same violations; see Probe and fix

Route
-----

.. list-table:: Change route passes (8 threads)
   :header-rows: 1

   * - Try
     - Nets given guides
     - Track assignment (vertical, horizontal pieces)
     - Pass 0
     - Pass 1
   * - run 16's stage
     - all 86,786
     - 471,225 and 373,378
     - 57 min, 7 h 27 min CPU, 17,830 left
     - stopped
   * - first (e8aa52d)
     - 289 without wire, 997 beside changed cells (85,428 set aside)
     - 13,212 and 11,345
     - 52 min, 6 h 43 min CPU, 2,404 left
     - 51 min, 6 h 38 min CPU, 850 left
   * - second (c4ff584)
     - the same and 172 under the rule (85,256 set aside)
     - 17,017 and 14,612
     - 62 min, 7 h 58 min CPU, 2,401 left
     - 54 min, 6 h 58 min CPU, 857 left

Setting the untouched nets' guides aside cut track assignment to 3% of the pieces and the violations
after the first pass from 17,830 to about 2,400, but not the time of a pass: every pass visits the whole
die, and a first pass costs as much as in a whole route. After the second pass, 790 of the first try's
850 violations and 796 of the second try's 857 were M1 and M2 metal spacing between a clock net of the
tree and a supply rail at a clock pin (``clknet_0_..._entry_clk`` roots of the gated queue clocks
among them); routing the nets under the rule again changed nothing, so the rule's handling was not the
cause. ``drt::check_drc`` over the whole die of ``11_route.odb``, in a session of its own, finds no
violation, with or without the rule, so the violations arise in the timing change stage before or in
its route, not in the routed database. Both tries were stopped in the third pass, since those
violations did not move in the second and the 12-pass bound would have taken hours.

Probe and fix
-------------

A copy of the stage that stops before the route, writes the database and runs ``drt::check_drc`` over
the whole die found no violation on it either, so the clock-net violations are made by the router's
own passes. On the small routed design of the kit flow (three buffers added by hand, untouched nets
without guides) the route left 4 M1 spacing violations between the clock root, which carries the
tree's rule, and a clock buffer's pin through all 12 passes, and 0 after the first pass once the rule
was taken off every net. The stage now takes the rule off every net before its route (the wires keep
the spacing that it gave them, and sign-off's deck does not read it) and keeps their wires without
guides. This has not run on the design yet.

What is open
------------

* ``12_eco.odb`` with the change above, then finish, the whole sign-off run with ``--record``, the
  project's scripts and ``make routed-image`` on the new final database, and the late change's
  ``make eco-final`` on it.
* A pass of the router on this design costs about 50 to 60 minutes on 8 threads however small the
  change, so each try of the timing change stage costs about two hours with its repair.
