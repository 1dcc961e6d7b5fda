# cranesbill-vc: vault controller with near-memory atomics

`vault_ctrl` serves one of the 32 vaults of a stacked-DRAM cube from the cube's logic die. It takes 128-bit request flits from the die switch on two channels (ordinary requests, and UNLOCK and WRITE_UNLOCK), holds per-granule locks in a 32-entry lock table, orders requests in 16 bank queues with an open-page scheduler, drives the vault's DRAM through an abutted PHY of 72 TSVs with SEC-DED on every 64 bits, runs 64-bit add, compare-and-swap, bit-write and partial writes as read-modify-writes next to the memory, and returns tagged responses out of order under credits. It is a flat ASAP7 block timed at 900 MHz at the slow corner, with 16 two-port register files.

![routed layout](runs/routed.png)

The design is **not signed off**. Two RTL defects were mended after the freeze (see RTL freeze). The last finished layout is run 28 (`runs/run27_rebuild.rst`, `make final THREADS=8` with the flow files of c4ac6eb and the RTL of 6caaa10), and the figures below are its own unless a row says otherwise. Its whole sign-off run (`signoff run signoff/vault_ctrl.toml --record -j 10`, 1,650 s, configuration of 3022673) passes 27 checks, setup (+4.0 ps at SS), hold (+5.0 ps at FF), core_clk's port register skew (49.6 ps against 55.55 ps), DRC, LVS, equivalence and the benches among them, and fails electrical's port buffers, since `scan_en` has no buffer at its port (SIGNOFF FAIL, listed in `signoff/pending`). Its hand-off views pass the view check (258 of 258 lines). From b343689 on, the scan stitch stage puts a buffer at that port, and from 8d55866 on it also bounds the leaves of the scan enable tree. Run 29 (`runs/run29_port_buffer.rst`, `make final THREADS=8` at b343689 from an empty build folder) routed the first change clean in 3 h 37 min, but 109 scan enable pins came out over the slew limit, and the timing change stage's route of the whole design that they called for could not end in the session, so the run was stopped there. Run 30 took the scan stitch stage with the bounded leaves from run 29's placed database to the second global route round (setup +37.3 ps at SS, hold +4.8 ps at FF, no overflow and no pin over the slew limit on the global routes), but not through a detailed route. Run 31 (`runs/run31_slow_machine.rst`, `make final THREADS=8` at d980b6b from an empty build folder) made run 30's route timing database again, figure for figure, but on its machine the detailed route's first pass took 82 minutes (43 in run 29), so the route would have taken about 7 hours, and the run was stopped; at 14 threads the pass was no faster (run 32). No final database of the current flow exists yet, and the late change has not been laid out on the changed RTL. This README's figures: run 28 at c4ac6eb, runs 29 and 30 at b343689 and 8d55866, runs 31 and 32 at d980b6b and 9f2b32c, the function checks and the bench's fault cases at 8263071, the gate-level bench on the synthesized netlist at d980b6b, CI at 8263071.

## RTL freeze

The RTL was frozen at commit 8ccce63. From then on an RTL change needs a reason from a report, a review or a failing test, and the outline is fixed with it. Two commits have changed the frozen RTL since:

- 1d205b3: when a core reset ends, the start-up waits until every rule of the DRAM timing table, tRFC among them, holds against the commands issued before the reset, and only then issues its PREA and its first REF (interface, Resets and DRAM timing rules).
- 6caaa10: a read-modify-write whose result is parked (an ADD, CAS or BIT_WRITE, or a WRITE or WRITE_UNLOCK that covers part of a column) is answered when its last write-back WR is issued, so that a core reset no longer drops the write-back of a request that has been answered (interface, Responses and Resets).

The `core_reset` bench run tests both (228f35a). The late change's RTL patch (`eco/rtl.patch`) applies to the RTL of 6caaa10.

| Item | Value |
|---|---|
| Die | 244.080 x 124.200 um |
| Core | 241.920 x 121.500 um, 53.0% utilization at floorplan at freeze, 54.0% with the RTL of 6caaa10 (the floorplan stage keeps the outline from b09a59b on) |
| Cells | 80,273 synthesized at 6caaa10 as sign-off counts them, 74,379 of them without buffers and ties |

