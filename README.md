# cranesbill-vc: vault controller with near-memory atomics

`vault_ctrl` serves one of the 32 vaults of a stacked-DRAM cube from the cube's logic die. It takes 128-bit request flits from the die switch on two channels (ordinary requests, and UNLOCK and WRITE_UNLOCK), holds per-granule locks in a 32-entry lock table, orders requests in 16 bank queues with an open-page scheduler, drives the vault's DRAM through an abutted PHY of 72 TSVs with SEC-DED on every 64 bits, runs 64-bit add, compare-and-swap, bit-write and partial writes as read-modify-writes next to the memory, and returns tagged responses out of order under credits. It is a flat ASAP7 block timed at 900 MHz at the slow corner, with 16 two-port register files.

![routed layout](runs/routed.png)

The design is **not signed off**. It is routed at full size with no router violation, and sign-off's whole run on that layout (both modes, SS, TT and FF, extracted parasitics) leaves four checks open: slack (setup and hold), electrical (slew and port buffers), static IR drop, and the netlist-against-RTL proof. Its main figures are recorded in `runs/signoff.csv`. The RTL is not yet frozen.

## Targets and results

Rows marked run 10 come from `make build/flow/11_route.odb` at commit 340787d (RTL 828845e), finished with `flow/finish.tcl` and judged by one whole `signoff run signoff/vault_ctrl.toml` (both modes, SS, TT and FF, with parasitics that sign-off extracted) and by the project's own scripts. The timing change stage on the routed database did not take part in it. Rows marked CI come from the CI test command (`bash .ci/run`) on a clean checkout of bed7e9b. Figures that rest on the register files' typical-only Liberty are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk | 900 MHz at SS, 0.63 V, 100 C | worst setup slack -25.2 ps in func at SS, 61 of 35,032 endpoints, TNS -401 ps (miss) | sign-off, run 10 |
| Hold | no miss at any corner | -8.3 ps at FF in func and shift, 11 endpoints at the write address of one register file (miss) | sign-off, run 10 |
| Port budgets, clocks at port registers, exceptions, constraints | as the limits file | pass; port-register skew 23.4 ps, clock slew 58.8 ps | sign-off, run 10 |
| Atomic turnaround, PHY read pins to write pins | at most 6 cycles | 6 | `+test=atomic`, CI run, bed7e9b |
| Data bus busy, sustained workload | at least 70% at depths 6 to 12 | 71.7% at depth 8; 66.5% at 6 (miss), 73.1% at 12 | `+test=workload`, CI run, bed7e9b; `scripts/throughput_sweep.sh` at 68b501f |
| Lock lookup of a registered request | one cycle | one cycle; lock table's worst placed slack +51.8 ps | runs/ run 7 |
| SLVT share of cells | at most 32% | 10.7% (9,644 of 89,997) | `scripts/check_physical.sh`, run 10 |
| Utilization | 53% at floorplan | 52.98% at floorplan; 58.7% of the free core after the back end, fill left out | CI run, bed7e9b; `scripts/check_physical.sh`, run 10 |
| Cells | about 50,000 | 78,604 placed at BANK_QUEUE_DEPTH 8, 89,997 after scan, the tree and repair | CI run, bed7e9b; run 10 |
| Clock insertion at core_clk port registers | at most 444 ps at SS (own bar) | 373.4 ps, spread 35.1 ps (218.7 ps at FF) | `scripts/check_physical.sh`, run 10 |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at every port | 157 pins over 0.32 ns at SS; 43 input ports without a buffer (miss) | sign-off, run 10 |
| Static IR drop | at most 3% per rail | 9.0% on VDD, 8.2% on VSS at 136.7 mW, of which 109.1 mW register files (miss) | sign-off, run 10 |
| Power, sustained workload | | 136.7 mW at TT (estimate: register files by their placeholder Liberty) | sign-off, run 10 |
| Routing, antennas, DRC, LVS, grid, macros, placement | clean | pass (DRC on 65 of 325 windows, as sign-off draws them) | sign-off, run 10 |
| Gate-level bench, equivalence, structure, crossings | pass | pass | sign-off, run 10 |
| Netlist against RTL | proved equal | 205 register next states not paired (miss, caused in synthesis) | sign-off, run 10 |
| Scan shift through every chain, four-state reset | pass | pass (8 chains, 2,576 shifts; no control output unknown in 3,000 cycles) | `scripts/scan_shift_sim.sh`, `scripts/reset_x_sim.sh`, run 10 |
| RTL coverage | 90% of lines and branches | pass; 99.4% of lines and 99.2% of branches at bed7e9b | sign-off, run 10; CI run, bed7e9b |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 75%, 8 survivors listed in the run's notes | sign-off, run 10 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the model checking of the lock rules (`make model`), the RTL of every unit, the self-checking testbench with its twelve runs and its own model check, coverage and mutation testing, the constraints of both modes, synthesis, the flow through placement with its floorplan checks and their bad inputs, the early sign-off, and the back end in `make` through detailed routing: scan stitching with `scan_out` held at 0 in functional operation, the clock tree with timing repair at both corners, global route with repair on its wires, and detailed routing to zero router violations. The project's own scripts for the scan shift through every chain, the four-state reset check, the physical targets and the scan chain trace pass on the routed design, and each was seen to fail on a bad input.

