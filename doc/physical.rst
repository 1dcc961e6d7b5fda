Physical design
===============

The vault controller is one flat ASAP7 block. Its sixteen register files stand in one row along the
north edge, every port but the APB and scan ports leaves through the south edge, and the standard
cells fill the band between them. Timing figures that involve the register files rest on their
typical-only Liberty and are estimates.

Synthesis
---------

Synthesis runs in OpenROAD-flow-scripts (``flow/config.mk``) on the files of ``design.json``, mapped
at the slow corner. The register files are black boxes with the kit's abstract and Liberty, and
their behavioural models are never synthesised. The settings that differ from the platform's are:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``CORNER``
     - WC
     - the platform maps at the fast corner otherwise
   * - ``ASAP7_USE_VT``
     - LVT RVT SLVT
     - the first Vt gives the flops, ties and clock buffers, which LVT keeps fast at less leakage
       than SLVT; SLVT is left to critical gates, 12.2% of the cells in run 7 against the
       specification's 32%
   * - ``ADDER_MAP_FILE``
     - empty
     - the stock map builds ripple adders of FAx1 and HAxp5
   * - ``SYNTH_ARGS``
     - ``-noabc``
     - leaves mapping to the single ABC pass with the speed script (``ABC_AREA`` 0)
   * - ``DONT_USE_CELLS``
     - the platform's list and ``DFFHQx4*``
     - ``DFFHQx4`` has no scan version; the list goes on make's command line, because the
       platform overwrites it

The block is synthesised flat. ``make units`` synthesises it once more with the hierarchy kept
(``SYNTH_HIERARCHICAL`` 1, ``SYNTH_MINIMUM_KEEP_SIZE`` 0) to count the cells of each unit. Register
names survive flattening as ``unit.register$_DFF_P_`` and the like.

Outline
-------

The outline was fixed at RTL freeze and is a sign-off target. It came from that synthesis at 53%
utilization, counted over the core with the macros, and from an aspect of 2:1 with the long edge
south. The height was rounded to a pair of rows (0.54 um) and the width to 0.432 um, the common grid
of sites and of the M3, M4 and M5 tracks. The bottom margin is raised by whole rows until the core top
lies on the M4 grid (0.048 um), so that a macro flush with the core top has its pins on track. The
other margins are 1.08 um. The floorplan stage takes the core size from the settings and no longer
from the synthesized area, so a later RTL change keeps the outline and raises the utilization.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - At freeze (run 12)
     - RTL of 6caaa10 (run 24)
   * - Synthesized cell area
     - 11,230 um2 (77,669 cells)
     - 11,530 um2 (80,273 cells)
   * - Macro area
     - 4,354 um2
     - 4,354 um2
   * - Core
     - 241.920 x 121.500 um, 29,393 um2
     - the same
   * - Die
     - 244.080 x 124.200 um
     - the same
   * - Utilization at floorplan
     - 53.0%
     - 54.0%

The macros are 13 of 8.36 x 33.6 um and 3 of 8.36 x 28.0 um. The plan assumed 7,000 um2 of cells and
a core of 207 x 103 um. The floorplan check holds the die to 244.080 x 124.200 um and the utilization
at floorplan to between 53% and 60%.

The macro row needs 197.2 um of the core's 241.920 um (see below).

Rows use the site asap7sc7p5t (0.054 x 0.27 um). The tracks are the platform's.

Pins
----

Ports on the south edge use M5 and ports on the west edge use M4, the vertical and the horizontal
layer next to the cells' own wiring. Each edge has one pitch, the widest multiple of its track pitch
that fits the list into its span, and the list is centred in the span. Pins are 0.192 um deep.

.. list-table:: Port edges
   :header-rows: 1

   * - Edge
     - Layer
     - Span
     - Pins
     - Pitch
   * - South, west to east
     - M5
     - core width
     - 704
     - 0.336 um
   * - West, north to south
     - M4
     - core bottom to 1 um below the macro row
     - 102
     - 0.816 um

The south edge holds, from west to east:

#. switch request: ``sw_req_valid``, ``sw_req_ready``, ``sw_req_flit[0]`` to ``[127]``,
   then the unlock channel in the same order;
#. DRAM command: ``phy_cmd_code[0:2]``, ``phy_cmd_bank[0:3]``, ``phy_cmd_addr[0:15]``;
#. the PHY field: ``phy_wr_valid`` and ``phy_rd_valid``, then TSV 0 to 71, each as
   ``phy_wr_data[2t]``, ``phy_wr_data[2t+1]``, ``phy_rd_data[2t]``, ``phy_rd_data[2t+1]``,
   with ``core_clk`` between TSV 35 and TSV 36;
