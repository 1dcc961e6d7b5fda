Runs 27 and 28: the frozen level rebuilt from an empty build folder
===================================================================

Runs 27 and 28 are ``make final THREADS=8`` at c4ac6eb (the stages of 6a40a7b, RTL of 6caaa10) from an
empty build folder, each on a new machine whose build cache was empty. Their aim was a final database
made again by the committed flow alone, and one whole ``signoff run signoff/vault_ctrl.toml --record``
on it with the shift constraints of c4ac6eb, which no whole run had read yet. No flow script had
changed since runs 25 and 26, and the flow does not read the shift constraints, so the stages were
expected to give run 25's and run 26's figures again.

This machine
------------

Each ran on a machine of 15 cores and 47 GiB. Run 27's was slower per core than the one of runs 25
and 26: the detailed route's first pass, the same work at the same thread count, took 45 minutes
against 31 minutes in run 25, about 1.45 times as long. Run 28's machine (AMD EPYC) took 37 minutes
for that pass.

Run 27
------

Started at 08:10 UTC from an empty build folder, with CI's test command running on a clean clone of
c4ac6eb beside its synthesis and placement (the CI run passed in 32 min 33 s). Stage figures, each read
from the stage's log:

.. list-table:: Run 27 by stage
   :header-rows: 1

   * - Stage
     - Time
     - Figures
     - Against run 25
   * - synthesis
     - about 5 min
     - 80,273 cells
     - same netlist
   * - floorplan to placement
     - about 20 min (CI beside it)
     - placed database
     - not compared
   * - clock tree (``9_cts``)
     - ended about 08:55
     - setup +6.1 ps at SS, hold +4.2 ps at FF
     - equal to runs 24 and 25
   * - global route stage
     - about 40 min
     - 1,006,535 um of global routes, setup -61.5 ps at SS before the stage's repair on its wires
     - equal
   * - route timing (``10_route_timing``)
     - about 20 min
     - setup +7.1 ps at SS, hold +5.0 ps at FF; 256 long wires, 29 slew pins, 292 repeaters
     - equal
   * - detailed route, pass 0
     - 45 min (started 09:57)
     - 38,502 violations, memory peak about 32 GB
     - equal count; run 25's took 31 min
   * - detailed route, pass 1
     - about 58 min
     -
     -

At about 12:15 UTC, in the detailed route's second or third pass, the machine was replaced and the run
ended; nothing of its build folder was kept. Run 27 thus shows that the rebuild repeats run 25 to its
route timing stage and its first route pass, and how long the stages take here; it has no routed
database.

Run 28
------

Started at 12:26 UTC on the next machine, again from an empty build folder, with the same command
(flow files of c4ac6eb; the commits made while it ran changed documents only). Nothing ran beside it
until its finish. Every stage's figures equal run 25's and run 26's:

.. list-table:: Run 28 by stage (end times from the stage databases, UTC)
   :header-rows: 1

   * - Stage
     - Ended
     - Figures, from the stage's log
   * - synthesis to scan stitch
     - 12:51
     - 80,273 cells synthesized; placement stage 12:30 to 12:48
   * - clock tree
     - 13:00
     - setup +6.1 ps at SS, hold +4.2 ps at FF
   * - global route stage
     - 13:32
     - 1,006,535 um of global routes, setup -61.5 ps at SS before its repair; 1,008,840 um after it
   * - route timing
     - 13:51
     - setup +7.1 ps at SS, hold +5.0 ps at FF
   * - detailed route
     - 16:41
     - 0 violations after 8 passes in 2 h 44 min of routing: 38,502, 6,458, 5,006, 179, 21, 11, 4,
       0 after passes of 37, 48, 44, 28, 3.6, 1.5, 0.6 and 0.4 minutes (run 25: the same counts,
       2 h 16 min); peak 33.1 GB; 821,785 um of wire and 1,133,699 vias
   * - timing change stage, first round
     - 16:50
     - extracted: setup -26.7 ps at SS, hold +3.3 ps at FF; 22 threshold voltage swaps to -9.3 ps and
       +5.0 ps; nothing added, nothing routed
   * - second round
     - 16:58
     - no swap
   * - clock skew stage
     - 17:15
     - the same 6 swaps as run 26; setup +4.0 ps at SS, hold +5.0 ps at FF and with ``scan_en`` free,
       core_clk's furthest port register 49.6 ps from the mean
   * - finish
     - 17:17
     - ``final.odb`` and ``final.gds``; 4 h 51 min from the start

