# Kofu-TME

Kofu-TME is the receive-side tag-matching engine of a dual-port 200G HPC NIC, one engine per port. It matches each incoming message header against the receives that the host has posted, four entries a cycle through four key banks, lands the payload in host memory through 256-bit DMA writes aligned to the host offset, and reports completions as events. Unmatched eager messages land in overflow buffers and wait on an unexpected list, and headers whose match lies too deep go to firmware. The block `kofu_tme` is closed as one flat level on ASAP7 at 900 MHz in the slow corner with a long-life grade (end-of-life aging derate, tighter transitions, clock trunks on M6 and M7). It holds nine SRAM macros and about 50,000 cells.

<img src="runs/route-05.png" width="200" alt="kofu_tme after global routing and hold repair (route-05)">

The block is not signed off. The RTL is frozen (outline below). The latest run, `runs/route-05.rst`, rebuilt the block from a clean checkout with `make signoff`: synthesis to GDS with two router passes (8,304 violations left), the whole `signoff` command (SIGNOFF FAIL) and the project's own checks. Equivalence, the comparison with the RTL, the crossings and the final-netlist bench runs pass in it. Setup is worse than in route-04 (-479.1 ps against -178.8 ps): the new synthesis placed 71 ps worse and the first global route found one cell 199 tracks over below `u_key_bank1`, where the router's violations then gathered. Setup, routing to a clean layout, the clock skew and the data slews are the open work, listed with their figures in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS | WNS -36.9 ps after placement (route-02's placement); best routed: -178.8 ps (TNS -97.3 ns) in route-04 with extracted parasitics; latest: -479.1 ps (TNS -357.5 ns in sign-off) in route-05 | `runs/place-06.rst`, `runs/route-04.rst`, `runs/route-05.rst` |
| Hold | no negative slack at SS and FF | worst -46.7 ps (TNS -1.14 ns) on the routed database of route-05 with extracted parasitics; in sign-off 31 endpoints miss at SS, 93 at FF | `runs/route-05.rst` |
| Latency, first header flit to first DMA write | at most 16 cycles, fixed | 14 cycles for every header | bench, every run that passes headers |
| Header rate, matches in the first 16 positions | at most 6.0 cycles a header | 6.000 cycles a header | bench `test=workload` |
| Cells | about 50,000 | 50,622 after synthesis at `CONTEXTS` 32; 77,321 after hold repair in route-05, 5,029 of them hold cells | `runs/synth-02.rst`, `runs/route-05.rst` |
| Outline (RTL freeze) | 1.5 times as tall as wide | die 164.052 by 245.16 um (1.494), core 159.732 by 240.84 um | `runs/route-01.rst` |
| Starting utilization | 53% | 53% with taps at the floorplan, 58% placed, 62% after global routing and hold repair (route-05) | `runs/route-05.rst` |
| SLVT share of instances | at most 35% | 3.9% on the final database of route-05 | `runs/route-05.rst` |
| Clock skew (project target) | 60 ps | 105.7 ps at SS and 63.9 ps at FF on route-05's final database, extracted wires (`scripts/check_clock.tcl`) | `runs/route-05.rst` |
| Maximum transition | 75 ps data, 50 ps clock | clock 45.3 ps at SS on route-05's final database, extracted wires, but 12 clock pins over 50 ps at TT in sign-off (worst 272 ps); data: 2,623 pins over 75 ps at SS in sign-off (worst 1,122 ps) | `runs/route-05.rst` |
| Clock trunks on M6 and M7 | every clock net above the final buffer level | 1,985 of 2,125 such nets within 3 um of pin access below M6 on route-05's routed DEF; 140 run further on M2 to M5 | `runs/route-05.rst` |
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
| `scripts/` | the project's own checks of the floorplan, constraints, cells and Vt mix |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and their records |

## Use

The project needs the `signoff` command of this machine, which is the project's sign-off, along with OpenROAD, Yosys, Verilator and Icarus. `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route` and `make final` build the stages in `build/` up to the GDS (a database after each, rebuilt when the content of its inputs changes). `make grt` includes the balance of the gated and ungated registers on the global routes and the hold repair by delay cells (see the specification's sections Clock tree, Placement and routing, and Hold repair). `make route` stops after the router pass that `ROUTE_ITERATIONS` names (1 by default, passes 0 and 1), and `make final` runs the ECO stage, which extracts the wires and reports timing, with `ECO_ROUNDS` rounds of hold repair on the routed database (0 by default). Flow stages run with `THREADS` (4) and detailed routing and the final stage with `ROUTE_THREADS` (14); results repeat at fixed thread counts. `make views` writes the hand-off views, and `make signoff` runs the whole `signoff` command on the final database and then the project's own checks of the final layout (cells and Vt mix, floorplan, clock skew, slew and trunk layers, scan shift, four-state check, and their bad-input cases). `make signoff SIGNOFF_ARGS=--record` also writes the run's figures to `runs/signoff.csv`, which the sign-off's record check compares later runs with. `make model` runs the Murphi models (Debian package rumur).

The test command is `make ci`. It runs `signoff run signoff/kofu_tme.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan and constraint checks, `signoff run --early` on the placed database, and the checks of the project's own scripts on bad inputs. `.ci/run` calls it.

`make scan-sim` traces every scan chain of the gate netlist (`NETLIST`, by default written from `SCAN_DB`, the placed database of `make place`) and flushes a pattern through it in Icarus. `make xcheck` checks that no control output is unknown after reset, in the RTL and in the synthesized netlist (`SYNTH_NETLIST`), and `make check-sim-cases` runs their bad-input cases. The figures are in `runs/sim-01.rst`.

Open items stand in `signoff/pending` with their figures.
