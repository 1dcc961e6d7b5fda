# cranesbill-vc: vault controller with near-memory atomics

`vault_ctrl` serves one of the 32 vaults of a stacked-DRAM cube from the cube's logic die. It takes 128-bit request flits from the die switch on two channels (ordinary requests, and UNLOCK and WRITE_UNLOCK), holds per-granule locks in a 32-entry lock table, orders requests in 16 bank queues with an open-page scheduler, drives the vault's DRAM through an abutted PHY of 72 TSVs with SEC-DED on every 64 bits, runs 64-bit add, compare-and-swap, bit-write and partial writes as read-modify-writes next to the memory, and returns tagged responses out of order under credits. It is a flat ASAP7 block timed at 900 MHz at the slow corner, with 16 two-port register files.

![routed layout](runs/routed.png)

The design is **not signed off**. The RTL is frozen. The best whole sign-off run so far (run 19, `runs/run19_swap_eco.rst`: both modes, SS, TT and FF, parasitics that sign-off extracted) passes every check but one: electrical, with 24 pins over the 0.32 ns slew limit at SS on 4 nets, which need buffers. Setup is met by 7.3 ps at SS and hold by 5.0 ps at FF, and clock slew is 41.5 ps against 60 ps. The first such run's verdict was SIGNOFF FAIL only because `signoff/pending` still held run 12's hold and clock slew rows, which it found met; with those rows gone, a second whole run on the same files gave SIGNOFF OPEN (27 checks passed, electrical open). The frozen level's hand-off views were written from run 19's final database, and the project's view check passes all 258 of its lines on them, its bad cases failing as they must. Run 19 is run 18's routed database (`runs/run18_rebuild.rst`, rebuilt from an empty build folder) with the timing change stage of d1b595a: threshold voltage swaps alone (1 for setup, 63 for hold), which keep every wire. Run 21 (`runs/run21_slew_buffers.rst`) and run 22 (`runs/run22_whole_change_route.rst`) took the same routed database through the stage as it now adds slew buffers. Run 22's route part routes the whole design again once a cell is added, and it ended clean in 2 h 55 min, the first clean route of the timing change stage; but its whole sign-off run, the latest, gave SIGNOFF FAIL, with hold at -7.2 ps at FF on one endpoint and electrical open with 25 pins over the slew limit. The slew pins lie on the two nets of the inverted `scan_mode`, which `repair_design` skipped because the constraints fix `scan_mode` by case analysis, and on two delay cells that it had used as buffers. The stage now frees `scan_mode` and `scan_en` and bars delay cells for that repair (5896bb3), and runs a second round of swaps on its rerouted database for the hold that the new wires leave; that stage's repair was run (24 buffers in 29 nets, no pin left over as the timer counts it) but its route was not, so the fix is not yet signed off. The figures in this file come from the runs that each row names; the text was last brought up to date at commit 5896bb3 (the stage after run 22) and the commits after it, which change records and documents.

## RTL freeze

The RTL was frozen at commit 8ccce63, once run 12's reports called for no further RTL change. From then on an RTL change needs a reason from a report, a review or a failing test. The outline is fixed with it.

| Item | Value |
|---|---|
| Die | 244.080 x 124.200 um |
| Core | 241.920 x 121.500 um, 53.0% utilization at floorplan |
| Cells | 77,669 synthesized (77,653 as sign-off counts them), 78,389 placed, 85,953 after scan, the clock tree and repair in runs 18 and 19, tap and fill cells left out |

Coverage is part of the CI test command.

## Targets and results

