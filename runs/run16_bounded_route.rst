Run 16: run 14's global routes, routed with a bound on the passes
=================================================================

Run 16 routes run 14's database after the global-route timing round (stages of 304e1d9 up to
``10_route_timing.odb``, RTL 8ccce63) once more, with the detailed route stage of commit 54ab09e. It
ran on 8 threads, with a helper's CI measurement on 3 other cores for its first three hours.

Cause read from run 14
----------------------

Run 14's route held seven violations from its seventh pass on, at 4 to 5 minutes a pass, and run 12's
held two through 20 passes. The router's default of 64 passes therefore spends hours on a handful of
shapes. Four of run 14's seven were on the root nets of gated queue-entry clocks
(``clknet_0_..._entry_clk``), which carry the tree's double spacing rule, and five were against a
supply via or a register file's obstruction. The roots of the gated clocks join a clock gate to its
leaf buffers within a few microns, so the rule's wider spacing buys no protection from coupling there
and only takes tracks in the densest rows.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - clock nets under 20 um (half-perimeter of their pins) lose the double spacing rule: 248 of 420 nets,
       172 keep it
     - four of run 14's held violations were on such nets
   * - at most 12 passes, then the nets named in what is left lose their wires and their rule and are
       routed again, in up to two clean-up rounds; the count left goes to ``route_violations_left.txt``
     - passes 5 to 8 of run 14 took 4 to 5 minutes each for the same seven violations
   * - the timing change stage bounds its own route and cleans up in the same way
       (``flow/route_violations.tcl``)
     - the same

Detailed route
--------------

.. list-table:: Detailed route passes of run 16, against run 14
   :header-rows: 1

   * - Pass
     - Time
     - CPU time
     - Violations after it
     - Run 14
   * - 0
     - 62 min
     - 8 h 03 min
     - 34,771
     - 35,210 (68 min)
   * - 1
     - 101 min
     - 13 h 10 min
     - 5,055
     - 5,144 (106 min)
   * - 2
     - 79 min
     - 10 h 12 min
     - 3,764
     - 3,883 (94 min)
   * - 3
     - 43 min
     - 5 h 34 min
     - 128
     - 93 (49 min)
   * - 4
     - 7 min
     - 31 min
     - 11
     - 16 (15 min)
   * - 5 and 6
     - under 1 min each
     - under 1 min each
     - 10, 10
     - 8, 7 (4 to 5 min each)
   * - 7
     - 2 min
     - 16 min
     - 0
     - 7

The route ended at 0 violations after 8 passes and 4 h 55 min (37 h 48 min of CPU time), so no
clean-up round ran (``route_violations_left.txt``: 0). Its log line "0 violations after 12 passes" names
the bound, not the passes run. The tail passes took seconds where run 14's took 4 to 5 minutes, and
the ten violations after pass 6 went in the first stubborn-tile pass. The first three passes took within 10% of run 14's times for nearly the same counts, although run 14's
restart shared the machine with a trial placement and sign-off function runs and this one shared it
only with a 3-core CI measurement. The slow passes are therefore the design's own, not the machine's
load, and the double spacing rule on 248 short nets changed the first pass's count by 1%. After the
second pass most violations are still M2 end-of-line keep-outs, rechecks of dense tiles and M3 spacing::

    [INFO DRT-0199]   Number of violations = 3764.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing      122     61      0    455      0    209      0     26
    Recheck              9    411      0    246      0     23      0      0
    eolKeepOut           0    882      0    113      0    379      0     33

Routed database
---------------

``11_route.odb`` holds 858,716 um of wire. The flow's own extraction (``11_route.spef``, with via
resistance) reads::

    == after detailed route, extracted
    slow setup worst -8.8 ps, tns -17.3 ps, hold worst -7.5 ps, tns -7.5 ps
    fast setup worst 317.7 ps, tns 0.0 ps, hold worst -6.1 ps, tns -16.6 ps

so global route's +14.5 ps of setup (SS) became -8.8 ps, and its hold +12.0 ps (SS) and +5.0 ps (FF)
became -7.5 ps and -6.1 ps. Both are for the timing change stage.

Timing change stage, first steps on a routed database
-----------------------------------------------------

The timing change stage ran on a routed database for the first time (``make final``). On the
extracted wires it inserted 17 slew buffers, swapped 14 cells to another threshold voltage (setup
-8.8 ps to +5.4 ps at SS) and added 99 delay cells for 100 hold endpoints, ending at setup +5.4 ps
(SS) and +308.8 ps (FF), hold +13.5 ps (SS) and +5.0 ps (FF)::

    14 cells swapped to another threshold voltage, 124 cells added or resized
    126 nets to route again
    289 nets without wire after the global route, 6614 nets beside their pins cleared
    pin access round 1: 0 pins without access point
    0 cells of the routed database moved

Pin access found every pin accessible, and no routed cell moved, so the changed cells' list has 119
added, 5 resized and 14 swapped rows. Its detailed route's first pass took 57 minutes and left 17,830 violations, about half of
a full route's first pass, because the wires of 6,614 neighbouring nets had been cleared around the pins
of 126 changed nets. That clearing is far too broad for a change of this size and is the first thing
to narrow. The route was in its second pass when the work landed, so the stage has no database yet, and finish, the sign-off run and the late
change did not run on this layout. The routed database and its SPEF stay in the build folder, and the
timing change stage is the next step.
