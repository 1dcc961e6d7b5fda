Runs 31 and 32: the current flow on a slower machine
====================================================

Run 31 is ``make final THREADS=8`` at d980b6b (the stages of 8d55866, RTL of 6caaa10) from an empty
``build/flow`` folder, started at 02:01 UTC. Its aim was the first final database of the current flow, a
whole sign-off run of it and, on that database, the late change. The machine had 15 cores of an
Intel Xeon at 2.0 GHz and 47 GiB; runs 28 and 29 ran on other machines.

Run 31 by stage
---------------

Times are the stage databases' (UTC), figures are from each stage's log. Every stage up to the route
timing stage gave run 30's figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis to scan insertion
     - 02:07
     - the netlist of runs 28 to 30
   * - placement and spares
     - 02:35
     - setup +50.0 ps at SS (placement estimate)
   * - scan stitch
     - 02:38
     - 237 scan enable tree nets cut, 745 leaf buffers added; setup +23.5 ps at SS
   * - clock tree
     - 02:52
     - setup +6.9 ps at SS, hold +3.6 ps at FF with ``scan_en`` free
   * - global route
     - 03:31
     - 1,013,817 um, no overflow; setup -63.5 ps at SS before repair on the wires, +18.2 ps after, hold
       +5.0 ps at FF
   * - route timing
     - 03:44
     - setup +37.3 ps at SS, hold +4.8 ps at FF, no pin over the slew limit on the global routes
   * - detailed route
     - stopped at 05:20
     - pin access 8 min 19 s; first pass 82 min 15 s (36,858 violations, 828,255 um, 28.2 GB, peak
       29.9 GB); stopped early in the second pass

The first pass took 82 minutes against 43 minutes in run 29 and 37 minutes in run 28, for the same
kind of work (37,792 violations after run 29's first pass). At that ratio (1.9) the detailed route
would have taken about 7 hours (run 29's 3 h 37 min), and the stages after it about another hour, so
the run could not reach a final database within the working session, and it was stopped.

Run 32: 14 threads
------------------

9f2b32c gave the route stages a thread count of their own, pinned at 14 in the Makefile. Run 32 is
``make final THREADS=8`` with it, which took the detailed route stage again from run 31's route timing
database. Pin access took 7 min 25 s of wall time for 88 minutes of processor time (8 min 19 s for 66
at 8 threads), and the first pass came no faster:

.. list-table:: First pass, elapsed time at each tenth
   :header-rows: 1

   * - Share of the pass
     - 8 threads (run 31)
     - 14 threads (run 32)
   * - 10%
     - 1:57
     - 2:14
   * - 20%
     - 4:44
     - 4:57
   * - 30%
     - 7:17
     - 8:12
   * - 40%
     - 12:32
     - 13:36

Memory was the same at both counts (23.1 GB at 30% of the pass at 14 threads, 21.8 GB at 8). Run 32
was stopped at 05:47, and 660f2dd went back to the settings' 8 threads. A loop of Python arithmetic
(20 million steps) took 4.75 s alone on this machine, 7.1 to 8.0 s with 8 copies at once and 6.7 to
9.0 s with 14, so the cores do add arithmetic throughput beyond 8; the router's passes do not gain from
them here.

A route in parts
----------------

Since a working session here ends before the detailed route does, a route that writes its database
between parts would let a kept build folder carry the work over. Two trials, outside the flow, with
OpenROAD's ``detailed_route`` bounded by ``-droute_end_iter`` and run again on the database that it
wrote (the bound N runs the passes 0 to N):

* The kit flow's ``gcd`` on ASAP7 at 70% utilization and a placement density of 0.8, 4 threads: one
  route in one session took 6 passes (62, 12, 6, 1, 1, 0 violations) and 138 s of passes. Bounded at 1,
  the first session ended with 12 violations after 66 s; the second session's route of that database
  read 30 violations after its first pass (13 s), then 30, 30 and 0, in 47 s.
* ``vault_ctrl``: the detailed route stage's set-up on run 31's route timing database, bounded at 0,
  written, and routed again, at 8 threads (``build/trial``, a script outside the repository). The
  bounded part (06:02 to 07:27 UTC) repeated run 31's first pass, with 36,858 violations after it, in
  80 minutes. The second session took 11 minutes for pin access, and its first pass then reached 10%
  in 7 min 48 s, against 2 min 47 s for the bounded part's first pass at the same point; it was stopped
  there at 07:58 to land the work. So on this design a route taken up again from its written database
  did not go on cheaply from where it stopped, at least in its first tenth, and splitting the route in
  this way was not shown to save time. Whether its later passes would make up for it was not seen.

Gate-level bench on the synthesized netlist
-------------------------------------------

With no final database, ``signoff run signoff/vault_ctrl.toml --only gatesim -j 4 --out
build/signoff/gatesim_preview`` on the tree of d980b6b ran the bench of 8263071 on the synthesized
netlist (02:08 to 02:12 UTC)::

    ERROR gatesim      12 of 13 items passed, 274 s
            error final/build: files.odb: there is no file build/flow/final.odb

All twelve runs passed on the synthesized netlist (``synth/test=locks``: "passes from seed1, seed2,
seed3, ones"), the ``locks`` run's full-table phase among them; the item for the final netlist could
not run.

Outcome
-------

Run 31 makes run 30's route timing database again from an empty build folder, figure for figure. On
this machine the detailed route alone would take about 7 hours at 8 threads, and more threads do not
shorten it, so the frozen level from an empty build folder (about 9 hours) and the late change after it
(its timing change stage routes the whole design again) do not fit in one working session here. Run 28
(flow files of c4ac6eb) stays the last finished layout.