The routed picture drawn from this final database (``make routed-image``'s two commands, run by hand)
is byte for byte the one of run 25 in ``routed.png``.

Sign-off
--------

The first whole ``signoff run signoff/vault_ctrl.toml --record -j 10`` (started 17:19 UTC) failed
crossings in shift mode::

    FAIL  crossings    8 of 9 items passed, 273 s
        fail unlisted/shift: 2 crossings with no [[crossing]] entry: apb_rst_n (asynchronous) to
        u_apb_reset_sync.u_sync.stage1 (apb_clk), core_rst_n (asynchronous) to
        u_core_reset_sync.u_sync.stage1 (core_clk).

The reset entries were listed for the functional mode only. With ``scan_en`` held at 1 in shift mode
the synchronizers' first stages took their scan input, so the reset path was not seen there; with
``scan_en`` free (c4ac6eb) the check takes it as 0 and finds the resets entering the synchronizers
through D, as the shift constraints themselves say. 3022673 lists both for func and shift on both
levels. That run was stopped and the whole run made again (started 17:29 UTC, 1,650 s)::

    SIGNOFF FAIL vault_ctrl (not signed off): 27 passed; failed: electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

* electrical: slew and capacitance pass in both modes at every corner (worst slew 0.2913 ns against
  0.32 ns at SS); ``port_buffers`` fails: "1 ports meet logic with no buffer or pad between:
  scan_en". In the final netlist the port's net drives 13 scan flops' SE pins (APB registers and the
  APB reset synchronizer near the west edge), a hold delay cell (``hold16949``, HB4xp67) and three slew
  buffers (``load_slew14868`` to ``14870``). In run 26 the check skipped ``scan_en``, which both modes
  then held by case analysis; the functional constraints hold it at 0, so placement's port buffering
  never buffered it, and the scan stitch stage, which frees it, buffers its loads but puts no buffer
  at the port. The row ``vault_ctrl*:electrical:port_buffers`` now stands in ``signoff/pending``.
* slack: setup +3.995 ps at SS in func (``u_bank_sched.rrd_clear`` to ``phy_cmd_addr[4]``), +241.1 ps
  at TT, +311.9 ps at FF; hold +5.035 ps at FF, +10.1 ps at TT, +18.4 ps at SS, in both modes; shift
  setup +1,241 ps at SS (``scan_en`` to ``scan_out[7]``).
* clocks: core_clk's port register skew 49.6 ps at SS, 38.8 ps at TT, 32.8 ps at FF, against 55.55 ps;
  clock slew 40.1 ps against 60 ps.
* rtl: 333 of 333 outputs and 16,912 of 16,936 registers' next states proved equal to the RTL; the other
  24 (``u_datapath.u_atomic_unit.e_beat[128]`` and on) rest on 64 random runs of 20,000 cycles, with no
  difference, which sign-off notes as not a full proof.
* ir 1.59% on VDD and 1.22% on VSS; power 58.61 mW; coverage 99.37% of lines and 98.92% of branches;
  mutants with the one survivor of earlier runs; gatesim 24 of 24; DRC on 65 of 325 windows, LVS,
  routing, macros, grid, placement, equivalence, bench, design, size, structure, sdc, constrained,
  exceptions, corners, parasitics and goals pass.

``--record`` wrote ``runs/signoff.csv`` anew: the same layout and timing figures as run 26's, and
88,440 timed endpoints (71,286 before) with 19 exceptions (20 before), from the shift constraints of
c4ac6eb.

With the row listed, ``signoff run signoff/vault_ctrl.toml --only electrical --out
build/signoff/electrical`` on the same database reads the item as open (``OPEN  electrical   12 of 13
items passed``; SIGNOFF PARTIAL, since the other checks were left out). Every other check of the whole
run passed, so a whole run with the row would end SIGNOFF OPEN; that whole run was not made.

The project's own scripts on the same database, run by hand beside the sign-off runs:

* ``scripts/check_scan_chains.tcl``: 8 chains pass (2,390 to 2,393 flops each, chain 7 219 flops).
* ``scripts/scan_shift_sim.sh --netlist build/flow/final.v``: PASS, 8 chains, 0 mismatches (794 s).
* ``scripts/reset_x_sim.sh --netlist build/flow/final.v``: PASS, ``sw_req_ready`` in cycle 560.
* ``scripts/check_physical.sh``: PASS at SS, TT and FF; SLVT 12.04% of cells (10,771), core_clk's
  port registers inserted at 386.9 ps at most at SS against the bar of 444.4 ps.

Hand-off views
--------------

``make views-frozen THREADS=4`` wrote the views from run 28's final database (six sessions, 17:30 to
17:44 UTC, beside the sign-off run), and ``scripts/check_views.sh`` passed 258 of 258 lines on them
(model and block within 0.01 ps at every port group, in both modes at SS, TT and FF).
``tests/cases/run_views_cases.sh`` then could not make two bad cases: the case that removes
``scan_out[0]``'s arc from the shift model at SS, and the case that moves ``scan_out[7]``'s rising delay
in the shift early model 5 ps later, each assumed one arc, and with ``scan_en`` free those pins have two
(combinational from ``scan_en`` and rising-edge from core_clk). Each case now picks the clocked arc.
Run again on the same views (18:12 to 18:21 UTC), the reference passed 258 of 258 lines and all 20 bad
cases failed the view check as they must, these two among them (``FAIL liberty shift SS output arcs:
... none to their clock on scan_out[0]`` and ``FAIL liberty shift SS early against the normal model``).

Outcome
-------

The committed flow makes the final database of runs 25 and 26 again from an empty build folder, figure
for figure, in 4 h 51 min on this machine. With the shift constraints that leave ``scan_en`` free,
sign-off sees two more items on it: the resets' crossings in shift mode, a listing that was missing,
and the missing buffer at the ``scan_en`` port, a layout change for the scan stitch stage and a new
route. No whole run gives SIGNOFF PASS until that buffer is in.
