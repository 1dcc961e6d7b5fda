Runs
====

Runs 1 to 7 go from the RTL of the named commit through synthesis and the stages up to the placed
database (``make placed``), on 8 threads. Their timing is at the SS corner in functional mode, with
5% derates (10% on the register files, whose figures are estimates), 35 ps of setup uncertainty,
ideal clocks and parasitics estimated from placement, and their overflow is the global placer's
density overflow at its end. Runs 8 to 12 go on through the back end (``doc/backend.rst``), with
propagated clocks, setup at SS and hold at FF; their overflow is the global router's, and the
figures of runs 10 and 12 are sign-off's on the extracted layout. Cells and area leave out the tap cells.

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
   * - 1
     - 6715474
     - first full RTL, placement density 0.62
     - placed
     - -859.2
     - -953,958
     - not run
     - 0.10
     - not run
     - about 85,000
     - not recorded
   * - 2
     - 459c380
     - scheduler RTL reworked
     - placed
     - -184.7
     - -76,272
     - not run
     - 0.10
     - not run
     - 76,048
     - 12,359
   * - 3
     - 459c380
     - density 0.75, from the scan database of run 2
     - global placement
     - -246.0
     - -237,713
     - not run
     - 0.10
     - not run
     - not recorded
     - not recorded
   * - 4
     - 459c380
     - setup repair after placement, on the database of run 2
     - placed
     - -0.7
     - -1.0
     - not run
     - 0.10
     - not run
     - 76,071
     - not recorded
   * - 5
     - 459c380, with datapath and top edits in progress
     - whole flow with setup repair in the place stage
     - placed
     - +1.3
     - 0
     - not run
     - 0.10
     - not run
     - 78,401
     - 12,615

   * - 6
     - fbfc7a1, with scheduler edits in progress
     - setup repair to a 50 ps margin in the place stage
     - placed
     - +20.3
     - 0
     - not run
     - 0.10
     - not run
     - 78,428
     - 12,609
   * - 7
     - b8112a6, with a bank queue edit in progress
     - setup repair moved after the spare cells
     - placed
     - +50.5
     - 0
     - not run
     - 0.10
     - not run
     - 78,604
     - 12,652
   * - CI
     - bed7e9b
     - ``bash .ci/run`` on a clean checkout, the same flow as run 7
     - placed
     - +50.5
     - 0
     - not run
     - 0.10
     - not run
     - 78,604
     - 12,652
   * - 8
     - working tree of 09:46, after bbe4bf1
     - scan chains, clock tree, global route, from the placed database of run 7
     - detailed route started
     - -16.8 at global route
     - -169
     - -32.0 (fast)
     - 0 (global route)
     - not run
     - 95,805 after the tree
     - not recorded
   * - 9
     - 828845e
     - back end in make, delay cells for hold, repair on routed wires
     - detailed route started, stopped
     - +10.5 at global route
     - 0
     - +5.0 (fast)
     - 0 (global route)
     - not run
     - 89,965 after global route
     - not recorded
   * - 10
     - 828845e
     - scan_out gated by scan_en
     - routed, whole sign-off run
     - -25.2 (sign-off, SS)
     - -401
     - -8.3 (sign-off, FF)
     - 0 (global route)
     - 0 router violations; DRC pass
     - 89,997
     - 14,176
   * - 11
     - 828845e
     - trials on the layout of run 10: extraction with via resistance, IR drop, timing change stage
     - no new layout; the timing change's detailed route stopped
     - -25.2 (flow extraction, now equal to sign-off)
     - -401
     - -8.3 (fast)
     - not run
     - not run
     - 89,997
     - 14,176
   * - 12
     - 8ccce63
     - the frozen RTL from a clean build: graded derates, port buffers, extraction with via resistance,
       threshold voltage swaps on the routed database
     - routed, whole sign-off run
     - +7.0 (sign-off, SS)
     - 0
     - -8.4 (sign-off, SS)
     - 0 (global route)
     - 0 router violations; DRC pass
     - 89,851
     - 14,177
   * - 13
     - 8ccce63
     - chain hops ordered by clock gate, clock leaves cut to 25 um, M2 and M3 derated further, from the
       placement of run 12
     - routed; the timing change stage stopped with DRT-1231
     - -77.7 (flow extraction, SS)
     - not recorded
     - -2.0 (flow extraction, FF)
     - 0 (global route)
     - 0 router violations; DRC not run
     - 85,607 (global route)
     - not recorded
   * - 14
     - 8ccce63
     - one free site beside every cell, hold repaired in functional mode before the chain hops, a second
       setup and hold round on the global routes
     - detailed route, ninth pass (when the work landed)
     - +14.5 (global route, SS)
     - 0
     - +12.0 (SS), +5.0 (FF), global route
     - 0 (global route)
     - 35,210, 5,144, 3,883, 93 and 16 after the first five passes (68, 106, 94, 49 and 15 min), 7 from
       the seventh pass on
     - 85,668 (global route)
     - not recorded
   * - 15
     - 8ccce63
     - trial: placement target density 0.52 instead of 0.62 (4 threads, not adopted)
     - global route; its timing round stopped with GRT-0228
     - -159.7 (global route, SS)
     - -2,782
     - +15.8 (SS), +5.0 (FF), global route
     - 0 (global route)
     - not run
     - not recorded
     - not recorded
   * - 16
     - 8ccce63
     - run 14's global routes routed again: clock nets under 20 um without the double spacing rule, at
       most 12 passes with clean-up rounds
     - routed (0 violations after 8 passes, 4 h 55 min); timing change stage in its route when the work
       landed
     - -8.8 (flow extraction, SS)
     - -17.3
     - -7.5 (SS), -6.1 (FF), flow extraction
     - 0 (global route)
     - 0 router violations; DRC not run
     - 85,668 (global route)
     - not recorded
   * - 17
     - 8ccce63
     - timing change stage on run 16's routed database, the router given only the changed and
       neighbouring nets' guides (two tries)
     - timing change stage stopped in its third pass both times (about 850 violations left after two
       passes, most of them clock nets against supply rails)
     - +5.4 (flow extraction, SS, after repair, before route)
     - 0.0
     - +13.5 (SS), +5.0 (FF), flow extraction after repair, before route
     - 0 (global route)
     - not run
     - 85,668 and 124 added or resized
     - not recorded

   * - 18
     - 8ccce63
     - clean rebuild on a new machine, no free site beside every cell (stages of f2d17a4)
     - routed (0 violations after 10 passes, 2 h 48 min); timing change stage in its route at the landing (third attempt, after two stopped with DRT-1231)
     - -3.0 (flow extraction, SS, routed)
     - -3.0
     - +14.5 (SS), -2.8 (FF), flow extraction, routed
     - 0 (global route)
     - 0 router violations; DRC not run
     - 85,953 (global route)
     - not recorded

   * - 19
     - 8ccce63
     - run 18's routed database; timing change stage by threshold voltage swaps alone (d1b595a), after
       its route of added cells stopped with DRT-1231 in its third pass
     - final, whole sign-off run: every check passes but electrical (24 slew pins on 4 nets)
     - +7.3 (sign-off, SS)
     - 0.0
     - +14.5 (SS), +10.9 (TT), +5.0 (FF), sign-off
     - 0 (global route)
     - 0 violations (deck on 65 of 325 windows)
     - 85,953
     - 13,848.3

   * - 20
     - 8ccce63 (patched copy)
     - the late change on run 19's final database: logic stage on spare cells, then the timing change
       stage with 18 cells added or resized (cfcf44d)
     - route in its sixth pass at the landing (12,926, 1,725, 960, 231 and 138 violations after five)
     - +7.3 (flow extraction, SS, after repair, before route)
     - 0.0
     - +14.6 (SS), +5.0 (FF), flow extraction after repair, before route
     - not run
     - not run
     - not recorded
     - not recorded

   * - 21
     - 8ccce63
     - run 18's routed database; timing change stage with swaps first and slew buffers (00af291): 64
       swaps, 10 buffers and 1 resize
     - route of 13 bounded iterations in 3 h 8 min, no DRT-1231, 18 violations left on gated-clock roots;
       clean-up round stopped at 40 to 44 before the landing
     - +7.3 (flow extraction, SS, after repair, before route)
     - 0.0
     - +14.5 (SS), +5.0 (FF), flow extraction after repair, before route
     - 0 (global route)
     - 18 router violations after the bounded route
     - 85,963 (85,953 and 10 buffers; the row first counted the resized cell too)
     - not recorded
   * - 22
     - 8ccce63
     - run 18's routed database; the route part routes the whole design again, slew repair to 10% under
       the limit (5dc3239): 64 swaps, 22 buffers and 8 resizes; second round of 20 swaps (5896bb3)
     - final, whole sign-off run: SIGNOFF FAIL (hold), electrical open; second round stopped before
       its route
     - +0.8 (sign-off, SS)
     - 0.0
     - -7.2 (FF, sign-off, 1 endpoint), +5.1 after the second round's swaps (flow extraction)
     - 0 (global route)
     - 0 router violations after 10 passes (2 h 55 min); sign-off's DRC passes
     - 85,975 (85,953 and 22 buffers)
     - 13,850 (sign-off)
   * - 23
     - 6caaa10
     - two RTL defects mended; every stage again from an empty build folder with slew repair under
       ``scan_mode`` and ``scan_en`` free (af5a9d9); timing change stage's repair (187 swaps, 53 cells
       added or resized) not routed
     - routed; whole sign-off run on the routed database finished without the timing change stage:
       SIGNOFF FAIL (setup, die area, record), electrical open
     - -84.6 (sign-off, SS); -18.6 after the timing change stage's repair (flow extraction, unrouted)
     - -1,176
     - +2.2 (sign-off)
     - 0 (global route)
     - 0 router violations after 6 passes (2 h 52 min); sign-off's DRC passes
     - 89,181 in the layout picture's count
     - 14,217 (sign-off)
   * - 24
     - 6caaa10
     - the frozen outline again (b09a59b); repeaters on wires over 80 um, the tree's setup margin at 40 ps,
       slew repair and a last hold round after the second round's delay cells (79f1f85)
     - detailed route: 15 violations on 10 nets after 12 passes at two register files' pin edges;
       stopped in the first clean-up round at the end of the session, no routed database
     - +4.5 (global route, SS)
     - 0
     - -3.5 (global route, FF, one register file data pin)
     - 0 (global route)
     - 15 router violations after 12 passes (3 h 4 min)
     -
     -
   * - 25
     - 6caaa10
     - one tie cell for each run of up to 16 tied register file pins, 20 route passes (0165f6b);
       legalization reach, whole global route on overflow (1ae7d85, 63dc671); setup repair after
       the second round's slew repair (accc5fd)
     - final; whole sign-off run with ``--record``: FAIL on setup and port register skew (pending)
     - -9.3
     - -16.2
     - +5.0 (FF)
     - 0 (global route)
     - 0 router violations after 8 passes (2 h 16 min); sign-off's DRC, LVS and routing pass
     - 89,455
     - 14,444.1
   * - 26
     - 6caaa10
     - clock skew stage on run 25's database: 6 threshold voltage swaps of clock tree cells (6a40a7b)
     - final; whole sign-off run with ``--record``: SIGNOFF FAIL only on the pending rows of slack and
       clocks, under which nothing failed any more (rows removed)
     - +4.0
     - 0
     - +5.0 (FF)
     - 0 (global route)
     - run 25's routes, unchanged; sign-off's DRC, LVS and routing pass
     - 89,455
     - 14,444.1
   * - 27
     - 6caaa10
     - every stage again from an empty build folder on a slower machine, the stages of 6a40a7b (at c4ac6eb)
     - detailed route, cut in its second or third pass when the machine was replaced; no routed database
     - +7.1 (route timing, SS)
     - 0
     - +5.0 (route timing, FF)
     - 0 (global route)
     - 38,502 router violations after the first pass (45 min), as in run 25
     -
     -
   * - 28
     - 6caaa10
     - run 27 again on another machine, from an empty build folder (flow files of c4ac6eb)
     - final; whole sign-off run with ``--record``: SIGNOFF FAIL on electrical's port buffers only
       (``scan_en``, pending since); a first whole run also failed crossings (reset synchronizers in shift
       mode, listed in 3022673)
     - +4.0
     - 0
     - +5.0 (FF)
     - 0 (global route)
     - 0 router violations after 8 passes (2 h 44 min); sign-off's DRC, LVS and routing pass
     - 89,455
     - 14,444
   * - 29
     - 6caaa10
     - a buffer at the ``scan_en`` port in the scan stitch stage (b343689), from an empty build folder
     - detailed route clean; stopped in the timing change stage's route of the whole design, which 109
       scan enable pins over the slew limit called for
     - +5.1 (timing change repair, extracted, SS)
     - 0
     - +5.0 (FF)
     - 0 (global route)
     - 0 router violations after 8 passes (3 h 37 min)
     - not recorded
     - not recorded
   * - 30
     - 6caaa10
     - bounded scan enable leaves in the scan stitch stage (8d55866), from run 29's placed database
     - second global route round
     - +37.3 (second global route round, SS)
     - 0
     - +4.8 (FF)
     - 0 (global route)
     - not run
     - not recorded
     - not recorded
   * - 31
     - 6caaa10
     - the stages of 8d55866 from an empty build folder (d980b6b)
     - stopped in the detailed route's second pass: its first took 82 minutes on a slower machine
     - +37.3 (second global route round, SS)
     - 0
     - +4.8 (FF)
     - 0 (global route)
     - 36,858 after the first pass
     - not recorded
     - not recorded
   * - 32
     - 6caaa10
     - the detailed route at 14 threads (9f2b32c, reverted in 660f2dd), from run 31's route timing
       database
     - stopped in the detailed route's first pass, which was no faster than at 8 threads
     - as run 31
     - 0
     - as run 31
     - 0 (global route)
     - not run to a pass's end
     - not recorded
     - not recorded

