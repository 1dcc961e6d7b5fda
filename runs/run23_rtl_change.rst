Run 23: the changed RTL laid out again
======================================

Run 23 is ``make final THREADS=8`` from an empty build folder (a new machine of the same kind) at
af5a9d9, with the RTL of 6caaa10. Two defects were mended in the RTL after the freeze, and the flow's
slew repair was changed, so every stage ran again from synthesis.

RTL change
----------

* The start-up after a core reset waited the longer of tRAS and WL + 2 + tWR before PREA and relied on
  the configuration resend (about 300 cycles at the rated clocks) for every other rule against commands
  issued before the reset. With tRFC 600 and a reset in the cycle after a REF, the start-up REF came
  306 cycles after that REF. ``bank_sched`` now counts from the settle state and issues PREA only when
  the count has passed each of tRAS, tRC, tRRD, tRTP, WL + 2 + tWR, WL + 2 + tWTR, RL + 4 - WL and tRFC
  (1d205b3).
* A parked read-modify-write was answered when its read data had been operated on, but took effect only
  at its write-back in a later batch, so a core reset in between lost an answered ADD, CAS, BIT_WRITE or
  partial WRITE. ``rd_path`` now hands the status of a parked result to ``rsp_path``, which keeps it by
  request slot, and ``bank_sched`` reports the last write-back WR as the completion (6caaa10).

The ``core_reset`` bench run gained both cases (228f35a). On the RTL before the change it fails 21
times: the start-up REF 530 cycles after a REF with tRFC 600, tRTP, tRC and tRRD after resets at a slow
``core_clk``, and every answered ADD, CAS, BIT_WRITE and partial WRITE lost. On the changed RTL it
passes with 16 read-modify-writes judged.

Synthesis gives 80,273 cells as sign-off counts them (77,653 before the change), 74,379 of them without buffers and ties.

Flow change
-----------

``repair_design`` passes over a net whose value case analysis fixes, so in runs 19 and 22 the two
nets of the inverted ``scan_mode`` kept their slew misses through every stage. The placement, scan and
global route stages now run it with ``scan_mode`` (and, from the scan stage on, ``scan_en``) free, and
the stages after the tree bar the flow's unused cells, which only the tree stage and the timing change
stage had done (af5a9d9).

A trial of the flow change on the RTL before the change, in a clone of its own, up to the global route
stage's second round: the placement estimate then found no pin over the slew limit, with or without
case analysis. Setup after the global route stage's two rounds was +2.0 ps at SS, against +40.1 ps in
run 18 with the same RTL and the earlier flow; the repair found 240 slew violations on the global routes
and inserted 381 buffers in 218 nets. Which part of the change costs the setup was not isolated.

Placement, tree and global route
--------------------------------

.. list-table:: Run 23 against run 18 (setup at SS, hold at FF)
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 18
   * - setup after placement, before and after repair
     - -62.9 ps, +50.2 ps
     - -37.6 ps, +50.1 ps
   * - after the tree and repair: setup, hold
     - +19.9 ps, +2.9 ps
     - +21.7 ps, +5.0 ps
   * - global route: wire; setup on the first routes
     - 1,072,311 um; -129.1 ps
     - 1,056,668 um; -295.8 ps
   * - after the global route stage's two rounds: setup, hold
     - -41.4 ps, +5.0 ps
     - +40.1 ps, +5.0 ps

The global route stage's setup repair stopped at -47.8 ps (RSZ-0062) on the vault pick of
``bank_sched`` (``g_bank[7].u_queue.cand_cmd[0]`` to ``phy_cmd_addr[4]``, ``pin_id`` and ``pin_addr``),
the path family that bound run 19 too. Its worst stage on the global routes is an OA211x2 fed by a
BUFx12f 132 um away (110 ps), where the placement estimate gives the path +41.9 ps.

Detailed route
--------------

The detailed route started at 10:54 UTC on 8 threads and reached 0 violations after six passes, in
2 h 52 min (21 h 55 min of processor time, peak 33.1 GB), against run 18's 2 h 48 min.

.. list-table:: Detailed route passes of run 23, against run 18
   :header-rows: 1

   * - Pass
     - Time
     - Violations after it
     - Run 18
   * - 0
     - 41 min
     - 36,613
     - 33,565 (33 min)
   * - 1
     - 56 min
     - 6,017
     - 5,249 (55 min)
   * - 2
     - 44 min
     - 4,735
     - 4,015 (44 min)
   * - 3
     - 26 min
     - 164
     - 123 (25 min)
   * - 4 and 5
     - 3 and 2 min
     - 2, 0
     - 0 after pass 9

