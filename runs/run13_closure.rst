Run 13: closure changes from the clock tree on
==============================================

Run 13 takes run 12's placement (the frozen RTL at 8ccce63, placement unchanged) through a back end
changed for closure: chain hops ordered by clock gate, clock leaves bounded to 25 um, M2 and M3
derated further at global route, and a timing change stage that routes the cells it adds. Every
stage ran on 8 threads. The stamps kept synthesis and stages 1 to 7 of run 12, whose inputs were
unchanged.

Causes read from run 12
-----------------------

``scripts/report_closure.tcl`` on run 12's final database gave the spread of every clock leaf, the
delay cells and the nets of sign-off's slew violations.

* Hold. Of the 6,836 delay cells (HB4xp67, 697.6 um2), 5,554 lay on the way to a scan data input.
  The serpentine put 9,532 of the 16,805 chain hops between flops on different clock nets.
* Clock slew. Under a clock gate the tree builder makes a small H-tree whose leaves take whatever
  sinks fall in their quadrant. 172 gated leaves had sinks more than 30 um apart (27 over 60 um,
  the widest 113 um). The free leaves, which the builder clusters, stayed under 30 um but for 3. A
  bound on the builder's cluster diameter (``-sink_clustering_max_diameter 25``) changed none of the
  gated leaves.
* Slew. The 79 pins lay on 26 nets, most of them between x = 120 and 170 um and y = 80 and 110 um
  (the datapath under the register files). They were delay cells driving 20 to 46 um, scan flops'
  QN driving a functional load and the next hop 54 to 111 um away, an INVx1 with 6 loads over 108 um
  and a BUFx2 with 10 loads over 271 um.
* Detailed route. The first pass left 36,502 violations, 21,000 of them on M2 (eolKeepOut 9,192,
  recheck 5,346, shorts 2,491), and passes 1 to 3 took 43, 37 and 25 minutes. In 10 um bins after
  global route, 130 of 253 bins held over 60% cell area, the densest 79% with 2,300 pins (the bank
  queues, the lock table and the datapath), and global route used 65% of M2's derated capacity
  against 5% of M7's.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Class
     - Change
     - Judged on run 12's databases
   * - hold
     - chain hops ordered by clock gate, nearest first, gates and free flops by 20 um tiles
     - hops between clock nets 9,532 to 287; hop wire 86.1 to 78.3 mm; slack after stitching +23.5 to +30.2 ps
   * - clock slew
     - leaves cut at the median to 25 um, each part on a copy of the leaf buffer from the same parent
     - 272 leaves cut, 428 buffers; no leaf over 25 um; skew 231.6 ps before and after
   * - detailed route
     - global-route derates 0.55 on M2, 0.45 on M3, 0.25 on M4 (were 0.45, 0.35, 0.2)
     - 0 overflow after 15 extra iterations; M2 demand 286,860 to 236,434, M3 340,345 to 310,356, wire +4%
   * - slew
     - slew margin 20% at global route (was 10%), repair on extracted wires in the timing change stage
     - not judged before the run
   * - routing of changes
     - timing change stage repairs slew, setup and hold on extracted wires and routes what it adds
     - see Timing change stage trials below

Hold margin at global route
---------------------------

Run 12 read +5.0 ps of hold at global route and -8.4 ps once extracted, so the margin of hold repair
at global route was raised first to 20 ps. That put 11,846 endpoints under repair, nearly every chain
hop, and the repair was stopped after 50 minutes. A margin of 10 ps repaired 1,403 endpoints with
1,182 delay cells but put cells of 120 to 160 ps on paths to the register files' write data::

    u_datapath.u_atomic_unit.o_pinned$_SDFFE_PN0P_/QN
    120.86  582.67 v hold13445/Y (HB4xp67_ASAP7_75t_R)
    128.26  756.95 ^ hold14975/Y (HB4xp67_ASAP7_75t_R)
    159.91  953.72 v hold14926/Y (HB4xp67_ASAP7_75t_R)
    ...
    -138.83   slack (VIOLATED)   u_wr_buffer.g_row[2].g_col[0].g_128.u_sram.u_macro/wdata_in[59]

