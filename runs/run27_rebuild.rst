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

Both ran on a machine of 15 cores and 47 GiB that is slower per core than the one of runs 25 and 26:
the detailed route's first pass, the same work at the same thread count, took 45 minutes against
31 minutes in run 25, so about 1.45 times as long.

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

Started at 12:26 UTC on the next machine, again from an empty build folder, with the same command.

This record does not yet hold its figures.