#. switch response: ``sw_rsp_valid``, ``sw_rsp_credit``, ``sw_rsp_flit[0]`` to ``[127]``.

Bus bits go in ascending order from west to east, which is the order of the switch's and the PHY's
own pins. The west edge holds, from north to south, the APB ports (``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``),
``apb_clk``, ``apb_rst_n``, ``core_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in`` and
``scan_out``.

Macro row
---------

All sixteen register files stand in one row along the north edge, flush with the core top. Their
pins are all on the left edge, on M4. They are placed in mirrored pairs: the west member is
mirrored (MY), so that its pins face east, and the east member is not (R0), so that both pin edges
face a shared routing channel. Back-to-back pairs are 1.08 um apart.

.. list-table:: Pairs, west to east
   :header-rows: 1

   * - Group
     - West member (MY)
     - East member (R0)
     - Nets
     - Channel
   * - write data, west edge of the core
     - ``u_wr_buffer`` row 0, column 0
     - row 1, column 0
     - 211
     - 7.0 um
   * -
     - row 2, column 0
     - row 3, column 0
     - 211
     - 7.0 um
   * -
     - row 0, column 1
     - row 1, column 1
     - 211
     - 7.0 um
   * -
     - row 2, column 1
     - row 3, column 1
     - 211
     - 7.0 um
   * - between the groups, centred
     - ``u_operand_buffer`` column 0
     - column 1
     - 271
     - 9.0 um
   * -
     - ``u_descriptor_ram``
     - ``u_header_ram``
     - 216
     - 7.0 um
   * - response data, east edge of the core
     - ``u_rsp_buffer`` row 0, column 0
     - row 1, column 0
     - 211
     - 7.0 um
   * -
     - row 0, column 1
     - row 1, column 1
     - 211
     - 7.0 um

A pair of the write or response buffer holds two rows of one column, so the write data and the
addresses are shared and the row select of the read data can be made at the channel mouth. The
write group sits over the request pins, the response group over the response pins, and the
operand, descriptor and header macros over the scheduler.

Channel width
~~~~~~~~~~~~~

Every net of a pair leaves through the south mouth of its channel, because the macros are flush
with the core top. The channel carries these nets on the vertical layers M3, M5 and M7, whose
pitches of 0.036, 0.048 and 0.064 um give 64.2 tracks per micron. Half of them are counted as
usable, because the pins' M4 stubs, their vias and the M5 straps block the rest, so a channel
carries 32 nets per micron. The nets of a pair are counted from the netlist: a 128x64 macro has
210 signal pins (7 + 7 address, 2 enables, 2 clocks, 64 data in, 64 data out, 64 mask), and a pair
in one column shares its write data, addresses, clock and tied mask, which leaves 211 nets. The
operand pair shares only its addresses and enables (271 nets).

.. list-table:: Channel widths
   :header-rows: 1

   * - Pairs
     - Nets
     - Nets / 32 per um
     - Width
   * - write, response, descriptor and header
     - 211 to 216
     - 6.6 to 6.8 um
     - 7.0 um
   * - operand
     - 271
     - 8.5 um
     - 9.0 um

The row is then 16 x 8.36 + 7 x 7.0 + 9.0 + 5 x 1.08 = 197.2 um, and the spare width of the core
is split between the two gaps around the middle group.

Keep-out and rows
~~~~~~~~~~~~~~~~~

Rows are cut 1.0 um around every macro, and row pieces shorter than 14 um are removed, because the
tap cell command leaves them without taps. This clears the channels of rows, so no logic is
placed in them and the hold buffers that the macro inputs will need (about 50 ps at every corner)
stand at the channel mouths. The gaps between the groups are wide enough to keep their rows.

Each macro is placed on the M4 grid: a 128x64 macro flush with the core top has its pins on
track, and a 64x64 macro, 28.0 um tall, is lowered by 0.032 um to reach the next track.

Power grid
----------

.. list-table:: Supply layers
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - M1, M2
     - rails on every row
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps
     - 0.12 um
     - 5.4 um, and 2.7 um over each macro
   * - M6
     - horizontal straps
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical straps
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - mesh with the block's VDD and VSS pins
     - 1.6 um
     - 21.6 um

