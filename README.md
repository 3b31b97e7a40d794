# Kofu-TME

Kofu-TME is the receive-side tag-matching engine of a dual-port 200G HPC NIC, one engine per port. It matches each incoming message header against the receives that the host has posted, four entries a cycle through four key banks, lands the payload in host memory through 256-bit DMA writes aligned to the host offset, and reports completions as events. Unmatched eager messages land in overflow buffers and wait on an unexpected list, and headers whose match lies too deep go to firmware. The block `kofu_tme` is closed as one flat level on ASAP7 at 900 MHz in the slow corner with a long-life grade (end-of-life aging derate, tighter transitions, clock trunks on M6 and M7). It holds nine SRAM macros and about 50,000 cells.

<img src="runs/route-07.png" width="200" alt="kofu_tme after global routing and hold repair (route-07)">

The block is not signed off. The RTL is frozen (outline below). The latest full run is still `runs/route-05.rst`, a clean rebuild with `make signoff` to GDS and the whole `signoff` command (SIGNOFF FAIL), whose open items stand in `signoff/pending`. Since then the flow has been judged up to global routing, without a new routed run: parallel-prefix carries in synthesis and RTL changes with named reasons took the placement from -144.0 ps to -1.0 ps of setup (`runs/synth-03.rst`, `runs/route-06.rst`); the overflow of route-05's first global route was traced to clock gates standing away from their registers with small trees below them (`runs/place-07.rst`); and a clock tree built to one gate level with nothing below it routes globally with no overflow, every trunk on M6 and M7 and a skew within 60 ps on estimated wires (`runs/cts-02.rst`, `runs/route-07.rst`). The next routed run starts from that state. `make views` writes the hand-off views; `doc/integration.rst` and `doc/grade_record.rst` give their use and the grade's cost on route-05's database.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS | latest full run: -479.1 ps (TNS -357.5 ns in sign-off) in route-05; best routed: -178.8 ps (TNS -97.3 ns) in route-04, extracted; route-07 on global routes after hold repair: -46.8 ps (TNS -19.6 ns), from a placement at -1.0 ps (route-06), not yet routed | `runs/route-05.rst`, `runs/route-04.rst`, `runs/route-06.rst`, `runs/route-07.rst` |
| Hold | no negative slack at SS and FF | worst -46.7 ps (TNS -1.14 ns) on the routed database of route-05 with extracted parasitics; in sign-off 31 endpoints miss at SS, 93 at FF; route-07 on global routes: none below 0 ps (worst +5.0 ps, 2,241 hold cells) | `runs/route-05.rst`, `runs/route-07.rst` |
| Latency, first header flit to first DMA write | at most 16 cycles, fixed | 14 cycles for every header | bench, every run that passes headers |
| Header rate, matches in the first 16 positions | at most 6.0 cycles a header | 6.000 cycles a header | bench `test=workload` |
| Cells | about 50,000 | 51,403 after synthesis at `CONTEXTS` 32 (route-06); 71,898 after hold repair in route-07, 2,241 of them hold cells | `runs/route-06.rst`, `runs/route-07.rst` |
| Outline (RTL freeze) | 1.5 times as tall as wide, die area 40,218 to 40,220 um2 | die 164.052 by 245.16 um (1.494, 40,219 um2), core 159.732 by 240.84 um, now fixed in `flow/kofu_tme/setup.tcl` | `runs/route-01.rst`, `runs/route-06.rst` |
| Starting utilization | 53% | 53.2% with taps at the floorplan, 58% placed, 61% after global routing and hold repair (route-07) | `runs/route-06.rst`, `runs/route-07.rst` |
| SLVT share of instances | at most 35% | 3.9% on the final database of route-05 | `runs/route-05.rst` |
| Clock skew (project target) | 60 ps | 194.2 ps at SS and 150.3 ps at FF on route-05's final database, extracted wires; route-07 on global routes: 48.3 ps at SS and 34.3 ps at FF, the four descriptor banks clocked 59 to 73 ps early on purpose and reported apart (`scripts/check_clock.tcl`) | `runs/route-05.rst`, `runs/route-07.rst` |
| Maximum transition | 75 ps data, 50 ps clock | route-05 in sign-off: 12 clock pins over 50 ps at TT (worst 272 ps; 278.7 ps at SS by the fixed clock check), 2,623 data pins over 75 ps at SS (worst 1,122 ps); route-07 on global routes: worst clock slew 53.5 ps at SS and 49.2 ps at FF | `runs/route-05.rst`, `runs/route-07.rst` |
| Clock trunks on M6 and M7 | every clock net above the final buffer level | route-05's routed DEF: 140 of 2,125 such nets run more than 3 um below M6; route-07 on global routes: all 138 on M6 and M7 (0.1 um on M5) | `runs/route-05.rst`, `runs/cts-02.rst`, `runs/route-07.rst` |
| Static IR drop | 3% per rail, SRAMs at 3 mW | within the limit: sign-off's `ir` check passed on route-05's layout (static; the SRAM power is what the configuration states, so an estimate) | `runs/route-05.rst` |
| Scan | 16 chains flush | 16 chains pass on route-05's final netlist, reordered by clock leaf (Verilator), with the chain trace that follows the port buffers | `runs/route-05.rst` |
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

The project needs the `signoff` command of this machine, which is the project's sign-off, along with OpenROAD, Yosys, Verilator and Icarus. `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route` and `make final` build the stages in `build/` up to the GDS (a database after each, rebuilt when the content of its inputs changes). `make grt` includes the balance of the gated and ungated registers on the global routes and the hold repair by delay cells (see the specification's sections Clock tree, Placement and routing, and Hold repair). `make route` runs the router until a pass ends with no violation, up to the pass that `ROUTE_ITERATIONS` names (64 by default, the router's own; a smaller cap is for trials), and `make final` runs the ECO stage, which extracts the wires and reports timing, with `ECO_ROUNDS` rounds of repair on the routed database (0 by default; no round has yet run through its detailed route). Flow stages run with `THREADS` (4) and detailed routing and the final stage with `ROUTE_THREADS` (14); results repeat at fixed thread counts. `make views` writes the hand-off views (GDS, LEF abstract, netlists, SPEF, SDC of each mode, Liberty at SS, TT and FF; see `doc/integration.rst`), and `make signoff` runs the whole `signoff` command on the final database and then the project's own checks of the final layout (cells and Vt mix, floorplan, clock skew, slew and trunk layers, scan shift, four-state check, and their bad-input cases). `make signoff SIGNOFF_ARGS=--record` also writes the run's figures to `runs/signoff.csv`, which the sign-off's record check compares later runs with. `make model` runs the Murphi models (Debian package rumur).

The test command is `make ci`. It runs `signoff run signoff/kofu_tme.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan and constraint checks, `signoff run --early` on the placed database, and the checks of the project's own scripts on bad inputs. `.ci/run` calls it.

`make scan-sim` traces every scan chain of the gate netlist (`NETLIST`, by default written from `SCAN_DB`, the placed database of `make place`) and flushes a pattern through it in Icarus. `make xcheck` checks that no control output is unknown after reset, in the RTL and in the synthesized netlist (`SYNTH_NETLIST`), and `make check-sim-cases` runs their bad-input cases. The figures are in `runs/sim-01.rst`.

Open items stand in `signoff/pending` with their figures.