Records:

* ``run1_first_placement.rst``: the first full RTL misses by 859 ps in the scheduler.
* ``run3_density.rst``: a denser placement is slower.
* ``run4_setup_repair.rst``: setup repair after placement closes the placed timing (runs 4 and 5).
* ``run6_repair_margin.rst``: a 50 ps setup margin, kept by repairing after the spare cells
  (runs 6 and 7).
* ``run8_backend_first_pass.rst``: scan chains, the clock tree and global route, first pass; the
  tree's skew drives 14,485 hold buffers, and detailed routing was stopped in its first pass.
* ``run9_backend_in_make.rst``: the back end in make; delay cells halve the hold buffers, repair on
  the global route's wires meets setup and hold, and gate-level simulation finds ``scan_out``
  toggling in functional operation.
* ``run10_detailed_route.rst``: the scan_out gate; global route met after repair, detailed routing
  clean after 2 h 42 min, slowed by M2; the first whole sign-off run; extraction that never reached
  the timer; the timing change stage; graded global-route derates judged for the next pass.
* ``run11_extraction_ir_eco.rst``: the flow's extraction lacked via resistance; the IR drop came
  from the register files' placeholder energy and single feed points; the timing change stage's
  detailed route lost the router's patches, then took over half an hour a pass.
* ``run12_frozen_rtl.rst``: the frozen RTL from a clean build to GDS; setup met after threshold
  voltage swaps on the routed database, whose detailed route for hold cells stopped with DRT-1231;
  the whole sign-off run leaves hold, slew and clock slew open.
