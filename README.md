# Kofu-TME

Kofu-TME is the receive-side tag-matching engine of a dual-port 200G HPC NIC, one engine per port. It matches each incoming message header against the receives that the host has posted, four entries a cycle through four key banks, lands the payload in host memory through 256-bit DMA writes aligned to the host offset, and reports completions as events. Unmatched eager messages land in overflow buffers and wait on an unexpected list, and headers whose match lies too deep go to firmware. The block `kofu_tme` is closed as one flat level on ASAP7 at 900 MHz in the slow corner with a long-life grade (end-of-life aging derate, tighter transitions, clock trunks on M6 and M7). It holds nine SRAM macros and about 50,000 cells.

<img src="runs/route-26.png" width="200" alt="kofu_tme routed and filled (route-26)">

Release 1.0 is commit 48ea8a4, built by run route-08 (`runs/route-08.rst`): `make signoff SIGNOFF_ARGS=--record` on a clean clone, then `signoff run signoff/kofu_tme.toml --release`. Both gave SIGNOFF FAIL, so **the block is not signed off**. Its open items stand in `signoff/pending`. `make views` writes the hand-off views, and `doc/integration.rst` and `doc/grade_record.rst` give their use and the grade's cost, measured on route-08's database.

The latest full run is route-26 (`runs/route-26.rst`), `make route` in a clean clone of commit e571c30, brought forward to 56a43f9 for `make signoff SIGNOFF_ARGS=--record`. It is the layout of the RTL that holds one unexpected key, with the ECO round's 8 ps hold target and the threshold swap as a stage of its own. Setup and hold pass at SS, TT and FF in both modes (setup +5.3 ps at SS, hold +5.8 ps at FF). Sign-off gave SIGNOFF FAIL with 26 checks passed, and its only failure was the pending row of the slew limit, which nothing failed any more. With that row removed, `signoff run --only electrical` on the same layout passes, but no single run has printed SIGNOFF PASS, so **the block is not signed off**. The project's clock check passes with every descriptor bank inside its bound, and 157 of 522 clock trunks still run more than 3 um below M6 (`signoff/pending`).

The RTL has changed since route-26. Commit 5d03fec holds two unexpected keys, so that posts into two lists beside headers of two landing contexts stay carried, and counts the slots in which a command is stalled in the command share, so that waiting headers keep 6.86 cycles a header (`runs/sim-09.rst`). It has no layout yet. The layout figures below are route-26's, of the one-key RTL, unless a row says otherwise.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS | +5.3 ps in sign-off at SS, `u_matcher.block_match[0]` to the enable of a clock gate, after one ECO round and the threshold swap; shift mode passes at every corner | route-26 |
| Hold | no negative slack at SS and FF | +15.8 ps at SS, +10.8 ps at TT and +5.8 ps at FF, in func and shift mode | route-26 |
| Latency, first header flit to first DMA write | at most 16 cycles, fixed | 14 cycles for every header | bench, route-26's sign-off and run sim-09 |
| Header rate, matches in the first 16 positions | at most 6.0 cycles a header | 6.000 cycles a header in the workload, also with a catch-all overflow buffer in every context (`test=workload_catch_all`), with one post per header into a context with an overflow buffer (`test=header_rate`), with one post per header beside headers that land in an overflow buffer, at every alignment of the post against the previous landing's append (`test=post_beside_landing`), beside headers of two landing contexts in turn at every relative position of the three lists (`test=post_beside_two_landing`, 64 of 64 streams), and with posts into two lists beside headers of two landing contexts at every relative position of the four lists (`test=post_beside_two_posting`, 256 of 256 streams); 6.857 with a searching post waiting behind every header (`test=fairness`), and 6.768 to 6.827 with searches behind carried receives and held keys (`test=search_share`) | bench on 5d03fec, run sim-09 |
| Cells | about 50,000 | 49,980 after synthesis on 5d03fec; 50,027 in route-26 | sim-09, route-26 |
| Outline (RTL freeze) | 1.5 times as tall as wide, die area 40,218 to 40,220 um2 | die 164.052 by 245.16 um (1.494, 40,219 um2), fixed in `flow/kofu_tme/setup.tcl` | route-26 (sign-off `goals`) |
| Starting utilization | 53% | 53.47% with taps at the floorplan on 5d03fec (`make check-floorplan`, CI), 53.3% in route-26 and 62.2% routed | sim-09, route-26 |
| SLVT share of instances | at most 35% | 3.9% (3,240 of 83,620 cells) | route-26 (`scripts/check_cells.tcl`) |
| Clock skew (project target) | 60 ps | 42.8 ps at SS and 32.8 ps at FF on extracted wires; the four descriptor banks are clocked early on purpose and reported apart, 50.5 to 62.2 ps at SS and 28.0 to 39.1 ps at FF, inside the specification's 45 to 85 ps and 25 to 50 ps; insertion 286.5 to 329.3 ps at SS against the specification's 300 ps budget | route-26 (`scripts/check_clock.tcl`) |
| Maximum transition | 75 ps data, 50 ps clock | data: no pin over at SS, TT or FF in sign-off; clock: worst 48.1 ps at SS and 41.2 ps at FF in the project's check | route-26 |
| Clock trunks on M6 and M7 | every clock net above the final buffer level | **157 of 522 nets** run below M6 beyond a 3 um allowance, up to 7.1 um, short M2 to M5 pieces where the nets reach the clock pins of gates and leaf buffers | route-26 (`scripts/check_clock_layers.py`) |
| Detailed routing | no violation | none after 29 passes and none after the ECO round's reroute (19 passes); sign-off's routing and LVS checks pass | route-26 |
| Static IR drop | 3% per rail, SRAMs at 3 mW | 1.34% (9.4 mV) on VSS and 1.28% on VDD, static, SRAM power as configured, so an estimate; power 75.8 mW | route-26 (sign-off `ir`) |
| Scan | 16 chains flush | 16 chains pass on the final netlist | route-26 |
| Mutants caught | the sign-off's bars | 28 of 30 over all logic, 19 of 20 over control logic | route-26 (sign-off `mutants`) |
| Matching rules | no error in the Murphi models | no error found, with held unexpected keys and the command stall; the model holds up to the two keys that its two commands can leave, as 5d03fec does, and was not run again on it | `runs/model-05.rst` |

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

