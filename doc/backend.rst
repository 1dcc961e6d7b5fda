Back end
========

The placed vault controller is taken through scan stitching, the clock tree, global and detailed
routing, a timing change and a clock skew stage on the routed database, and fill to a GDS, each in a
stage of its own. Each stage reads the database of the one before from ``build/flow`` and writes its
own there, and ``make`` reruns a stage only when the content of its script, its settings or its input
database has changed.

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
   * - global route, second round
     - ``flow/route_timing.tcl``
     - ``10_global_route.odb``
     - ``10_route_timing.odb``
   * - detailed route
     - ``flow/detail_route.tcl``
     - ``10_route_timing.odb``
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
``OUTPUT_DIR``). The scan stage also takes ``CHAINS``, and the routing, timing change and clock skew
stages ``REPORTS`` (``build/flow/reports/<stage>``). The stages that time the design take the
functional constraints from ``SDC``. The scan stage loads the slow (SS) Liberty alone, and the clock
tree and later stages load the slow and the fast (FF) Liberty as two corners. The register files have
a typical view only, which both corners use. The settings of these stages are in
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
outputs to the buffer that drives ``scan_out[n]``, which the RTL ties low. That buffer is taken off
the tie net and fed from the last QN through the gate described below, and a tie cell left without a
load is removed.

The 49 spare flops are left out, because their clock and every input are on a tie cell.

SDFH has only an inverted output, so every hop inverts. A bit shifted in is held inverted by every
odd position of the chain. The bands of ``core_clk`` are cut to an even length, and the last band
takes the rest of the order. In functional operation ``scan_out`` must stay at 0, so the last QN of
each chain passes an AND2 with ``scan_en`` ahead of the port buffer. A chain of odd length (chain 7,
and chain 6 when the rest of the order is odd) has an INVx2 ahead of that gate, so that every
``scan_out`` gives back the bits of ``scan_in`` uninverted.

The first stage of a two-flop synchronizer (``stage1`` of ``sync_2ff``) is kept in its chain, so
that it is shifted like every other flop, but it never ends a chain. A first stage that drives
``scan_out`` would feed a port besides its second stage, which the crossing check does not allow.
Inside a chain it feeds only SI pins, which do not count in functional mode because ``scan_en`` is
held at 0 there. When the order leaves a first stage at the end, it is moved to the end of the
chain minus one place.

``scan_en`` reaches about 17,000 SE pins. The functional constraints hold it at 0, so placement's
port buffering passes over it. The scan stage frees it and ``scan_mode`` of their case analysis, puts a
buffer at its port (``scan_en_port_buf`` and a number, inserted as a BUFx4), so that the port's net
drives that buffer alone, and runs ``repair_design``, which sizes that buffer, builds
the tree below it and buffers the new hops. Every slew repair from placement to the second round of
global routing also puts repeaters on wires longer than 80 um, because a long wire that no repair had
buffered was the worst path of run 23 at global route.

``repair_design`` builds the scan enable tree as a chain of large buffers, each driving 50 to 90 SE
pins over about 25 um, and once routed such nets can come out over the slew limit where their global
routes were not (109 pins of run 29, up to 399 ps against 320 ps). The stage therefore bounds the leaves
of the tree. The loads of each tree net, the chain's buffers left out, are cut at the median along the
longer side of their box until a part holds at most 24 pins in a box of at most 15 um width plus height,
and every part but the first gets a BUFx4 of its own at its centre (``scan_enable_leaf_`` and a
number), fed from the same net. ``repair_design`` runs once more, and the cells are then legalized.
The stage stops if no tree net was cut.

Before ``repair_design``, every load of a tie cell gets a tie cell of its own next to it
(``repair_tie_fanout``), because synthesis leaves one TIEHI driving the 1,025 write mask pins of all
the register files. The tied pins of each register file then share one tie cell, that of the run's
middle pin, for each run of up to 16 neighbouring pins, 70 ties in all instead of 1,096. The pins of a
run lie 0.096 um apart on one macro edge, so a short wire along the edge joins them. With a tie cell
for every pin, the ties of a pair of register files that faces a channel without rows land beyond
the pair's other macro, and in run 24 their nets held 11 of the last 15 route violations.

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

