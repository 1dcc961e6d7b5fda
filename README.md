# cranesbill-vc: vault controller with near-memory atomics

`vault_ctrl` serves one of the 32 vaults of a stacked-DRAM cube from the cube's logic die. It takes 128-bit request flits from the die switch on two channels (ordinary requests, and UNLOCK and WRITE_UNLOCK), holds per-granule locks in a 32-entry lock table, orders requests in 16 bank queues with an open-page scheduler, drives the vault's DRAM through an abutted PHY of 72 TSVs with SEC-DED on every 64 bits, runs 64-bit add, compare-and-swap, bit-write and partial writes as read-modify-writes next to the memory, and returns tagged responses out of order under credits. It is a flat ASAP7 block timed at 900 MHz at the slow corner, with 16 two-port register files.

![placed layout](runs/placed.png)

The design is **not signed off**. It is placed at full size; the clock tree, routing, GDS and the full sign-off run are still to come.

## Targets and results

Figures come from the runs recorded in `runs/` and from the testbench at the commit named. Placed timing is at SS in functional mode with 5% OCV and 35 ps of setup uncertainty, with ideal clocks and placement parasitics; figures that rest on the register files' typical-only Liberty are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk | 900 MHz at SS, 0.63 V, 100 C | worst setup slack +20.3 ps placed (estimate) | runs/ run 6, RTL fbfc7a1 |
| Placed timing mark | within 5% of the period | met | runs/ run 6 |
| Atomic turnaround, PHY read pins to write pins | at most 6 cycles | 6 | bench `+test=atomic`, 68b501f |
| Data bus busy, sustained workload | at least 70% at depths 6 to 12 | 70.9% at depth 8 (bench); 66.6% at 6, 71.5% at 8, 73.0% at 12 (sweep) | `signoff --only bench` and `scripts/throughput_sweep.sh`, de2ae42 |
| Lock lookup of a registered request | one cycle | one cycle, timed in the placed run | runs/ run 6 |
| SLVT share of cells | at most 32% | 9.9% | runs/ run 6 |
| Utilization | 53% at floorplan | 53% | runs/ run 6 |
| Cells | about 50,000 | 78,428 placed at BANK_QUEUE_DEPTH 8 | runs/ run 6 |
| Static IR drop | at most 3% per rail | not run | |
| Hold at FF, routing, DRC, LVS | clean | not run | |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the model checking of the lock rules (`make model`), the RTL of every unit, the self-checking testbench with its twelve runs, mutation testing, the constraints of both modes, synthesis, and the flow through global placement with its floorplan checks.

Open:

- Throughput at BANK_QUEUE_DEPTH 6 is 66.6%, below the 70% that the whole accepted range must hold.
- The block has 78,000 cells, well above the planned 50,000, mostly in the bank queues and the lock table. The depth stays at 8 because depth 6 misses the throughput target.
- Scan stitching, the clock tree, routing, GDS, the full sign-off run, the late change (ECO) and the hand-off views.

## Layout

| Item | Value |
|---|---|
| Die | 245.376 x 124.200 um |
| Core | 243.216 x 121.500 um |
| Macros | 13 fakeregfile_128x64, 3 fakeregfile_64x64, one row along the north edge in mirrored pairs |
| Pins | switch, DRAM command and PHY data on the south edge in the neighbours' bit order; APB, resets and scan on the west edge |
| Routing | signals on M2 to M7, supply mesh on M8 and M9 |

## Use

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and, for `make model`, rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test command: installs what it needs, then `make ci` |
| `make ci` | sign-off's lock, design, bench and mutants checks, the flow through placement, the floorplan checks and their bad inputs, and the early sign-off on the placed database |
| `make placed` | synthesis and the stages up to the placed database, rebuilt when an input's content changes |
| `make model` | the Murphi models of the lock table (outside CI) |
| `scripts/throughput_sweep.sh` | bus busy at BANK_QUEUE_DEPTH 6, 8 and 12 |

`build/` holds every product of the flow and of sign-off.

## Documents

- `doc/specification.rst`: the pipeline, units, request slots, lock table, scheduler, datapath, clocks and resets
- `doc/interface.rst`: ports, flits, commands, memory semantics, locks, order, errors, PHY and DRAM timing, registers, resets
- `doc/physical.rst`: synthesis settings, outline, pins, macros, power grid, placement
- `doc/model_checking.rst`: the Murphi models, what they check and what they found
- `doc/design_review.rst`: the cases of both reviews and of the model checking, with their fixes and tests
- `runs/`: the table of runs and a record of each run that decided something