Rows marked run 19 come from run 18's routed database (`make final` from an empty build folder, RTL 8ccce63, stages of f2d17a4) taken through the timing change stage and finish of d1b595a, judged by one whole `signoff run signoff/vault_ctrl.toml --record` (both modes, SS, TT and FF, with parasitics that sign-off extracted) and by the project's own scripts on the same files. Figures that rest on the register files' typical-only Liberty are estimates. `make final` at this commit runs the timing change stage of 5896bb3 (swaps, slew buffers with `scan_mode` free, a whole-design route, then a second round of swaps), whose route has not yet been run; run 19's final database is made by the stage of cfcf44d, and run 22's by that of 5dc3239.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk | 900 MHz at SS, 0.63 V, 100 C | setup met at SS, TT and FF in both modes; +7.3 ps at SS (`u_bank_sched.pin_addr[6]`) | sign-off, run 19 |
| Hold | no miss at any corner | met: +14.5 ps at SS, +10.9 ps at TT, +5.0 ps at FF, in func and shift | sign-off, run 19 |
| Port budgets, clocks at port registers, exceptions, constraints | as the limits file | pass; core_clk port-register skew 45.6 ps; clock skew 127.9 ps; clock slew 41.5 ps (at most 60) | sign-off, run 19 |
| Atomic turnaround, PHY read pins to write pins | at most 6 cycles | 6 | `+test=atomic`, sign-off, run 19 |
| Data bus busy, sustained workload | at least 70% at depths 6 to 12 | 72.2% at the bench's default depth (sign-off, run 19); 70.2% at depth 6, 72.2% at 8, 72.9% at 12 (4,000 requests); over eight runs of 40,000 requests (seeds 1 to 8), mean 71.05% and worst 70.6% at depth 6, 72.88% and 72.4% at 8, 73.41% and 73.2% at 12 | `scripts/throughput_sweep.sh` and `REQUESTS=40000 SEEDS="1 2 3 4 5 6 7 8" scripts/throughput_sweep.sh` at b7265a6 (the frozen RTL) |
| Lock lookup of a registered request | one cycle | one cycle; at SS in sign-off's extraction the lookup's hit vector has +144.9 ps of setup on its waiter bits (`dispatch_waiter_hit[8]`) and +224.8 ps on its entry bits (`dispatch_entry_hit[2]`); the lock table's worst endpoint has +33.2 ps | sign-off's timing facts, run 19 |
| SLVT share of cells | at most 32% | 11.8% (10,143 of 85,953) | `scripts/check_physical.sh`, run 19 |
| Utilization | 53% at floorplan | 53.0% at floorplan; 57.9% of the core outside the macros and their halos after the back end, fill left out | `scripts/check_physical.sh`, run 19 |
| Cells | about 50,000 | 77,653 synthesized, 85,953 placed after scan, the tree and repair, taps left out (over the plan) | sign-off, run 19 |
| Clock insertion at core_clk port registers | at most 444 ps at SS (own bar) | 377.4 ps, spread 51.7 ps (227.5 ps at FF) | `scripts/check_physical.sh`, run 19 |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at every port | 24 pins over 0.32 ns at SS in both modes (8 at TT, 1 at FF), worst 0.530 ns, on 4 nets (miss, see the open list); every input port buffered | sign-off, run 19 |
| Static IR drop | at most 3% per rail | 1.58% (11.0 mV) at 58.3 mW | sign-off, run 19 (estimate) |
| Power, sustained workload | | 58.3 mW at TT, 29.6 mW of it the register files at the specification's 2.0 and 1.2 mW | sign-off, run 19 (estimate) |
| Routing, antennas, DRC, LVS, grid, macros, placement | clean | pass; 0 router violations; the DRC deck ran on 65 of the die's 325 windows with 0 violations; antennas not applicable, the kit has no antenna rules | sign-off, run 19 |
| Gate-level bench, equivalence, structure, crossings | pass | pass (gate-level bench 24 of 24 runs) | sign-off, run 19 |
| Netlist against RTL | proved equal | pass, compared with scan_en and scan_mode at 0 (the scan_out ports not compared) | sign-off, run 19 |
| Scan shift through every chain, four-state reset | pass | pass (8 chains; no control output unknown in 3,000 core cycles, netlist and RTL) | `make scan-sim reset-x-sim reset-x-rtl`, run 19 |
| Scan chain trace | 8 chains, no clock mixed | pass | `make scan-check`, run 19 |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 99.2% of branches | sign-off, run 19 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% in control; the one survivor listed below | sign-off, run 19 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the model checking of the lock rules (`make model`), the RTL (frozen), the self-checking testbench with its twelve runs and its own model check, coverage and mutation testing, the constraints of both modes, synthesis, the flow through placement with its floorplan checks and their bad inputs, the early sign-off, and the back end in `make` to the GDS: scan stitching, the clock tree with timing repair at both corners, global route with repair on its wires and no overflow, detailed routing to zero router violations, setup and hold repair by threshold voltage swaps on the routed database, and fill. In sign-off run 19, setup, hold, clocks (clock slew 41.5 ps), IR drop, DRC, LVS and every other check pass except electrical. The project's own scripts for the scan shift through every chain, the four-state reset check, the physical targets, the scan chain trace and the throughput at depths 6, 8 and 12 pass on run 19 (throughput on the frozen RTL), and each was seen to fail on a bad input.

