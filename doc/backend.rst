Back end
========

The placed vault controller is taken through scan stitching, the clock tree, global and detailed
routing, a timing change and a clock skew stage on the routed database and fill to a GDS in stages of their own. Each stage reads the database of the one
before from ``build/flow`` and writes its own there, and ``make`` reruns a stage only when the
content of its script, its settings or its input database has changed.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Script
     - Reads
     - Writes
   * - scan chains
     - ``flow/scan_stitch.tcl``
     - ``7_placed.odb``
     - ``8_stitched.odb``, ``scan_chains.tsv``
   * - clock tree
     - ``flow/cts.tcl``
     - ``8_stitched.odb``
     - ``9_cts.odb``
   * - global route
     - ``flow/global_route.tcl``
     - ``9_cts.odb``
     - ``10_global_route.odb``
   * - detailed route
     - ``flow/detail_route.tcl``
     - ``10_global_route.odb``
     - ``11_route.odb``
   * - timing change, repair
     - ``flow/eco_repair.tcl``
     - ``11_route.odb``, ``11_route.spef``
     - ``12_eco_repair.odb``
   * - timing change, route
     - ``flow/eco_route.tcl`` (by ``flow/run_eco.sh``)
     - ``12_eco_repair.odb``
     - ``12_eco.odb``
   * - timing change, second round
     - ``flow/extract.tcl``, ``flow/eco_repair.tcl``, ``flow/eco_route.tcl``
     - ``12_eco.odb``, ``12_eco.spef``
     - ``12_eco.spef``, ``13_eco_repair.odb``, ``13_eco.odb``
   * - clock skew
     - ``flow/extract.tcl``, ``flow/clock_skew.tcl``
     - ``13_eco.odb``
     - ``13_eco.spef``, ``14_skew.odb``
   * - finish
     - ``flow/finish.tcl``
     - ``14_skew.odb``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``

``make routed`` builds the design to ``11_route.odb`` and ``make final`` to the GDS. Every script
takes its database from ``INPUT`` and writes ``OUTPUT`` (the finish stage writes into
``OUTPUT_DIR``). The scan stage also takes ``CHAINS``, and the routing stages ``REPORTS``
(``build/flow/reports/<stage>``). The stages that time the design take the functional
constraints from ``SDC``. The scan stage loads the slow (SS) Liberty alone, and the clock tree and
routing stages load the slow and the fast (FF) Liberty as two corners. The register files have a
typical view only, which both corners use. The settings of these stages are in
``flow/backend_settings.tcl``, and the corners in ``flow/corners.tcl``.

Scan chains
-----------

Every scan flop that a clock reaches is stitched into one of eight chains. The order follows the
clock tree that will be built, so that neighbouring hops share a leaf and see little skew. Before the
tree, a flop's clock net is either the clock port's own net (a free flop) or the output of a clock
gate. The flops of each clock gate follow one another, each the nearest one left to the last,
starting from the one nearest to where the chain stands. The free flops and the clock gates (each
at the centre of its flops) are ordered by tiles of 20 um, about the size of a free leaf, in a
serpentine over the rows of tiles from south to north, and over the rows of cells inside a tile. The
order of ``core_clk`` is cut into seven bands, chains 0 to 6, and the flops of ``apb_clk`` form
chain 7. No chain mixes clocks. Each chain runs from ``scan_in[n]`` through the SI pins and QN
outputs to the buffer that drives ``scan_out[n]``, which the RTL ties low. That buffer is moved
from the tie net onto the last QN.

Run 12 stitched a serpentine over the rows, which put 9,532 of the 16,805 hops between flops on
different clock nets, and 5,554 of its 6,836 delay cells on the way to a scan data input. On the
same placement the order by clock gate has 287 such hops, and 78.3 mm of hop wire against 86.1.

.. list-table:: Chains of the first pass
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 5
     - ``core_clk``
     - 2,372
   * - 6
     - ``core_clk``
     - 2,380
   * - 7
     - ``apb_clk``
     - 219

The 49 spare flops are left out, because their clock and every input are on a tie cell.

SDFH has only an inverted output, so every hop inverts. A bit shifted in is held inverted by every
odd position of the chain. The bands are cut to an even length, so that ``scan_out`` gives back
the bits of ``scan_in`` uninverted. In functional operation ``scan_out`` must stay at 0, so the
last QN of each chain passes an AND2 with ``scan_en`` ahead of the port buffer. A chain of odd
length (chain 7) has an INVx2 ahead of that gate, so that it too gives the bits uninverted.