``scripts/check_scan_chains.tcl`` holds a database to the chain file (``DB`` and ``CHAINS``), and
``make scan-check`` runs it on ``final.odb``. It traces every SI pin and every ``scan_out`` port back
through the buffers, delay cells and inverters that repair may have added, and through the gate with
``scan_en``. It fails unless the file holds eight chains, each flop is fed by the one before it (the
first by its ``scan_in``), each flop holds the bit with the polarity that the file gives, ``scan_out``
gives the bits uninverted and passes exactly one gate with ``scan_en``, and no chain ends on a first
stage.

The stage stops on a scan flop clocked by both clocks, on a scan flop without a clock that is not
a spare, on a chain flop whose SE is not on ``scan_en``, on a chain that ends on a first stage, and
when the chains do not hold every clocked scan flop. It also stops when the port's net of
``scan_en`` drives more than its buffer, and when no register file pin is on a tie cell.

Clock tree
----------

The tree is built for ``core_clk`` and ``apb_clk`` with BUFx12 (LVT) at the root and in every
level, with clock wires estimated on M5 (19 ohm/um, against the platform's default of 51) and
sink clustering on. Dummy loads are left out, because the builder stops on them with CTS-0118
(no master for INVx3_ASAP7_75t_L).

The register files' clock pins (``wclk`` and ``rclk``) are taken off their net before the tree is
built, because the builder would otherwise give them a macro tree of their own and clock them well
ahead of the flops. After the tree, each register file is given a BUFx12 of its own, placed at the
mouth of its channel 2 um below the macro and fed from the parent net of the leaf that lies nearest
to its clock pins. Its two clock pins are on that buffer's output. The buffer is its own because a
leaf that also drives the macro pins (25 fF each, about 40 um away) comes out 200 ps late.

Under a clock gate the builder makes a small H-tree whose leaves take whatever sinks fall in their
quadrant, however far apart, and a wide leaf gives too much clock slew (86.6 ps at TT on a leaf of
8 flops over 57 um in run 12, against the specification's 60 ps). After the tree, every leaf whose
sinks lie more than 25 um apart (Manhattan) is cut along the longer side of its sinks' box at the
median until each part is within 25 um (``flow/clock_leaves.tcl``). The first part keeps the leaf's buffer, moved to its
centre, and every other part gets a buffer of the same master at its centre (``clock_leaf_split_``
and a number), fed from the same parent net, so that every sink keeps its depth in the tree. A leaf
that a clock gate drives directly is reported and left as built. The free leaves that the builder
clusters stay under the bound. ``scripts/report_closure.tcl`` gives the spread of every leaf of a
database.

Once the tree is placed, the constraints are read again with ``::clock_tree_built`` set, which
propagates the clocks and adds the reference pins of the port budgets. Setup is then repaired at
the slow corner to a margin of 40 ps, with ``scan_en`` held at 0 as in functional mode, because the
global routes of run 23 read the worst paths about 100 ps slower than the placement estimate after
the tree. Hold is repaired at the fast corner to a margin of 5 ps in two rounds, first with
``scan_en`` held and then with it freed, so that the hops of the chains (QN to SI) get their hold
buffers too. The functional paths go first because with ``scan_en`` free its tree reads about
-2.2 ns of setup, and hold repair then no longer guards the setup of other paths. Both
repairs stop at 80% utilization, and neither uses the cells that synthesis is barred from, except
that hold repair may use the delay cells HB1xp67 to HB4xp67. A hop from QN to SI at the fast corner
needs 10 to 20 ps more than the flop's clock-to-output gives (12.8 ps of library hold time and 10 ps
of clock uncertainty), which a single delay cell covers where BUFx2 cells would take a chain. The
cells are then legalized, and the constraints are read once more for the final figures.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the supply mesh. The
global router derates M2 by 55%, M3 by 45%, M4 by 25% and M5 to M7 by 10%. M2 holds the cells'
pins and most short wires, so it is derated most, and the upper layers least. The global route
stage fails if global routing leaves any overflow.

On the global routes, slew and capacitance are repaired with a slew margin of 20%, setup at the
slow corner to a margin of 40 ps and hold as in the clock tree stage, in two rounds. For the slew
repair ``scan_mode`` and ``scan_en`` are freed of their case analysis, since ``repair_design``
passes over a net whose value the constraints fix. The setup margin covers the 35 ps by which
extraction read run 10 worse than its global routes. The cells that repair adds or resizes are
legalized and their nets routed again incrementally. Legalization there may move a cell 30 um
across and 40 um up or down, because a repeater that the slew repair puts on a long wire over the
macro row can lie 34 um above the nearest row, beyond the legalizer's default reach of 100 rows
(run 25). An incremental route that ends with overflow is followed by a global route of the whole
design, which fails the stage if it leaves overflow too. Hold is then repaired once more in both
modes on the global routes of the cells just added, and those cells are legalized and routed in the
same way.

The delay cells and the legalization after them can cost setup on the new routes, so a second round
(``flow/route_timing.tcl``) repairs setup and then hold in both modes once more on those routes. It
then repairs slew as the global route stage does, since the wires of the delay cells can come out
over the limit of 320 ps once extracted (run 23). Setup is repaired again after that slew repair,
because its repeaters on long wires cost setup, and hold again in both modes, because the slew
repair sizes some delay cells to buffers. The cells are legalized with the same reach and routed
incrementally as in the global route stage. The round writes its database and then fails if the
setup slack at the slow corner is worse than 5% of the ``core_clk`` period (55.6 ps), so that
detailed routing is started only on a design within reach of closure.

Detailed routing runs on 8 threads and at most 20 passes. The passes are bounded because a few
violations can hold through many long passes, and the bound is 20 because the violations of run 24
were still falling at 12. The nets named in the violations that the passes leave lose their
wires and their double spacing rule and are routed again from scratch, in up to two clean-up rounds
of at most 20 passes each. A copy of the database is written before each round, so that a failure
in it loses nothing. The count left is written to ``route_violations_left.txt`` for sign-off's DRC to
judge. Clock nets shorter than 20 um (half the perimeter of their pins' box) lose the tree's double
spacing rule before the route, because a net that short gains nothing from the wider spacing, which
on the roots of the queue entries' gated clocks found no room between the flops and the supply vias
(run 14). The timing change stage bounds its own route at 12 passes and cleans up in the same way.
The kit has no antenna rules, so ``repair_antennas`` at global route and ``check_antennas`` find
nothing, and the report of ``check_antennas`` is kept for the record. After the routed database is
written, parasitics are extracted with the platform's rules, written as a SPEF and read for each
corner, for the stage's timing reports.

Timing change on the routed database
------------------------------------

The last timing misses are mended on the routed database rather than by routing again. The stage
reads a SPEF of the routed database, written by ``flow/extract.tcl`` in a session of its own
(``make build/flow/11_route.spef``), because ``extract_parasitics`` drops the router's patches
from the database in memory. Before extracting, every flow script sets the platform's via resistance
on the cut layers (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 above), which
the technology LEF leaves out. With it, the flow's extracted timing equals sign-off's (run 10).

The stage has two parts. The repair part (``flow/eco_repair.tcl``) repairs the database and writes
``12_eco_repair.odb``, the names of the changed cells (``changed_cells.txt``) and its list of
changes. The route part (``flow/eco_route.tcl``, started by ``flow/run_eco.sh``) routes that
database. The stage lists every cell that it added, swapped, resized, removed or moved in
``eco_changes.tsv``.

The repair part repairs setup at the slow corner and hold at both corners, each to a margin of 5 ps,
first by threshold-voltage swaps (``flow/vt_swap.tcl``). The kit's cells of the three threshold
voltages share footprint and pins, so a swap keeps every wire. For setup, each round takes the worst
path of every endpoint under the margin and moves its slowest driving cell one threshold voltage
faster (R to L, L to SL), if that cell's output keeps 10 ps of hold slack. For hold, each round takes
the worst path of every endpoint under the margin at either corner and moves the driving cell with the
most setup slack at its output one threshold voltage slower (SL to L, L to R), if that slack is over
20 ps. On a chain hop the only such cell is the launching flop. Each repair runs at most 10 rounds.
Hold is swapped in functional mode first and then with ``scan_en`` free, as in the clock tree stage.
The swaps are made on the database (``swapMaster``), which the timer follows, before the incremental
global route starts, because the nets of a cell swapped under that route lose their wires at its end.

Cells are added and resized (``eco_new_cells`` in ``flow/eco_repair.tcl``) only when some net of two
pins or more has no wire, as after the late change's logic stage, so that the database must be routed
anyway, or when the extracted wires break the slew limit at some corner, which only buffers mend.
The repair part then repairs slew and capacitance (``repair_design``), setup by sizing if the swaps
left a miss (rebuffering needs global routes that a routed database no longer holds, RSZ-0074), and
hold with delay cells in both modes for what the swaps left. ``repair_design`` works to 10% under the
slew limit (``eco_slew_margin``), because the route part routes every net again and a wire near the
limit can come out over it. For this repair the stage bars the flow's unused cells and the delay
cells (``dont_use_cells`` and ``hold_cells``), and frees ``scan_mode`` and ``scan_en`` of their case
analysis, since ``repair_design`` otherwise passes over the nets of the inverted ``scan_mode`` and
takes delay cells as buffers (run 22). The timer reads the old parasitics of a net that a buffer has
split until the next extraction, so the stage's own count of pins over the slew limit after
``repair_design`` is not the result. The route's extraction and sign-off give the result. Setup and
hold go to swaps first, so that as few cells as possible are added and routed (run 19's route of 73
changed cells stopped with DRT-1231).

The cells that were added or took another footprint are legalized with every other cell locked in
place and two sites from their neighbours, the wires of their nets are removed, and the changed nets
are routed globally and incrementally, with congestion allowed because the detailed routes fill M2,
and then by the route part.

With no changed cell and no net without wire, the route part routes nothing, and the repaired
database is the stage's result. Otherwise it removes the wires of every signal net and routes the
whole design again from its global routes, with the non-default rules as the detailed route stage
left them. Placement, the clock tree and the global routes stay. The router's passes visit the whole
die whatever they route, so a whole route costs about as long as a partial one, and none of the
partial routes of runs 16 to 21 ended clean. The part stops if a net of two pins or more has no
global route. The route is bounded at 12 passes, and the nets of the violations left are routed again
from scratch in up to two clean-up rounds, with the guides of every other wired net set aside
(``route_only`` in ``flow/route_violations.tcl``). The count left is written to
``eco_violations_left.txt``.

Before the route, the part runs ``pin_access`` up to three times, and after each of the first two it
places the changed cells beside a pin without an access point again, two more sites from their
neighbours. The pins that an earlier attempt's router named count among those pins. When the router stops with DRT-1231, a pin without
access point, the part adds that pin's net to the nets to route anew and exits, and
``flow/run_eco.sh`` starts it again from the repaired database, at most three times, so that a
stopped route does not repeat the repair.

The nets named as an instance (the tree's leaf-split buffers give a buffer and its net one name)
take a suffix (``flow/net_names.tcl``) in the extraction's session before its SPEF is written, in the
repair part and the clock skew stage before that SPEF is read, and at finish. A SPEF written with such
a name gives both one entry of its name map, and the timer then drops the net's nodes as pins of the
buffer (STA-1652).

Because the route moves every wire, the stage runs a second time on the first round's database and a
SPEF of it (``12_eco.spef``, ``13_eco_repair.odb``, ``13_eco.odb``). Threshold voltage swaps mend the
setup and hold that the new wires leave, and the second round adds cells, and so routes the design
again, only if some net has no wire or some pin is over the slew limit. The late change runs the same
two rounds under ``build/eco/flow`` (``2_eco_repair.odb`` and ``2_eco.odb``, then ``2_eco.spef``,
``3_eco_repair.odb`` and ``3_eco.odb``), followed by the clock skew stage below.

Clock skew on the routed database
---------------------------------

The last stage before finish (``flow/clock_skew.tcl``) moves clock edges rather than data paths, by
threshold voltage swaps of clock tree cells, which keep every wire. It reads ``13_eco.spef`` and
writes ``14_skew.odb`` on the frozen level, and reads ``3_eco.spef`` and writes ``4_skew.odb`` on the
late change. It serves the two misses that the timing change stage cannot mend with swaps on the data
path: a setup path whose every stage is already SLVT, and a register on a port path whose clock
arrives too far from the mean arrival of core_clk's registers (the clocks bar is 5% of the period,
55.55 ps, at every corner).

A register's clock path is the chain of buffers, inverters and clock gates from its clock pin back to
the clock port. For a register on a port path that is more than the bar less 3 ps from the mean at
either corner, each cell of its own clock path is tried one threshold voltage slower (when the register
is early) or faster (when it is late). For a setup endpoint under 3 ps at the slow corner, each cell on
the capture register's clock path that the launch register does not share is tried one threshold
voltage slower, and each cell on the launch path that the capture register does not share one faster.
Every trial is timed on the whole design and undone. Of an endpoint's trials, the one that improves
the endpoint most is kept, provided that the design's worst setup slack does not fall, that hold at
both corners stays at 5 ps or where it was, also with ``scan_en`` free for the chain hops, and that no
port register ends further from the mean than the bar less 3 ps, or than the furthest one before the
setup trials where that is further. The port
registers are taken first, in up to 10 rounds, and then the setup endpoints, worst first, until setup
is at 3 ps, no trial helps or 40 swaps have been kept.

The clock paths of the registers that the constraints take as the reference of the port budgets are
not touched, since a swap there would move every budget. The port registers are those whose D is
reached from an input, or whose output reaches an output, through logic alone. The scan ports are
included, because sign-off's clocks check counts the first register of each chain in the functional
mode too. The stage lists its swaps in ``clock_skew_changes.tsv``.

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
shifted out. The shift runs in Icarus because a Verilator build of the same models had not finished
its C++ compilation 13 minutes after verilation.

``scripts/scan_shift_sim.sh`` reads the netlist and its chain file (``NETLIST`` and ``CHAINS``,
or ``--netlist`` and ``--chains``, by default ``build/flow/final.v`` and
``build/flow/scan_chains.tsv``) and generates its testbench from the chain file with
``scripts/scan_shift_tb.py``. ``scan_mode`` and ``scan_en`` are held at 1, as in shift mode (the
shift constraints hold only ``scan_mode`` and leave ``scan_en`` free for the timer). ``scan_en`` selects SI in every flop and opens every clock gate, and ``scan_mode``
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
so ``sw_req_ready`` rises in it (cycle 560 on the RTL). ``--rtl`` runs the same testbench on the files
that ``design.json`` lists.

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

.. list-table:: Bad cases, with the figures of a clock tree database's netlist at 540b5e8 and of the RTL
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

Neither check covers timing, since both run in zero delay (the hops' hold is left to the timing
analysis), nor capture, and the order of a chain is read only at the probed positions. The reset
check drives idle inputs only and does not reset the APB side alone.