The macros' supply rails run on M4 inside them. The M5 straps of the macro grid cross every macro
at 2.7 um, three pairs over each 8.36 um macro, and connect to those rails and to M6. The vias
between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 a cut pitch of 0.114 um,
because the default via arrays there break the cut spacing of the design rules. M8 and M9 have no
resistance in the platform, so every stage that times the design sets them to the extraction rules'
8.4e-3 and 8.9e-3 first. The static drop limit is 3% per rail. It is judged on the routed design.

The block is fed from supply bumps on an array of 43.2 um by 42 um, three rows at y = 20, 62 and
104 um and six columns a rail. Each bump sits on an M9 strap of its rail (VDD at x = 6.28 um and
every 43.2 um on, VSS 18.4 um east of it). A bump's pad is taken as 16 um long on its strap, and
sign-off feeds each one at five points 4 um apart along the strap, because M9 is thin and a single
point spreads the current over only a few microns of strap. With one point a bump, run 10 read
3.2% on VDD, and 1.6% with the pad's five points (see runs/ run 11).

The register files are powered at the specification's 2.0 mW for a 128x64 and 1.2 mW for a 64x64.
The kit's Liberty of both adds a placeholder energy of 1.345 pJ on every edge of either clock, which
at 900 MHz would add about 5 mW a macro on top. Sign-off therefore reads a run-time copy of that
Liberty without its internal power and leakage (``make regfile-libs``, from
``scripts/regfile_lib_without_power.py``), with the same timing.

Clocks
------

``core_clk`` enters in the middle of the PHY field, next to the port registers of the read and
write data. ``apb_clk`` enters on the west edge beside the APB ports. Placement is timed with ideal
clocks. Each clock gets one tree after placement, built of BUFx12 (LVT) with clock wires estimated
on M5, and the 202 clock gates each drive a subtree of their own. The register files' clock pins
are taken off the clock net before the tree is built and hung on the register tree after it, each
macro on a BUFx12 of its own, so that the macros are not clocked early on a tree of their own.
``doc/backend.rst`` describes the stage, and the section on physical targets below gives the
insertion delay that the integrator must budget.

Scan
----

Every flop is swapped for the scan flop of the same edge, drive and threshold voltage before
placement (``DFFHQNx1`` to ``SDFHx1`` and so on), with its scan enable on ``scan_en``. Synthesis
never maps to ``DFFHQx4``, which has no scan version. The scan flops have only an inverted output,
so the chains invert. The chains are stitched by location after placement, in eight chains:
seven on ``core_clk`` and one on ``apb_clk``, so that no chain mixes clocks (see
``doc/backend.rst``). Until then the scan inputs are open, and the flow's check of unconstrained
endpoints on the placed design leaves out exactly those pins.

Placement
---------

Tap cells stand every 25 um in a checkerboard, with end caps on every row. Global placement is
timing driven at a target density of 0.62, with the slow-corner Liberty and the functional
constraints. A density of 0.75 was slower (see the runs). Every input port except the clocks then
gets a BUFx2 of its own (``buffer_ports``), so that an integrator sees one known load on each pin.
``buffer_ports`` passes over inputs under case analysis, so ``scan_mode`` is freed for it.
``scan_en`` gets its buffer tree in the scan stage, which stitches the chains on the port's own net. Slew, capacitance and fanout are repaired after it, and the cells are then legalized. Every
stage repairs with the cells that synthesis may use. Runs 14 to 17 kept one free site on each side of
each cell at every legalization, because the first pass of the detailed router spent most of its
violations on M2 pin access in bins of up to 79% cell area. The padding left those bins' density and
the first pass's violations as they were, and the routes built with it took 4 h 55 min or more, so
from run 18 on no legalization keeps it (``cell_padding`` in ``flow/settings.tcl``); only the timing
change stage keeps its own changed cells apart from their neighbours.

Spare cells are added after global placement for the late change of ``atomic_unit`` and
``rsp_path``: twelve sets around the centre of each of those units, found from the placed flops
that keep the unit's name, and one set every 30 um over the rest of the rows. A set is one each
of INVx2, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI22x1, OAI22x1, XOR2x1 and SDFHx1, with its own
tie-low cell on every input. The gates are
dont_touch, and the flop is not, so that the clock tree builder can pass it.

Once the spares are in place, setup is repaired by sizing, threshold-voltage swaps and buffering,
up to 80% utilization, to a slack of 50 ps, which is kept for the clock tree's skew and for
routing. The cells are then legalized again. The repair comes last because legalizing the spares
moves the cells around them, which cost 30 ps in run 6. The placed design of run 7 meets the
clock at the slow corner with 50.5 ps to spare (runs/README.rst).

