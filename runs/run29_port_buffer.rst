Runs 29 and 30: a buffer at the scan_en port, and bounded scan enable leaves
===========================================================================

Run 29 is ``make final THREADS=8`` at b343689 (RTL of 6caaa10) from an empty build folder. Its aim was
the one miss of run 28's whole sign-off run, electrical's port buffers on ``scan_en``. b343689 puts a
buffer at the ``scan_en`` port in the scan stitch stage, ahead of the ``repair_design`` that builds the
scan enable tree, and stops the stage if the port's net drives more than that buffer.

Run 29 by stage
---------------

Nothing else ran beside it but CI's test command on a clean clone of d24396a (22:21 to 22:50 UTC,
passed in 1,707 s). Times are the stage databases' (UTC), figures are from each stage's log.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis to scan insertion
     - 22:11 (started 22:07)
     - the netlist of run 28
   * - placement and spares
     - 22:32
     - setup +50.0 ps at SS (placement estimate)
   * - scan stitch
     - 22:34
     - the port's net drives ``scan_en_port_buf12718`` alone, sized to BUFx16f by ``repair_design``;
       setup +23.5 ps at SS
   * - clock tree
     - 22:42
     - setup +6.9 ps at SS, hold +3.6 ps at FF with ``scan_en`` free (+5.0 ps in functional mode)
   * - global route
     - 23:08
     - 1,005,382 um, no overflow; setup -59.2 ps at SS before repair on the wires, +12.1 ps after
   * - global route, second round
     - 23:16
     - setup +33.8 ps at SS, hold +5.0 ps at FF, no pin over the slew limit on the global routes
   * - detailed route
     - 02:59
     - 0 violations after 8 passes in 3 h 37 min (37,792, 6,102, 4,668, 197, 15, 11, 11, 0; the first
       three passes 43, 69 and 57 min), 819,553 um, peak 32.5 GB; extracted setup -1.9 ps at SS, hold
       0.0 ps at FF
   * - timing change, repair
     - 03:10
     - 1 swap for setup (+5.1 ps at SS) and 52 for hold (+5.0 ps at FF); 109 pins over the slew limit on
       the extracted wires, so ``repair_design`` inserted 10 buffers in 22 nets and resized 3 cells
   * - timing change, route
     - stopped at 03:17
     - a route of the whole design, as the stage does once a cell is added

The detailed route passes took longer than run 28's on the same work (37, 48 and 44 minutes for the
first three), so this machine is slower per core than run 28's.

What was over the slew limit
----------------------------

A probe on ``11_route.odb`` with its SPEF (``report_check_types -max_slew -violators`` at SS, functional
constraints) put all 109 pins on the scan enable tree: the SE pins of 80 lock table registers
(``u_lock_table.g_waiter[*].wait_entry``, ``wait_waiter``, ``going``), 18 of the bank scheduler and 7 of
the datapath, and the inputs of four of the tree's own buffers. The worst was 398.9 ps at ``u_lock_table.g_waiter[4].wait_entry[5]$_DFF_P_/SE`` against
320 ps::

    Fanout    Cap   Slew  Delay   Time   Description
        54   65.0   61.6   43.9  843.3 v scan_en_port_buf12718/Y (BUFx16f_ASAP7_75t_R)
        ...  (22 buffers, BUFx16f and BUFx24, each driving 46 to 93 pins)
        78   97.3   44.5  111.3 3178.7 v wire14334/Y (BUFx24_ASAP7_75t_R)
                   368.1  121.7 3300.4 v u_lock_table.g_waiter[4].wait_entry[5]$_DFF_P_/SE

``repair_design`` strings the tree as a chain of large buffers, each driving 50 to 90 SE pins, and the
last net of that path spreads 78 pins over a box of 25 x 9.4 um. The driver's own slew is 44.5 ps and
the wire brings it to 368 ps at the pin, where the global routes had read it under the limit. Run 28's
tree, built by the same repair on the port's own net, stayed under the limit (its timing change stage
added no cell). Adding
10 buffers made the timing change stage route the whole design again, about 3.5 hours on this machine,
which could not end in the session, so the run was stopped there.

Run 30: bounded scan enable leaves
----------------------------------

The scan stitch stage now cuts the loads of each scan enable tree net (the chain's buffers left out) at
the median along the longer side of their box until a part holds at most 24 pins in a box of at most
15 um width plus height, and gives every part but the first a BUFx4 of its own at its centre, fed from
the same net. ``repair_design`` then runs once more before legalization. Run 30 is
``make build/flow/10_route_timing.odb THREADS=8`` with that stage, from run 29's placed database::

    scan enable tree: 237 nets, 237 cut, 745 leaf buffers added
    [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
    worst slack max 23.45

The tree then has 982 nets, the largest with 30 pins and a half perimeter of 35.6 um, against 258 nets
of up to 99 pins and 78.4 um in run 29's routed database (``scan_en_port_buf``'s net and every net
below it through buffers, counted on the databases). The clock tree stage gave setup +6.9 ps at SS and
hold +3.6 ps at FF with ``scan_en`` free, as in run 29 (with ``scan_en`` free under the functional
constraints, the paths through the tree read -947.7 ps of setup at SS against -1,829.3 ps in run 29). The global route stage gave
1,013,817 um of global routes (8,435 um more than run 29) with no overflow, and setup -63.5 ps at SS
before its repair on the wires and +18.2 ps after, with hold +5.0 ps at FF.

The second global route round ended with setup +37.3 ps at SS and hold +4.8 ps at FF (run 29: +33.8 ps
and +5.0 ps), after 106 repeaters in 105 nets for 103 long wires and 4 slew violations, and with no pin
over the slew limit on the global routes::

    == after the second round
    slow setup worst 37.3 ps, tns 0.0 ps, hold worst 19.9 ps, tns 0.0 ps
    fast setup worst 306.8 ps, tns 0.0 ps, hold worst 4.8 ps, tns 0.0 ps
    pins over the slew limit: 0

Whether the bounded leaves keep every scan enable pin under the slew limit once routed is not known
until a detailed route and extraction of this stage's output, which did not fit in the session.

Outcome
-------

Both new stops of the stage were seen to fail on bad copies of it run on run 29's placed database:
without the port buffer it stops with ``the scan_en port's net drives 17162 pins after its buffer``,
and with bounds too large to cut anything with ``no scan enable tree net was cut``.

Run 29 shows that the port buffer holds (the port's net drives one buffer through every stage that
ran) and that its route is clean, but no final database came of it. Run 28 (flow files of c4ac6eb)
remains the last finished layout, and its sign-off run fails only the port buffers. The next run is
``make final`` with the stages of 8d55866 (from run 30's second global route round where the build
folder still holds it), followed by the late change on its final database.