Coverage is part of the CI test command.

## Targets and results

Rows marked run 28 come from run 28's final database (`make final THREADS=8` from an empty build folder, RTL of 6caaa10, flow files of c4ac6eb), judged by one whole `signoff run signoff/vault_ctrl.toml --record -j 10` (both modes, SS, TT and FF, with parasitics that sign-off extracted; configuration of 3022673) and by the project's own scripts on the same files. Run 28 repeats runs 25 and 26 (its stage figures equal theirs), whose sign-off run gave the same figures. Rows marked run 19 belong to the RTL before the change (run 18's routed database through the timing change stage of d1b595a, `runs/run19_swap_eco.rst`), the last final database before the change. Figures that rest on the register files' typical-only Liberty are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk | 900 MHz at SS, 0.63 V, 100 C | met: +4.0 ps at SS in func (`u_bank_sched.rrd_clear` to `phy_cmd_addr[4]`), +241.1 ps at TT, +311.9 ps at FF, both modes (run 28, after the clock skew stage's swaps of three capture leaves to R and three launch leaves to SL; run 25 missed by 9.3 ps on 3 endpoints) | sign-off, run 28 |
| Hold | no miss at any corner | met: +5.0 ps at FF, +10.1 ps at TT, +18.4 ps at SS (run 28) | sign-off, run 28 |
| Port budgets, clocks at port registers, exceptions, constraints | as the limits file | pass: core_clk's port register skew 49.6 ps at SS (38.8 ps at TT, 32.8 ps at FF) against 55.55 ps, 0 of 709 port registers over (run 28 as run 26; run 25 had 59.1 ps); port budgets, sdc, constrained and exceptions pass (run 28); with the shift constraints of c4ac6eb (shift hold +5.0 ps at FF, 88,440 endpoints timed) | sign-off, run 28 |
| Atomic turnaround, PHY read pins to write pins | at most 6 cycles | 6 | `+test=atomic`, sign-off, run 28 |
| Data bus busy, sustained workload | at least 70% at depths 6 to 12 | delivered design (the late change's patched copy, RTL of 6caaa10): 70.0% at depth 6, 71.2% at 8, 71.7% at 12 on the bench's workload of 4,000 requests; over eight runs of 40,000 requests (seeds 1 to 8), mean 70.71% and worst 70.2% at depth 6, 72.29% and 71.6% at 8, 72.71% and 72.3% at 12; sign-off's bench at the default depth of 8 gives 71.2% (patched copy) and 71.1% (frozen RTL) | `scripts/throughput_sweep.sh` and `REQUESTS=40000 SEEDS="1 2 3 4 5 6 7 8" scripts/throughput_sweep.sh` at 42b2bd5; `signoff run --only design,bench,mutants,coverage` of the frozen level at 228f35a and of the late change at 42b2bd5 |
| Lock lookup of a registered request | one cycle | one cycle; at SS in sign-off's extraction the lookup's hit vector has +144.9 ps of setup on its waiter bits (`dispatch_waiter_hit[8]`) and +224.8 ps on its entry bits (`dispatch_entry_hit[2]`); the lock table's worst endpoint has +33.2 ps | sign-off's timing facts, run 19 |
| SLVT share of cells | at most 32% | 12.04% | `scripts/check_physical.sh`, run 28 |
| Utilization | 53% at floorplan | 54.0% at floorplan with the RTL of 6caaa10 on the frozen outline (die 30,315 um2, sign-off's goals pass); 60.4% of the core without fill after the back end | `scripts/check_floorplan.tcl`, `scripts/check_physical.sh`, sign-off's goals, run 28 |
| Cells | about 50,000 | 80,273 synthesized (74,379 without buffers and ties, which sign-off's size check holds to 75,000: pass) for the frozen RTL, 79,051 (73,064) for the late change, 1.6 times the plan (miss, listed as `cells` in `signoff/pending`) | `signoff run --only size` of both levels on the netlists of 6caaa10 |
| Clock insertion at core_clk port registers | at most 444 ps at SS (own bar) | 386.9 ps, spread 66.3 ps (233.7 ps at FF) | `scripts/check_physical.sh`, run 28 |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at every port | slew and capacitance pass: no pin over the limit in either mode at any corner; port buffers missed on `scan_en` only, which meets 13 scan flops' SE pins, a delay cell and three slew buffers directly (listed in `signoff/pending`); every other input port buffered | sign-off, run 28 |
| Static IR drop | at most 3% per rail | 1.59% (11.1 mV) on VDD, 1.22% on VSS (run 28) | sign-off, run 28 (estimate) |
| Power, sustained workload | | 58.61 mW at TT (run 28); 58.3 mW in run 19, 29.6 mW of it the register files at the specification's 2.0 and 1.2 mW | sign-off, runs 28 and 19 (estimate) |
| Routing, antennas, DRC, LVS, grid, macros, placement | clean | pass; 0 router violations after 8 passes; the DRC deck ran on 65 of the die's 325 windows; antennas not applicable, the kit has no antenna rules | sign-off, run 28 |
| Gate-level bench, equivalence, structure, crossings | pass | pass (gate-level bench 24 of 24 runs, with the bench before 8263071); with the bench of 8263071 on the synthesized netlist of d980b6b, all 12 runs pass, the `locks` run's full-table phase among them, and the final netlist's half could not run (no final database) | sign-off, run 28; `signoff run signoff/vault_ctrl.toml --only gatesim` at d980b6b |
| Netlist against RTL | proved equal | pass against the changed RTL: 333 of 333 outputs and 16,912 of 16,936 registers' next states proved equal; the other 24 (the atomic unit's `e_beat[128]` and on) rest on 64 random runs of 20,000 cycles with no difference, which sign-off notes as not a full proof; compared with scan_en and scan_mode at 0 (the scan_out ports not compared) | sign-off, run 28 |
| Scan shift through every chain, four-state reset | pass | scan shift passes on run 28's netlist (8 chains, 0 mismatches, 794 s); the reset check passes on the changed RTL and on run 28's netlist (`sw_req_ready` in cycle 560) | `scripts/scan_shift_sim.sh`, `scripts/reset_x_sim.sh --netlist`, `make reset-x-rtl`, run 28 |
| Scan chain trace | 8 chains, no clock mixed | pass (after eaff0ba, which reads a delay cell on the scan_en branch as a buffer; at accc5fd it failed on chain 0 for that cell) | `scripts/check_scan_chains.tcl`, run 28 |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches (run 28; the same at 8263071) | sign-off, run 28; `signoff run --only lock,design,bench,mutants,coverage` at 8263071 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% in control; the one survivor listed below (run 28; the same at 8263071) | sign-off, run 28; `signoff run --only lock,design,bench,mutants,coverage` at 8263071 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the model checking of the lock rules (`make model`), the RTL (frozen, and changed once since for two failing cases, see RTL freeze), the self-checking testbench with its twelve runs, its own model check and its fault cases (`make bench-faults`: the release that clears the lock table's full bits, with an OR made an AND and with each of its four terms lost, all five caught by the `locks` run's full-table phase), coverage and mutation testing (at 8263071: 99.4% of lines, 98.9% of branches, 29 of 30 mutants caught), the constraints of both modes, synthesis, the flow through placement with its floorplan checks and their bad inputs, the early sign-off, and the back end in `make` to the GDS: scan stitching, the clock tree with timing repair at both corners, global route with repair on its wires and no overflow, detailed routing to zero router violations, setup and hold repair by threshold voltage swaps on the routed database, and fill. The four-state reset check passes on the changed RTL (`sw_req_ready` in cycle 560) and its bad case fails as it must. Run 25 routes the changed RTL on the frozen outline to zero router violations; run 26's clock skew stage, threshold voltage swaps of clock tree cells on the routed database (`flow/clock_skew.tcl`), closes setup (+4.0 ps at SS) and core_clk's port register skew (49.6 ps) on it; run 28 makes the same final database again from an empty build folder, and sign-off's whole run of it passes every check but electrical's port buffers on `scan_en` (see Open); the scan chain trace, the scan shift through every chain, the reset check on the netlist, the physical targets and the view check of its hand-off views pass on it.

Open (`signoff/pending` holds each sign-off miss with its figure):

- The `scan_en` port buffer. Run 28's whole sign-off run fails only electrical's port buffers: the port's net drives 13 scan flops' SE pins, a hold delay cell and three slew buffers directly, because placement's port buffering passes over `scan_en` under case analysis. The scan stitch stage inserts the buffer from b343689 on (run 29: the port's net drives that buffer alone through the detailed route) and bounds the scan enable tree's leaves from 8d55866 on, after run 29's extraction put 109 of the tree's pins over the slew limit (up to 399 ps against 320 ps). The fix stands only once `make final` (from an empty build folder about 5 h 30 min on run 29's machine, 3 h 37 min of it the detailed route, and about 9 hours on run 31's) and a whole sign-off run pass on it. Listed in `signoff/pending` for both levels. Until then no whole run gives SIGNOFF PASS.
- The late change: patches, bench, review and documents are in `eco/`, `doc/interface.rst`, `doc/specification.rst` and `doc/design_review.rst`. On the patched copy of the changed RTL, `signoff run signoff/vault_ctrl_eco.toml --only design,bench,mutants,coverage` passes at 42b2bd5 (bus busy 71.2%, atomic turnaround 6, the same mutant survivor as the frozen design), and again at 8263071 with the `locks` run's full-table phase (the same figures and survivor). Its logic stage, timing change stage (with a second round and the clock skew stage, as on the frozen level) and finish (`make eco-final`) have not run on a final database of the changed RTL, so the change has no routed database, sign-off run or views of the changed RTL. Its timing change stage routes the whole design again (about 2.5 hours on the machines of runs 22 and 25), so after the frozen level from an empty build folder it does not fit in the same working session here. Run 20 (`runs/run20_late_change.rst`) made it on run 19's database before the RTL change. `make eco-except` and `make eco-report` read both rounds' change lists. Release 1.0 has not started.
- Hand-off views: `make views` writes them for both levels and `make views-check` checks both. The frozen level's views of run 28's final database pass the view check (`scripts/check_views.sh`, 258 of 258 lines, model and block within 0.01 ps at every port group), and all 20 of the view check's bad cases fail it as they must on those views (`tests/cases/run_views_cases.sh`; two cases had assumed one arc on `scan_out[0]` and `scan_out[7]`, where the shift models now have two, from `scan_en` and from core_clk, and could not be made until they picked the clocked arc). The late change's level has no views (no final database).
- Detailed routing time: 2 h 44 min to 0 violations in run 28 and 3 h 37 min in run 29 on a slower machine (8 passes each), and a first pass of 82 minutes in run 31 (37 and 43 in runs 28 and 29), against the aim of about half of run 12's time. The later passes' violations follow cell density (46 per 400 um2 in tiles under 50% cell area, 150 at 67% to 68%, run 15), and four attempts (runs 13, 14, 15 and 18, see `runs/`) did not halve it. The register files' channels hold no rows, which keeps about 2,000 um2 of core empty next to the pins that need drivers, and rows there are the next lead.
- The clock tree stage's script `flow/clock_leaves.tcl` is not among the inputs that the stage's stamp follows, so a change to it alone would not rebuild the tree. The register files' clock pins lie on the macros' north side, 34 um from their buffer, and every register file input needs delay cells for it (`runs/run14_hold_rounds.rst`). The tree's leaf-split buffers and their nets share names; the nets are renamed where a SPEF is written or read and at finish (`flow/net_names.tcl`), not yet in the tree stage itself.
- One surviving mutant: the write buffer's inverted write clock, argued equivalent at the ports (no run writes and reads one word in the same cycle).
- The `locks` run's full-table phase (8263071) has run on the RTL and on the synthesized netlist (sign-off's gate-level bench with `--only gatesim` at d980b6b: 12 of 12 runs pass on that netlist; its item for the final netlist fails for want of a final database), not on a final netlist.
- Machine time: on the machine of runs 31 and 32 (15 cores of an Intel Xeon at 2.0 GHz), the detailed route's first pass took 82 minutes at 8 threads and no less at 14, so the route alone would take about 7 hours and the frozen level from an empty build folder about 9, more than a working session here; the late change then routes the whole design once more. Neither level can be laid out in one session on such a machine. A route in parts, each writing its database, would let a kept build folder carry it over, but in a trial (`runs/run31_slow_machine.rst`) the route taken up again from the database written after its first pass ran its own first tenth about 2.8 times slower than the first pass had, so it was not shown to save time, and the flow does not do it.
- Cells: 80,273 synthesized (74,379 without buffers and ties) against the planned 50,000; sign-off's size check passes at its bar of 75,000, and the project lists the overrun as `cells` in `signoff/pending`.
- Throughput margin: the delivered design's worst run at depth 6 is 70.2% over eight runs of 40,000 requests, against 70%.
- Documented limits found in this round: the vault sets no bound on how long a write can wait behind reads (a write batch can end before a write's row is open), and a core register access can complete with `apb_pslverr` for a few `apb_clk` cycles after a core reset ends.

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
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks, the bench's model check and fault cases, the flow through placement, the floorplan checks and their bad inputs, and the early sign-off on the placed database |
| `make bench-faults` | one-line faults in copies of the RTL, each of which the bench's run named for it must fail, and that run on the RTL as it stands, which must pass (`tests/cases/run_bench_faults.sh`, about 3 minutes on 12 cores) |
| `make placed` | synthesis and the stages up to the placed database, rebuilt when an input's content changes |
| `make routed`, `make final` | the back end to the routed database, and to the final database and GDS |
| `make signoff` | every level to GDS, the whole sign-off run of the frozen design and of the late change, the project's own scripts, the hand-off views of both levels and their check (hours, outside CI) |
| `make eco-final` | the late change on the final database: patched copy, its synthesis, logic stage on spare cells, timing change stage and fill under `build/eco` (not yet run through) |
| `make eco-except`, `make eco-report` | the late change's `[frozen]` except list from the stages' lists, and its changed instances by unit |
| `make views`, `make views-check` | hand-off views of both levels (GDS, LEF abstract, Liberty and early Liberty at SS, TT and FF in both modes, netlist, SPEF and the constraints), and the view check on each |
| `make model` | the Murphi models of the lock table (outside CI) |
| `scripts/throughput_sweep.sh` | bus busy at BANK_QUEUE_DEPTH 6, 8 and 12 |

`build/` holds every product of the flow and of sign-off.

CI's length is set by synthesis and placement, which the flow runs one after the other, on one thread for most of their time; the first timing-driven round of global placement takes most of the placement stage. The function checks (mutants, coverage and bench) and the bench's fault cases run beside the flow at the lowest priority, which changes no verdict, because sign-off bounds its runs by processor time. On this machine (15 cores, 47 GiB), `bash .ci/run` on a clean clone of 8263071 with an empty HOME passed in 2,342 s (39 min 2 s) with nothing else running, over the aim of 20 minutes (d24396a's took 1,707 s beside run 29's placement on the machine of that session); a shorter placement stage would change the placement that the frozen design is built on.

## Documents

- `doc/specification.rst`: the pipeline, units, request slots, lock table, scheduler, datapath, clocks and resets
- `doc/interface.rst`: ports, flits, commands, memory semantics, locks, order, errors, PHY and DRAM timing, registers, resets
- `doc/physical.rst`: synthesis settings, outline, pins, macros, power grid, placement, clocks, physical targets
- `doc/backend.rst`: scan stitching, clock tree, routing, the timing change stage, the clock skew stage, finish, and the scan and reset simulations
- `doc/model_checking.rst`: the Murphi models, what they check and what they found
- `doc/design_review.rst`: the cases of both reviews, of the model checking and of the late change, with their fixes and tests
- `doc/integration.rst`: integration notes for the chip integrator
- `runs/`: the table of runs and a record of each run that decided something
