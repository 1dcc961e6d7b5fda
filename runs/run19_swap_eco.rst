Run 19: the timing change stage on run 18's routed database, by threshold voltage swaps
=====================================================================================

Run 19 is ``make final THREADS=8`` on run 18's routed database (``build/flow/11_route.odb``, stages of
f2d17a4, RTL 8ccce63), which survived in the build folder. Only the extraction, the timing change
stage and finish ran. The stage was tried three ways: routing added cells with the nets beside them
(248b701), the same with every scan enable leaf net routed anew (kept in d1b595a's route part for the
mode that adds cells), and threshold voltage swaps alone (d1b595a), which is what ``make final`` now
runs.

Extraction
----------

The tree's leaf-split buffers and their nets share names (``clock_leaf_split_N``). The SPEF's name map
then held each name once for both, and the timing change stage read run 18's SPEF with 1,001
warnings of pins not found (STA-1652). Such nets are now renamed in the extraction's session before
the SPEF is written and in the stage before it is read (``flow/net_names.tcl``): 438 nets, and 0
warnings. The flow's extracted timing of the routed database is unchanged by it::

    == routed, extracted
    slow setup worst -3.0 ps, tns -3.0 ps, hold worst 14.5 ps, tns 0.0 ps
    fast setup worst 316.0 ps, tns 0.0 ps, hold worst -2.8 ps, tns -4.8 ps

Routing added cells: DRT-1231
-----------------------------

With the stage split into a repair part and a route part (248b701), the repair took a few minutes and
added or resized 73 cells (62 delay cells, 10 slew buffers, 1 resized) and swapped 1, reaching setup
+7.3 ps and hold +14.5 ps (SS) and +5.0 ps (FF). The nets beside changed cells lost their wires as well
as keeping their guides (611 nets). The route part's first attempt stopped with DRT-1231 in the first
minute of its first pass on ``u_bank_sched.g_bank[4].u_queue.g_entry[5].entry_lock[3]$_DFF_P_/SE``, as
the first attempt of each of run 18's two tries had. Its net (``net12759``, a scan enable leaf of 29 pins) was not beside a
changed cell, so it kept its wires and had no guides. With its wires removed (second attempt) the route
passed that point. Three probes on run 18's routed database itself, each with no cell changed, stopped
on the same pin in the first minute of the first pass:

.. list-table::
   :header-rows: 1

   * - Probe
     - ``net12759``
     - Result
   * - a
     - wires kept, guides given (with one other scan enable net)
     - DRT-1231 on its SE pin
   * - b
     - as a, after ``pin_access`` and with ``detailed_route -no_pin_access``
     - DRT-1231 on its SE pin
   * - c
     - wires kept and marked FIXED (every wired net so), no guides
     - DRT-1231 on its SE pin

The route part then removed the wires of every scan enable leaf net as well (711 nets beside the 611,
147 nets without wire and the tree's 172 ruled nets). Its first attempt ran two passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Violations after it
   * - 0
     - 30 min (3 h 53 min of CPU time)
     - 14,272
   * - 1
     - 39 min
     - 1,782 (916 recheck, 449 metal spacing, 165 end-of-line keep-out, 149 shorts; 632 of them name
       a gated clock root, 176 a supply net)

and stopped with DRT-1231 in its third pass at 04:35 UTC, on ``u_datapath.u_atomic_unit.hold4[70]$_DFF_P_/D``,
a pin of an unchanged net with its wires (``hold3[70]``). It was stopped there, since each further
attempt costs over an hour before it reaches the same pass.

Where the named pins lie
------------------------

Every pin that the router has named in runs 18 and 19 crosses the edge between two of the router's
worker boxes, 7 global-route cells (0.57 um each) wide, at the offset of the pass that stopped, read
from the pins' shapes on the routed database:

.. list-table::
   :header-rows: 1

   * - Pin
     - Pin shape, x (um)
     - Worker edge crossed
     - Pass that stopped
   * - ``...g_bank[4].u_queue.g_entry[5].entry_lock[3]`` SE
     - 91.741 to 92.780
     - x = 91.77 (offset 0)
     - first (runs 18 and 19)
   * - ``...g_bank[12].u_queue.col_wait[3]`` SE
     - 103.729 to 104.768
     - x = 103.74 (offset 0)
     - first (run 18)
   * - ``u_lock_table.g_waiter[0].id[0]`` SE
     - 195.637 to 196.676
     - offset -5 cells
     - third (run 18)
   * - ``u_datapath.u_atomic_unit.hold4[70]`` D
     - 136.796 to 136.948
     - offset -5 cells
     - third (run 19)

So every stop so far was on a wired net whose pin crosses a worker edge of that pass. In each case only
a sliver of the pin, 4 to 29 nm, lies across the edge, on the side away from the pin's preferred access
point (from ``pin_access`` on the routed database: x = 92.745, 104.733, 196.641 and 136.917 um). That
this is the cause is likely, not shown. Such pins are common: 37,441 of the 86,880 wired nets have a
pin across an edge at the offsets of the first three passes (0, -2 and -5 cells), and 8,151 nets have
a sliver of 30 nm or less so (9,105 crossings, on every kind of pin: 737 Y pins and 206 SE pins at
offset 0 alone). With the scan enable nets routed anew, run 19's first pass met none of the others at
offset 0, so the sliver alone does not decide which pins stop the router, and removing the wires of all
such nets would come close to a whole route.

Threshold voltage swaps alone
-----------------------------

The stage now repairs by threshold voltage swaps made on the database (``flow/vt_swap.tcl``), so every
wire stays. ``repair_timing``'s own swap needs the incremental global route, whose end removed the
wires of the swapped cell's three nets, which would then have needed a route. One swap (a NAND2x1 from
R to L) met setup, and 63 swaps to a slower threshold voltage (57 scan flops launching chain hops and 6
buffers, L to R) met hold, in two rounds; with ``scan_en`` free no endpoint was left under the margin::

    setup swaps, round 1: 1 cells; setup worst 7.3 ps (slow); hold worst -2.8 ps (fast), 14.5 ps (slow)
    hold swaps, round 1: 61 cells; hold worst 1.9 ps (fast), 14.5 ps (slow); setup worst 7.3 ps (slow)
    hold swaps, round 2: 2 cells; hold worst 5.0 ps (fast), 14.5 ps (slow); setup worst 7.3 ps (slow)
    64 cells swapped to another threshold voltage, 0 cells added or resized
    no changed cell and no net without wire: nothing to route
    == after the change, extracted
    slow setup worst 7.3 ps, tns 0.0 ps, hold worst 14.5 ps, tns 0.0 ps
    fast setup worst 316.0 ps, tns 0.0 ps, hold worst 5.0 ps, tns 0.0 ps

