Run 22: the timing change routed as a whole design
==================================================

Run 22 is ``make final THREADS=8`` at 5dc3239 on run 18's routed database and its SPEF
(``build/flow/11_route.odb`` and ``11_route.spef``, whose stamps matched), followed by a whole
``signoff run signoff/vault_ctrl.toml -j 10 --record`` on the final database that it made, and by the
first part of the stage's second round (5896bb3). Its aim was sign-off's one open check of run 19,
electrical, with the route part changed after run 21: once a cell is added or resized it removes the
wires of every signal net and routes the whole design again from its global routes, as the detailed
route stage does, and ``repair_design`` works to 10% under the slew limit (back-end document, Timing
change on the routed database).

Repair (first round)
--------------------

From ``build/flow/12_eco_repair.log`` (started 14:47 UTC, about 4 minutes): the swaps were run 21's
(1 for setup, 63 for hold; setup +7.3 ps at SS, hold +5.0 ps at FF), and with the margin
``repair_design`` found 32 slew violations, inserted 22 buffers in 29 nets and resized 8 cells, so 30
cells were changed. Legalization moved 2 cells of the routed database.

Route
-----

The route part removed the wires of 86,837 signal nets (172 of them under the tree's non-default
rule) and routed them all from their guides, starting at about 15:04 UTC. Counts and times from
``build/flow/12_eco.log``:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Violations after it
   * - 0
     - 40 min
     - 33,681
   * - 1
     - 52 min
     - 4,965
   * - 2
     - 44 min
     - 3,747
   * - 3
     - 26 min
     - 83
   * - 4 to 8
     - 4 min, then under 2 min each
     - 18, 16, 14, 13, 13
   * - 9
     - 4 min
     - 0

So the route ended clean within its 12 bounded passes, in 2 h 55 min (22 h 3 min of processor time
on 8 threads, peak 34.6 GB), with no DRT-1231 and no clean-up round. It is the first route of the
timing change stage on the frozen level that ended clean. Its counts follow those of the detailed
route stage in run 18 (33,565, 5,249, 4,015, 123, then 0 after the tenth pass, 2 h 48 min).

From the route part's own extraction::

    == after the change, extracted
    slow setup worst 0.8 ps, tns 0.0 ps, hold worst 11.4 ps, tns 0.0 ps
    fast setup worst 316.7 ps, tns 0.0 ps, hold worst -7.2 ps, tns -7.2 ps

Sign-off of the first round's final database
--------------------------------------------

Finish wrote ``build/flow/final.*`` from ``12_eco.odb``, and the whole sign-off run on it (started
about 18:06 UTC, 25 minutes for its longest check) gave::

    SIGNOFF FAIL vault_ctrl (not signed off): 26 passed; failed: slack; open: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

* slack: hold -7.21 ps at FF in func and shift, on one endpoint of 35,022
  (``u_req_decode.stage_data[11]`` to the operand buffer's register file ``wdata_in[11]``), the
  figure that the flow's extraction read. Setup +0.811 ps at SS.
* electrical: 25 pins over 0.32 ns at SS in both modes (10 at TT, 1 at FF), worst 0.5225 ns at
  ``_113783_/A1``, and one pin over the capacitance limit (``load_slew15766/Y``, 28.38 fF against
  23.04).
* Routing, DRC, LVS, clocks, IR drop, power (58.33 mW), the gate-level bench, equivalence and every
  other check passed.

The run wrote its figures into ``runs/signoff.csv``; that file was set back to run 19's, whose figures
the README still quotes, and run 22's are the ones above.

What was over the slew limit
----------------------------

A probe on ``12_eco.odb`` with its SPEF (``build/flow/12_eco.spef``) put the 25 pins on four nets:

* ``_042590_``: an INVx1 at (1.7, 17.0) um driving 6 loads over 89 x 19 um; its input is the buffered
  ``scan_mode`` port.
* ``_042944_``: a BUFx2 driving 10 loads over 218 x 53 um, fed by that inverter.
* ``net15765`` and ``net15766``: two HB1xp67 delay cells that ``repair_design`` had inserted as buffers
  (``load_slew15766`` and ``wire15767``).

So ``repair_design`` skipped the first two because the constraints fix ``scan_mode`` by case
analysis, and it used delay cells as buffers because the stage barred no cell. The global route
stage's ``repair_design`` also runs with the functional constraints read, which set ``scan_mode`` and
``scan_en`` to 0, so it would have skipped the same two nets; that would explain why they were over the
limit in runs 12 to 19 as well, but it was not checked on that stage's database. Two probes on the same database showed the cure: with ``scan_mode``
and ``scan_en`` free and the flow's unused and delay cells barred, ``repair_design`` buffered both
``scan_mode`` nets (BUFx12f and BUFx16f) and resized the two delay cells to BUFx2.

Second round
------------

The second round (``12_eco.spef``, ``13_eco_repair.odb``, ``13_eco.odb``) read the first round's
database and SPEF: 1 swap for setup (+7.2 ps at SS) and 19 for hold (+5.1 ps at FF). Since 25 pins
were still over the slew limit, it then added 4 buffers and resized 2 cells, which would have meant a
second whole route of about 3 hours. It was stopped there at 18:20 UTC, before its route, since that
route would not have ended within the session.

The repair part as changed at 5896bb3 (cells barred, ``scan_mode`` and ``scan_en`` free) was then run
once more on run 18's routed database (``make build/flow/12_eco_repair.odb THREADS=8``, 4.5 minutes):
24 pins over the limit on the SPEF, 34 slew violations found by ``repair_design``, 24 buffers (BUFx2 to
BUFx16f) inserted in 29 nets and 8 cells resized, no pin left over as the timer counts it, then 4 delay
cells for the -21.3 ps of hold at FF that resizing four delay cells to buffers had left, and hold
+5.0 ps at FF and setup +7.3 ps at SS; 36 changed cells, 1 routed cell moved. That database was not
routed in this run.

Outcome
-------

The whole-design route of the timing change stage ends clean in about the time of the detailed route
stage, which closes the question of how to route added cells on a routed database. The frozen level is
not signed off: electrical needs the corrected repair part's database routed (``make final`` runs the
route, the second round and finish), and the second round's swaps for hold are not yet signed off.