Open (`signoff/pending` holds each sign-off miss with its figure):

- Slew (electrical): 24 pins over 0.32 ns at SS on 4 nets in sign-off run 19, and 25 in sign-off run 22 (10 at TT, 1 at FF, worst 0.5225 ns, and one pin over the capacitance limit). Run 22 traced them: the inverted `scan_mode` (an INVx1 driving 6 loads over 89 um, net `_042590_`) and its buffered copy (a BUFx2 driving 10 loads over 218 um, `_042944_`), which `repair_design` skips because the functional constraints fix `scan_mode` by case analysis, and two HB1xp67 delay cells that the timing change stage's repair had used as buffers, since it barred no cell. The stage now frees `scan_mode` and `scan_en` and bars the flow's unused and delay cells for its slew repair (5896bb3): on run 18's database and SPEF it then added 24 buffers in 29 nets and resized 8 cells, leaving no pin over the limit as the timer counts it (nets that a buffer split keep their old parasitics until extraction). Those cells are not yet routed, so the fix is not signed off. The global route stage's own repair runs under the same case analysis and is the likely first cause; it was left as it is so that run 18's routed database stays usable.
- The timing change stage's route (class of its own since run 12). Runs 12, 13 and 16 to 21 routed only some nets on the routed database and kept the others' wires; none ended clean (DRT-1231 on pins of unchanged flops, spacing violations of the kept clock roots against the rails, or violations on the freed gated-clock roots; `doc/backend.rst`, Timing change on the routed database). Run 22 routed the whole design again from its global routes and ended with 0 violations in 2 h 55 min (`runs/run22_whole_change_route.rst`), so that item is closed; the cost is a whole detailed route for every round that adds a cell. The second round of the stage (swaps on the rerouted database, 19 for hold in run 22 for the -7.2 ps at FF that the new wires left) ran to its repair but has not yet been through sign-off.
- Detailed routing time, four attempts (derates in run 13, a free site beside every cell in run 14, a lower placement density in run 15, `runs/run15_density_trial.rst`, and no free site in run 18). Run 18 took 2 h 48 min to 0 violations (passes of 33, 55, 44 and 25 minutes, then 10 minutes for six more) against 4 h 55 min for run 16, with the same violation counts after each pass, on a machine about twice as fast per core; run 12 took 2 h 48 min on the earlier machine. The aim of about half of run 12's time is not met. The later passes' violations follow cell density (46 per 400 um2 in tiles under 50% cell area, 150 at 67% to 68%, run 15). The register files' channels hold no rows, which keeps about 2,000 um2 of core empty next to the pins that need drivers; rows there are the next lead, for the next rebuild of the placement.
- The clock tree stage's script `flow/clock_leaves.tcl` is not among the inputs that the stage's stamp follows, so a change to it alone would not rebuild the tree. The register files' clock pins lie on the macros' north side, 34 um from their buffer, and every register file input needs delay cells for it (`runs/run14_hold_rounds.rst`). Both wait for a run that rebuilds the tree. The tree's leaf-split buffers and their nets share names; the nets are renamed where a SPEF is written or read and at finish (`flow/net_names.tcl`), not yet in the tree stage itself.
- The late change: patches, bench, review and documents are in `eco/`, `doc/interface.rst`, `doc/specification.rst` and `doc/design_review.rst`. On the patched copy, `signoff run signoff/vault_ctrl_eco.toml --only lock,design,bench,mutants,coverage` passes at 177429c (bus busy 72.3%, atomic turnaround 6, the same mutant survivor as the frozen design), and the patched bench fails on the frozen RTL. The patched RTL synthesizes to 79,469 cells (frozen 77,669). The logic stage maps the change onto spare cells (10 spares, 1 new AND2 and 4 gates removed on a stand-in database), and sign-off's equiv and frozen checks passed on the stand-ins. Run 20 (`runs/run20_late_change.rst`) ran `make eco-final` on run 19's final database: the logic stage added 1 cell, used 10 spares, rewired 4 cells and removed 5, and the timing change stage added 18 cells (7 delay cells for the -61.3 ps of hold left where two delay cells were removed, 10 slew buffers), reaching hold +5.0 ps at FF and setup +7.3 ps at SS before its route. Its route met no DRT-1231 in five passes (12,926, 1,725, 960, 231 and 138 violations) and was in its sixth pass when the work landed, so the change has no routed database, sign-off run or views yet. `make eco-except` writes the `[frozen]` except list of `signoff/vault_ctrl_eco.toml` from the stages' own lists (`scripts/eco_frozen_except.py`); the list now in that file is the stand-in's. `make eco-report` writes the table of changed instances by unit. The late change must be made again on the frozen level's next final database; its timing change stage now routes the whole design too (about 3 hours), and its make chain does not yet have the second round of swaps that the frozen level's has. Release 1.0 has not started.
- Hand-off views: `make views` writes them for both levels, and `make views-check` checks both. The frozen level's views from run 19's final database pass the view check (258 of 258 lines: LEF pins against the database, Liberty ports and arcs against the netlist, and the models' port slacks in a wrapper against the block's own timing, at SS, TT and FF in both modes), and `make views-cases` saw each bad case fail. The late change's views wait for its routed database.
- One surviving mutant: the write buffer's inverted write clock, argued equivalent at the ports (no run writes and reads one word in the same cycle).
- Cells: 85,953 after the back end in runs 18 and 19 (taps left out), against the planned 50,000.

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