Constraints
-----------

The constraints are written by mode, ``constraints/vault_ctrl_func.sdc`` and
``constraints/vault_ctrl_shift.sdc``, in ps and fF. Every port budget is counted from the mean
clock arrival at the registers, and every input is driven by BUFx4_ASAP7_75t_R.

.. list-table:: Port budgets, input and output
   :header-rows: 1

   * - Ports
     - Clock
     - Functional
     - Shift
     - Load
   * - ``sw_req_*``, ``sw_rsp_*``
     - core_clk
     - 600 ps
     - 4,000 ps
     - 6 fF
   * - ``phy_*``
     - core_clk
     - 400 ps
     - 4,000 ps
     - 3 fF
   * - ``apb_*``
     - apb_clk
     - 4,500 ps
     - 4,000 ps
     - 4 fF
   * - ``scan_*`` (chain 7 on apb_clk)
     - core_clk
     - 40% of the period
     - 4,000 ps
     - 4 fF

The functional mode holds ``scan_mode`` and ``scan_en`` at 0. The shift mode holds ``scan_mode``
at 1 and leaves ``scan_en`` free, since with ``scan_en`` held at 1 the timer passes no rising clock
edge through the kit's clock gates (the constraints' comment gives the cause), so it times the scan
and the functional paths at the shift period. Both modes carry 5% derates, early and late, on cells
and nets, and 10% on the register files.
The resets enter two-flop synchronizers through D, so each is bounded from its port by one period
of its own clock with ``set_max_delay -ignore_clock_latency``, and has no hold check. The crossings
between ``core_clk`` and ``apb_clk`` are request and acknowledge handshakes on two-flop
synchronizers, with the data held until acknowledged. Each direction is bounded by one period of
the destination clock, which keeps the data settled before the synchronized request samples it,
and has no hold check. After the clock tree the SDC is read again with ``::clock_tree_built`` set,
which propagates the clocks and adds the reference pins of the port budgets.

Flow and checks
---------------

``make placed`` runs synthesis in OpenROAD-flow-scripts and then the project's own stages, each
reading the database of the one before: ``1_floorplan``, ``2_pins``, ``3_macros``, ``4_pdn``,
``5_scan``, ``6_place`` and ``7_placed``. A stage is rebuilt when the content of its script, its
settings or its input changes. Every OpenROAD run uses 8 threads. The stages stop on a constraint
that names nothing, on an endpoint without a constraint, on a supply pin without a net, on a
supply net that is not joined to the grid, on a macro that is outside the core, off the
manufacturing grid or over another macro (``check_placement`` leaves fixed macros out), and on an
illegal placement of the cells.

``make check`` runs ``scripts/check_floorplan.tcl`` on the placed design. It checks the settings
(53%, 2:1, signals on M2 to M7, supply pins on M8 and M9), the utilization at floorplan, the
aspect, the macros (count, inside the core, flush with the top, orientation, pins on track,
mirrored pairs across a channel, write group west and response group east), the keep-outs, the
side, layer and order of every port, the supply pins and mesh, and scan (every flop a scan flop
whose enable comes from ``scan_en`` through buffers at most, the chain count against the scan
ports, and every flop in the chains of exactly one clock).

``make check-cases`` runs it on three bad inputs, a setting that lets signals onto M8, a placed
design with one pin on the north edge and one with a scan enable on a net of its own, and runs the checks of the stages on four more: an SDC that
names a missing port, an SDC without the PHY input delays, a macro moved onto its neighbour and a
cell taken off VDD. Each must fail on the check that it breaks.

``make early`` runs the sign-off command's early checks on the placed design, and ``make timing``
writes the worst placed paths by class (ports, lock lookup, scheduler, atomic loop, SRAM reads and
writes) to ``build/flow/reports/placed_timing.rpt``.

Physical targets
----------------

Three targets of the specification are measured on the final database by
``scripts/check_physical.sh``, outside the sign-off command. Each corner (SS, TT and FF) is timed
in an OpenROAD session of its own, because clock latencies are mixed between corners when several
are loaded. The register files take their typical view at every corner. Parasitics are extracted
from the routed layout with the platform's rules, the functional constraints are read with
``::clock_tree_built`` set, so the clocks are propagated, and a driver with a load but no
parasitics stops the check.

.. list-table:: Bars
   :header-rows: 1

   * - Target
     - Bar
     - Corner
   * - SLVT cells
     - at most 32% of the logic cells
     - any
   * - Utilization
     - reported, the check fails only if it cannot be computed or exceeds 100%
     - any
   * - Insertion delay of ``core_clk`` at its port registers
     - at most 40% of the period (444 ps)
     - SS