and the stage stopped before detailed routing (setup -138.8 ps, beyond 5% of the period). The
margin went back to 5 ps, and hold that extraction finds is left to the timing change stage.

Timing change stage trials
--------------------------

Each trial ran the stage on run 12's routed database and its extraction. Its repairs were the same
each time: 32 slew violations (24 buffers, 9 resized cells), 22 threshold voltage swaps taking setup
from -15.1 ps to +7.0 ps, and 238 delay cells taking hold from -8.4 ps to +5.0 ps at SS and FF, 271
cells added or resized in all. Its detailed route stopped every time on the same pin, about 21
minutes into the first pass::

    [ERROR DRT-1231] Pin u_bank_sched.g_bank\[2\].u_queue.g_entry\[7\].entry_id\[3\]$_DFF_P_/SE does not have access point

.. list-table::
   :header-rows: 1

   * - Trial
     - Wires removed before the route
     - First pass at the stop
   * - a
     - the 283 nets of the changed cells and the 5,705 nets of the 2,406 cells beside them; then, in the
       same session, the named net (net12552) and the route again
     - 11,640 violations; the second route reached 18,364 at half its first pass and was stopped
   * - b
     - the 283 nets of the changed cells, with every new or resized cell kept one site from its neighbours
     - 1,715 violations at 60%, then the same stop

Pin access run alone on the routed database (``pin_access``) gives that pin a preferred access point
and leaves no signal pin without one, and the pin's net (``net12552``, a ``scan_en`` branch of 30
loads) keeps its access point through the slew repair and the swaps (hold repair and legalization
were not checked), so the cause lies in the router's incremental
run and was not found. The stage now follows the recipe that served on another block: when the router
names a pin, the stage lists the pin's net and exits, and make starts it again from the routed
database with that net's wires removed too, at most three times.

Global and detailed route
-------------------------

Global route: 0 overflow after 11 extra iterations, M2 demand 229,370 (run 12: 286,860), M3 312,080
(340,345), 1,033,733 um of wire, setup -29.3 ps and hold +5.0 ps after repair, 2,127 delay cells
(216.7 um2, 400 on the way to a scan data input; run 12 ended with 6,836, 697.6 um2, 5,554), no clock
leaf over 28 um (run 12: 27 gated leaves over 60 um).

Detailed route: 0 violations in 2 h 43 min on 8 threads, against 2 h 40 min for run 12, so the
derates did not shorten it. Passes::

    [INFO DRT-0199]   Number of violations = 33779.   (run 12: 36502)
    [INFO DRT-0199]   Number of violations = 5202.    (run 12: 6537)

The first pass still left 7,932 eolKeepOut, 5,054 recheck and 1,721 shorts on M2, so the router's time
goes to pin access in the dense bins, not to routing capacity. The per-pass reports are in
``build/flow/reports/11_route/route_drc.rpt-N.rpt``. Cell padding or a local density bound in placement
is the next change for this class.

Extracted (the flow's own extraction): setup -77.7 ps at SS, hold +11.3 ps at SS and -2.0 ps at FF.

Timing change stage on run 13
-----------------------------

The routed stage (with the restart on DRT-1231) was stopped so that a swaps-only stage could give a
whole sign-off run in the session, but the swaps-only stage of 134f9cf also routes after its
incremental global route and stopped with DRT-1231 on another scan enable pin::

    [ERROR DRT-1231] Pin u_lock_table.g_waiter\[0\].id\[0\]$_DFF_P_/SE does not have access point

Run 13 has therefore no final database and no sign-off run. Its setup of -77.7 ps after extraction,
worse than run 12's -19.5 ps, needs the timing change stage, which is open.
