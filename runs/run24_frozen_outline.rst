Run 24: the frozen outline and repeaters on long wires
======================================================

Run 24 is ``make final THREADS=8`` with the RTL of 6caaa10, from the floorplan stage on (synthesis was
unchanged from run 23), at b09a59b and, from the global route stage's second round on, 79f1f85.

Cause
-----

Run 23 missed setup by 84.6 ps at SS on the extracted routes, and its die grew past the frozen
outline. Three causes were read from its reports:

* The floorplan stage sized the core from the synthesized cell area at 53% utilization, so the RTL
  change of 6caaa10 grew the die to 246.672 x 126.360 um.
* Its worst path, the vault pick of ``bank_sched``, had one BUFx12f driving 132 um to a single OA211x2.
  A probe on run 23's tree database read that stage at 114 ps on the placement estimate (23.5 fF) and
  170 ps on the global routes (35.5 fF), and the whole path at +20.5 ps and -85.9 ps. The tree stage's
  setup repair had stopped at its margin of 20 ps, so nothing buffered the wire.
* A delay cell of the second round at global route (``hold14722``, HB4xp67 driving 20 um) read 330 ps
  of slew on its global route and 409 ps once extracted. Nothing repaired slew after the hold rounds.

Fix
---

* The floorplan stage takes the core from the settings, 241.920 x 121.500 um (die 244.080 x
  124.200 um), the outline of the freeze. The utilization at floorplan is now 54.0%. The floorplan
  check holds the die to that outline, and a bad case (the die one row taller) fails it.
* Every slew repair, from placement to global route, puts repeaters on wires longer than 80 um, and
  the tree stage repairs setup to a margin of 40 ps.
* The global route stage's second round repairs slew after its hold rounds and then runs a last
  hold round in both modes. A first try without that last round left hold at -13.9 ps at FF, since
  the slew repair had sized a delay cell on a register file's data pin to a BUFx2. Holding the delay
  cells with ``set_dont_touch`` during the slew repair stopped it with RSZ-3006 instead.

A trial in a clone of its own, with 60 um and a margin of 60 ps, stopped in the global route stage's
legalization (DPL-0036, detailed placement failed) and was not pursued.

Placement, tree and global route
--------------------------------

.. list-table:: Run 24 against run 23 (setup at SS, hold at FF)
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 23
   * - setup after placement, before and after repair
     - -66.0 ps, +50.0 ps
     - -62.9 ps, +50.2 ps
   * - after the tree and repair: setup, hold
     - +6.1 ps, +4.2 ps (+14.3 ps after the setup repair)
     - +19.9 ps, +2.9 ps
   * - global route: wire; setup on the first routes
     - 1,069,797 um; -245.1 ps (tns -8.6 ns)
     - 1,072,311 um; -129.1 ps (tns -15.8 ns)
   * - after the global route stage: setup, hold
     - -21.7 ps (one endpoint), +4.9 ps
     - -51.1 ps, +5.0 ps
   * - after the second round: setup, hold, pins over the slew limit
     - +4.5 ps, -3.5 ps (one register file data pin), 0
     - -41.4 ps, +5.0 ps, not counted

The placement stage's slew repair found 62 long wires and the scan stage's 106; the global route stage
found 797 on the global routes and inserted 1,158 buffers in 827 nets, and the second round 236 more
(263 buffers). The tree stage's setup repair stopped at +14.3 ps, short of its margin of 40 ps. The
vault pick is no longer among the worst paths at global route. The worst are in ``lock_table``
(``bank_full_seen[12]`` to ``selected_named[2]``, +4.5 ps) and in a bank queue's age matrix (+12.0 ps).

Detailed route
--------------

The detailed route started at 16:52 UTC on 8 threads (peak 33.4 GB) and did not end clean.

.. list-table:: Detailed route passes of run 24, against run 23
   :header-rows: 1

   * - Pass
     - Time
     - Violations after it
     - Run 23
   * - 0
     - 32 min
     - 39,249
     - 36,613 (41 min)
   * - 1
     - 45 min
     - 7,050
     - 6,017 (56 min)
   * - 2
     - 38 min
     - 5,273
     - 4,735 (44 min)
   * - 3
     - 23 min
     - 353
     - 164 (26 min)
   * - 4 to 11
     - 2 to 8 min each
     - 121, 105, 97, 86, 86, 41, 35, 35
     - 2, 0
   * - 12
     - 6 min
     - 15, on 10 signal nets
     -

From ``build/flow/reports/11_route/route_drc.rpt``, the 15 lie at two register files' pin edges. Eleven
are shorts and spacing on M4 and M6 at the east edge of ``u_header_ram`` (x = 165 to 172 um,
y = 115 to 119 um), on the nets from the tie cells of its write mask pins, which the scan stage places
one to a pin in the channel that the pair of register files shares, to the macro and to VDD. Four are at
``u_descriptor_ram`` (x = 156.7 um, y = 92.2 um), between the gated clock root
``clknet_0_u_datapath.u_rd_path.context_clk``, two read data nets and VDD. In pass 7 the 86 then left
were all on M4 to M6 (36 of them shorts on M6), in the same channels. Run 23 routed the same tie
scheme clean, so the repeaters and slew buffers that this run's repairs put in and beside those
channels are the first suspect; the cell density in the channels was not measured.

The first clean-up round removed the wires of the 10 nets and routed them again. Its first pass took
about 30 minutes over the whole die and left 136 violations, and its second pass still had 132 at 40%
of its workers after 11 minutes. The round was not converging and the session's time ran out, so the
run was stopped at 20:25 UTC, and it wrote no routed database. Extraction, the timing change stage, finish and sign-off did not run on run 24, and
the figures above are the flow's own, on global routes.

Next
----

Keep repeaters and buffers out of the register files' shared channels, or give the write mask pins
ties outside them, and judge the channel's routing in the first passes of the next detailed route.
