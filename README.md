# cranesbill-vc: vault controller with near-memory atomics

`vault_ctrl` serves one of the 32 vaults of a stacked-DRAM cube from the cube's logic die. It takes 128-bit request flits from the die switch on two channels (ordinary requests, and UNLOCK and WRITE_UNLOCK), holds per-granule locks in a 32-entry lock table, orders requests in 16 bank queues with an open-page scheduler, drives the vault's DRAM through an abutted PHY of 72 TSVs with SEC-DED on every 64 bits, runs 64-bit add, compare-and-swap, bit-write and partial writes as read-modify-writes next to the memory, and returns tagged responses out of order under credits. It is a flat ASAP7 block timed at 900 MHz at the slow corner, with 16 two-port register files.

![placed layout](runs/placed.png)

The design is **not signed off**. It is placed, scan-stitched, clock-tree built and globally routed at full size; detailed routing has not yet ended clean, so no GDS of the routed design and no whole sign-off run exist yet.

## Targets and results

Unless a row says otherwise, figures come from one run of the CI test command (`bash .ci/run`) on a clean checkout of commit bed7e9b: sign-off's function checks and the flow through placement. Placed timing is at SS in functional mode with 5% OCV and 35 ps of setup uncertainty, with ideal clocks and placement parasitics. Rows marked run 10 come from `make build/flow/11_route.odb` at commit 340787d (RTL 828845e), with propagated clocks and the global route's parasitics, setup at SS and hold at FF. Figures that rest on the register files' typical-only Liberty are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk | 900 MHz at SS, 0.63 V, 100 C | worst setup slack +10.2 ps after the tree and global route, TNS 0 (estimate, no extraction); +50.5 ps placed with ideal clocks | runs/ run 10; CI run, bed7e9b |
| Hold | no miss at FF | -9.0 ps, TNS -17.4 ps, at the write address of one register file, after global route (estimate) | runs/ run 10 |
| Placed timing mark | worst slack no worse than -56 ps | met | CI run, bed7e9b |
| Atomic turnaround, PHY read pins to write pins | at most 6 cycles | 6 | `+test=atomic`, CI run, bed7e9b |
| Data bus busy, sustained workload | at least 70% at depths 6 to 12 | 71.7% at depth 8; 66.5% at 6 (miss), 73.1% at 12 | `+test=workload`, CI run, bed7e9b; `scripts/throughput_sweep.sh` at 68b501f |
| Lock lookup of a registered request | one cycle | one cycle; lock table's worst placed slack +51.8 ps | runs/ run 7 |
| SLVT share of cells | at most 32% | 12.2% placed; 8.2% after the tree | CI run, bed7e9b; `scripts/check_physical.sh` on the tree of run 8 |
| Utilization | 53% at floorplan | 52.98% | CI run, bed7e9b |
| Cells | about 50,000 | 78,604 placed at BANK_QUEUE_DEPTH 8, 89,997 after the tree, scan and repair | CI run, bed7e9b; runs/ run 10 |
| Clock insertion at core_clk port registers | at most 444 ps at SS (own bar) | 374.6 ps, spread 43.1 ps (placement parasitics) | `scripts/check_physical.sh` on the tree of run 8 |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 99.2% of branches | `signoff --only coverage`, CI run, bed7e9b |
| Mutants | 85% of 30, 70% of 20 in control | both bars met, 8 survivors listed in the run's notes | `signoff --only mutants`, CI run, bed7e9b |
| Gate-level bench, equivalence, structure, crossings | pass | pass on the netlist of the globally routed database | sign-off, `--only` on run 10's netlist |
| Netlist against RTL | proved equal | 205 register next states not paired (miss, caused in synthesis) | sign-off, `--only rtl` on run 10's and on the synthesized netlist |
| Static IR drop | at most 3% per rail | not run | |
| Routing, DRC, LVS, power, extracted timing | clean | not run: detailed routing had 5,539 router violations after its third pass | runs/ run 10 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the model checking of the lock rules (`make model`), the RTL of every unit, the self-checking testbench with its twelve runs and its own model check, coverage and mutation testing, the constraints of both modes, synthesis, the flow through global placement with its floorplan checks and their bad inputs, the early sign-off of the placed database, and the back-end stages in `make` through detailed routing (scan stitching with `scan_out` held at 0 in functional operation, the clock tree with timing repair at both corners, global route with repair on its wires, detailed routing, a timing change stage on the routed database, fill and GDS). The project's own scripts for the scan shift through every chain, the four-state reset check, the physical targets and the scan chain trace exist, each seen to fail on its bad input.

Open:

- Detailed routing of run 10 converges slowly (41,210 router violations after the first pass, 5,539 after the third), mostly on M2. Graded global-route derates took 37% of the wiring off M2 at global route with timing met after repair; that is the change for the next pass. No routed GDS, no whole sign-off run, no `runs/signoff.csv` and no picture of the routed layout exist yet, and the RTL is not yet declared frozen.
- Sign-off's `rtl` check does not pair 14 unnamed registers and 5 renamed bits of the synthesized netlist with the RTL, so 205 register next states are left unproved; synthesis must keep register names (`signoff/pending`).
- Throughput at BANK_QUEUE_DEPTH 6 is 66.5%, below the 70% that the whole accepted range must hold (`signoff/pending`). The waiter store and the 32 response slots limit it.
- The block has 78,604 cells placed, well above the planned 50,000. By unit, `bank_sched` has 43,781 cells against 24,000 planned, `lock_table` 17,051 against 3,500 (its waiter slots and dependency vectors came from the reviews and the model checking) and `req_decode` 8,760 against 3,000. The depth stays at the planned 8, because depth 6, the size nearest 50,000, misses the throughput target.
- After a core reset the scheduler waits WL + 2 + tWR before its PREA, which covers a row's tRAS only through the time that the configuration resend takes (`signoff/pending`).
- The register files' clock buffers come out about 50 ps after the latest flops, which costs hold buffers on every macro input and leaves the one hold miss above.
- The late change (ECO) and the hand-off views are still to come; `make views` is written but has not run.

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
