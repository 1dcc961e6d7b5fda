# cranesbill-vc: vault controller with near-memory atomics

`vault_ctrl` serves one of the 32 vaults of a stacked-DRAM cube from the cube's logic die. It takes 128-bit request flits from the die switch on two channels (ordinary requests, and UNLOCK and WRITE_UNLOCK), holds per-granule locks in a 32-entry lock table, orders requests in 16 bank queues with an open-page scheduler, drives the vault's DRAM through an abutted PHY of 72 TSVs with SEC-DED on every 64 bits, runs 64-bit add, compare-and-swap, bit-write and partial writes as read-modify-writes next to the memory, and returns tagged responses out of order under credits. It is a flat ASAP7 block timed at 900 MHz at the slow corner, with 16 two-port register files.

![routed layout](runs/routed.png)

The design is **not signed off**. Two RTL defects were mended after the freeze (see RTL freeze), so the block is being laid out again. Run 23 (`runs/run23_rtl_change.rst`, `make final THREADS=8` from an empty build folder with the RTL of 6caaa10 and the flow of af5a9d9) routed clean, but its whole sign-off run gave SIGNOFF FAIL: setup -84.6 ps at SS on the vault pick of `bank_sched`, whose worst stage drives a 132 um wire, 12 pins over the slew limit, the die over the frozen outline (the floorplan stage sized it from the synthesized area), and the record. Equivalence with the changed RTL, the gate-level bench, LVS, DRC, IR drop, clocks and every other check passed. Run 24 (`runs/run24_frozen_outline.rst`, b09a59b and 79f1f85) keeps the frozen outline, puts repeaters on wires over 80 um and repairs slew after the last delay cells; it ended the global route stage at +4.5 ps of setup at SS, -3.5 ps of hold at FF on one register file data pin and no pin over the slew limit (the flow's figures on global routes), but its detailed route left 15 violations at two register files' pin edges after 12 passes and was stopped in its clean-up round at the end of the session, so run 24 has no routed database and no sign-off run. Run 23's sign-off run is therefore the latest of the changed RTL. The figures of run 19 and run 22 below belong to the RTL before the change (8ccce63); run 19 passed every check but electrical. The late change has not yet been made on a layout of the changed RTL. The figures in this file come from the runs that each row names; the text was last brought up to date at the commit that adds run 24's record (`runs/run24_frozen_outline.rst`).

## RTL freeze

The RTL was frozen at commit 8ccce63, once run 12's reports called for no further RTL change. From then on an RTL change needs a reason from a report, a review or a failing test. The outline is fixed with it.

Two failing cases changed it once since, in one change that is laid out once (run 23), with the late change's patch carried onto it:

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

Rows marked run 23 come from run 23's routed database (`make final THREADS=8` from an empty build folder, RTL 6caaa10, stages of af5a9d9, stopped at the timing change stage's route), finished by `flow/finish.tcl` in a folder of its own and judged by one whole `signoff run signoff/vault_ctrl.toml -D layout=...` (both modes, SS, TT and FF, with parasitics that sign-off extracted) and by the project's own scripts on the same files. Rows marked run 19 belong to the RTL before the change (run 18's routed database through the timing change stage of d1b595a, `runs/run19_swap_eco.rst`), the last final database that was signed off as a whole. Figures that rest on the register files' typical-only Liberty are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk | 900 MHz at SS, 0.63 V, 100 C | missed: -84.6 ps at SS in func on 41 endpoints (`u_bank_sched` vault pick to `phy_cmd_addr[4]`); -18.6 ps after the timing change stage's repair, which is not routed (run 23); met by 7.3 ps in run 19 | sign-off, run 23; flow extraction |
| Hold | no miss at any corner | met: +2.2 ps at the worst corner and mode (run 23); +5.0 ps at FF in run 19 | sign-off, run 23 |
| Port budgets, clocks at port registers, exceptions, constraints | as the limits file | pass (clocks, sdc, constrained, exceptions in run 23); in run 19 core_clk port-register skew 45.6 ps, clock skew 127.9 ps, clock slew 41.5 ps (at most 60) | sign-off, runs 23 and 19 |
| Atomic turnaround, PHY read pins to write pins | at most 6 cycles | 6 | `+test=atomic`, sign-off, run 23 |
| Data bus busy, sustained workload | at least 70% at depths 6 to 12 | delivered design (the late change's patched copy, RTL of 6caaa10): 70.0% at depth 6, 71.2% at 8, 71.7% at 12 on the bench's workload of 4,000 requests; over eight runs of 40,000 requests (seeds 1 to 8), mean 70.71% and worst 70.2% at depth 6, 72.29% and 71.6% at 8, 72.71% and 72.3% at 12; sign-off's bench at the default depth of 8 gives 71.2% (patched copy) and 71.1% (frozen RTL) | `scripts/throughput_sweep.sh` and `REQUESTS=40000 SEEDS="1 2 3 4 5 6 7 8" scripts/throughput_sweep.sh` at 42b2bd5; `signoff run --only design,bench,mutants,coverage` of the frozen level at 228f35a and of the late change at 42b2bd5 |
| Lock lookup of a registered request | one cycle | one cycle; at SS in sign-off's extraction the lookup's hit vector has +144.9 ps of setup on its waiter bits (`dispatch_waiter_hit[8]`) and +224.8 ps on its entry bits (`dispatch_entry_hit[2]`); the lock table's worst endpoint has +33.2 ps | sign-off's timing facts, run 19 |
| SLVT share of cells | at most 32% | 11.70% | `scripts/check_physical.sh`, run 23 |
| Utilization | 53% at floorplan | run 23: 53% at floorplan, but of an outline that grew with the changed RTL's area (die 31,169 against the frozen 30,315 um2, a miss); 58.0% of the core without fill after the back end. Run 24 keeps the frozen die at 54.0% at floorplan (the floorplan check passes in CI), but has no final database | `scripts/check_physical.sh`, sign-off's goals, run 23; `scripts/check_floorplan.tcl`, run 24 |
| Cells | about 50,000 | 80,273 synthesized (74,379 without buffers and ties, which sign-off's size check holds to 75,000: pass) for the frozen RTL, 79,051 (73,064) for the late change, 1.6 times the plan (miss, listed as `cells` in `signoff/pending`) | `signoff run --only size` of both levels on the netlists of 6caaa10 |
| Clock insertion at core_clk port registers | at most 444 ps at SS (own bar) | 394.5 ps, spread 64.4 ps (242.5 ps at FF) | `scripts/check_physical.sh`, run 23 |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at every port | 12 pins over 0.32 ns at SS in both modes, worst 0.4115 ns, none on the `scan_mode` nets (miss; the timing change stage's buffers for them are not routed); every input port buffered | sign-off, run 23 |
| Static IR drop | at most 3% per rail | pass (run 23); 1.58% (11.0 mV) at 58.3 mW in run 19 | sign-off, runs 23 and 19 (estimate) |
| Power, sustained workload | | 58.56 mW at TT (run 23); 58.3 mW in run 19, 29.6 mW of it the register files at the specification's 2.0 and 1.2 mW | sign-off, runs 23 and 19 (estimate) |
| Routing, antennas, DRC, LVS, grid, macros, placement | clean | pass; 0 router violations after 6 passes; the DRC deck ran on 65 of the die's 325 windows; antennas not applicable, the kit has no antenna rules | sign-off, run 23 |
| Gate-level bench, equivalence, structure, crossings | pass | pass (gate-level bench 24 of 24 runs) | sign-off, run 23 |
| Netlist against RTL | proved equal | pass against the changed RTL, compared with scan_en and scan_mode at 0 (the scan_out ports not compared; 24 of 53,421 compare points rest on 20,000 random cycles) | sign-off, run 23 |
| Scan shift through every chain, four-state reset | pass | scan shift passes on run 23's netlist (8 chains); the reset check passes on the changed RTL (`sw_req_ready` in cycle 560) and was not run on run 23's netlist | `scripts/scan_shift_sim.sh`, `make reset-x-rtl`, run 23 |
| Scan chain trace | 8 chains, no clock mixed | pass | `scripts/check_scan_chains.tcl`, run 23 |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches | sign-off, run 23 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% in control; the one survivor listed below | sign-off, run 23 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the model checking of the lock rules (`make model`), the RTL (frozen, and changed once since for two failing cases, see RTL freeze), the self-checking testbench with its twelve runs and its own model check, coverage and mutation testing (at 228f35a: 99.4% of lines, 98.9% of branches, 29 of 30 mutants caught), the constraints of both modes, synthesis, the flow through placement with its floorplan checks and their bad inputs, the early sign-off, and the back end in `make` to the GDS: scan stitching, the clock tree with timing repair at both corners, global route with repair on its wires and no overflow, detailed routing to zero router violations, setup and hold repair by threshold voltage swaps on the routed database, and fill. The four-state reset check passes on the changed RTL (`sw_req_ready` in cycle 560) and its bad case fails as it must. Run 23 routes the changed RTL to zero router violations, sign-off proves its netlist equal to the changed RTL, and the scan chain trace, the scan shift through every chain and the physical targets pass on it.

Open (`signoff/pending` holds each sign-off miss with its figure):

- Timing closure of the changed RTL. Run 23's sign-off misses (setup -84.6 ps at SS, 12 slew pins, the die area and the record) stand in `signoff/pending`. Run 24 mends the outline, and its global route stage ends at +4.5 ps of setup with no slew pin, but hold reads -3.5 ps at FF on one register file data pin there, and its detailed route left 15 violations after 12 passes at the shared pin channel of `u_header_ram` (the tie cells' nets of its write mask pins, on M4 and M6) and beside `u_descriptor_ram` (a gated clock root and two read data nets). Run 23 routed the same tie scheme clean, so the repeaters and buffers that run 24 adds in and beside the register files' channels are the first suspect, not yet measured. The next run keeps them out of those channels and needs a detailed route of about 3 hours, then the timing change stage, finish and the whole sign-off run.
- The late change: patches, bench, review and documents are in `eco/`, `doc/interface.rst`, `doc/specification.rst` and `doc/design_review.rst`. On the patched copy of the changed RTL, `signoff run signoff/vault_ctrl_eco.toml --only design,bench,mutants,coverage` passes at 42b2bd5 (bus busy 71.2%, atomic turnaround 6, the same mutant survivor as the frozen design). Its logic stage, timing change stage (now with a second round, as on the frozen level) and finish (`make eco-final`) have not yet run on a final database of the changed RTL, so the change has no routed database, sign-off run or views of the changed RTL; run 20 (`runs/run20_late_change.rst`) made it on run 19's database before the RTL change. `make eco-except` and `make eco-report` read both rounds' change lists. Release 1.0 has not started.
- Hand-off views: `make views` writes them for both levels and `make views-check` checks both. The views of run 19's final database (258 of 258 lines of the view check passed) belong to the RTL before the change; no final database of the changed RTL has views yet.
- Detailed routing time, four attempts (derates in run 13, a free site beside every cell in run 14, a lower placement density in run 15, `runs/run15_density_trial.rst`, and no free site in run 18). Run 18 took 2 h 48 min to 0 violations against 4 h 55 min for run 16; run 23 took 2 h 52 min, and run 24 left 15 violations after 12 passes (3 h 4 min). The aim of about half of run 12's time is not met. The later passes' violations follow cell density (46 per 400 um2 in tiles under 50% cell area, 150 at 67% to 68%, run 15). The register files' channels hold no rows, which keeps about 2,000 um2 of core empty next to the pins that need drivers; rows there are the next lead.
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