* ``run13_closure.rst``: hops ordered by clock gate cut the delay cells from 6,836 to 2,127 and
  bounded leaves end the wide clock leaves, but extra derates leave detailed routing at 2 h 43 min,
  and the timing change stage still stops with DRT-1231.
* ``run14_hold_rounds.rst``: hold repair with ``scan_en`` free had stopped guarding setup; in
  functional mode first it keeps setup, and a second round on the global routes reaches +14.5 ps.
  Padding beside every cell did not shorten the detailed route's first pass.
* ``run15_density_trial.rst``: the router's later passes follow cell density; a lower placement
  target left the densest bins as they were after the tree and global route, and cost setup there.
* ``run16_bounded_route.rst``: run 14's global routes route to 0 violations in 8 passes (4 h 55 min)
  with short gated-clock roots freed of the double spacing rule; the slow first passes are the design's
  own. The timing change stage finds every pin accessible and moves no routed cell.
* ``run17_change_route.rst``: the timing change stage routes only the changed and neighbouring nets
  (track assignment on 3% of the pieces, 2,400 violations after the first pass instead of 17,830), but a
  pass still costs about an hour, and clock-net spacing violations against the supply rails that the
  routed database does not hold stopped both tries.
* ``run18_rebuild.rst``: a clean rebuild without the free site beside every cell routes in 2 h 48 min
  instead of 4 h 55 min at the same violation counts per pass, on a machine about twice as fast per
  core, so the padding's own share is not separated.
