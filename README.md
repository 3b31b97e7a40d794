# Kofu-TME

Kofu-TME is the receive-side tag-matching engine of a dual-port 200G HPC NIC, one engine per port. It matches each incoming message header against the receives that the host has posted, four entries a cycle through four key banks, lands the payload in host memory through 256-bit DMA writes aligned to the host offset, and reports completions as events. Unmatched eager messages land in overflow buffers and wait on an unexpected list, and headers whose match lies too deep go to firmware. The block `kofu_tme` is closed as one flat level on ASAP7 at 900 MHz in the slow corner with a long-life grade (end-of-life aging derate, tighter transitions, clock trunks on M6 and M7). It holds nine SRAM macros and about 50,000 cells.

<img src="runs/route-19.png" width="200" alt="kofu_tme routed and filled (route-19)">

Release 1.0 is commit 48ea8a4, built by run route-08 (`runs/route-08.rst`): `make signoff SIGNOFF_ARGS=--record` on a clean clone, then `signoff run signoff/kofu_tme.toml --release`. Both gave SIGNOFF FAIL, so **the block is not signed off**. Its open items stand in `signoff/pending`. `make views` writes the hand-off views, and `doc/integration.rst` and `doc/grade_record.rst` give their use and the grade's cost, measured on route-08's database.

The latest full run is route-19 (`runs/route-19.rst`), `make signoff SIGNOFF_ARGS=--record ROUTE_THREADS=12` in a clean clone of commit 4ef9257 that was brought forward to 32e6663 before sign-off. It is the first layout of the carried post that keeps its key write beside a landing header and holds that header's unexpected key for a later write cycle. Setup and hold pass at SS, TT and FF in both modes (setup +6.4 ps at SS, hold +1.2 ps at FF). 25 data pins at SS stay over the 75 ps slew limit, at hold delay cells on the west input paths, one descriptor bank is clocked earlier than the specification's bound, and 176 of 549 clock trunks run more than 3 um below M6. Sign-off gave SIGNOFF OPEN with 26 checks passed and electrical open on its pending row, so **the block is not signed off**. Routing, LVS, DRC, equivalence, the rtl check, crossings, the bench, the gate-level bench, coverage, mutants, power and IR drop pass.

The RTL has changed since route-19: one unexpected key is held for a busy key bank so that posts beside headers of two landing contexts stay carried, a command that needs a frame is stalled while that key is held, a punt keeps the ring of its decision to its last beat, the descriptor's adds keep their carry levels through synthesis, and the clock stage taps every descriptor bank at one depth. Route-25 (`runs/route-25.rst`) is the layout of that RTL. On the flow's own extraction it ends at +7.3 ps of setup at SS, +0.2 ps of hold at FF and no slew pin after the ECO round and the swap, but its sign-off and the project's checks of its final layout had not finished when this revision landed, so the measured figures below are still route-19's unless a row says otherwise, and the bank-lead check of the new tap rule is open.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS | +6.4 ps in sign-off at SS, `u_desc_bank2.u_ram/rd_out[25]` to `u_descriptor.delivery_address[60]`, after one ECO round and the threshold swap; shift mode passes at every corner | route-19 |
| Hold | no negative slack at SS and FF | +13.8 ps at SS, +7.7 ps at TT and +1.2 ps at FF in func mode, and passes in shift mode at every corner | route-19 |
| Latency, first header flit to first DMA write | at most 16 cycles, fixed | 14 cycles for every header | bench, route-19's sign-off |
| Header rate, matches in the first 16 positions | at most 6.0 cycles a header | 6.000 cycles a header in the workload, also with a catch-all overflow buffer in every context (`test=workload_catch_all`), with one post per header into a context with an overflow buffer (`test=header_rate`), with one post per header beside headers that land in an overflow buffer, at every alignment of the post against the previous landing's append (`test=post_beside_landing`), and beside headers of two landing contexts in turn at every relative position of the three lists (`test=post_beside_two_landing`, 64 of 64 streams on the present RTL, run sim-07); 6.857 with a searching post waiting behind every header (`test=fairness`) | bench, route-19's sign-off |
| Cells | about 50,000 | 49,326 after synthesis | route-19 |
| Outline (RTL freeze) | 1.5 times as tall as wide, die area 40,218 to 40,220 um2 | die 164.052 by 245.16 um (1.494, 40,219 um2), fixed in `flow/kofu_tme/setup.tcl` | route-19 (sign-off `goals`) |
| Starting utilization | 53% | 53.3% with taps at the floorplan on the present RTL (`make check-floorplan`, CI), 62.1% routed in route-19 | route-25, route-19 |
| SLVT share of instances | at most 35% | 3.1% (2,587 of 82,647 cells) | route-19 (`scripts/check_cells.tcl`) |
| Clock skew (project target) | 60 ps | 49.6 ps at SS and 33.4 ps at FF on extracted wires; the four descriptor banks are clocked early on purpose and reported apart, 56.7 to 91.1 ps at SS, and **`u_desc_bank1` is outside the specification's 45 to 85 ps at SS (91.1 ps) and 25 to 50 ps at FF (57.1 ps)**, because its early tap hangs one buffer nearer the root than the other banks' taps (commit 8c5f51b, after route-19 and not yet in a routed layout, taps every bank at one depth: 44.9 to 55.0 ps on the clock stage's estimates, run cts-04); insertion 291.9 to 341.5 ps at SS against the specification's 300 ps budget | route-19 (`scripts/check_clock.tcl`) |
| Maximum transition | 75 ps data, 50 ps clock | data: **25 pins over at SS** (worst `_46984_/A` 88.1 ps), none at TT or FF, at hold delay cells on the west input paths and the capture flops behind them; clock: worst 46.4 ps at SS and 36.0 ps at FF in the project's check | route-19 |
| Clock trunks on M6 and M7 | every clock net above the final buffer level | **176 of 549 nets** run below M6 beyond a 3 um allowance, up to 8.0 um, short M2 to M5 pieces where the nets reach the clock pins of gates and leaf buffers; one on the global routes after its reroute | route-19 (`scripts/check_clock_layers.py`) |
| Detailed routing | no violation | none after 19 passes and none after the ECO round's reroute (12 passes); sign-off's routing and LVS checks pass | route-19 |
| Static IR drop | 3% per rail, SRAMs at 3 mW | 1.34% (9.4 mV) on VSS and 1.28% on VDD, static, SRAM power as configured, so an estimate; power 76.5 mW | route-19 (sign-off `ir`) |
| Scan | 16 chains flush | 16 chains pass on the final netlist (Verilator) | route-19 |
| Mutants caught | the sign-off's bars | 28 of 30 over all logic, 19 of 20 over control logic | route-19 (sign-off `mutants`) |
| Matching rules | no error in the Murphi models | no error found, with held unexpected keys and the command stall | `runs/model-05.rst` |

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