The first stage of a two-flop synchronizer (``stage1`` of ``sync_2ff``) is kept in its chain, so
that it is shifted like every other flop, but it never ends a chain. A first stage that drives
``scan_out`` would feed a port besides its second stage, which the crossing check does not allow.
Inside a chain it feeds only SI pins, which do not count in functional mode because ``scan_en`` is
held at 0 there. When the order leaves a first stage at the end, it is moved to the end of the
chain minus one place.

``scan_en`` reaches about 17,000 SE pins. The functional constraints hold it at 0, so placement's
port buffering passes over it. The scan stage frees it, puts a buffer at its port
(``scan_en_port_buf`` and a number, inserted as a BUFx4), so that the port's net drives that buffer alone, and runs
``repair_design``, which sizes that buffer, builds the tree below it and buffers the new hops, and then
legalizes the cells. Every slew repair, from placement to global route, also puts
repeaters on wires longer than 80 um. Run 23's worst path at global route had a BUFx12f driving
132 um to a single gate (170 ps), which no repair had buffered. Before that, every load of a tie cell gets a tie cell of its
own next to it (``repair_tie_fanout``), because synthesis left one TIEHI driving the 1,025 write
mask pins of all the register files. The tied pins of each register file then share one tie cell
for each run of up to 16 neighbouring pins, 70 ties in all instead of 1,096. A pair of register
files faces a channel that has no rows, so a tie cell lands in the nearest row, which for the
middle pair is beyond the other macro: run 24 had the 200 ties of ``u_header_ram`` and
``u_descriptor_ram`` in a strip 2 um wide east of ``u_header_ram``, each net crossing that macro on
M6 (its M1 to M4 are blocked), and 11 of its last 15 route violations lay on those nets. The pins of
a run lie 0.096 um apart on one macro edge, so a short wire along the edge joins them.

The chain order is written to ``build/flow/scan_chains.tsv``, one line for each flop, with a
header line:

.. list-table:: Columns of the chain file
   :header-rows: 1

   * - Column
     - Content
   * - ``chain``
     - chain number, the index of ``scan_in`` and ``scan_out``
   * - ``position``
     - place in the chain, 0 next to ``scan_in``
   * - ``instance``
     - instance name as in the database
   * - ``clock``
     - ``core_clk`` or ``apb_clk``
   * - ``inverted``
     - 1 where the flop holds the shifted bit inverted

The last line of each chain names its ``scan_out`` port at the position after the last flop, with
``inverted`` 0.

``scripts/check_scan_chains.tcl`` holds a database to the chain file (``DB`` and ``CHAINS``). It
traces every SI pin and every ``scan_out`` port back through the buffers and inverters that repair
may have added, and through the gate with ``scan_en``. It fails unless each flop is fed by the one
before it (the first by its ``scan_in``), each flop holds the bit with the polarity that the file
gives, ``scan_out`` gives the bits uninverted and passes exactly one gate with ``scan_en``, and no
chain ends on a first stage.

The stage stops on a scan flop clocked by both clocks, on a scan flop without a clock that is not
a spare, on a chain flop whose SE is not on ``scan_en``, on a chain that ends on a first stage, and
when the chains do not hold every clocked scan flop.

Clock tree
----------