* ``run19_swap_eco.rst``: the change route stops on pins that cross the router's worker edges; the
  timing change stage by threshold voltage swaps alone meets setup and hold, and the whole sign-off
  run leaves only slew on 4 nets.
* ``run20_late_change.rst``: the late change on the final database: 1 cell added, 10 spares used, 5
  removed; its route met no DRT-1231 in five passes and was still running at the landing.
* ``run21_slew_buffers.rst``: slew buffers on the frozen routed database after swaps for setup and
  hold; the first route of added cells there without DRT-1231, left with 18 violations on the
  gated-clock roots that the route part frees itself.
* ``run22_whole_change_route.rst``: the timing change routed as a whole design ends clean in 2 h 55 min;
  sign-off leaves hold -7.2 ps at FF and 25 slew pins on the inverted ``scan_mode`` nets, which
  ``repair_design`` skipped under case analysis, and on delay cells that it used as buffers.
* ``run23_rtl_change.rst``: the changed RTL laid out again routes clean and is proved equal to its RTL;
  setup misses by 84.6 ps on the vault pick, 12 slew pins (none on ``scan_mode``) wait for the timing
  change stage's route, and the outline grew with the synthesized area past the frozen die.
* ``run24_frozen_outline.rst``: the frozen outline again; repeaters on long wires and slew repair after
  the delay cells take the global route stage from -41.4 ps to +4.5 ps, but the detailed route leaves 15
  violations at two register files' pin edges and the run ends in its clean-up round.