The stage took about 8 minutes, against 20 minutes or more of repair and pin access and at least an
hour for each router pass before. Slew is not repaired in this form: the flow's check counts 24 pins
over 320 ps at SS on the routed database (9 nets, worst 530 ps), which need buffers and so a route.

Sign-off
--------

Finish wrote ``final.gds`` at 05:46 UTC. ``signoff run signoff/vault_ctrl.toml -j 11 --record`` on
it took 24 minutes and gave SIGNOFF FAIL: 25 checks passed, and of the other three, slack and clocks
failed only because ``signoff/pending`` still held run 12's rows for them ("nothing fails under the
pending row ... remove the row"), and electrical stayed open on slew::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 24 pins over; worst _113783_/A1 0.5304 ns (at most 0.32), _097215_/A 0.5246 ns
          fail slew/func/TT: 8 pins over; worst _100099_/A1 0.4138 ns
          fail slew/func/FF: 1 pins over; worst _100099_/A1 0.3786 ns
          (the same in shift)
    FAIL  slack        36 of 37 items passed
          fail pending/*: nothing fails under the pending row vault_ctrl:slack: remove the row
    FAIL  clocks       16 of 17 items passed
          fail pending/*: nothing fails under the pending row vault_ctrl:clocks: remove the row
    PASS  drc          3 of 3 items passed
          note: the deck ran on 65 of the die's 325 windows; --seed draws others

.. list-table:: Sign-off figures, run 19 against run 12
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 12
   * - setup slack, worst (SS)
     - +7.3 ps (``u_bank_sched.pin_addr[6]``)
     - +7.0 ps
   * - hold slack, worst (SS, TT, FF)
     - +14.5, +10.9, +5.0 ps
     - -8.4, -1.8, -2.2 ps
   * - clock slew, worst
     - 41.5 ps (at most 60)
     - 86.6 ps
   * - pins over the slew limit at SS
     - 24, on 4 nets
     - 79
   * - cell area
     - 13,848.3 um2
     - 14,177.4 um2
   * - wire
     - 862,470 um
     - 860,193 um
   * - power at TT, IR drop
     - 58.3 mW, 1.58% (11.0 mV)
     - 57.9 mW, 1.58%

The 24 slew pins lie on 4 nets, read from the flow's timer on the same database, whose count agrees:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver, place
     - Loads, their spread
     - Pins over
   * - ``_042944_``
     - BUFx2 (SL), 63.2, 23.8 um
     - 10, over 217.8 x 52.9 um
     - 11
   * - ``_042590_``
     - INVx1 (R), 1.7, 17.0 um
     - 6, over 89.0 x 18.9 um
     - 7
   * - ``_001225_``
     - scan flop ``u_bank_sched.g_bank[4].u_queue.read_work`` (QN), 66.2, 44.8 um
     - 4, over 57.5 x 4.1 um
     - 5
   * - ``net13578``
     - delay cell HB4xp67 (R), 192.9, 97.2 um
     - 1, over 9.5 x 11.5 um
     - 1

The first three are long nets with a small driver, which only buffers mend; a threshold voltage swap
of the driver does not reach 0.32 ns from 0.53 ns, and the BUFx2 is already SL. So electrical needs
the route that the timing change stage cannot yet make. ``signoff/pending`` now holds that row alone.

The project's scripts on the same files (by the chain of commands of ``make signoff``, run by hand):
``make scan-check`` passed (8 chains), ``make scan-sim reset-x-sim reset-x-rtl`` passed (8 chains
shifted through ``final.v``; no control output unknown in 3,000 core cycles, netlist and RTL), the bad
cases of both simulations failed as they must, ``scripts/check_physical.sh build/flow/final.odb``
passed at SS, TT and FF (SLVT 11.8%, core_clk insertion at the port registers 377.4 ps at SS, spread
51.7 ps), and each of its bad cases failed as it must. ``make routed-image`` drew ``runs/routed.png``.

With run 12's slack and clocks rows taken out of ``signoff/pending``, a second
``signoff run signoff/vault_ctrl.toml -j 7 --record`` on the same files gave::

    SIGNOFF OPEN vault_ctrl (not signed off): 27 passed; open: electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

and wrote the same figures to ``runs/signoff.csv``.

Hand-off views
--------------

``make views-frozen`` wrote the frozen level's views from this final database (six sessions, one for
each corner and mode, about 5 minutes each). ``scripts/check_views.sh`` on them passed 258 of 258 lines
(LEF pins against the database by name, layer, edge and order; Liberty ports and arcs against the
netlist; port slacks of the models in a wrapper against the block's own timing, within 10 ps, at SS,
TT and FF in both modes), and ``make views-cases`` saw each of its bad cases fail.
