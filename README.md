# Kofu-TME

Kofu-TME is the receive-side tag-matching engine of a dual-port 200G HPC NIC, one engine per port. It matches each incoming message header against the receives that the host has posted, four entries a cycle through four key banks, lands the payload in host memory through 256-bit DMA writes aligned to the host offset, and reports completions as events. Unmatched eager messages land in overflow buffers and wait on an unexpected list, and headers whose match lies too deep go to firmware. The block `kofu_tme` is closed as one flat level on ASAP7 at 900 MHz in the slow corner with a long-life grade (end-of-life aging derate, tighter transitions, clock trunks on M6 and M7). It holds nine SRAM macros and about 50,000 cells.

<img src="runs/route-30.png" width="200" alt="kofu_tme routed and filled (route-30)">

Release 1.0 is commit 48ea8a4, built by run route-08 (`runs/route-08.rst`): `make signoff SIGNOFF_ARGS=--record` on a clean clone, then `signoff run signoff/kofu_tme.toml --release`. Both gave SIGNOFF FAIL, so **the block is not signed off**. Its open items stand in `signoff/pending`. `make views` writes the hand-off views, and `doc/integration.rst` and `doc/grade_record.rst` give their use and the grade's cost, measured on route-08's database.

The head's RTL (from commit 5e64319 on) moves an unexpected append that falls on the position of the post carried in the next slot one position on, so no key is held, no post or command is stalled, and posts beside any number of landing contexts keep one header every six cycles (`runs/sim-10.rst`). Its layout is route-30 (`runs/route-30.rst`), `make final` with the flow of 6364ca0 from the placement that route-28 and route-29 share. On it the sign-off command's electrical, parasitics, corners, LVS, DRC and routing checks passed, and its slack check passed every timing item, with setup at +6.5 ps at SS and hold at +4.4 ps at FF in both modes, and failed only on the pending row of route-29's setup miss, which is now removed, and the project's checks of `make final-checks` ran one by one and pass at SS, TT and FF except the trunk layers. No whole sign-off run, and no recorded one, has been made of route-30: its clocks check had not ended at landing, and its bench, gate-level bench, coverage, mutants, equivalence, power, IR drop and record checks were not started, so **the block is not signed off**.

The last layout whose sign-off ended is route-27 (`runs/route-27.rst`), `make signoff SIGNOFF_ARGS=--record` in a clean clone of c989e92, which lays out the RTL of 5d03fec (two held unexpected keys). It gave SIGNOFF FAIL with 26 checks passed, and its one failure is six data pins on the nets of hold delay cells at 77.3 to 81.2 ps against 75 ps at SS. `runs/signoff.csv` is route-27's record. No run has printed SIGNOFF PASS. On route-29, the layout before route-30 with the same RTL, a whole sign-off run without `--record` passed size, structure, placement, design, LVS, equivalence, grid, crossings, bench, coverage, parasitics, electrical, corners, gate-level bench, macros, rtl, DRC, routing and power, and failed only setup (the pending row of that layout). It was stopped before its mutants, IR drop, clocks and record checks ended, to free memory for route-30's router. The figures below are route-30's where a row names it, and those of the run named otherwise.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS | +6.5 ps in sign-off at SS in func mode and +244.3 ps in shift mode, after one ECO round and the threshold swap (route-29: -6.9 ps; route-28: +2.5 ps) | route-30 |
| Hold | no negative slack at SS and FF | +20.3 ps at SS, +12.5 ps at TT and +4.4 ps at FF in sign-off, in func and shift mode | route-30 |
| Latency, first header flit to first DMA write | at most 16 cycles, fixed | 14 cycles for every header | bench, route-27's sign-off and run sim-10 |
| Header rate, matches in the first 16 positions | at most 6.0 cycles a header | 6.000 cycles a header in the workload, with a catch-all overflow buffer in every context (`test=workload_catch_all`), with one post per header into a context with an overflow buffer (`test=header_rate`), beside headers that land in an overflow buffer (`test=post_beside_landing`), beside two landing contexts (`test=post_beside_two_landing`, `test=post_beside_two_posting`), and with 3, 4, 5, 6 and 8 landing contexts beside as many posted lists, every list level and at 32 sampled positions each (`test=post_beside_many_posting`, 240 of 240 streams); 6.857 with a searching post waiting behind every header (`test=fairness`), and 6.750 to 6.818 with searches behind carried receives (`test=search_share`). Route-27's RTL (5d03fec) runs the level streams of three or more landing contexts at 7.0 to 10.5 | bench on the head's RTL, run sim-10 |
| Cells | about 50,000 | 49,426 after synthesis, 82,498 routed | route-30 |
| Outline (RTL freeze) | 1.5 times as tall as wide, die area 40,218 to 40,220 um2 | die 164.052 by 245.16 um (1.494, 40,219 um2), fixed in `flow/kofu_tme/setup.tcl` | route-27 (sign-off `goals`) |
| Starting utilization | 53% | 53.15% with taps at the floorplan (`make check-floorplan`, CI), 61.7% routed | route-30 |
| SLVT share of instances | at most 35% | 3.9% (3,196 of 82,498 cells) | route-30 (`scripts/check_cells.tcl`) |
| Clock skew (project target) | 60 ps | 48.8 ps at SS, 40.6 ps at TT and 36.8 ps at FF on extracted wires; the four descriptor banks are clocked early on purpose and reported apart, 60.1 to 70.7 ps at SS (45 to 85) and 35.4 to 43.7 ps at FF (25 to 50); insertion 291.5 to 340.3 ps at SS | route-30 (`scripts/check_clock.tcl`) |
| Maximum transition | 75 ps data, 50 ps clock | data: no pin over at SS, TT or FF in sign-off; clock: 45.3 ps at SS and 38.3 ps at TT at `_76901__copy_4/CLK`, 36.8 ps at FF at `clock_split_9/A`, in the project's check | route-30 |
| Clock trunks on M6 and M7 | every clock net above the final buffer level | **117 of 510 nets** run below M6 beyond a 3 um allowance, up to 10.2 um (`clknet_6_61__leaf_clk`), short M2 to M5 pieces where the nets reach the clock pins of gates and leaf buffers | route-30 (`scripts/check_clock_layers.py`) |
| Detailed routing | no violation | none after the first route and none after the ECO round's reroute; sign-off's routing, DRC and LVS checks pass (639,170 um of wire) | route-30 |
| Static IR drop | 3% per rail, SRAMs at 3 mW | 1.34% (9.4 mV) on VSS and 1.28% on VDD, static, SRAM power as configured, so an estimate; power 76.0 mW | route-27 (sign-off `ir`) |
| Scan | 16 chains flush | 16 chains pass on the final netlist | route-30 |
| Mutants caught | the sign-off's bars | 28 of 30 over all logic, 19 of 20 over control logic on route-27's RTL; 27 of 30 and 19 of 20 on the head's RTL in the CI pre-check of 492ad05, where the pool test of a skip into a new block (`skip_needs_block` stuck at 0) survived; `test=skip_short_pool`, added after, fails on a copy with that mutant (a hand run, the mutant check not repeated) | route-27 (sign-off `mutants`), sim-10 |
| Matching rules | no error in the Murphi models | no error found with the skipped position of the head's RTL; without the skip the model loses a key (`pipeline-8`) | `runs/model-06.rst` |

