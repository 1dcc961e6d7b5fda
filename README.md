# cranesbill-vc: vault controller with near-memory atomics

`vault_ctrl` serves one of the 32 vaults of a stacked-DRAM cube from the cube's logic die. It takes 128-bit request flits from the die switch on two channels (ordinary requests, and UNLOCK and WRITE_UNLOCK), holds per-granule locks in a 32-entry lock table, orders requests in 16 bank queues with an open-page scheduler, drives the vault's DRAM through an abutted PHY of 72 TSVs with SEC-DED on every 64 bits, runs 64-bit add, compare-and-swap, bit-write and partial writes as read-modify-writes next to the memory, and returns tagged responses out of order under credits. It is a flat ASAP7 block timed at 900 MHz at the slow corner, with 16 two-port register files.

![routed layout](runs/routed.png)

The design is **not signed off**. Two RTL defects were mended after the freeze (see RTL freeze), so the block was laid out again. Run 25 (`runs/run25_register_file_ties.rst`, `make final THREADS=8` with the RTL of 6caaa10, rebuilt from the scan stitch stage at accc5fd) keeps the frozen outline, gives each register file one tie cell per run of up to 16 tied pins, and routes clean in 2 h 16 min (0 router violations after 8 passes). Its whole sign-off run (`signoff run signoff/vault_ctrl.toml --record -j 6`) misses setup by 9.3 ps at SS on 3 of 35,306 endpoints, on a path of 26 stages that are all SLVT already, where the timing change stage's threshold voltage swaps stopped (SIGNOFF FAIL: setup, open in `signoff/pending`; port register skew 59.1 ps against 55.55 ps on one register, newly failing and listed there too; the electrical, goals and record checks failed only because their pending rows, which nothing fails under any more, were still listed, and those rows are removed). Electrical, the die area, hold, equivalence with the changed RTL, the gate-level bench, LVS, DRC, IR drop and every other check pass. The scan chain trace, the scan shift simulation through all eight chains and the physical targets pass on run 25's final database. The late change has not yet been made on a layout of the changed RTL. The figures in this file come from the runs that each row names; the text was last brought up to date at the commit that adds run 25's record (`runs/run25_register_file_ties.rst`).

## RTL freeze

The RTL was frozen at commit 8ccce63, once run 12's reports called for no further RTL change. From then on an RTL change needs a reason from a report, a review or a failing test. The outline is fixed with it.

Two failing cases changed it once since, in one change, laid out in runs 23 to 25 (run 25 is the layout that the figures below come from), with the late change's patch carried onto it:

- 1d205b3: the start-up after a core reset waits until every rule of the DRAM timing table has run out, tRFC among them, against commands issued before the reset. It had waited only the longer of tRAS and WL + 2 + tWR, and with tRFC 600 it issued its REF 306 cycles after a REF issued just before the reset.
- 6caaa10: a read-modify-write whose result is parked is answered at its last write-back WR, so a core reset can no longer lose an answered ADD, CAS, BIT_WRITE or partial WRITE.

The `core_reset` bench run holds both (228f35a): it fails 21 times on the RTL before the change and passes on the changed RTL. The late change's RTL patch (`eco/rtl.patch`) was regenerated for the new context of `rsp_path`; the ECO scripts are unchanged and are to run on the changed RTL's final database once it exists.

| Item | Value |
|---|---|
| Die | 244.080 x 124.200 um |
| Core | 241.920 x 121.500 um, 53.0% utilization at floorplan at freeze, 54.0% with the RTL of 6caaa10 (the floorplan stage keeps the outline from b09a59b on) |
| Cells | 80,273 synthesized at 6caaa10 as sign-off counts them, 74,379 of them without buffers and ties (77,653 before the change) |

Coverage is part of the CI test command.

## Targets and results

