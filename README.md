# Kofu-TME

Kofu-TME is the receive-side tag-matching engine of a dual-port 200G HPC NIC, one engine per port. It matches each incoming message header against the receives that the host has posted, four entries a cycle through four key banks, lands the payload in host memory through 256-bit DMA writes aligned to the host offset, and reports completions as events. Unmatched eager messages land in overflow buffers and wait on an unexpected list, and headers whose match lies too deep go to firmware. The block `kofu_tme` is closed as one flat level on ASAP7 at 900 MHz in the slow corner with a long-life grade (end-of-life aging derate, tighter transitions, clock trunks on M6 and M7). It holds nine SRAM macros and about 50,000 cells.

<img src="runs/route-10.png" width="200" alt="kofu_tme routed and filled (route-10)">

Release 1.0 is commit 48ea8a4, built by run route-08 (`runs/route-08.rst`): `make signoff SIGNOFF_ARGS=--record` on a clean clone, then `signoff run signoff/kofu_tme.toml --release`. Both gave SIGNOFF FAIL, so **the block is not signed off**. Its open items stand in `signoff/pending`. `make views` writes the hand-off views, and `doc/integration.rst` and `doc/grade_record.rst` give their use and the grade's cost, measured on route-08's database.

The latest full run is route-10 (`runs/route-10.rst`), the flow of commit 908e89a on the RTL of the release. It also gave SIGNOFF FAIL. With the final stage's extraction on a copy of the database and the new stream step, the routing and LVS checks pass, and the clock check passes for the first time. Setup misses by 117.3 ps at SS, hold by 2.0 ps at four FF endpoints, 213 data pins are over the slew limit at SS, 23 clock trunks run more than 3 um below M6 at their pins, and DRC fails on the power grid's V8 via spacing (fixed after the run, not yet through DRC), 40 M7 width markers on the same via stacks and two V1 corner markers. The one ECO round on the routed database stopped in its detailed route, so no round ran. Trials on the setup miss in synthesis and RTL are in `runs/synth-04.rst` and `runs/place-08.rst`. None held up at global route, and none was kept.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS | -117.3 ps, TNS -88.3 ns, 2,312 of 31,120 endpoints in sign-off (extracted) | route-10, flow of commit 908e89a |
| Hold | no negative slack at SS and FF | -2.0 ps at FF on 4 endpoints, none at SS or TT (2,580 hold cells); one ECO round on route-08's database passed hold at every corner in sign-off | route-10; route-09 (scratch copy) |
| Latency, first header flit to first DMA write | at most 16 cycles, fixed | 14 cycles for every header | bench, route-10's sign-off |
| Header rate, matches in the first 16 positions | at most 6.0 cycles a header | 6.000 cycles a header | bench `test=workload`, route-10's sign-off |
| Cells | about 50,000 | 50,909 after synthesis, 72,849 placed with repairs, tree and hold cells | route-10 |
| Outline (RTL freeze) | 1.5 times as tall as wide, die area 40,218 to 40,220 um2 | die 164.052 by 245.16 um (1.494, 40,219 um2), fixed in `flow/kofu_tme/setup.tcl` | route-10 (sign-off `goals`) |
| Starting utilization | 53% | 53.1% with taps at the floorplan, 61.2% routed | route-10 |
| SLVT share of instances | at most 35% | 2.9% | route-10 (`scripts/check_cells.tcl`) |
| Clock skew (project target) | 60 ps | 43.4 ps at SS and 28.0 ps at FF on extracted wires, the four descriptor banks clocked 63 to 66 ps early on purpose and reported apart; insertion 299.4 to 342.8 ps at SS against the specification's 300 ps budget | route-10 (`scripts/check_clock.tcl`) |
| Maximum transition | 75 ps data, 50 ps clock | data: 213 pins over at SS (worst 102.6 ps), 38 at TT, 40 at FF; clock: none over in sign-off, worst 46.1 ps at SS by the project's check | route-10 |
| Clock trunks on M6 and M7 | every clock net above the final buffer level | 23 of 129 nets run 3.0 to 5.7 um below M6 at their pins, against a 3 um allowance | route-10 (`scripts/check_clock_layers.py`) |
| Detailed routing | no violation | none after 8 passes; sign-off's routing and LVS checks pass | route-10 |
| Static IR drop | 3% per rail, SRAMs at 3 mW | 1.22% (8.6 mV), static, SRAM power as configured, so an estimate | route-10 (sign-off `ir`) |
| Scan | 16 chains flush | 16 chains pass on the final netlist (Verilator) | route-10 |
| Mutants caught | the sign-off's bars | 29 of 30 over all logic, 18 of 20 over control logic | route-10 (sign-off `mutants`) |
| Matching rules | no error in the Murphi models | no error found | `runs/model-01.rst` |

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

The project needs the `signoff` command of this machine, which is the project's sign-off, along with OpenROAD, Yosys, Verilator and Icarus. `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route` and `make final` build the stages in `build/` up to the GDS (a database after each, rebuilt when the content of its inputs changes). `make grt` includes the balance of the gated and ungated registers on the global routes and the hold repair by delay cells (see the specification's sections Clock tree, Placement and routing, and Hold repair). `make route` runs the router until a pass ends with no violation, up to the pass that `ROUTE_ITERATIONS` names (64 by default, the router's own, and a smaller cap for trials), and `make final` runs the ECO stage, which extracts the wires and reports timing, with `ECO_ROUNDS` rounds of repair on the routed database (0 by default; one round on route-08's database, run route-09, repaired hold and most slew but not setup, and route-10's round stopped in its detailed route on flop pins without access). Flow stages run with `THREADS` (4) and detailed routing and the final stage with `ROUTE_THREADS` (14); results repeat at fixed thread counts. `make views` writes the hand-off views (GDS, LEF abstract, netlists, SPEF, SDC of each mode, Liberty at SS, TT and FF; see `doc/integration.rst`), and `make signoff` runs the whole `signoff` command on the final database and then the project's own checks of the final layout (cells and Vt mix, floorplan, clock skew, slew and trunk layers, scan shift, four-state check, and their bad-input cases). `make signoff SIGNOFF_ARGS=--record` also writes the run's figures to `runs/signoff.csv`, which the sign-off's record check compares later runs with. `make model` runs the Murphi models (Debian package rumur).

The test command is `make ci`. It runs `signoff run signoff/kofu_tme.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan and constraint checks, `signoff run --early` on the placed database, and the checks of the project's own scripts on bad inputs. `.ci/run` calls it.

`make scan-sim` traces every scan chain of the gate netlist (`NETLIST`, by default written from `SCAN_DB`, the placed database of `make place`) and flushes a pattern through it in Icarus. `make xcheck` checks that no control output is unknown after reset, in the RTL and in the synthesized netlist (`SYNTH_NETLIST`), and `make check-sim-cases` runs their bad-input cases. The figures are in `runs/sim-01.rst`.

Open items stand in `signoff/pending` with their figures.