The insertion delay bar is the project's own. The integrator budgets the block's clock latency, and
a latency of 444 ps still leaves the port budgets of 600 ps meaningful.

Logic cells are all standard cells except fill and decap (LEF class CORE SPACER), tap and end
cells and antenna cells. Tie cells count as logic. A cell is SLVT when its master ends in
``_ASAP7_75t_SL``.

Utilization is the standard-cell area over the core less the macros and their 1.0 um halos, where
the halos are clipped to the core and counted once where they overlap. It is given three times:
with fill and taps, with taps but without fill, and for logic cells alone. The 53% of the outline
has a different basis (synthesized cells and macros over the whole core), and the same basis is
reported as a fourth figure to compare with it.

The clock figures are the late arrivals of the rising clock edge at clock pins, the 5% late derate
included. The insertion delay of a set of pins is its latest arrival, and its spread is the latest
less the earliest. Spreads are reported, not judged. The sets are every register of each clock
(the register files left out), the port registers of each group and of each clock, and the
``wclk`` and ``rclk`` pins of the register files. A port register is one whose D is reached from
an input of its group, or whose output reaches an output of its group, through combinational
logic only. The groups take their ports from the functional constraints:

.. list-table:: Port groups
   :header-rows: 1

   * - Group
     - Ports
     - Clock
     - Registers
   * - switch request
     - ``sw_req_valid``, ``sw_req_flit``, ``sw_req_unlock_valid``, ``sw_req_unlock_flit``,
       ``sw_req_ready``, ``sw_req_unlock_ready``
     - core_clk
     - 260
   * - switch response
     - ``sw_rsp_credit``, ``sw_rsp_valid``, ``sw_rsp_flit``
     - core_clk
     - 130
   * - PHY command
     - ``phy_cmd_code``, ``phy_cmd_bank``, ``phy_cmd_addr``
     - core_clk
     - 23
   * - PHY write data
     - ``phy_wr_valid``, ``phy_wr_data``
     - core_clk
     - 145
   * - PHY read data
     - ``phy_rd_valid``, ``phy_rd_data``
     - core_clk
     - 145
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - apb_clk
     - 79

The register counts are those of the clock tree database of the first back-end pass. The resets,
clocks and scan ports belong to no group.

``scripts/check_physical.sh`` takes the database as its argument (``build/flow/final.odb`` by
default), and ``-p placement`` for placement parasitics on a database that is not routed. It
writes each corner's figures and log under ``build/physical``, collects the figures into
``build/physical/figures.csv``, one line for each figure and one column for each corner, and ends
on a line ``physical: PASS`` or ``physical: FAIL``. It fails on a missed bar, a missing file, a
session that stops or runs out of time, and a figure that is missing or not a number.
``tests/cases/run_physical_cases.sh`` makes two bad copies of a database and runs the check on
them and on a missing database, which must fail on the target each breaks. One copy has logic
cells swapped to SLVT until the share reaches 33%. The other has two HB4xp67 delay cells ahead of
the leaf buffer of a PHY write data register.

The clock tree database of the first pass, timed with placement parasitics, has 8.17% SLVT cells
(7,830 of 95,805) and a utilization of 60.25% with its 2,620 taps and before fill. Its clock
figures are:

.. list-table:: Clock figures of the clock tree database, placement parasitics
   :header-rows: 1

   * - Pins
     - SS
     - TT
     - FF
   * - ``core_clk`` port registers, insertion and spread
     - 374.6 ps, 43.1 ps
     - 276.0 ps, 34.7 ps
     - 220.9 ps, 30.6 ps
   * - ``core_clk`` registers, insertion and spread
     - 389.9 ps, 66.9 ps
     - 283.5 ps, 49.6 ps
     - 225.7 ps, 40.8 ps
   * - register file clock pins, insertion and spread
     - 436.1 ps, 18.2 ps
     - 331.3 ps, 13.1 ps
     - 273.9 ps, 11.2 ps
   * - ``apb_clk`` port registers, insertion and spread
     - 145.6 ps, 4.4 ps
     - 105.9 ps, 3.9 ps
     - 84.4 ps, 3.6 ps
   * - ``apb_clk`` registers, insertion and spread
     - 162.1 ps, 21.0 ps
     - 115.9 ps, 13.9 ps
     - 90.5 ps, 9.7 ps