## Known issues

Items that sign-off does not report, and that break the kit's rules or the project's own limits on route-30, are listed here with the run that measured them.

| Item | Figure | Run |
|---|---|---|
| `clock_trunks` (`scripts/check_clock_layers.py`, also in `signoff/pending`) | 117 of 510 clock nets above the final buffer level run below M6 beyond the 3 um allowance, up to 10.2 um (`clknet_6_61__leaf_clk`) | route-30 |

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, file list in `rtl/files.f` |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the matching rules |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `grade/` | the aging, transition and clock-trunk changes applied to a copy of the kit |
| `flow/` | the Tcl flow library and the block's setup, floorplan, clock and ECO files |
| `scripts/` | the project's own checks (floorplan, constraints, cells and Vt mix, clock, trunk layers, scan shift, four-state), the view checks and the grade record's reads |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes, grade record |
| `runs/` | the table of runs and their records |

## Use

The project needs the `signoff` command of this machine, which is the project's sign-off, along with OpenROAD, Yosys, Verilator and Icarus. `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco` and `make final` build the stages in `build/` up to the GDS (a database after each, rebuilt when the content of its inputs changes). `make grt` includes the balance of the gated and ungated registers on the global routes and the hold repair by delay cells (see the specification's sections Clock tree, Placement and routing, and Hold repair). `make route` runs the router until a pass ends with no violation, up to the pass that `ROUTE_ITERATIONS` names (64 by default, the router's own, and a smaller cap for trials). `make eco` extracts the wires and runs `ECO_ROUNDS` rounds of repair on the routed database (1 by default), each of which routes the whole block again after its repairs. `make final` then swaps cells to their other threshold twin, which keeps every wire (`flow/lib/swap.tcl`): the L cells of paths under 5 ps of setup slack and the drivers of data pins over 70 ps go to SL, and the SL cells on hold paths under 3 ps go back to L. Flow stages and the final stage run with `THREADS` (4), and detailed routing and the ECO stage with `ROUTE_THREADS` (14); results repeat at fixed thread counts. `make views` writes the hand-off views (GDS, LEF abstract, netlists, SPEF, SDC of each mode, Liberty at SS, TT and FF; see `doc/integration.rst`), and `make signoff` runs the whole `signoff` command on the final database and then the project's own checks of the final layout (cells and Vt mix, floorplan, clock skew and slew at SS, TT and FF, trunk layers, scan shift, four-state check, and their bad-input cases). `make signoff SIGNOFF_ARGS=--record` also writes the run's figures to `runs/signoff.csv`, which the sign-off's record check compares later runs with. `make model` runs the Murphi models (Debian package rumur). The platform copy in `build/platform` takes the grade's changes (`grade/`) and, from `flow/lib/gate_pins.tcl`, cell LEFs whose `ICGx*DC` clock pins keep only their M2 straps, so that the router reaches them there.

The test command is `make ci`. It runs `signoff run signoff/kofu_tme.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan and constraint checks, `signoff run --early` on the placed database, and the checks of the project's own scripts on bad inputs. `.ci/run` calls it.

`make scan-sim` traces every scan chain of the gate netlist (`NETLIST`, by default written from `SCAN_DB`, the placed database of `make place`) and flushes a pattern through it in Icarus. `make xcheck` checks that no control output is unknown after reset, in the RTL and in the synthesized netlist (`SYNTH_NETLIST`), and `make check-sim-cases` runs their bad-input cases. The figures are in `runs/sim-01.rst`.

Open items stand in `signoff/pending` with their figures.