Rows marked run 25 come from run 25's final database (`make final THREADS=8`, RTL 6caaa10, stages of accc5fd from the scan stitch stage on, all of run 25's stages through the timing change stage and finish), judged by one whole `signoff run signoff/vault_ctrl.toml --record -j 6` (both modes, SS, TT and FF, with parasitics that sign-off extracted) and by the project's own scripts on the same files. Rows marked run 19 belong to the RTL before the change (run 18's routed database through the timing change stage of d1b595a, `runs/run19_swap_eco.rst`), the last final database that was signed off as a whole. Figures that rest on the register files' typical-only Liberty are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk | 900 MHz at SS, 0.63 V, 100 C | missed: -9.3 ps at SS in func on 3 of 35,306 endpoints, 16.2 ps in all (`u_bank_sched` bank 8 queue's `cand_cmd[0]` to `rdi_col[1]`, 26 stages, all SLVT), after the timing change stage's 22 threshold voltage swaps took it from -26.7 ps (run 25); met by 7.3 ps in run 19 | sign-off, run 25; flow extraction |
| Hold | no miss at any corner | met: +5.0 ps at FF (run 25); +5.0 ps at FF in run 19 | sign-off, run 25 |
| Port budgets, clocks at port registers, exceptions, constraints | as the limits file | port register skew of core_clk missed: 59.1 ps at SS against 55.55 ps, one of 709 port registers (`u_datapath.u_wr_path.buffer_beat[3]`) early (run 25, listed in `signoff/pending`); port budgets, sdc, constrained and exceptions pass (run 25); in run 19 core_clk port-register skew 45.6 ps | sign-off, runs 25 and 19 |
| Atomic turnaround, PHY read pins to write pins | at most 6 cycles | 6 | `+test=atomic`, sign-off, run 25 |
| Data bus busy, sustained workload | at least 70% at depths 6 to 12 | delivered design (the late change's patched copy, RTL of 6caaa10): 70.0% at depth 6, 71.2% at 8, 71.7% at 12 on the bench's workload of 4,000 requests; over eight runs of 40,000 requests (seeds 1 to 8), mean 70.71% and worst 70.2% at depth 6, 72.29% and 71.6% at 8, 72.71% and 72.3% at 12; sign-off's bench at the default depth of 8 gives 71.2% (patched copy) and 71.1% (frozen RTL) | `scripts/throughput_sweep.sh` and `REQUESTS=40000 SEEDS="1 2 3 4 5 6 7 8" scripts/throughput_sweep.sh` at 42b2bd5; `signoff run --only design,bench,mutants,coverage` of the frozen level at 228f35a and of the late change at 42b2bd5 |
| Lock lookup of a registered request | one cycle | one cycle; at SS in sign-off's extraction the lookup's hit vector has +144.9 ps of setup on its waiter bits (`dispatch_waiter_hit[8]`) and +224.8 ps on its entry bits (`dispatch_entry_hit[2]`); the lock table's worst endpoint has +33.2 ps | sign-off's timing facts, run 19 |
| SLVT share of cells | at most 32% | 12.04% | `scripts/check_physical.sh`, run 25 |
| Utilization | 53% at floorplan | 54.0% at floorplan with the RTL of 6caaa10 on the frozen outline (die 30,315 um2, sign-off's goals pass); 60.4% of the core without fill after the back end | `scripts/check_floorplan.tcl`, `scripts/check_physical.sh`, sign-off's goals, run 25 |
| Cells | about 50,000 | 80,273 synthesized (74,379 without buffers and ties, which sign-off's size check holds to 75,000: pass) for the frozen RTL, 79,051 (73,064) for the late change, 1.6 times the plan (miss, listed as `cells` in `signoff/pending`) | `signoff run --only size` of both levels on the netlists of 6caaa10 |
| Clock insertion at core_clk port registers | at most 444 ps at SS (own bar) | 386.9 ps, spread 66.3 ps (233.7 ps at FF) | `scripts/check_physical.sh`, run 25 |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at every port | pass: no pin over the limit in either mode at any corner, every input port buffered (run 25) | sign-off, run 25 |
| Static IR drop | at most 3% per rail | 1.59% (11.1 mV) on VDD, 1.22% on VSS (run 25) | sign-off, run 25 (estimate) |
| Power, sustained workload | | 58.61 mW at TT (run 25); 58.3 mW in run 19, 29.6 mW of it the register files at the specification's 2.0 and 1.2 mW | sign-off, runs 25 and 19 (estimate) |
| Routing, antennas, DRC, LVS, grid, macros, placement | clean | pass; 0 router violations after 8 passes; the DRC deck ran on 65 of the die's 325 windows; antennas not applicable, the kit has no antenna rules | sign-off, run 25 |
| Gate-level bench, equivalence, structure, crossings | pass | pass (gate-level bench 24 of 24 runs) | sign-off, run 25 |
| Netlist against RTL | proved equal | pass against the changed RTL, compared with scan_en and scan_mode at 0 (the scan_out ports not compared) | sign-off, run 25 |
| Scan shift through every chain, four-state reset | pass | scan shift passes on run 25's netlist (8 chains, 414 s); the reset check passes on the changed RTL (`sw_req_ready` in cycle 560) and was not run on run 25's netlist | `scripts/scan_shift_sim.sh`, `make reset-x-rtl`, run 25 |
| Scan chain trace | 8 chains, no clock mixed | pass (after eaff0ba, which reads a delay cell on the scan_en branch as a buffer; at accc5fd it failed on chain 0 for that cell) | `scripts/check_scan_chains.tcl`, run 25 |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches | sign-off, run 25 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% in control; the one survivor listed below | sign-off, run 25 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the model checking of the lock rules (`make model`), the RTL (frozen, and changed once since for two failing cases, see RTL freeze), the self-checking testbench with its twelve runs and its own model check, coverage and mutation testing (at 228f35a: 99.4% of lines, 98.9% of branches, 29 of 30 mutants caught), the constraints of both modes, synthesis, the flow through placement with its floorplan checks and their bad inputs, the early sign-off, and the back end in `make` to the GDS: scan stitching, the clock tree with timing repair at both corners, global route with repair on its wires and no overflow, detailed routing to zero router violations, setup and hold repair by threshold voltage swaps on the routed database, and fill. The four-state reset check passes on the changed RTL (`sw_req_ready` in cycle 560) and its bad case fails as it must. Run 25 routes the changed RTL on the frozen outline to zero router violations, sign-off proves its netlist equal to the changed RTL and passes it on electrical, hold, the die area, DRC, LVS, IR drop and the benches, and the scan chain trace, the scan shift through every chain and the physical targets pass on it.

Open (`signoff/pending` holds each sign-off miss with its figure):

- Timing closure of the changed RTL. Run 25's sign-off misses setup by 9.3 ps at SS on 3 endpoints in `bank_sched` (the path from a bank queue's `cand_cmd[0]` to `rdi_col[1]` has 26 stages, all SLVT already, and its launch clock arrives 56 ps after its capture clock) and core_clk's port register skew by 3.6 ps on one register (`u_datapath.u_wr_path.buffer_beat[3]`, 59.1 ps against 55.55 ps); both stand in `signoff/pending`. The timing change stage adds cells only for slew or unrouted nets, since any added cell routes the whole design again (about 2.5 hours), and its threshold voltage swaps stopped at -9.3 ps. Both misses lie in the clock tree's arrival times; slower or faster threshold voltages on the leaf buffers of the three capture flops and of the early port register keep every footprint and wire and are the next step, as a scripted stage on the final database.
- The late change: patches, bench, review and documents are in `eco/`, `doc/interface.rst`, `doc/specification.rst` and `doc/design_review.rst`. On the patched copy of the changed RTL, `signoff run signoff/vault_ctrl_eco.toml --only design,bench,mutants,coverage` passes at 42b2bd5 (bus busy 71.2%, atomic turnaround 6, the same mutant survivor as the frozen design). Its logic stage, timing change stage (now with a second round, as on the frozen level) and finish (`make eco-final`) have not yet run on run 25's final database (run 25 is the first final database of the changed RTL, and the late change's whole route would take about 2.5 hours more), so the change has no routed database, sign-off run or views of the changed RTL; run 20 (`runs/run20_late_change.rst`) made it on run 19's database before the RTL change. `make eco-except` and `make eco-report` read both rounds' change lists. Release 1.0 has not started.
- Hand-off views: `make views` writes them for both levels and `make views-check` checks both. The views of run 19's final database (258 of 258 lines of the view check passed) belong to the RTL before the change; run 25's final database, the first of the changed RTL, has no views yet (`make views` was not run on it).
- Detailed routing time, four attempts (derates in run 13, a free site beside every cell in run 14, a lower placement density in run 15, `runs/run15_density_trial.rst`, and no free site in run 18). Run 18 took 2 h 48 min to 0 violations against 4 h 55 min for run 16; run 23 took 2 h 52 min, run 24 left 15 violations after 12 passes (3 h 4 min), and run 25, with one tie cell for each run of up to 16 tied register file pins, took 2 h 16 min to 0 violations after 8 passes. The aim of about half of run 12's time is not met. The later passes' violations follow cell density (46 per 400 um2 in tiles under 50% cell area, 150 at 67% to 68%, run 15). The register files' channels hold no rows, which keeps about 2,000 um2 of core empty next to the pins that need drivers; rows there are the next lead.
- The clock tree stage's script `flow/clock_leaves.tcl` is not among the inputs that the stage's stamp follows, so a change to it alone would not rebuild the tree. The register files' clock pins lie on the macros' north side, 34 um from their buffer, and every register file input needs delay cells for it (`runs/run14_hold_rounds.rst`). The tree's leaf-split buffers and their nets share names; the nets are renamed where a SPEF is written or read and at finish (`flow/net_names.tcl`), not yet in the tree stage itself.
- One surviving mutant: the write buffer's inverted write clock, argued equivalent at the ports (no run writes and reads one word in the same cycle).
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

CI's length is set by synthesis and placement, which the flow runs one after the other, on one thread for most of their time. The first timing-driven round of global placement takes about 19 of the placement stage's 25 minutes. The function checks take about 14 minutes (mutants 845 s, coverage 505 s, bench 489 s) and run beside the flow at the lowest priority, which changes no verdict, because sign-off bounds its runs by processor time. Synthesis used to run Yosys twice at once under `make -j`, since the kit flow's rule for the netlist also names the constraints, so only the netlist is asked for now. On 3 cores beside a detailed route, `bash .ci/run` from an empty build folder took 56 min 40 s before these two changes and 42 min 56 s after them (at 461b481 with the change). On this machine, which is about twice as fast per core, `bash .ci/run` on a clean clone of 248b701 with an empty HOME took 19 min 54 s (with the timing change stage's pin access and router running beside it part of the time), within the aim of 20 minutes, and on a clean clone of 63dc671 it passed in 21 min 28 s beside run 25's global route stage, over that aim; the placement stage took 11 minutes here. On the earlier machine the aim was not met, and a shorter placement stage would change the placement that the frozen design is built on.

## Documents

- `doc/specification.rst`: the pipeline, units, request slots, lock table, scheduler, datapath, clocks and resets
- `doc/interface.rst`: ports, flits, commands, memory semantics, locks, order, errors, PHY and DRAM timing, registers, resets
- `doc/physical.rst`: synthesis settings, outline, pins, macros, power grid, placement, clocks, physical targets
- `doc/backend.rst`: scan stitching, clock tree, routing, the timing change stage, finish, and the scan and reset simulations
- `doc/model_checking.rst`: the Murphi models, what they check and what they found
- `doc/design_review.rst`: the cases of both reviews, of the model checking and of the late change, with their fixes and tests
- `doc/integration.rst`: integration notes for the chip integrator
- `runs/`: the table of runs and a record of each run that decided something