The project needs the `signoff` command of this machine, which is the project's sign-off, along with OpenROAD, Yosys, Verilator and Icarus. `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco` and `make final` build the stages in `build/` up to the GDS (a database after each, rebuilt when the content of its inputs changes). `make grt` includes the balance of the gated and ungated registers on the global routes and the hold repair by delay cells (see the specification's sections Clock tree, Placement and routing, and Hold repair). `make route` runs the router until a pass ends with no violation, up to the pass that `ROUTE_ITERATIONS` names (64 by default, the router's own, and a smaller cap for trials). `make eco` extracts the wires and runs `ECO_ROUNDS` rounds of repair on the routed database (1 by default), each of which routes the whole block again after its repairs. `make final` then swaps cells to their other threshold twin, which keeps every wire (`flow/lib/swap.tcl`): the L cells of paths under 5 ps of setup slack and the drivers of data pins over 70 ps go to SL, and the SL cells on hold paths under 3 ps go back to L. Flow stages and the final stage run with `THREADS` (4), and detailed routing and the ECO stage with `ROUTE_THREADS` (14); results repeat at fixed thread counts. `make views` writes the hand-off views (GDS, LEF abstract, netlists, SPEF, SDC of each mode, Liberty at SS, TT and FF; see `doc/integration.rst`), and `make signoff` runs the whole `signoff` command on the final database and then the project's own checks of the final layout (cells and Vt mix, floorplan, clock skew, slew and trunk layers, scan shift, four-state check, and their bad-input cases). `make signoff SIGNOFF_ARGS=--record` also writes the run's figures to `runs/signoff.csv`, which the sign-off's record check compares later runs with. `make model` runs the Murphi models (Debian package rumur). The platform copy in `build/platform` takes the grade's changes (`grade/`) and, from `flow/lib/gate_pins.tcl`, cell LEFs whose `ICGx*DC` clock pins keep only their M2 straps, so that the router reaches them there.

The test command is `make ci`. It runs `signoff run signoff/kofu_tme.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan and constraint checks, `signoff run --early` on the placed database, and the checks of the project's own scripts on bad inputs. `.ci/run` calls it.

`make scan-sim` traces every scan chain of the gate netlist (`NETLIST`, by default written from `SCAN_DB`, the placed database of `make place`) and flushes a pattern through it in Icarus. `make xcheck` checks that no control output is unknown after reset, in the RTL and in the synthesized netlist (`SYNTH_NETLIST`), and `make check-sim-cases` runs their bad-input cases. The figures are in `runs/sim-01.rst`.

Open items stand in `signoff/pending` with their figures.