* ``run25_register_file_ties.rst``: one tie cell for each run of up to 16 tied register file pins
  (70 instead of 1,096) routes the frozen outline clean in 2 h 16 min; sign-off misses setup by 9.3 ps
  on 3 endpoints and core_clk's port register skew by 3.6 ps on one register, and passes the rest.
* ``run26_clock_skew.rst``: threshold voltage swaps of five clock leaves and one gated clock's root
  buffer on run 25's routed database take setup at SS to +4.0 ps and core_clk's port register skew
  to 49.6 ps, with hold unchanged and nothing routed.
* ``run27_rebuild.rst``: runs 27 and 28, the frozen level from an empty build folder; both repeat
  runs 25 and 26 stage for stage, run 27 was cut in the detailed route, and run 28's whole sign-off run
  fails only on a missing buffer at the ``scan_en`` port, which the shift constraints of c4ac6eb bring
  into the check.
* ``run29_port_buffer.rst``: runs 29 and 30, the ``scan_en`` port buffer routed clean, the scan enable
  tree's leaves over the slew limit once extracted, which stopped run 29 in a whole route of the timing
  change stage, and the bounded leaves that run 30 took to the second global route round.
* ``run31_slow_machine.rst``: runs 31 and 32, the current flow from an empty build folder on a machine
  on which the detailed route would take about 7 hours at 8 threads and is no faster at 14, and a trial
  of a route split into parts that each write a database.

The CI row is the run of the CI test command that the README's figures come from.

``signoff.csv`` is written by ``signoff run signoff/vault_ctrl.toml --record`` on the final database
of run 28 (its layout and timing figures equal run 26's; the timed endpoints, 88,440 against 71,286,
and the exceptions follow the shift constraints of c4ac6eb), and sign-off's record check holds later runs to it.

``routed.png`` is generated by ``make routed-image`` (``flow/layout_picture.tcl`` and
``flow/layout_picture.py``) from run 25's final database (the picture's two commands of
``make routed-image``, run by hand beside the sign-off run); drawn again from run 28's final database
it is the same file, byte for byte: outlines, register files, registers and
clock gates coloured by unit, the other cells in greys, ports by edge and the supply straps. ``placed.png`` is generated by ``make image`` from the placed database of the latest run
(macros green, flops dark blue, other cells light blue, spare cells red).
