# cranesbill-vc: vault controller with near-memory atomics

`vault_ctrl` serves one of the 32 vaults of a stacked-DRAM cube from the cube's logic die. It takes 128-bit request flits from the die switch on two channels (ordinary requests, and UNLOCK and WRITE_UNLOCK), holds per-granule locks in a 32-entry lock table, orders requests in 16 bank queues with an open-page scheduler, drives the vault's DRAM through an abutted PHY of 72 TSVs with SEC-DED on every 64 bits, runs 64-bit add, compare-and-swap, bit-write and partial writes as read-modify-writes next to the memory, and returns tagged responses out of order under credits. It is a flat ASAP7 block timed at 900 MHz at the slow corner, with 16 two-port register files.

![routed layout](runs/routed.png)

The design is **not signed off**. The RTL is frozen. The last whole sign-off run (run 12: both modes, SS, TT and FF, extracted parasitics) ended SIGNOFF OPEN with three checks open: slack (hold on a few scan data inputs, -8.4 ps at worst), electrical (slew on 79 pins at SS) and clocks (clock slew at two clock pins, 86.6 ps against 60 ps at TT). Every other check passes. Its main figures are recorded in `runs/signoff.csv`, and the targets below are still run 12's. Run 18 (`runs/run18_rebuild.rst`) rebuilt the frozen RTL from an empty build folder with the stages of f2d17a4, which keep no free site beside every cell: detailed routing reached 0 router violations in 2 h 48 min on 8 threads (run 16, with the free site: 4 h 55 min), on a machine about twice as fast per core, so the padding's own share is not separated. The flow's extraction of that routed database reads setup -3.0 ps at SS and hold +14.5 ps (SS) and -2.8 ps (FF). The timing change stage repaired it to setup +7.3 ps and hold +14.5 ps (SS) and +5.0 ps (FF) with 77 cells added or resized and 1 swapped, and its router then stopped with DRT-1231 (a pin without access point) on the scan enable pins of two unchanged flops beside gaps in the rows, in two attempts running. The third attempt, with those two flops' scan enable nets routed anew, got through the first pass (35 minutes, 1,193 violations, against about 2,400 in run 17) and was in its second pass when this text was written, so finish and the whole sign-off run have not run on run 18. Runs 16 and 17 are the earlier routed database and the change-route trials on it (`runs/run16_bounded_route.rst`, `runs/run17_change_route.rst`). The figures in this file come from the runs that each row names; the text was last brought up to date at commit 6b0314d and the commits after it, which change records and documents.

## RTL freeze

The RTL was frozen at commit 8ccce63, once run 12's reports called for no further RTL change. From then on an RTL change needs a reason from a report, a review or a failing test. The outline is fixed with it.

| Item | Value |
|---|---|
| Die | 244.080 x 124.200 um |
| Core | 241.920 x 121.500 um, 53.0% utilization at floorplan |
| Cells | 77,669 synthesized (77,653 as sign-off counts them), 78,389 placed, 89,851 after scan, the clock tree and repair, tap and fill cells left out |

Coverage is part of the CI test command.

## Targets and results