CI's length is set by synthesis and placement, which the flow runs one after the other, on one thread for most of their time. The first timing-driven round of global placement takes about 19 of the placement stage's 25 minutes. The function checks take about 14 minutes (mutants 845 s, coverage 505 s, bench 489 s) and run beside the flow at the lowest priority, which changes no verdict, because sign-off bounds its runs by processor time. Synthesis used to run Yosys twice at once under `make -j`, since the kit flow's rule for the netlist also names the constraints, so only the netlist is asked for now. On 3 cores beside a detailed route, `bash .ci/run` from an empty build folder took 56 min 40 s before these two changes and 42 min 56 s after them (at 461b481 with the change). On this machine, which is about twice as fast per core, `bash .ci/run` on a clean clone of 248b701 with an empty HOME took 19 min 54 s (with the timing change stage's pin access and router running beside it part of the time), within the aim of 20 minutes; the placement stage took 11 minutes here. On the earlier machine the aim was not met, and a shorter placement stage would change the placement that the frozen design is built on.

## Documents

- `doc/specification.rst`: the pipeline, units, request slots, lock table, scheduler, datapath, clocks and resets
- `doc/interface.rst`: ports, flits, commands, memory semantics, locks, order, errors, PHY and DRAM timing, registers, resets
- `doc/physical.rst`: synthesis settings, outline, pins, macros, power grid, placement, clocks, physical targets
- `doc/backend.rst`: scan stitching, clock tree, routing, the timing change stage, finish, and the scan and reset simulations
- `doc/model_checking.rst`: the Murphi models, what they check and what they found
- `doc/design_review.rst`: the cases of both reviews, of the model checking and of the late change, with their fixes and tests
- `doc/integration.rst`: integration notes for the chip integrator
- `runs/`: the table of runs and a record of each run that decided something