Timing on the extracted routes (the stage's own extraction)::

    == after detailed route, extracted
    slow setup worst -84.6 ps, tns -1176.1 ps, hold worst 9.6 ps, tns 0.0 ps
    fast setup worst 331.7 ps, tns 0.0 ps, hold worst -4.2 ps, tns -4.2 ps

The worst path is the one that bound the global route stage, now from ``g_bank[10]``: 24 cells from
``cand_cmd[0]`` to ``phy_cmd_addr[4]``, with 189 ps in the one stage whose input wire runs 132 um from a
BUFx12f at x = 37 um (``place5792``, which the placement stage's repair inserted) to an OA211x2 at
x = 169 um (``_115509_``)::

     24.56 1103.31 v place5792/Y (BUFx12f_ASAP7_75t_SL)
    189.12 1292.43 v _115509_/Y (OA211x2_ASAP7_75t_SL)
     63.20 1355.63 v _115510_/Y (OA211x2_ASAP7_75t_SL)
    ...
    -84.61   slack (VIOLATED)

Three cells of the path are not SLVT (the launching flop, a BUFx6f and an AO32x1), so threshold voltage
swaps can take back part of it but not 85 ps. The wire needs a repeater or the gate a place nearer its
fan-in, and either adds or moves cells, which costs a whole route of the timing change stage.

Timing change stage
-------------------

On the extracted routes, 12 pins were over the 0.32 ns slew limit at SS, none of them on the
``scan_mode`` nets that held run 22's misses (a probe on ``11_route.odb`` and its SPEF, the same count
with ``scan_mode`` and ``scan_en`` held or free)::

    Pin                                      Limit      Slew     Slack
    _125820_/A                            320.0000  411.5436  -91.5436 (VIOLATED)
    hold14722/Y                           320.0000  409.0569  -89.0569 (VIOLATED)
    place8995/A                           320.0000  378.0407  -58.0407 (VIOLATED)
    _081583_/A                            320.0000  376.0527  -56.0527 (VIOLATED)
    _078929_/Y                            320.0000  364.5065  -44.5065 (VIOLATED)
    ... 7 more, down to -0.33 ps

So the stage was free to add cells. From ``build/flow/12_eco_repair.log``: 17 threshold voltage swaps for
setup took it from -84.6 to -79.9 ps, 48 for hold took hold at FF from -4.2 to +3.6 ps; the slew repair
inserted 16 buffers in 21 nets and resized 10 cells; sizing for setup (59 and 71 swaps, 2 and 23 cells
up) then left::

    == after repair on extracted wires
    slow setup worst -18.6 ps, tns -18.6 ps, hold worst 9.7 ps, tns 0.0 ps
    fast setup worst 309.4 ps, tns 0.0 ps, hold worst 5.0 ps, tns 0.0 ps

187 cells swapped, 53 added or resized, 25 routed cells moved. The stage's whole-design route (about
3 hours in run 22) would not have ended within the session, so ``make final`` was stopped at 14:02 UTC
as that route began, and the repaired database was not routed.

Sign-off of the routed database
-------------------------------

Finish wrote a final database, netlist and GDS from ``11_route.odb`` in a folder of its own, and a whole
``signoff run signoff/vault_ctrl.toml -D layout=... -j 10`` on it (without ``--record``, about 22 minutes)
gave::

    SIGNOFF FAIL vault_ctrl (not signed off): 25 passed; failed: slack, goals, record; open: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults

* slack: setup -84.6 ps at SS in func, 41 of 35,306 endpoints, 1.176 ns in all; hold is met
  (+2.2 ps at its worst).
* electrical: the 12 pins above, in func and shift.
* goals: ``die_area_um2`` 31,169 against at most 30,315. The floorplan stage sizes the outline from the
  synthesized cell area at 53% utilization, so the RTL change made the die 246.672 x 126.360 um instead
  of the frozen 244.080 x 124.200 um. The next layout must keep the frozen outline.
* record: synth_cells, cell area, die area and setup differ from run 19's record, as they must after an
  RTL change.
* Equivalence of the routed netlist with the changed RTL, the gate-level bench (24 runs), the bench,
  coverage and mutants, LVS, DRC, routing, IR drop, power (58.56 mW), clocks, crossings and every other
  check passed.

The project's own scripts on the same database: the scan chain trace passes on all eight chains, the
scan shift simulation passes on the netlist (8 chains, 418 s), and ``scripts/check_physical.sh`` passes
at SS, TT and FF (SLVT 11.70%, core_clk insertion at the port registers 394.5 ps at SS against 444.4).
The picture ``runs/routed.png`` is of this database.

Outcome
-------

The RTL change is laid out and routed clean, and its netlist is proved equal to the changed RTL, but the
block is not signed off: setup misses on the vault pick, 12 slew pins wait for the timing change stage's
route, and the outline must be pinned to the frozen die. The inverted ``scan_mode`` nets no longer
break the slew limit. Against run 18, the global route stage's setup repair ended 80 ps worse on the
changed RTL, and 38 ps worse on the trial with the RTL before the change, so part of the loss follows
the flow change and part the placement of the changed RTL; neither share was isolated.
