Runs
====

Each row is one run of the flow on the full block at ``CONTEXTS`` 32. Timing is at SS in ``func`` mode with OCV, aging and uncertainty in, on estimated wires. Runs from cts-01 on have propagated clocks. A record of each run that decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - synth-01
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 50,015
     - not placed
     - ``synth-01.rst``
   * - place-01
     - detailed placement
     - -2,148
     - -17,990
     - not timed
     - not routed
     - not routed
     - 74,106
     - 22,104 cells, 57.5% utilization
     - ``place-01.rst``
   * - place-02
     - detailed placement
     - -504
     - -64
     - not timed
     - not routed
     - not routed
     - 72,788
     - 57.2% utilization
     - ``place-02.rst``
   * - place-03
     - detailed placement
     - -208
     - -31
     - not timed
     - not routed
     - not routed
     - not counted
     - 21,944 cells, 57% utilization
     - ``place-03.rst``
   * - place-04
     - detailed placement
     - -367
     - -60
     - not timed
     - not routed
     - not routed
     - not counted
     - 22,443 um2, 57% utilization
     - ``place-04.rst``
   * - place-05
     - detailed placement
     - -187
     - -166
     - not timed
     - not routed
     - not routed
     - not counted
     - 21,964 um2, 57% utilization
     - ``place-05.rst``
   * - place-06
     - detailed placement
     - -37
     - -1
     - not timed
     - not routed
     - not routed
     - not counted
     - 21,927 um2, 57% utilization
     - ``place-06.rst``
   * - cts-01
     - clock tree (trials, place-03 RTL)
     - -265.1 after setup repair
     - not read
     - 13,193 endpoints miss at SS or FF
     - not routed
     - not routed
     - not counted
     - not read
     - ``cts-01.rst``
   * - route-01
     - global route; detailed route stopped unfinished
     - -197.9
     - -154.7
     - -147.2 ps at SS, -89.5 ps at FF (7,398 endpoints)
     - none at an adjustment of 0.10
     - not finished
     - 50,279 after synthesis
     - 22,874 um2, 59% utilization
     - ``route-01.rst``
   * - route-02
     - global route and hold repair; detailed route stopped in its second pass
     - -171.4
     - -133.5
     - 70 endpoints below 0 ps, worst -25.3 ps at SS, -23.0 ps at FF
     - none at an adjustment of 0.10
     - 49,066 violations after the first pass
     - 85,695 after hold repair
     - 23,597 um2, 61% utilization
     - ``route-02.rst``
   * - route-03
     - detailed route, first pass only; GDS; whole sign-off run
     - -182.6 on extracted wires
     - -137.3 on extracted wires
     - worst -99.8 ps, TNS -8.2 ns on extracted wires; 331 endpoints below 0 ps after hold repair
     - none after the repairs
     - 31,063 violations after the first pass
     - 9,642 hold cells added
     - not read
     - ``route-03.rst``
   * - route-04
     - detailed route, two passes; GDS; whole sign-off run
     - -178.8 on extracted wires
     - -97.3 on extracted wires
     - worst -47.0 ps, TNS -0.52 ns on extracted wires; 42 endpoints below 0 ps after hold repair
     - 5 gcells one track over after the first global route; the incremental routes wrote no report
     - 6,597 violations after the second pass
     - 83,417 after hold repair (4,932 hold cells)
     - 23,529 um2, 61% utilization
     - ``route-04.rst``
   * - synth-02
     - synthesis and floorplan; ``rtl`` check alone
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 50,622 after synthesis
     - 53% utilization at the floorplan
     - ``synth-02.rst``
   * - route-05
     - clean rebuild with ``make signoff``: two router passes, GDS, whole sign-off run, project checks
     - -479.1 on extracted wires
     - -357.5 in sign-off
     - worst -46.7 ps, TNS -1.14 ns on extracted wires; 75 endpoints below 0 ps after hold repair
     - 3 cells over after the first global route, one of them by 199 tracks; the incremental routes wrote no report
     - 8,304 violations after the second pass
     - 77,321 after hold repair (5,029 hold cells)
     - 23,674 um2, 62% utilization
     - ``route-05.rst``
   * - synth-03
     - detailed placement of route-05's RTL with parallel-prefix carries (scratch build, outline 163.94 by 245.16 um)
     - -105.9
     - -15.4
     - not timed
     - not routed
     - not routed
     - 50,548 after synthesis
     - 18,868 um2 of cells after synthesis
     - ``synth-03.rst``
   * - place-07
     - first global route of commit bee95a5 with the descriptor-bank taps (scratch build), stopped in the setup repair on global routes
     - -160.0 after placement, -202.7 after the tree
     - -237.5 after placement, -402.7 after the tree
     - not read
     - 11 cells over in the upper key channel mouth, the worst by 789 tracks
     - not routed
     - 50,685 after synthesis
     - 22,025 um2 after global placement (57%)
     - ``place-07.rst``
   * - sim-02
     - bench, mutants, scan cases and four-state check with the new tests (working checkout and route-05's final netlist)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - not counted
     - ``sim-02.rst``
   * - sim-03
     - bench and mutants with the wrap test and the full delivery queue (working checkout)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - not counted
     - ``sim-03.rst``
   * - route-06
     - ``make grt`` of commit fee5488 (scratch build), stopped after hold repair on global routes
     - -1.0 after placement, -95.1 after the tree, -345.7 after hold repair
     - -0.001 after placement, -18.6 after the tree, -140.1 after hold repair
     - worst -158.1 ps, 108 endpoints below 0 ps after hold repair (4,644 hold cells)
     - 2 cells over in the west strip after the first global route, the worst by 197 tracks
     - not routed
     - 51,403 after synthesis, 77,149 after hold repair
     - 23,668 um2, 62% utilization
     - ``route-06.rst``
   * - cts-02
     - new clock tree on route-05's placement, through hold repair on global routes (scratch build)
     - -199.4 after hold repair
     - -119.1 after hold repair
     - worst +2.8 ps after hold repair (2,427 hold cells)
     - none after the first global route
     - not routed
     - not counted
     - not counted
     - ``cts-02.rst``
   * - route-07
     - ``make grt`` of commit f7f8d02 on route-06's placement (scratch build), stopped after hold repair on global routes
     - -46.8 after hold repair
     - -19.6 after hold repair
     - worst +5.0 ps, none below 0 ps (2,241 hold cells)
     - none after the first global route
     - not routed
     - 71,898 after hold repair
     - 23,470 um2, 61% utilization
     - ``route-07.rst``
   * - route-08
     - ``make signoff SIGNOFF_ARGS=--record`` of commit 48ea8a4 (clean clone, moved forward before its global route and during detailed routing as its record states), then ``signoff run --release``
     - -53.4 after placement, -101.1 after hold repair, -100.9 extracted
     - -24.8 after placement, -107.1 after hold repair, -79.6 extracted
     - worst -0.8 ps at FF, 3 endpoints (2,597 hold cells)
     - none after the first global route
     - router 0 after 8 passes; sign-off 7 of 9 DRC items and 16 of 21 routing items fail (patches dropped by the extraction)
     - 72,847
     - 11,719 um2 of cells, 61.2% utilization
     - ``route-08.rst``
   * - route-09
     - ``make final ECO_ROUNDS=1 ROUTE_THREADS=10`` in a copy of route-08's build, with the extraction of commit 68aa814
     - -73.7 on estimates after the round's repairs, -98.2 routed and extracted
     - -57.7 on estimates, -101.7 routed and extracted
     - worst +2.7 ps at FF, none below 0 ps
     - not applicable (incremental global route)
     - router 0 after 5 passes
     - not counted
     - not counted
     - ``route-09.rst``
   * - synth-04
     - ABC's ``map -D 600`` in place of ``&nf``, to global route (scratch build on the RTL of place-08)
     - -9.1 after placement, -119.2 after hold repair
     - -0.03 after placement, -93.2 after hold repair
     - not counted
     - not counted
     - not routed
     - 56,063 after synthesis
     - 19,210 um2 after synthesis, 53.87% utilization at floorplan (check fails)
     - ``synth-04.rst``
   * - place-08
     - register copies, counter and slot decode changes, and ungated list tails (scratch builds x1, x5, x6), none kept
     - -86.2 after placement, -161.5 after hold repair (x6)
     - -9.3 after placement, -177.9 after hold repair (x6)
     - 6 endpoints below 0 ps after hold repair (x6)
     - not counted
     - not routed
     - 52,294 after synthesis (x6)
     - 19,057 um2 after synthesis, 53.47% utilization at floorplan (x6)
     - ``place-08.rst``
   * - route-10
     - ``make signoff SIGNOFF_ARGS=--record`` of commit 635c293 (clean clone); its ECO round stopped in detailed routing, and the final stage and sign-off ran again with ``ECO_ROUNDS=0``, the flow of commit 908e89a
     - -53.4 after placement, -117.8 after hold repair, -117.3 extracted
     - -24.8 after placement, -113.0 after hold repair, -88.3 extracted
     - worst -2.0 ps at FF, 4 endpoints (2,580 hold cells)
     - none after the first global route
     - router 0 after 8 passes; sign-off routing and lvs pass, DRC 3 of 6 items fail (V8 spacing 10,746, M7 width 40, V1 corner 2)
     - 72,849
     - 11,719 um2 of cells, 61.2% utilization
     - ``route-10.rst``
   * - route-11
     - ``make signoff SIGNOFF_ARGS=--record`` of commit b274920 (clean clone); detailed routing stalled and was killed out of memory in pass 9
     - -53.4 after placement, -106.2 after hold repair
     - -24.8 after placement, -106.2 after hold repair
     - none below 4.6 ps after hold repair
     - none after the first global route
     - router 50 after 9 passes, all on M3 against the power grid's four-cut pads
     - not counted
     - not counted
     - ``route-11.rst``
   * - place-09
     - one-hot descriptor read selects, registered release masks, kept carry nets and descriptor banks turned (scratch builds a to d; d became commits c6e81ca and 7ad4ecc)
     - +2.3 after placement, -38.1 after hold repair (d)
     - 0 after placement, -0.26 after hold repair (d)
     - none below 0 ps after hold repair (d)
     - none after the first global route (d)
     - not routed
     - not counted
     - 18,953 um2 after synthesis, 53.2% utilization at floorplan (d)
     - ``place-09.rst``
   * - route-12
     - ``make final ECO_ROUNDS=1`` in a copy of route-10's build with the ECO scripts of commit b274920 (whole-block reroute)
     - -68.7 on estimates after sizing, -90.2 routed and extracted
     - -13.1 on estimates after sizing, -26.3 routed and extracted
     - worst +1.6 ps at FF, none below 0 ps (stage report)
     - not applicable (incremental global route)
     - router 0 after 9 passes
     - not counted
     - not counted
     - ``route-12.rst``
   * - route-13
     - ``make signoff SIGNOFF_ARGS=--record ECO_ROUNDS=0`` of commit beb61e2 (clean clone), the first full run of place-09's RTL and floorplan
     - +3.2 after placement, -64.6 after hold repair, -63.5 extracted
     - 0 after placement, -21.5 after hold repair, -7.6 extracted
     - worst -6.0 ps at FF, 1 endpoint (2,763 hold cells)
     - none after the first global route
     - router 0 after 16 passes; sign-off routing and lvs pass, DRC 1 of 4 items fails (V1 corner 2)
     - 51,432 after synthesis
     - 11,767 um2 of cells, 61.3% utilization
     - ``route-13.rst``
   * - route-14
     - ``make signoff SIGNOFF_ARGS=--record`` of commit 0fb1f5f (clean clone, route-13's design) with one ECO round; route-13's routed database taken in for an identical global route
     - -63.6 routed, -10.0 on estimates after the round's repairs, -28.8 extracted
     - -7.7 routed, -0.43 extracted
     - worst +3.7 ps at FF, none below 0 ps
     - as route-13
     - ECO reroute 0 after 9 passes; sign-off routing and lvs pass, DRC 1 of 4 items fails (V1 corner 2)
     - 51,432 after synthesis, 82,713 at the end
     - 11,841 um2 of cells, 61.5% utilization
     - ``route-14.rst``
   * - place-10
     - slot valid read by one-hot halves, registered release mask, DMA output entries as a ring (scratch builds s1, s2, s5; commits fed00ea, 2d2ae3e, d763e78)
     - +2.3 after placement, -2.5 after hold repair (s5)
     - 0 after placement, -0.005 after hold repair (s5)
     - none below 0 ps after hold repair (s5)
     - none after the first global route (s5)
     - see ``place-10.rst``
     - 49,043 after synthesis (s5)
     - 52.9% utilization at floorplan (s5)
     - ``place-10.rst``
   * - route-15
     - ``make signoff SIGNOFF_ARGS=--record`` of commit 21721cb (clean clone), the first full run of place-10's RTL, the moved clock gate hooks and the ECO round's 20 ps and 20% margins
     - +0.7 after placement, -9.0 after hold repair, +20.1 on estimates after the round's sizing, -0.67 extracted
     - 0 after placement, -0.04 after hold repair, -0.0008 extracted
     - worst +2.5 ps at FF, none below 0 ps
     - none after the first global route
     - router 0 after 13 passes, ECO reroute 0 after 32; sign-off routing and lvs pass, DRC has no marker in its judged rules
     - 48,547 after synthesis, 81,000 at the end
     - 11,856 um2 of cells, 61.5% utilization
     - ``route-15.rst``
   * - synth-05
     - synthesis and floorplan with every flop kept through the generic pass (scratch build; commit 929cba1), sign-off's ``rtl`` check on the floorplan database
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 48,467 after synthesis
     - 18,827 um2 after synthesis
     - ``synth-05.rst``
   * - cts-03
     - tree buffers moved towards their loads, on route-15's placement, to the hold stage of the global route (scratch builds c1 and c2; c1 became commit 94f737d)
     - -8.4 after hold repair (c1), -4.3 (c2)
     - -0.016 after hold repair (c1), -0.004 (c2)
     - +5.0 ps after hold repair
     - none after the first global route
     - not routed
     - not counted
     - as route-15
     - ``cts-03.rst``
   * - eco-01
     - threshold swap of ``flow/lib/swap.tcl`` on route-15's final database (scratch build), sign-off's slack, electrical, lvs, drc, routing and clocks checks
     - +5.5 extracted (route-15: -0.67)
     - 0 extracted
     - worst +2.5 ps at FF, none below 0 ps
     - not applicable (no wire changed)
     - sign-off routing, lvs and drc pass
     - route-15's and 53 cells swapped to SL
     - as route-15
     - ``eco-01.rst``
   * - route-16
     - ``make signoff SIGNOFF_ARGS=--record`` in a clean clone brought to d43aa8a while it ran (see the record), the first full run of synth-05, cts-03 and eco-01's steps; one ECO round and the threshold swap
     - +1.6 after placement, +0.3 after hold repair, +21.9 on estimates after the round's sizing, +6.5 extracted
     - 0 after placement, 0 after hold repair, 0 extracted
     - worst -5.4 ps at FF on 35 input endpoints in sign-off (the stage saw +0.8 ps)
     - none after the first global route
     - router 0 after 17 passes, ECO reroute 0 after 17; sign-off routing, lvs and drc pass
     - 48,458 after synthesis (sign-off figure), 71,840 placed
     - 11,784 um2 of cells, 61.4% utilization
     - ``route-16.rst``
   * - eco-02
     - pilot of ``make final`` with commit f0a2431's round on commit 46a6f4c's design, rebuilt to the detailed route in a worktree; stopped in the round's reroute
     - +3.6 extracted before the round, +21.9 on estimates after its sizing
     - 0
     - -5.7 ps at FF before the round with the constraints read after extraction, +4.3 ps after its hold repair (estimates)
     - none
     - router 0 after 17 passes; the round's reroute not finished
     - as route-16
     - as route-16
     - ``eco-02.rst``
   * - eco-03
     - the final stage's round with the changed nets on fresh estimates (commit 948cdb9) on eco-02's routed database; stopped in the round's reroute
     - +1.8 on estimates after the first electrical repair, +21.5 after sizing
     - 0
     - +5.0 ps at FF on estimates before the reroute
     - none
     - not rerouted; 5 pins over 75 ps at SS on estimates
     - as route-16
     - as route-16
     - ``eco-03.rst``
   * - route-17
     - ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of e283eab brought to cbfaa5e before its final stage (see the record), the first layout of the mended command share, holds, pool, ``FREE_BLOCKS``, depth refusal and bridge, and of eco-03's round
     - +2.7 after placement, +3.8 after hold repair, +23.2 on estimates after the round, -46.8 routed, -24.2 extracted after the swap (sign-off)
     - 0 after placement, 0 after hold repair, -0.06 in sign-off
     - passes at SS, TT and FF in func mode (sign-off); shift-mode scan outputs -162.8 ps, untimed since 7e242b3
     - none
     - router 0 after 10 passes, ECO reroute 0 after 33; sign-off routing, lvs and drc pass
     - 49,058 after synthesis, 81,439 final
     - 61.6% utilization
     - ``route-17.rst``
   * - eco-04
     - the final stage's round on route-17's routed database, with the changed nets' estimates copied into the kept extraction (commit 021ed84); stopped before the reroute
     - -54.3 after the first electrical repair, +20.1 after sizing, +18.4 on fresh estimates after legalization
     - 0
     - +4.2 ps at FF on estimates before the reroute
     - none
     - not rerouted; 26 pins over 75 ps at SS on estimates after legalization
     - as route-17
     - as route-17
     - ``eco-04.rst``
   * - route-18
     - ``make signoff SIGNOFF_ARGS=--record ROUTE_THREADS=12`` in a clean clone of e7eae02 brought to 7c9f3a2 before sign-off (see the record), the first layout of the receive's keyed skip and of eco-04's round
     - +0.7 after placement, -8.3 after hold repair, +19.1 on estimates after the round, +1.3 routed, +8.9 extracted after the swap (sign-off)
     - 0 after placement, -0.008 after hold repair, 0 in sign-off
     - passes at SS, TT and FF in both modes (sign-off), +3.7 ps at FF
     - none
     - router 0 after 8 passes, ECO reroute 0 after 19; sign-off routing, lvs and drc pass
     - 48,848 after synthesis, 80,891 final
     - 61.5% utilization
     - ``route-18.rst``
   * - route-19
     - ``make signoff SIGNOFF_ARGS=--record ROUTE_THREADS=12`` in a clean clone of 4ef9257 brought to 32e6663 before sign-off (see the record), the first layout of the held unexpected key
     - +1.1 after placement, +11.5 after hold repair, +19.2 on estimates after the round, -6.0 routed, +6.4 extracted after the swap (sign-off)
     - 0 after placement, 0 after hold repair, 0 in sign-off
     - passes at SS, TT and FF in both modes (sign-off), +1.2 ps at FF
     - none
     - router 0 after 19 passes, ECO reroute 0 after 12; sign-off routing, lvs and drc pass
     - 49,326 after synthesis, 82,647 final
     - 62.1% utilization
     - ``route-19.rst``
   * - cts-04
     - ``make cts`` on route-19's placement with every descriptor bank tapped at one depth from the clock port (commit 8c5f51b); stopped after the clock stage
     - not timed for setup
     - not timed
     - not timed
     - not routed
     - not routed
     - as route-19
     - as route-19
     - ``cts-04.rst``
   * - route-20
     - ``make signoff SIGNOFF_ARGS=--record ROUTE_THREADS=12`` in a clean clone of b4c8079, the held-key entries and the punt's own ring; stopped in the clock stage
     - -127.2 after placement
     - -4.4 after placement
     - not timed
     - not routed
     - not routed
     - 51,920 after synthesis
     - 19,176 um2 after synthesis, macros included
     - ``route-20.rst``
   * - route-21
     - as route-20 in a clean clone of 6c150cf, the descriptor's adds in ``tme_prefix_adder``; stopped after the clock stage
     - -1.6 after placement, -110.0 after the clock stage
     - -0.002 after placement, -58.9 after the clock stage
     - not repaired
     - not routed
     - not routed
     - 51,712 after synthesis
     - 19,221 um2 after synthesis
     - ``route-21.rst``
   * - route-22
     - as route-20 in a clean clone of 7afd652, the punt's ring fields loaded in every select cycle; stopped in the clock stage
     - -101.8 after placement
     - -0.9 after placement
     - not timed
     - not routed
     - not routed
     - 51,596 after synthesis
     - 19,209 um2 after synthesis
     - ``route-22.rst``
   * - route-23
     - as route-20 in a clean clone of 0a7aab2, the RC counters' clear after the increment; stopped at the global route
     - -0.0 after placement, -26.4 at the end of the clock stage's repair and -87.5 after its hold step, -28.6 after the global route's setup repair
     - 0 after placement, -10.9 after the clock stage
     - not repaired
     - not measured
     - not routed
     - 52,096 after synthesis
     - 19,215 um2 after synthesis, 54.01% at the floorplan in CI on 6c150cf
     - ``route-23.rst``
   * - route-24
     - as route-20 in a clean clone of af2aac4, one held key and the ring address at select; stopped in detailed routing
     - -18.5 after placement, -68.8 at the end of the clock stage's repair and -99.3 after its hold step, -88.5 after hold repair on the global routes
     - -0.1 after placement, -32.7 after hold repair
     - +4.2 ps after hold repair
     - not measured
     - not routed
     - 50,357 after synthesis
     - 18,985 um2 after synthesis, 53.34% at the floorplan
     - ``route-24.rst``
   * - route-25
     - ``make signoff SIGNOFF_ARGS=--record ROUTE_THREADS=14`` in a clean clone of 629b4cf brought to e38bfdc before the swap, the one-key design; the swap run again by hand after its port fix (see the record); sign-off stopped before it finished
     - -11.4 after placement, +0.8 after hold repair, +13.7 on estimates after the round, -0.1 routed, +7.3 after the swap (the flow's extraction)
     - 0 after hold repair, 0 after the swap
     - +0.2 ps at FF after the swap (the flow's extraction)
     - none
     - router 0 after 8 passes, ECO reroute 0
     - 50,027 after synthesis
     - 53.3% at the floorplan
     - ``route-25.rst``
   * - route-26
     - ``make route`` in a clean clone of e571c30, then ``make signoff SIGNOFF_ARGS=--record`` after ``git pull`` to 56a43f9 (ECO hold target 8 ps, swap stage of its own); sign-off failed only on the pending slew row, which nothing failed any more
     - as route-25 to the global route, +2.0 routed after the round, +5.3 after the swap and in sign-off
     - 0 after the swap and in sign-off
     - +5.8 ps at FF in sign-off
     - none
     - router 0 after 29 passes, ECO reroute 0 after 19
     - 50,027 after synthesis, 83,620 routed
     - 53.3% at the floorplan, 62.2% routed
     - ``route-26.rst``
   * - place-11
     - ``make check-floorplan`` and ``make place`` on the RTL that skips the carried post's position (sim-10)
     - -0.3 after placement
     - -0.0003 after placement
     - not repaired
     - not measured
     - not routed
     - 49,426 after synthesis, 65,487 placed
     - 8,629 um2 of cells, 53.15% at the floorplan
     - ``sim-10.rst``
   * - route-27
     - ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of c989e92, the two-key RTL of 5d03fec with the flow of 56a43f9; sign-off failed on 6 data pins over the slew limit at SS
     - -23.7 after placement, -4.4 after hold repair on the global routes, +6.9 routed, +2.0 routed after the round, +7.3 after the swap and in sign-off
     - 0 after the swap and in sign-off
     - +5.7 ps at FF in sign-off
     - none
     - router 0 after 18 passes, ECO reroute 0 after 20
     - 49,980 after synthesis, 83,571 routed
     - 53.47% at the floorplan, 62.4% routed
     - ``route-27.rst``
   * - route-28
     - ``make final THREADS=4 ROUTE_THREADS=10`` on the RTL of 5e64319 (place-11's build), then sign-off in a clone of 8085b2c with that build, which had not ended at landing; the project's clock check fails
     - -0.3 after placement, -20.4 after hold repair on the global routes, -13.2 routed, -9.6 routed after the round, +2.5 after the swap and in sign-off
     - 0 after the swap
     - +5.4 ps at FF in sign-off
     - none
     - router 0 after 10 passes, ECO reroute 0 after 10
     - 49,426 after synthesis
     - 53.15% at the floorplan
     - ``route-28.rst``
   * - route-29
     - ``make final`` from an empty build on the RTL of 5e64319 with the flow of 4d75c88 (banks on clock chains of their own), then ``make final-checks`` and the sign-off's timing and electrical groups; setup misses, the trunk check fails
     - -0.3 after placement, -39.4 after hold repair on the global routes, -18.1 routed, -31.0 routed after the round, -6.9 after the swap and in sign-off
     - -0.04 in sign-off (14 endpoints)
     - +4.6 ps at FF in sign-off
     - none
     - router 0, ECO reroute 0
     - 49,426 after synthesis, 82,586 routed
     - 53.15% at the floorplan, 61.8% routed
     - ``route-29.rst``
   * - route-30
     - ``make final`` on the RTL of 5e64319 with the flow of 6364ca0 (bank chains that start with a twin of the level-2 buffer, near-critical nets kept out of the ECO's electrical repairs), from route-29's placement; then the project's checks and the sign-off's timing, electrical, routing, LVS and DRC groups, which pass; the trunk check fails
     - -0.3 after placement, -29.2 after hold repair on the global routes, -4.3 routed, -10.9 routed after the round, +6.5 after the swap, +6.5 in sign-off
     - 0 after the swap
     - +4.2 ps at FF after the swap, +4.4 ps at FF in sign-off
     - none
     - router 0, ECO reroute 0
     - 49,426 after synthesis, 82,498 routed
     - 53.15% at the floorplan, 61.7% routed
     - ``route-30.rst``