Open (`signoff/pending` holds each with its figure):

- Setup (-25.2 ps) and hold (-8.3 ps) at the end of routing. The timing change stage on the routed database (`flow/eco.tcl`) stopped first on an incremental global route that reported congestion (GRT-0116), then on rebuffering without global routes (RSZ-0074). It now routes with congestion allowed and mends setup by sizing and threshold voltage alone. That version changed 266 cells, but its detailed route started a pass over the whole design and was stopped; a detailed route held to the changed nets is the next step.
- 157 pins over Liberty's slew limit after extraction, and 43 input ports without a buffer, because the flow inserts no port buffers.
- Static IR drop of 9.0% and 8.2% against 3%, worst at the register files of the north row. Of the 136.7 mW, 109.1 mW is the register files, because sign-off adds the kit's placeholder Liberty energy (1.345 pJ a clock edge) to the specification's 2.0 and 1.2 mW. A run-time Liberty of the register files without power tables is the fix to try first, then more bumps or grid.
- Sign-off's `rtl` check does not pair 14 unnamed registers and 5 renamed bits of the synthesized netlist with the RTL, so 205 register next states are left unproved; synthesis must keep register names.
- Detailed routing took 2 hours and 42 minutes, slowed by M2. Graded global-route derates took 37% of the wiring off M2 at global route, with timing met after repair; that is the change for the next pass.
- Throughput at BANK_QUEUE_DEPTH 6 is 66.5%, below the 70% that the whole accepted range must hold. The waiter store and the 32 response slots limit it.
- The block has 78,604 cells placed, well above the planned 50,000. By unit, `bank_sched` has 43,781 cells against 24,000 planned, `lock_table` 17,051 against 3,500 (its waiter slots and dependency vectors came from the reviews and the model checking) and `req_decode` 8,760 against 3,000. The depth stays at the planned 8, because depth 6, the size nearest 50,000, misses the throughput target.
- After a core reset the scheduler waits WL + 2 + tWR before its PREA, which covers a row's tRAS only through the time that the configuration resend takes.
- The RTL is not frozen: the throughput at depth 6 and the restart rule still call for RTL changes, and the one register that the `rtl` check finds different (`u_req_decode.write_done_column`, rather than merely unpaired) is not yet explained.
- The late change (ECO) and the hand-off views (`make views` is written but has not run).

## Layout

| Item | Value |
|---|---|
| Die | 245.808 x 124.200 um |
| Core | 243.648 x 121.500 um (2.0:1, long edge south) |
| Macros | 13 fakeregfile_128x64, 3 fakeregfile_64x64, one row along the north edge in mirrored pairs |
| Pins | switch, DRAM command and PHY data on the south edge in the neighbours' bit order; APB, resets and scan on the west edge |
| Routing | signals on M2 to M7, supply mesh on M8 and M9 |

## Use

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and, for `make model`, rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test command: installs what it needs, then `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks, the bench's model check, the flow through placement, the floorplan checks and their bad inputs, and the early sign-off on the placed database (about 31 minutes on this machine) |
| `make placed` | synthesis and the stages up to the placed database, rebuilt when an input's content changes |
| `make routed`, `make final` | the back end to the routed database, and to the final database and GDS |
| `make signoff` | the whole sign-off run and the project's own scripts on the final database (hours, outside CI) |
| `make views` | hand-off views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and the constraints |
| `make model` | the Murphi models of the lock table (outside CI) |
| `scripts/throughput_sweep.sh` | bus busy at BANK_QUEUE_DEPTH 6, 8 and 12 |

`build/` holds every product of the flow and of sign-off.

## Documents

- `doc/specification.rst`: the pipeline, units, request slots, lock table, scheduler, datapath, clocks and resets
- `doc/interface.rst`: ports, flits, commands, memory semantics, locks, order, errors, PHY and DRAM timing, registers, resets
- `doc/physical.rst`: synthesis settings, outline, pins, macros, power grid, placement, clocks, physical targets
- `doc/backend.rst`: scan stitching, clock tree, routing, the timing change stage, finish, and the scan and reset simulations
- `doc/model_checking.rst`: the Murphi models, what they check and what they found
- `doc/design_review.rst`: the cases of both reviews and of the model checking, with their fixes and tests
- `runs/`: the table of runs and a record of each run that decided something
