Vault controller integration
============================

The vault controller (``vault_ctrl``) is a flat ASAP7 hard block on the cube's logic die that serves
one of the cube's 32 vaults. It is timed at 900 MHz at the slow corner (SS, 0.63 V, 100 C). Its switch and
PHY ports leave through the south edge in the bit order of those neighbours' own pins, and its APB,
reset and scan ports leave through the west edge. The figures below are those of run 19 where a table
or sentence says so: the frozen RTL (commit 8ccce63) rebuilt in run 18 and taken to the GDS through
the timing change stage and finish of commit d1b595a, with sign-off's whole run on it. The others are
those of run 12 (the flow at commit 134f9cf), whose outline, pins and ports are the same, and whose
hand-off views are the last that were checked. The block is not signed off, and the items that keep it open are listed under Open items. Figures that
rest on the register files' typical-only Liberty are marked as estimates.

Block
-----

Coordinates are in microns from the lower left corner of the die.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 244.080 x 124.200 um (30,314.7 um2, within the specification's limit of 30,315 um2)
   * - Core
     - 241.920 x 121.500 um, from (1.080, 1.620) to (243.000, 123.120)
   * - Signal pins
     - 704 on the south edge (M5), 102 on the west edge (M4), none on the north and east edges
   * - Supply pins
     - ``VDD`` and ``VSS``, straps on M8 and M9 over the whole core (see Supplies)
   * - Routing inside the block
     - signals on M2 to M7, clocks on M4 to M7, M8 and M9 for the supply mesh only
   * - Cells
     - 85,953 after scan, the clock tree and repair (runs 18 and 19), tap and fill cells left out
   * - Macros
     - 16 two-port register files in one row along the north edge

The abstract obstructs M1 to M9 from (0, 0) to (243.000, 123.539), so no top-level signal is routed
across the block.

The register files stand flush with the core top in mirrored pairs. The west member of each pair is
mirrored (MY) and the east member is not (R0), so that both face a shared routing channel. Their pins
are on M4 on the edge that faces the channel. The kit has no layout of either register file, so their
cells are empty in the GDS and are checked as black boxes (see Back end, Finish).

.. list-table:: Register files, west to east
   :header-rows: 1

   * - Store
     - Master
     - Count
     - x extent
   * - write data buffer ``u_wr_buffer``
     - fakeregfile_128x64 (8.36 x 33.6 um)
     - 8
     - 1.080 to 99.200
   * - operand buffer ``u_operand_buffer``
     - fakeregfile_64x64 (8.36 x 28.0 um)
     - 2
     - 121.580 to 147.300
   * - descriptor memory ``u_descriptor_ram``
     - fakeregfile_128x64
     - 1
     - 148.380 to 156.740
   * - header memory ``u_header_ram``
     - fakeregfile_64x64
     - 1
     - 163.740 to 172.100
   * - response data buffer ``u_rsp_buffer``
     - fakeregfile_128x64
     - 4
     - 194.480 to 243.000

The 128x64 macros span y = 89.520 to 123.120, and the 64x64 macros y = 95.088 to 123.088.

Pins
----

Every signal pin is 0.024 um wide and 0.192 um deep, on the die edge. South pins are on M5 at a pitch
of 0.336 um, and west pins are on M4 at a pitch of 0.816 um. Bus bits run in ascending order, from
west to east on the south edge and from north to south on the west edge. The positions are pin
centres, read from run 12's final database, which the LEF abstract of the views matches pin for pin.

.. list-table:: South edge (M5), west to east, x of the pin centre
   :header-rows: 1

   * - Group
     - Pins in order
     - x from
     - x to
   * - switch request
     - ``sw_req_valid``, ``sw_req_ready``, ``sw_req_flit[0]`` to ``[127]``
     - 3.948
     - 47.292
   * - switch unlock request
     - ``sw_req_unlock_valid``, ``sw_req_unlock_ready``, ``sw_req_unlock_flit[0]`` to ``[127]``
     - 47.628
     - 90.972
   * - DRAM command
     - ``phy_cmd_code[0]`` to ``[2]``, ``phy_cmd_bank[0]`` to ``[3]``, ``phy_cmd_addr[0]`` to ``[15]``
     - 91.308
     - 98.700
   * - PHY valids
     - ``phy_wr_valid``, ``phy_rd_valid``
     - 99.036
     - 99.372
   * - PHY data, TSV 0 to 35
     - for each TSV ``t``: ``phy_wr_data[2t]``, ``phy_wr_data[2t+1]``, ``phy_rd_data[2t]``, ``phy_rd_data[2t+1]``
     - 99.708
     - 147.756
   * - core clock
     - ``core_clk``
     - 148.092
     - 148.092
   * - PHY data, TSV 36 to 71
     - as for TSV 0 to 35
     - 148.428
     - 196.476
   * - switch response
     - ``sw_rsp_valid``, ``sw_rsp_credit``, ``sw_rsp_flit[0]`` to ``[127]``
     - 196.812
     - 240.156

The four pins of TSV ``t`` start at x = 99.708 + 1.344 t for TSV 0 to 35 and at
x = 148.428 + 1.344 (t - 36) for TSV 36 to 71. The TSV order of the data bits is given in Vault
controller interface, PHY interface.

.. list-table:: West edge (M4), north to south, y of the pin centre
   :header-rows: 1

   * - Group
     - Pins in order
     - y from
     - y to
   * - APB control
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 86.268
     - 84.636
   * - APB address and write data
     - ``apb_paddr[0]`` to ``[11]``, ``apb_pwdata[0]`` to ``[31]``
     - 83.820
     - 48.732
   * - APB read data and reply
     - ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr``
     - 47.916
     - 20.988
   * - register clock and resets
     - ``apb_clk``, ``apb_rst_n``, ``core_rst_n``
     - 20.172
     - 18.540
   * - scan control
     - ``scan_en``, ``scan_mode``
     - 17.724
     - 16.908
   * - scan chains
     - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - 16.092
     - 3.852

.. list-table:: Clock and reset pins
   :header-rows: 1

   * - Pin
     - Kind
     - Edge, layer
     - Position
   * - ``core_clk``
     - clock, 900 MHz
     - south, M5
     - x = 148.092, between TSV 35 and TSV 36
   * - ``apb_clk``
     - clock, 100 MHz
     - west, M4
     - y = 20.172
   * - ``apb_rst_n``
     - reset of the APB side, active low
     - west, M4
     - y = 19.356
   * - ``core_rst_n``
     - reset of the core, active low
     - west, M4
     - y = 18.540

Every input but the two clocks and ``scan_en`` drives a BUFx2 of its own. In the flow of the current
commit ``scan_en`` also drives a buffer of its own (a BUFx16f in run 29) ahead of the buffer tree of
the scan enables, but in run 28's layout, the last finished one, the port's net meets 13 SE pins, a
delay cell and three buffers of that tree directly (see Open items). The pin capacitances are those of
the Liberty models.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Functional
     - Shift
     - Registers
   * - ``core_clk``
     - the PHY, half the TSV rate
     - 900 MHz (1.111 ns)
     - 10 ns
     - every flop but the APB register file, and the register files
   * - ``apb_clk``
     - register clock, source not given by the interface
     - 100 MHz (10 ns)
     - 10 ns
     - the APB register file

The two clocks are asynchronous. Configuration and status cross between them by a request and
acknowledge handshake on two-stage synchronizers, with the data held until it is acknowledged. The
constraints carry 35 ps of setup and 10 ps of hold uncertainty on both clocks in both modes.

Each clock has one tree of BUFx12 (LVT) inside the block, and each of the 202 clock gates drives a
subtree of its own. The register files hang on the register tree, each on a BUFx12 of its own. The
late arrival of the rising ``core_clk`` edge at the port registers, the 5% late derate included, was
measured on run 19 by the project's physical check:

.. list-table:: ``core_clk`` at the port registers, run 19
   :header-rows: 1

   * - Figure
     - Value
   * - Insertion delay at SS (latest arrival)
     - 377.4 ps, against the project's bar of 444 ps (40% of the period)
   * - Spread at SS (latest less earliest)
     - 51.7 ps
   * - Insertion delay at FF
     - 227.5 ps
   * - Port-register skew at SS, by sign-off
     - 45.6 ps, against the specification's limit of 55.6 ps

The port budgets of the constraints are counted from the mean clock arrival at the block's registers
(the register files left out), not from the clock pin. The integrator therefore treats the block's
``core_clk`` and ``apb_clk`` pins as sinks with the block's own insertion delay, and balances the top
tree so that the port registers of the switch, the PHY and the APB master are clocked at the block's
mean register arrival. Any skew between them and that mean comes out of the port budgets below. The
Liberty models are different in this respect, since each of their arcs starts at the block's clock pin
and already holds the block's tree.

Resets
------

Each reset is asserted and released through a two-stage synchronizer of its own clock, so it takes
effect two to three cycles of that clock after the pin changes. Each clock must run while its reset is
low. Both resets are asynchronous, and ``scan_mode`` holds both synchronized resets off.

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - Reset
     - While low
     - After release
   * - ``core_rst_n``
     - ``sw_req_ready`` and ``sw_req_unlock_ready`` are low, ``sw_rsp_valid`` and ``phy_wr_valid`` are
       low, and ``phy_cmd_code`` is NOP, so no command is issued, refresh included. ``sw_rsp_credit``
       and the read data are ignored, and an APB access to a core register completes with
       ``apb_pslverr``. Requests in flight are lost without a response. A column whose WR was issued
       less than WL + 2 cycles before the reset took effect holds undefined data, and every other
       column keeps its data.
     - The core has the APB side send every copied register again and waits for them. It then waits
       at least the longest of tRAS, tRC, tRRD, tRTP, WL + 2 + tWR, WL + 2 + tWTR, RL + 4 - WL and
       tRFC cycles, so that commands issued before the reset keep their timing rules, issues PREA,
       waits tRP, issues REF, waits tRFC, raises both ready signals and sets STATUS bit 0. It holds no response credits until CREDIT is
       written.
   * - ``apb_rst_n``
     - No APB transfer completes. The APB registers take their reset values, and the core keeps
       running on the copy that it holds.
     - The APB registers read their reset values until software writes them again. The core takes
       whatever they hold at its next core reset, so software writes them again with the values in
       use.

The start-up after a core reset runs on ``core_clk`` and waits for the APB side's resend, so
``apb_clk`` must run through it. The project's four-state reset check holds both resets low for 16
cycles of ``apb_clk`` (144 of ``core_clk``) at the nominal clock rates and releases them off the clock
edges. With the reset values of the timing registers, ``sw_req_ready`` rises in cycle 560 after the
release on the RTL, and no control output may be unknown in the 3,000 ``core_clk`` cycles that the check watches
(see Back end, Scan shift and reset simulation).

Response credits
----------------

After every core reset the vault holds no response credits and ignores ``sw_rsp_credit`` until
software writes CREDIT (0x030, bits 7:0), which loads the count. The start-up does not restore the
count. Software writes CREDIT once after each core reset, after ``core_rst_n`` has been released,
because an access to a core register while the core is in reset completes with ``apb_pslverr``. The
value is the number of flits that the switch port can hold, at most 255, and it is written while that
port holds none of the vault's flits. From then on each cycle with ``sw_rsp_credit`` high returns one
credit, and each response flit uses one. Requests are accepted before the write, and their responses
wait for it. STATUS bit 1 shows that credits are loaded, and a read of CREDIT gives the credits held
at that moment. CREDIT is held on ``core_clk``, so a reset of the APB side alone leaves the count.

Port timing
-----------

The constraints give every port budget as an input or output delay against a reference register of
its clock, the one whose clock arrival is nearest to the mean of that clock's registers at every
corner (the sign-off command's ``at_mean_arrival``). An input delay is thus the time after the clock
edge reaches the block's registers at which the input settles at the pin. An output delay is the time
that the outside needs before the next such edge. Every minimum delay is 0, so hold is counted from
the same point. Every input is driven by BUFx4_ASAP7_75t_R.

.. list-table:: Budgets by interface and mode
   :header-rows: 1

   * - Ports
     - Clock
     - Functional, maximum in and out
     - Shift, maximum in and out
     - Output load
   * - ``sw_req_valid``, ``sw_req_flit``, ``sw_req_unlock_valid``, ``sw_req_unlock_flit``,
       ``sw_rsp_credit`` in, ``sw_req_ready``, ``sw_req_unlock_ready``, ``sw_rsp_valid``,
       ``sw_rsp_flit`` out
     - core_clk
     - 600 ps
     - 4.0 ns (40%)
     - 6 fF
   * - ``phy_rd_valid``, ``phy_rd_data`` in, ``phy_cmd_code``, ``phy_cmd_bank``, ``phy_cmd_addr``,
       ``phy_wr_valid``, ``phy_wr_data`` out
     - core_clk
     - 400 ps
     - 4.0 ns (40%)
     - 3 fF
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata`` in,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` out
     - apb_clk
     - 4.5 ns
     - 4.0 ns (40%)
     - 4 fF
   * - ``scan_in[0]`` to ``[6]`` in, ``scan_out[0]`` to ``[6]`` out
     - core_clk
     - 40% of the period (444.4 ps)
     - 4.0 ns (40%)
     - 4 fF
   * - ``scan_in[7]`` in, ``scan_out[7]`` out
     - apb_clk
     - 40% of the period (4.0 ns)
     - 4.0 ns (40%)
     - 4 fF
   * - ``scan_en``, ``scan_mode``
     - core_clk
     - held at 0
     - held at 1
     -

Both modes carry derates of 5%, early and late, on cells and nets, and of 10% on the register files.
The resets and the crossings are timed by bounds of their own, without hold checks. A top that times
the block flat carries these exceptions into its own constraints.

.. list-table:: Exceptions
   :header-rows: 1

   * - Path
     - Functional
     - Shift
   * - from ``core_rst_n``
     - at most 1.111 ns from the pin, clock latency ignored, input delay 0 against ``core_clk``
     - at most 10 ns, input delay 40% against the mean arrival
   * - from ``apb_rst_n``
     - at most 10 ns from the pin, clock latency ignored, input delay 0 against ``apb_clk``
     - at most 10 ns, input delay 40% against the mean arrival
   * - ``apb_clk`` to ``core_clk``
     - at most 1.111 ns, clock latency ignored
     - at most 10 ns
   * - ``core_clk`` to ``apb_clk``
     - at most 10 ns, clock latency ignored
     - at most 10 ns

Sign-off found the port budgets, the exceptions and the constraints met on run 12 in both modes at
SS, TT and FF.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are the straps of its top mesh. The
straps are 1.6 um wide, and each rail repeats at 21.6 um.

.. list-table:: Supply pins
   :header-rows: 1

   * - Layer
     - Direction
     - Extent
     - ``VDD`` centres
     - ``VSS`` centres
   * - M9
     - vertical
     - y = 1.611 to 123.129
     - 11 straps, x = 6.28 + 21.6 k
     - 12 straps, x = 3.08 + 21.6 k
   * - M8
     - horizontal
     - x = 1.080 to 243.000
     - 6 straps, y = 6.82 + 21.6 k
     - 6 straps, y = 3.62 + 21.6 k

The static drop was analysed with the supply fed from bumps on an array of 43.2 um by 42 um, in three
rows at y = 20, 62 and 104 um with six columns for each rail. The ``VDD`` bumps sit at x = 6.28,
49.48, 92.68, 135.88, 179.08 and 222.28 um, and the ``VSS`` bumps 18.4 um east of them (x = 24.68
to 240.68 um). Each bump is taken as a 16 um pad along an M9 strap of its rail and is fed at five
points 4 um apart along that strap (y = 12 to 28 um for the row at 20 um). A top that feeds the block
elsewhere needs the analysis again.

.. list-table:: Power and static drop, run 19 (estimates)
   :header-rows: 1

   * - Figure
     - Value
   * - Power at TT, sustained workload
     - 58.3 mW, 29.6 mW of it in the register files
   * - Register files
     - the specification's 2.0 mW for each 128x64 and 1.2 mW for each 64x64
   * - Worst static drop
     - 1.58% (11.0 mV), against the specification's limit of 3% (run 12: 1.58% on ``VDD``, 1.22% on
       ``VSS``)

The kit's Liberty of the register files adds a placeholder energy of 1.345 pJ on every edge of either
clock, about 5 mW a macro at 900 MHz. The figures above come from a copy of that Liberty without its
internal power and leakage, and a power analysis at the top should use the same copy (see Physical
design, Power grid).

Scan
----

With ``scan_mode`` and ``scan_en`` high, every flop but the 49 spare flops is in one of eight chains
from ``scan_in[n]`` to ``scan_out[n]``. No chain mixes clocks.

.. list-table:: Chains of run 29
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 5
     - ``core_clk``
     - 2,390
   * - 6
     - ``core_clk``
     - 2,393
   * - 7
     - ``apb_clk``
     - 219

To shift, ``scan_mode`` is held at 1, which holds both synchronized resets off, and ``scan_en`` at 1,
which selects the scan input of every flop and opens every clock gate (the shift constraints leave
``scan_en`` free, so that the timer passes the clock through the clock gates; see Hand-off views).
Both clocks run at 10 ns, and
each chain shifts on its own clock. Every hop inverts, but the chains are built so that ``scan_out[n]``
gives back the bits of ``scan_in[n]`` uninverted after exactly the chain's length in shifts. Which
flops hold the shifted bit inverted is given in the chain file of the scan stage (see Back end, Scan
chains), which is not among the hand-off views.

In functional operation ``scan_mode`` and ``scan_en`` are held at 0. Each ``scan_out`` passes an AND2
with ``scan_en`` ahead of its port buffer, so it is held at 0.

The project's gate-level shift through all eight chains of run 12's netlist passes. That simulation
runs without delays, so the hold of the chain hops rests on the timing analysis, which has misses
open (see Open items). A capture mode is neither constrained nor simulated.

Hand-off views
--------------

The views are written from the final database. Each Liberty model is written in an OpenROAD session
of its own, one for each corner and mode, from the constraints of that mode. The constraints'
``set_driving_cell`` is left out, so that the driver of a port is not counted into every arc. The
functional session of a corner extracts the parasitics, and the shift session reads them back. The
register files take their typical view at every corner, so the SS and FF models are estimates
wherever a register file is on the path.

.. list-table:: Views
   :header-rows: 1

   * - File
     - Content
     - Corner or mode
   * - ``vault_ctrl.gds``
     - layout, the register file cells empty
     - all
   * - ``vault_ctrl.lef``
     - abstract with size, pins and obstructions
     - all
   * - ``vault_ctrl.v``
     - netlist
     - all
   * - ``vault_ctrl_SS.lib``, ``vault_ctrl_shift_SS.lib``
     - timing models
     - SS (0.63 V, 100 C), functional and shift mode
   * - ``vault_ctrl_SS_early.lib``, ``vault_ctrl_shift_SS_early.lib``
     - early timing models, for min analysis
     - SS (0.63 V, 100 C), functional and shift mode
   * - ``vault_ctrl_TT.lib``, ``vault_ctrl_shift_TT.lib``
     - timing models
     - TT (0.70 V, 25 C), functional and shift mode
   * - ``vault_ctrl_TT_early.lib``, ``vault_ctrl_shift_TT_early.lib``
     - early timing models, for min analysis
     - TT (0.70 V, 25 C), functional and shift mode
   * - ``vault_ctrl_FF.lib``, ``vault_ctrl_shift_FF.lib``
     - timing models
     - FF (0.77 V, 0 C), functional and shift mode
   * - ``vault_ctrl_FF_early.lib``, ``vault_ctrl_shift_FF_early.lib``
     - early timing models, for min analysis
     - FF (0.77 V, 0 C), functional and shift mode
   * - ``vault_ctrl_SS.spef``, ``vault_ctrl_TT.spef``, ``vault_ctrl_FF.spef``
     - parasitics, extracted with the platform's rules and via resistance
     - one for each corner
   * - ``vault_ctrl_func.sdc``, ``vault_ctrl_shift.sdc``
     - constraints of the block
     - functional and shift

The three SPEF files are extracted with the same rules and differ only in their header date. The
corner is set by the Liberty. Each corner is timed in a session of its own, because with several
corners loaded the fast view took the slow clock-to-output and hid hold misses at the top. The
constraint files source the sign-off command's SDC helper for ``at_mean_arrival``, and their budgets
name reference registers inside the block, so they serve for timing the block flat from its netlist
and SPEF, not for the models. A session sets ``::clock_tree_built`` to 1 before it reads them, which
propagates the clocks and adds the reference pins.

Timing models
~~~~~~~~~~~~~

The models carry the block's on-chip variation as sign-off times it: 5% early and late on cells and
nets, and 10% on the register files. ``write_timing_model`` leaves the constraints' derates out of a
model, so each session annotates every delay arc of the block with its derated delay and removes the
derates. The session stops if its worst setup or hold slack then differs from the derated one by more
than 0.01 ps. The integrator sets no derate on the ``vault_ctrl`` instance, since that would count
the block's variation twice.

The session works around three faults of the generator, and the library's comment says that the
model was mended:

* The generator builds each output's load into the output's arcs and takes the load off the port
  while it times. Once a session had timed the block, the drivers kept the load in their reduced
  parasitics and every output arc came out 15 to 60 ps late at SS. The session therefore reads the
  SPEF again before the model is written. The drivers of the ports and their wires to the ports keep
  their library delays, and what the derates add to them is put on the wires into the drivers.
* The reset bounds of the Exceptions table are given as the block times them. The generator turns a
  bound that ignores clock latency into a setup arc less the capture clock's latency, so run 12's
  model read 306 ps more slack on ``core_rst_n`` at SS than the block. The arc is now the data delay
  to the synchronizer's first stage plus its library setup. Timed at the top with
  ``set_max_delay -ignore_clock_latency`` to the pin, as in the block, it gives the block's own slack;
  timed against the clock, it is pessimistic by the block's clock latency.
* ``write_timing_model`` writes VDD and VSS as ordinary input pins and leaves the semicolon off the
  cell's ``area``. OpenSTA and Yosys read that without a warning, but it is not valid Liberty, and the
  supplies would be signal pins at the top. The supplies become ``pg_pin`` groups with a
  ``voltage_map`` at the corner's voltage, and the semicolon is added.

The shift models give ``scan_in`` and ``scan_out`` their arcs; in functional mode ``scan_out`` is held
at 0 and has none. The shift constraints hold ``scan_mode`` at 1 and leave ``scan_en`` free (see the
limits below), so the shift models time the functional paths at the shift period as well as the scan
paths.

Each session also writes an early model of its mode and corner, ``vault_ctrl_<corner>_early.lib`` for
the functional mode and ``vault_ctrl_shift_<corner>_early.lib`` for shift. The generator builds each
clock-to-output arc from the latest arrival alone, so the early model is the mended model with the
``cell_rise`` and ``cell_fall`` tables of each such arc moved by one offset. The offset puts the table on
the block's earliest arrival for that clock edge and output edge, as the session times the block with
the derates annotated. It is taken at the load that OpenSTA gives the pin at the top, the constraints'
load on the port plus the model's pin capacitance, so the early model is exact at the constraints'
loads and keeps the slope of the latest path elsewhere. An offset that would make a table later than
the model's own is not applied. Every other table, the pins and the arcs are those of the model, and
the library's name and comment mark it as the early model. Input hold arcs need no early model, since
the generator builds them from the earliest arrivals already. The integrator reads the model of a
corner and mode for max analysis and its early model for min, with ``read_liberty -max
vault_ctrl_SS.lib`` and ``read_liberty -min vault_ctrl_SS_early.lib``.

The sessions' logs on the clock-tree database of the view check below give these offsets. No offset
was held back. The last column is the error of the normal model that the view check reads as output
setup slack. The early model does not inherit it, because its offset is taken from the block's own
earliest arrival.

.. list-table:: Offsets of the early models on the clock-tree database
   :header-rows: 1

   * - Corner
     - Functional, 666 tables
     - Shift, 132 tables
     - Normal model earlier than the block's latest arrival, at the port loads
   * - SS
     - -80.5 to -30.3 ps
     - -87.3 to -30.3 ps
     - 0.1 to 7.5 ps (functional), 0.1 to 4.8 ps (shift)
   * - TT
     - -59.0 to -21.1 ps
     - -66.3 to -21.1 ps
     - 0.1 to 8.7 ps (functional), 0.1 to 5.0 ps (shift)
   * - FF
     - -46.9 to -15.7 ps
     - -53.5 to -15.7 ps
     - 0.1 to 9.6 ps (functional), 0.1 to 5.6 ps (shift)

.. list-table:: Limits of the timing models
   :header-rows: 1

   * - Limit
     - Effect
     - What the integrator does
   * - The normal model holds only the latest clock-to-output delay.
     - ``write_timing_model`` writes one arc for each clock edge and output edge, from the latest
       arrival. Hold at the receiving registers timed with the normal model alone reads optimistic: on
       the clock-tree database the worst output of each group read 30 to 72 ps more hold slack at SS
       than the block, and 16 to 42 ps at FF.
     - Read the normal model with ``read_liberty -max`` and the early model of the same corner and mode
       with ``read_liberty -min``.
   * - The clock-to-output tables are built for the constraints' port loads.
     - The early model is exact at those loads, and each of its tables keeps the slope of the latest
       path elsewhere. With every port's load doubled in the constraints of the block and of the
       wrapper (functional mode, SS and FF, the same views), output hold differed by at most 1.3 ps at
       the worst port of each group and by -8.9 to +1.7 ps at any port, the model's slack the smaller at
       the widest port. Output setup from the normal model read up to 13.0 ps more slack than the block
       at the worst port of a group, and 19.3 ps at any port, against 8 ps and 9.2 ps at the
       constraints' loads.
     - Time the paths that leave the block with the netlist and SPEF where a port's load at the top is
       far from its load in the constraints (3 to 6 fF).
   * - OpenSTA passes no rising clock edge through the kit's clock gate when its scan enable is held at 1
       by case analysis: the gate's rising arc has no condition, one of its conditional fall arcs is then
       true, and the timer drops the unconditional arc.
     - The shift constraints therefore leave ``scan_en`` free, and the shift models are written so. With
       ``scan_en`` held at 1, 9,357 of 17,017 register clock pins of run 26's final database had no
       rising clock in shift mode, and ``scan_out[0]``, ``[2]``, ``[4]`` and ``[5]`` had no shift arc.
     - Leave ``scan_en`` free in the shift analysis at the top, as the block's shift constraints do.

Sign-off does not judge the views. The project's view check compares the LEF with the database, and
each model's ports, supply pins, syntax and arcs with the netlist and with the ports that the block's
own session times in that mode; it has OpenSTA and Yosys read each model. It judges each early model
in the same way, and requires it to have the normal model's pins, arcs and tables, with no
clock-to-output table later than the normal model's. A missing early model fails the check. It then
times the port slacks of each mode and corner in a wrapper, the normal model read for max analysis and
the early model for min, against the block's own timing, with the same derates, at a tolerance of
10 ps, inputs and outputs apart. It passes 258 of 258 lines on the views of run 28's final database
(written by ``make views-frozen``), and all 20 of its bad cases fail it on those views.

The runs in the table below used the clock-tree database of the current flow, ``9_cts.odb``, with
parasitics estimated from placement (``estimate_parasitics -placement``) in place of extraction. The
views were written by ``flow/views.tcl``, one session for each mode and corner, and checked with
``scripts/check_views.sh --jobs 1 --threads 2``. The run with the early models passed again, with block
timing sessions of its own, as the reference of ``tests/cases/run_views_cases.sh``, and each of its 20
bad cases failed on the line it names.

.. list-table:: View check on the clock-tree database
   :header-rows: 1

   * - Views
     - Lines failed
     - Output hold, model against block
     - Output setup, model against block
     - Inputs and resets
   * - normal models alone
     - 27 of 198, each an output hold line
     - worst port of a group 16 to 72 ps more slack by the model
     - within 8 ps at the worst port of each group and 9.2 ps at any port, the model's slack the larger
     - within 0.01 ps
   * - normal and early models
     - 0 of 258
     - within 0.01 ps at every port
     - unchanged
     - unchanged

Late change to BIT_WRITE
------------------------

The late change makes BIT_WRITE return the 16 bytes of its granule as they were before the write, as
ADD and CAS do. It is made as an ECO on the frozen design and has not been started, so every view
above is of the frozen design. The change adds no pin and changes no port or width, so the pins and
budgets above stay, and the specification's limits are the same for it. At the ports only the
response differs:

.. list-table:: BIT_WRITE response at the ports
   :header-rows: 1

   * - Item
     - Frozen design
     - With the late change
   * - data flits (header bits 7:4)
     - 0
     - 1
   * - data flit
     - none
     - the granule before the write, the byte at the lowest address in bits 7:0
   * - flits of the response, and credits used
     - 1
     - 2

A BAD_REQUEST response to a BIT_WRITE still has no data flit, and the status rules do not change.
When the credits run out after the header, the data flit waits for the next credit. CREDIT keeps its
meaning, the number of flits that the switch port can hold (see Vault controller interface, Late
change to BIT_WRITE).

Open items
----------

The RTL changed after the freeze to mend two defects (the start-up after a core reset, and answered
read-modify-writes lost at a core reset). Run 25 laid it out again on the frozen outline and routed it
clean, run 26 added the clock skew stage on that routed database, and run 28 made the same final
database again from an empty build folder. Sign-off's whole run on run 28's final database met setup
(+4.0 ps at SS), hold (+5.0 ps at FF) and core_clk's port register skew (49.6 ps against 55.55 ps), and
passed every check but one item. The block is not signed off until the project's overview says so (see
cranesbill-vc, What is closed and what is open). These items are open:

* In run 28's layout ``scan_en`` has no buffer at its port: its net drives 13 scan flops' SE pins, a
  delay cell and three slew buffers directly, so sign-off's electrical check fails on port buffers, and
  the integrator sees a larger and less even input load on ``scan_en`` than on the other ports. The
  scan stitch stage now puts a buffer there and bounds the leaves of the scan enable tree, but no
  final database of that flow exists yet. Run 29 routed the port buffer clean and was stopped in its
  timing change stage, whose route of the whole design, called for by 109 scan enable pins over the
  slew limit, could not end in its session.
* The hand-off views of run 28's final database pass the project's view check (258 of 258 lines). The
  late change's level has no views.
* Detailed routing took 2 h 44 min in run 28 and 3 h 37 min in run 29 on a slower machine (8 passes to
  0 violations each), and the whole flow from an empty build folder 4 h 51 min in run 28. On the
  machine of run 31 the first pass alone took 82 minutes, so the route would take about 7 hours there.
* The block synthesizes to 80,273 cells (74,379 without buffers and ties, which sign-off's size check
  holds to 75,000), well above the planned 50,000.
* Throughput of the delivered design (with the late change) at a bank queue depth of 6 is 70.0% on the
  bench's workload of 4,000 requests. Over eight runs of 40,000 requests it averaged 70.71%, the worst
  70.2%, so the margin over 70% is small. The block uses depth 8 (72.29% on average over the same
  runs, the worst 71.6%).
* An access to a core register in the first few ``apb_clk`` cycles after ``core_rst_n`` rises can still
  complete with ``apb_pslverr``, because the APB side sees the end of a core reset through its
  synchronizer. The bench saw it on STATUS polls right after a reset of 4 and 10 cycles; software polls
  STATUS until it answers without error. The number of cycles was not measured.
* One mutant survives, the write buffer's inverted write clock, which is equivalent at the ports while
  no word is written and read in one cycle. The core-reset test that kills the start-up wait mutant
  runs ``core_clk`` at 40 ns rather than at 900 MHz.
* The late change to BIT_WRITE has its RTL and bench patches, and was made on run 19's final database
  before the RTL change (run 20), but has no routed database or sign-off run of the changed RTL. It is to
  be made on the frozen level's final database, and its new cells need a whole route (about 2.5 hours
  on the machine of run 25).
* Sign-off proves 16,912 of the netlist's 16,936 registers' next states equal to the RTL; the other 24,
  in the atomic unit's ``e_beat``, rest on 64 random runs of 20,000 cycles with no difference.