The tree is built for ``core_clk`` and ``apb_clk`` with BUFx12 (LVT) at the root and in every
level, with clock wires estimated on M5 (19 ohm/um, against the platform's default of 51) and
sink clustering on. Dummy loads are left out, because the builder stopped on them with CTS-0118
(no master for INVx3_ASAP7_75t_L).

The register files' clock pins (``wclk`` and ``rclk``) are taken off their net before the tree is
built, because the builder would otherwise give them a macro tree of their own and clock them well
ahead of the flops. After the tree, each register file is given a BUFx12 of its own, placed at the
mouth of its channel 2 um below the macro and fed from the parent net of the leaf that lies nearest
to its clock pins. Its two clock pins are on that buffer's output. A leaf that drove the macro pins
directly (25 fF each, about 40 um away) was 200 ps late.

Under a clock gate the builder makes a small H-tree whose leaves take whatever sinks fall in their
quadrant, however far apart. In run 12 the flops of one bank queue entry lay up to 150 um apart,
172 gated leaves had sinks more than 30 um apart, and one leaf of 8 flops over 57 um on one BUFx12
gave 86.6 ps of clock slew at TT against the specification's 60 ps. After the tree, every leaf whose
sinks lie more than 25 um apart (Manhattan) is cut along the longer side of its sinks' box at the
median until each part is within 25 um (``flow/clock_leaves.tcl``). The first part keeps the leaf's
buffer, moved to its centre, and every other part gets a buffer of the same master at its centre,
fed from the same parent net, so that every sink keeps its depth in the tree. The free leaves that
the builder clusters stay under the bound. ``scripts/report_closure.tcl`` gives the spread of every
leaf of a database.

Once the tree is placed, the constraints are read again with ``::clock_tree_built`` set, which
propagates the clocks and adds the reference pins of the port budgets. Setup is then repaired at
the slow corner to a margin of 40 ps, with ``scan_en`` held at 0 as in functional mode. Run 23
used 20 ps, and its global routes read the worst paths of the vault pick about 100 ps slower than
the placement estimate after the tree. Hold is
repaired at the fast corner to a margin of 5 ps in two rounds, first with ``scan_en`` held and then
with it freed, so that the hops of the chains (QN to SI) get their hold buffers too. With
``scan_en`` free its tree reads about -2.2 ns of setup, and hold repair then no longer guards the
setup of other paths. In run 13, with one round, it put delay cells of 200 ps on the register files'
write pins and left -37.7 ps of setup. On the placement of run 14 one round left -99.3 ps, and the
two rounds leave +20.2 ps with 5 of the delay cells in the second round. Both repairs stop at 80% utilization, and
neither uses the cells that synthesis is barred from, except that hold repair may use the delay
cells HB1xp67 to HB4xp67. A hop from QN to SI at the fast corner needs 10 to 20 ps more than the
flop's clock-to-output gives (12.8 ps of library hold time and 10 ps of clock uncertainty), which
took chains of BUFx2 where a single delay cell serves. The constraints are read once more for the
final figures.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the supply mesh. The
global router derates M2 by 55%, M3 by 45%, M4 by 25% and M5 to M7 by 10% (45%, 35% and 20% up to
run 12). M2 holds the cells' pins
and most short wires, and with the platform's flat 25% the detailed router of run 10 spent most of
its 2 hours and 42 minutes on M2 spacing. On the clock tree database of run 12, with a buffer at
every input, 55% on M2 (40%, 25% and 15% above) and the flat 25% both still had overflow after 30
of the router's extra iterations, while these derates converged after 11, with 16% less demand on
M2 than run 10. The detailed router of run 12 still took 2 hours and 48 minutes, with a shorter
first pass but long second and third ones. The global route stage fails if
global routing leaves any overflow. On the global routes, slew and capacitance are repaired with a
slew margin of 20%, setup at the slow corner to a margin of 40 ps and hold as in the clock tree
stage, in two rounds. The setup margin covers the 35 ps by which extraction read run 10 worse than its global
routes. The cells that repair adds or resizes are legalized and their nets routed again
incrementally. Legalization there may move a cell 30 um across and 40 um up or down, since a repeater
that the slew repair puts on a long wire over the macro row can lie 34 um above the nearest row, beyond
the legalizer's default of 100 rows (run 25's first try). An incremental route that ends with overflow
is followed by a global route of the whole design, which fails the stage if it leaves overflow too. The delay cells and the legalization after them can cost setup on the new routes (run 14
went from +21.7 ps to -101.7 ps, through a delay cell driving 23 um to a register file's read address),
so a stage of its own (``flow/route_timing.tcl``) repairs setup and then hold once more on those
routes, and then slew, because a delay cell driving 20 um in run 23 read 330 ps at global route and
409 ps once extracted, over the limit of 320 ps. Setup is repaired once more after that slew repair,
since its repeaters on long wires cost setup too (run 25's first try: from +24.5 ps to -21.3 ps), and
the slew repair sizes some delay cells to buffers, so a last hold round in both modes follows. It writes its database and then fails if the
setup slack at the slow corner is worse than 5% of the ``core_clk`` period (55.6 ps), so that
detailed routing is started only on a design within reach of closure. Detailed routing runs on
8 threads and at most 20 passes. A few violations can hold for many passes (run 12: two through 20
passes, run 14: seven from its seventh pass on, at 4 to 5 minutes a pass), while run 24's were still
falling at 12 passes; so the nets named in what the passes leave lose their wires and are routed again from scratch, in up to two clean-up
rounds, and the count left is written to ``route_violations_left.txt`` for sign-off's DRC to judge.
Clock nets shorter than 20 um lose the tree's double spacing rule before the route. Four of run 14's
held violations were on such nets, the roots of the queue entries' gated clocks, whose wider spacing
found no room between the queues' flops and the supply vias; a net that short gains nothing from it.
The timing change stage bounds its route and cleans up in the same way. The kit has no antenna rules, so ``repair_antennas`` and ``check_antennas`` find
nothing, and their reports are kept for the record. After the routed database is written,
parasitics are extracted with the platform's rules, written as a SPEF and read for each corner,
for the stage's timing reports.

Timing change on the routed database
------------------------------------

The last timing misses are mended on the routed database rather than by routing again. The stage
reads a SPEF of the routed database, written by ``flow/extract.tcl`` in a session of its own
(``make build/flow/11_route.spef``), because ``extract_parasitics`` drops the router's patches
from the database in memory, and a detailed route after it found over a million violations. Before
extracting, every flow script sets the platform's via resistance on the cut layers (17.2 ohm a cut
on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 above), which the technology LEF leaves out.
With it, the flow's extracted timing of run 10 equals sign-off's.

The stage repairs setup at the slow corner and hold at both corners, each to a margin of 5 ps, first
by threshold-voltage swaps (``flow/vt_swap.tcl``). The kit's cells of the three threshold voltages
share footprint and pins, so a swap keeps every wire. For setup, each round takes the worst path of
every endpoint under the margin and moves its slowest driving cell one threshold voltage faster (R to
L, L to SL), if that cell's output keeps 10 ps of hold slack. For hold, each round takes the worst path
of every endpoint under the margin at either corner and moves the driving cell with the most setup
slack at its output one threshold voltage slower (SL to L, L to R), if that slack is over 20 ps; on a
chain hop the only such cell is the launching flop. Hold is swapped in functional mode first and then
with ``scan_en`` free, as in the clock tree stage. The swaps are made on the database
(``swapMaster``), which the timer follows, before the incremental global route starts: with it, the
nets of a cell that ``repair_timing`` swapped lost their wires at its end, and a route would have been
needed.

The stage adds and resizes cells (``eco_new_cells`` in ``flow/eco_repair.tcl``) only when the database
must be routed anyway or when only buffers can mend it: when some net of two pins or more has no wire,
as after the late change's logic stage, or when the extracted wires break the slew limit at some
corner, as on four long nets of run 19 (24 pins). It then repairs slew and capacitance
(``repair_design``), setup by sizing if the swaps left a miss (rebuffering needs global routes that a
routed database no longer holds, RSZ-0074), and hold with delay cells for what the swaps left. The
cells that were added or took another footprint are legalized with every other cell locked in place
and two sites from their neighbours, the wires of their nets are removed, and the changed nets are
routed globally and incrementally, with congestion allowed because the detailed routes fill M2, and by
the route part below. The timer reads the old parasitics of a net that a buffer has split until the
next extraction, so the stage's own count of pins over the slew limit after ``repair_design`` is not
the result; the route's extraction and sign-off are. Setup and hold go to swaps first so that as few
cells as possible are routed: run 19's route of 73 changed cells, 63 of them delay cells, stopped with
DRT-1231 in its third pass, while run 20's route of 18 changed cells passed five passes without it.
The stage lists every change in ``eco_changes.tsv``.

The stage has two parts. The repair part (``flow/eco_repair.tcl``) does all of the above and writes
``12_eco_repair.odb``, the names of the changed cells and its list of changes. The route part
(``flow/eco_route.tcl``, started by ``flow/run_eco.sh``) routes that database. When the router stops
with DRT-1231, a pin without access point, ``flow/run_eco.sh`` starts the route part again, at most
three times, with the changed cells beside that pin placed further away, so that a stopped route does
not repeat the repair. The nets named as an instance (the tree's leaf-split buffers give a buffer and
its net one name) are renamed in the extraction's session before its SPEF is written and in the repair
part before that SPEF is read (``flow/net_names.tcl``). Before this, the SPEF's name map held each such
name once for both, and the timer dropped the net's nodes as pins of the buffer (STA-1652, over a
thousand warnings on run 18's routed SPEF).

``repair_design`` works to 10% under the slew limit (``eco_slew_margin``), because the route part
routes every net again and a wire near the limit can come out over it. On run 18's extracted wires, 24
pins were over 320 ps at SS, 50 over 304 ps and 92 over 288 ps (a probe with ``set_max_transition`` on
the detailed route stage's database and SPEF). For this repair the stage bars the flow's unused cells
and the delay cells (``dont_use_cells`` and ``hold_cells``), and frees ``scan_mode`` and ``scan_en``
of their case analysis. Run 22 had neither: ``repair_design`` skipped the two nets that carry the
inverted ``scan_mode`` (an INVx1 driving 6 loads over 89 um, and a BUFx2 driving 10 loads over 218 um),
whose value the constraints fix, and it took HB1xp67 delay cells as buffers; after the route 25 pins
were over the limit, all on those four nets. The same repair with both changes, on run 18's database
and SPEF, found 34 violations and added 24 buffers (BUFx2 to BUFx16f) in 29 nets and resized 8 cells,
after which the timer counted no pin over the limit, and hold repair then added 4 delay cells for the
-21.3 ps at FF that resizing 4 delay cells to buffers had left.

Once a cell has been added or resized, the route part removes the wires of every signal net and routes
the whole design again from its global routes, with the non-default rules as the detailed route stage
left them; placement, the clock tree and the global routes stay. The router's passes visit the whole
die whatever they route: a first pass of a change route took about as long as the detailed route
stage's first pass over the whole design (31 and 32 minutes in runs 21 and 18), so a whole route costs
about the same time as a partial one, and it is the route that has ended clean. Runs 16 to 21 routed
only some nets and kept the wires of the others, whose guides were set aside while the router worked
(``route_only`` in ``flow/route_violations.tcl``; the router routes every net that has guides, wired
or not, and keeps the wires of a net without guides). None of them ended clean:

* Runs 12, 13, 18 and 19 stopped with DRT-1231 on pins of unchanged flops whose nets kept their wires:
  three scan enable pins and one D pin (``u_datapath.u_atomic_unit.hold4[70]``). Each such pin crosses
  the edge between two of the router's worker boxes, by a sliver of 4 to 29 nm on the side away from
  its preferred access point; that this is the cause is likely but not shown, since 37,441 of the
  86,880 wired nets have such a pin at one of the first three passes' offsets and most did not stop the
  router. Removing the wires of every scan enable leaf net let runs 20 and 21 route without a stop.
* Kept with their wires, the nets under the tree's non-default rule gave about 790 M1 and M2 spacing
  violations against the supply rails at clock pins in both tries of run 17 (171 of the 172 nets, with
  or without guides), and 775 of 806 in run 18 with the rule taken off, while ``drt::check_drc`` over
  the whole die found none on the database before the route.
* Freed of their rule and wires, as in run 21, those nets (the gated-clock roots ``clknet_0_*`` of the
  lock table's waiter fields and the bank queues' entries) held the last violations: 18 after 13
  bounded passes (3 h 8 min), then 752, 88, 60, 57, 44 and 44 in the first clean-up round, all 20 um or
  more from every changed cell, until the run was stopped.

Because the route moves every wire, the stage runs a second time on the first round's database and a
SPEF of it (``12_eco.spef``, ``13_eco_repair.odb``, ``13_eco.odb``): threshold voltage swaps mend the
setup and hold that the new wires leave, and the second round adds cells, and so routes the design
again, only if some net has no wire or some pin is over the slew limit. The late change runs the same
two rounds under ``build/eco/flow`` (``2_eco_repair.odb`` and ``2_eco.odb``, then ``2_eco.spef``,
``3_eco_repair.odb`` and ``3_eco.odb``), followed by the clock skew stage below.

The route is bounded at 12 passes, and the nets of the violations left
are routed again from scratch in up to two clean-up rounds, with the guides of every other wired net set
aside. The route part also runs ``pin_access`` before the route and places changed cells again further
from any pin without an access point, counting the pins that an earlier attempt's router named among
them.

Clock skew on the routed database
---------------------------------

The last stage before finish (``flow/clock_skew.tcl``; ``13_eco.spef`` and ``14_skew.odb`` on the
frozen level, ``3_eco.spef`` and ``4_skew.odb`` on the late change) moves clock edges rather than data
paths, by threshold voltage swaps of clock tree cells, which keep every wire. It serves the two misses
that the timing change stage cannot mend with swaps on the data path: a setup path whose every stage is
already SLVT, and a register on a port path whose clock arrives too far from the mean arrival of
core_clk's registers (the clocks bar is 5% of the period, 55.55 ps, at every corner).

A register's clock path is the chain of buffers, inverters and clock gates from its clock pin back to
the clock port. For a register on a port path that is more than the bar less 3 ps from the mean at
either corner, each cell of its own clock path is tried one threshold voltage slower (when the register
is early) or faster (when it is late). For a setup endpoint under 3 ps at the slow corner, each cell on
the capture register's clock path that the launch register does not share is tried one threshold
voltage slower, and each cell on the launch path that the capture register does not share one faster.
Every trial is timed on the whole design and undone; of an endpoint's trials the one that improves the
endpoint most is kept, provided that the design's worst setup slack does not fall, that hold at both
corners stays at 5 ps or where it was, also with ``scan_en`` free for the chain hops, and that no port
register goes past the bar less 3 ps. The clock paths of the registers that the constraints take as the
reference of the port budgets are not touched, since a swap there would move every budget. The port
registers are those whose D is reached from an input, or whose output reaches an output, through logic
alone, the scan ports included: sign-off's clocks check counts the first register of each chain in the
functional mode too. The stage lists its swaps in ``clock_skew_changes.tsv``.

Finish
------

Every free site is filled with FILLER and FILLERxp5 cells of the same threshold voltage as the
implant around it. The tap cells stay in place. The stage writes ``final.odb``, ``final.def`` and
the netlist ``final.v``, and streams ``final.gds`` with KLayout from the DEF and the kit's cell
GDS. The technology file is a run-time copy of the platform's, written next to the DEF with
absolute LEF paths, so that the vias are found wherever the DEF is streamed from. Its layer map is
the platform's. The register files have no layout in the kit, so their cells are allowed to stay
empty (``GDS_ALLOW_EMPTY`` set to ``fakeregfile.*``) and are checked as black boxes.

Scan shift and reset simulation
-------------------------------

Two simulations in Icarus check the netlist that the flow writes (``build/flow/final.v``) with
the kit's Verilog cell models and the behavioural models of the register files. The cell models
are run-time copies under ``build/scansim``, in which the LVT and SLVT cells take the models of
their RVT counterparts and every flop and latch output is delayed by 10 ps. Without that delay a
flop on a deeper branch of the zero-delay clock tree takes the bit that its neighbour has just
shifted out.

``scripts/scan_shift_sim.sh`` reads the netlist and its chain file (``NETLIST`` and ``CHAINS``,
or ``--netlist`` and ``--chains``, by default ``build/flow/final.v`` and
``build/flow/scan_chains.tsv``) and generates its testbench from the chain file with
``scripts/scan_shift_tb.py``. ``scan_mode`` and ``scan_en`` are held at 1, as in the shift
constraints. ``scan_en`` selects SI in every flop and opens every clock gate, and ``scan_mode``
only holds the synchronized resets off. Both clocks run at 10 ns, ``apb_clk`` 3 ns behind
``core_clk``, and each chain is shifted on its own clock. Every ``scan_in`` takes a pseudo-random
pattern of its own, 200 bits longer than the longest chain, and each ``scan_out`` must give its
pattern back uninverted after exactly the chain's length in shifts and on every shift after that.
In each chain 12 flops (the first two, the middle one, the last two and seven drawn at random) are
read by their instance names on each of the last 16 shifts. The flop at position p must hold the
bit that entered p + 1 shifts earlier, inverted where the chain file says.

``scripts/reset_x_sim.sh`` drives every input to 0 except the clocks and resets, with
``scan_mode`` and ``scan_en`` at 0, and runs ``core_clk`` at 1.111 ns and ``apb_clk`` at 10 ns.
Both resets are held low for 16 cycles of ``apb_clk`` (144 of ``core_clk``), which settles both
synchronizers and every synchronously reset flop, and are released off the clock edges. From the
release on, for 3,000 cycles of ``core_clk``, every change of a control output and every clock edge
is sampled, and a single X or Z on a control output fails the check. The window covers start-up,
so ``sw_req_ready`` rises in it (cycle 560 on the RTL). ``--rtl`` runs the same testbench on the files that
``design.json`` lists.

.. list-table:: Outputs of the reset check
   :header-rows: 1

   * - Outputs
     - Checked
     - Reason
   * - ``sw_req_ready``, ``sw_req_unlock_ready``, ``sw_rsp_valid``, ``phy_wr_valid``,
       ``phy_cmd_code``, ``apb_pready``, ``apb_pslverr``
     - no X or Z in the window
     - defined in and after reset (Vault controller interface, Resets)
   * - ``scan_out``
     - no X or Z in the window
     - 0 in functional operation (Vault controller interface, Scan)
   * - ``phy_cmd_bank``, ``phy_cmd_addr``
     - reported
     - qualified by ``phy_cmd_code``, which is NOP
   * - ``sw_rsp_flit``, ``phy_wr_data``, ``apb_prdata``
     - reported
     - qualified by their valid or by ``apb_pready``

The register files are not reset, and their read data is X until a word is written. So
``sw_rsp_flit`` and ``phy_wr_data`` are X all through the window. Of the register files only the
descriptor RAM reaches a control output (through flops, found by a fan-in trace of the RTL in
yosys), and with idle inputs no X from it reaches one.

Both scripts exit 1 on a miss and 2 when the check cannot run (a missing file or tool, a build
failure, a time-out or output that does not parse). ``--bad-case`` builds a broken copy of the
input under the output folder, runs the check on it and passes only when the check exits 1 on the
expected chain or output.

.. list-table:: Bad cases
   :header-rows: 1

   * - Case
     - Copy
     - Caught by
   * - ``scan_shift_sim.sh --bad-case swap-si``
     - netlist with the SI nets of chain 0 positions 100 and 200 swapped
     - chain 0, 106 of 209 ``scan_out`` bits and 78 of 192 probe reads wrong
   * - ``scan_shift_sim.sh --bad-case swap-lines``
     - chain file with the instances of chain 3 positions 1 and 2 swapped
     - chain 3, 7 of 192 probe reads wrong (position 1)
   * - ``reset_x_sim.sh --rtl --bad-case no-reset``
     - RTL with the reset of ``init_done_q`` in ``bank_sched`` removed
     - both ready outputs X from 164 ns to the end of start-up (927 samples)

The netlists were written from ``9_cts.odb`` of the first pass and from ``8_stitched.odb`` of
the current scan stage, each with its own chain file, and run on a machine shared with other
runs. The first pass has chains 0 to 5 of 2,372 flops, chain 6 of 2,380 and chain 7 of 219,
shifted 2,580 times. The current stage has chains 0 to 5 of 2,370, chain 6 of 2,376 and chain 7
of 219, shifted 2,576 times, and no clock tree yet.

.. list-table:: Results
   :header-rows: 1

   * - Check
     - Netlist
     - Build
     - Run
     - Result
   * - scan shift
     - ``9_cts.odb``
     - 19 s
     - 728 s
     - pass, no mismatch on ``scan_out`` or on the 96 probed flops
   * - scan shift
     - ``8_stitched.odb``
     - 11 s
     - 633 s
     - pass, no mismatch on ``scan_out`` or on the 96 probed flops
   * - reset
     - ``9_cts.odb``
     - 15 s
     - 111 s
     - fail, ``scan_out[6:3]`` X through the window
   * - reset
     - ``8_stitched.odb``
     - 12 s
     - 92 s
     - pass, ``scan_out`` at 0
   * - reset
     - RTL
     - 1 s
     - 15 s
     - pass

The first pass predates the gate of ``scan_out`` with ``scan_en``. Its ``scan_out`` follows the
last flop of each chain in functional operation, and the last flops of chains 3 to 6
(``open_row``, ``entry_id`` and ``col`` registers) have no reset, so those bits stay X.

Neither check covers timing, since both run in zero delay (the hops' hold is left to the timing
analysis), nor capture, and the order of a chain is read only at the probed positions. The reset
check drives idle inputs only and does not reset the APB side alone.

Verilator, which is two-state, was tried for the shift with the same models, their timing-check
nets tied to the pins. Verilation took 5 minutes and the C++ build had not finished 13 minutes
later on two jobs, so the shift stays in Icarus.