Rows marked run 12 come from `make final` on a clean build folder (RTL 8ccce63, flow at 134f9cf), judged by one whole `signoff run signoff/vault_ctrl.toml --record` (both modes, SS, TT and FF, with parasitics that sign-off extracted) and by the project's own scripts on the same files. Figures that rest on the register files' typical-only Liberty are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk | 900 MHz at SS, 0.63 V, 100 C | setup met at SS, TT and FF in both modes | sign-off, run 12 |
| Hold | no miss at any corner | -8.4 ps at SS (5 endpoints), -1.8 ps at TT (4), -2.2 ps at FF (7), in func and shift, at scan data inputs of chain hops (miss) | sign-off, run 12 |
| Port budgets, clocks at port registers, exceptions, constraints | as the limits file | port budgets, exceptions and constraints pass; core_clk port-register skew 41.5 ps at SS (at most 55.6); clock slew 86.6 ps at TT on 2 of 16,813 clock pins, against 60 ps (miss) | sign-off, run 12 |
| Atomic turnaround, PHY read pins to write pins | at most 6 cycles | 6 | `+test=atomic`, sign-off, run 12 |
| Data bus busy, sustained workload | at least 70% at depths 6 to 12 | 70.2% at depth 6, 72.2% at 8, 72.9% at 12 (4,000 requests); over eight runs of 40,000 requests (seeds 1 to 8), mean 71.05% and worst 70.6% at depth 6, 72.88% and 72.4% at 8, 73.41% and 73.2% at 12 | `scripts/throughput_sweep.sh` and `REQUESTS=40000 SEEDS="1 2 3 4 5 6 7 8" scripts/throughput_sweep.sh` at b7265a6 (the frozen RTL) |
| Lock lookup of a registered request | one cycle | one cycle; at SS in sign-off's extraction the lookup's hit vector has +10.4 ps of setup on its waiter bits (`dispatch_waiter_hit[12]`, the lock table's worst endpoint) and +208.7 ps on its entry bits (`dispatch_entry_hit[29]`) | sign-off, run 12 |
| SLVT share of cells | at most 32% | 10.6% (9,556 of 89,851) | `scripts/check_physical.sh`, run 12 |
| Utilization | 53% at floorplan | 53.0% at floorplan; 59.3% of the free core after the back end, fill left out | run 12 |
| Cells | about 50,000 | 77,669 synthesized, 89,851 after scan, the tree and repair (over the plan) | run 12 |
| Clock insertion at core_clk port registers | at most 444 ps at SS (own bar) | 378.1 ps, spread 55.0 ps (227.5 ps at FF) | `scripts/check_physical.sh`, run 12 |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at every port | 79 pins over 0.32 ns at SS in both modes, worst 0.464 ns (miss); every input port buffered | sign-off, run 12 |
| Static IR drop | at most 3% per rail | 1.58% on VDD (11.0 mV), 1.22% on VSS (8.6 mV) at 57.9 mW | sign-off, run 12 (estimate) |
| Power, sustained workload | | 57.9 mW at TT, the register files at the specification's 2.0 and 1.2 mW | sign-off, run 12 (estimate) |
| Routing, antennas, DRC, LVS, grid, macros, placement | clean | pass; the DRC deck ran 258 rules with 0 violations; antennas not applicable, the kit has no antenna rules | sign-off, run 12 |
| Gate-level bench, equivalence, structure, crossings | pass | pass (gate-level bench 24 of 24 runs) | sign-off, run 12 |
| Netlist against RTL | proved equal | pass; 25 of 53,007 compare points rest on 20,000 random cycles rather than a proof (bits of `u_datapath.u_atomic_unit.e_beat`) | sign-off, run 12 |
| Scan shift through every chain, four-state reset | pass | pass (8 chains; no control output unknown in 3,000 core cycles, netlist and RTL) | `make scan-sim reset-x-sim reset-x-rtl`, run 12 |
| Scan chain trace | 8 chains, no clock mixed | pass | `make scan-check`, run 12 |
| RTL coverage | 90% of lines and branches | pass | sign-off, run 12 |
| Mutants | 85% of 30, 70% of 20 in control | pass; 29 of 30 and 20 of 20 in control caught, the one survivor listed below | `signoff run signoff/vault_ctrl.toml --only mutants` at be22862 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the model checking of the lock rules (`make model`), the RTL (frozen), the self-checking testbench with its twelve runs and its own model check, coverage and mutation testing, the constraints of both modes, synthesis, the flow through placement with its floorplan checks and their bad inputs, the early sign-off, and the back end in `make` to the GDS: scan stitching, the clock tree with timing repair at both corners, global route with repair on its wires and no overflow, detailed routing to zero router violations, threshold voltage swaps on the routed database, and fill. The project's own scripts for the scan shift through every chain, the four-state reset check, the physical targets, the scan chain trace and the throughput at depths 6, 8 and 12 pass on run 12, and each was seen to fail on a bad input.

Open (`signoff/pending` holds each sign-off miss with its figure):

- Hold, slew and clock slew as run 12 left them (see the status above). Run 13 ordered the chain hops by clock gate and cut every clock leaf to 25 um, run 14 repairs hold in functional mode first and adds a second setup and hold round on the global routes, and run 18 rebuilt all of it without the free site beside every cell. The timing change stage repaired run 18's extracted misses (setup +7.3 ps, hold +14.5 ps at SS and +5.0 ps at FF, flow extraction) before its route. Next: `make final` (the timing change stage, then finish), the whole sign-off run with `--record`, the project's scripts, and `make routed-image`.
- The timing change stage's route on a routed database has not ended yet. It routes only the changed nets and those of their neighbours (run 17). In run 18 its first pass took about as long as a full route's first pass (the router visits the whole die). Its router stopped twice with DRT-1231 on the scan enable pin of an unchanged flop beside a gap in its row, although `pin_access` just before found every pin accessible (see below). The third attempt left 1,193 violations after its first pass and 806 after its second (33 minutes), 775 of them M1 and M2 spacing between the roots of gated clocks and the supply rails, the same kind as in run 17, although the stage had taken the tree's double spacing rule off those nets and kept their wires; it was stopped as not converging. The stage now keeps changed cells two sites from their neighbours, counts a pin that an earlier attempt's router named as a pin without access point, and takes the wires of the ruled nets off with their rule so that they are routed again (4a6e2fe). Its run on run 18's routed database (started 01:30 UTC) stopped in its first attempt with DRT-1231 on the same flop's scan enable pin, and no changed cell stood within 2 um of that flop, so the neighbouring cell is not the cause. Both named pins are on leaf nets of the scan enable tree (26 and 29 pins), which the router routes whole when any flop on them stands beside a changed cell; listing those nets and routing again only the nets that the change can reach is the next step. The second attempt was in its first pass when the work landed.
- The stage reads the routed database's SPEF with over 1,000 warnings (STA-1652) of pins not found, such as `clock_leaf_split_139:58`: the tree's leaf-split buffers and their output nets share a name, so the SPEF name map holds each name twice, and coupling entries on those nets' nodes are read as instance pins and dropped. Sign-off extracts its own parasitics. Naming the nets apart changes the tree, so it waits for the next rebuild.
- Detailed routing time, four attempts (derates in run 13, a free site beside every cell in run 14, a lower placement density in run 15, `runs/run15_density_trial.rst`, and no free site in run 18). Run 18 took 2 h 48 min to 0 violations (passes of 33, 55, 44 and 25 minutes, then 10 minutes for six more) against 4 h 55 min for run 16, with the same violation counts after each pass, on a machine about twice as fast per core; run 12 took 2 h 48 min on the earlier machine. The aim of about half of run 12's time is not met. The later passes' violations follow cell density (46 per 400 um2 in tiles under 50% cell area, 150 at 67% to 68%, run 15). The register files' channels hold no rows, which keeps about 2,000 um2 of core empty next to the pins that need drivers; rows there are the next lead, for the next rebuild of the placement.
- The clock tree stage's script `flow/clock_leaves.tcl` is not among the inputs that the stage's stamp follows, so a change to it alone would not rebuild the tree. The register files' clock pins lie on the macros' north side, 34 um from their buffer, and every register file input needs delay cells for it (`runs/run14_hold_rounds.rst`). Both wait for a run that rebuilds the tree.
- The late change: patches, bench, review and documents are in `eco/`, `doc/interface.rst`, `doc/specification.rst` and `doc/design_review.rst`. On the patched copy, `signoff run signoff/vault_ctrl_eco.toml --only lock,design,bench,mutants,coverage` passes at 177429c (bus busy 72.3%, atomic turnaround 6, the same mutant survivor as the frozen design), and the patched bench fails on the frozen RTL. The patched RTL synthesizes to 79,469 cells (frozen 77,669). The logic stage maps the change onto spare cells (10 spares, 1 new AND2 and 4 gates removed on a stand-in database), and sign-off's equiv and frozen checks passed on the stand-ins. `make eco-final` has not run on a final database, so the change has no routed database or sign-off run. `make eco-except` writes the `[frozen]` except list of `signoff/vault_ctrl_eco.toml` from the stages' own lists (`scripts/eco_frozen_except.py`); the list now in that file is the stand-in's, with the fill (`FILLER_*`), which the logic stage takes out and finish places again. `make eco-report` writes the table of changed instances by unit.
- Hand-off views: each views session now also writes an early model with the block's earliest clock-to-output delays, read with `read_liberty -min` (see `doc/integration.rst`, Timing models). On a clock-tree stand-in the view check now passes 258 of 258 lines (27 of 198 failed before, each an output hold line). The views have not been written from a final database since run 12. `make views` writes them for both levels, and `make views-check` checks both.
- One surviving mutant: the write buffer's inverted write clock, argued equivalent at the ports (no run writes and reads one word in the same cycle).
- Cells: 85,668 at global route in run 14 (taps left out), against the planned 50,000.
- CI: the CI test command passed on the landing of b8fc4f2 in 1,168 s (19.5 minutes), within the aim of 20, and on the landing of 90e7d36 in 2,660 s with run 14's detailed route on 8 threads beside it.

## Layout

| Item | Value |
|---|---|
| Die | 244.080 x 124.200 um |
| Core | 241.920 x 121.500 um (2.0:1, long edge south) |
| Macros | 13 fakeregfile_128x64, 3 fakeregfile_64x64, one row along the north edge in mirrored pairs |
| Pins | switch, DRAM command and PHY data on the south edge in the neighbours' bit order; APB, resets and scan on the west edge |
| Routing | signals on M2 to M7, supply mesh on M8 and M9 |

## Use

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and, for `make model`, rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test command: installs what it needs, then `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks, the bench's model check, the flow through placement, the floorplan checks and their bad inputs, and the early sign-off on the placed database |
| `make placed` | synthesis and the stages up to the placed database, rebuilt when an input's content changes |
| `make routed`, `make final` | the back end to the routed database, and to the final database and GDS |
| `make signoff` | every level to GDS, the whole sign-off run of the frozen design and of the late change, the project's own scripts, the hand-off views of both levels and their check (hours, outside CI) |
| `make eco-final` | the late change on the final database: patched copy, its synthesis, logic stage on spare cells, timing change stage and fill under `build/eco` (not yet run through) |
| `make eco-except`, `make eco-report` | the late change's `[frozen]` except list from the stages' lists, and its changed instances by unit |
| `make views`, `make views-check` | hand-off views of both levels (GDS, LEF abstract, Liberty and early Liberty at SS, TT and FF in both modes, netlist, SPEF and the constraints), and the view check on each |
| `make model` | the Murphi models of the lock table (outside CI) |
| `scripts/throughput_sweep.sh` | bus busy at BANK_QUEUE_DEPTH 6, 8 and 12 |

`build/` holds every product of the flow and of sign-off.

CI's length is set by synthesis and placement, which the flow runs one after the other, on one thread for most of their time. The first timing-driven round of global placement takes about 19 of the placement stage's 25 minutes. The function checks take about 14 minutes (mutants 845 s, coverage 505 s, bench 489 s) and run beside the flow at the lowest priority, which changes no verdict, because sign-off bounds its runs by processor time. Synthesis used to run Yosys twice at once under `make -j`, since the kit flow's rule for the netlist also names the constraints, so only the netlist is asked for now. On 3 cores beside a detailed route, `bash .ci/run` from an empty build folder took 56 min 40 s before these two changes and 42 min 56 s after them (at 461b481 with the change). The aim of 20 minutes is not met. It needs a shorter placement stage, which would change the placement that the frozen design is built on, so it waits for the next rebuild of the placement.

## Documents

- `doc/specification.rst`: the pipeline, units, request slots, lock table, scheduler, datapath, clocks and resets
- `doc/interface.rst`: ports, flits, commands, memory semantics, locks, order, errors, PHY and DRAM timing, registers, resets
- `doc/physical.rst`: synthesis settings, outline, pins, macros, power grid, placement, clocks, physical targets
- `doc/backend.rst`: scan stitching, clock tree, routing, the timing change stage, finish, and the scan and reset simulations
- `doc/model_checking.rst`: the Murphi models, what they check and what they found
- `doc/design_review.rst`: the cases of both reviews, of the model checking and of the late change, with their fixes and tests
- `doc/integration.rst`: integration notes for the chip integrator
- `runs/`: the table of runs and a record of each run that decided something
