route-30: chains that leave the register tree alone, and an ECO repair that spares near-critical nets
=====================================================================================================

Run route-30 is ``make final`` (``THREADS`` 4, ``ROUTE_THREADS`` 14) on the RTL of 5e64319 with the flow of 6364ca0, from route-29's placement, which it shares with route-28 (-0.3 ps after placement in all three). Its first detailed route was killed by the kernel when memory ran out beside a sign-off run on route-29, and was started again alone. It answers route-29's setup miss at SS.

Cause
-----

The tree stage of route-28 was rebuilt from the same placement, and it repeated exactly (-0.7 ps after the tree's setup repair and -20.4 ps after hold repair on the global routes). On the tree databases, with placement estimates at SS, the two trees differ above the leaves only where route-29 hung its descriptor-bank chains.

- Route-29 built each chain before the rule that moves tree buffers towards their loads, and hung it on the level-2 tree net. The south chain's first buffer, 37 um off, loaded ``clkbuf_2_1_0_clk`` and drew it from (116.7, 112.1) to (119.7, 95.9) um, which also lengthened ``clknet_1_0_0_clk``. That buffer then arrived at 175.1 ps against 167.8 ps in route-28, and ``clkbuf_3_3_0_clk`` below it at 209.9 against 199.6 ps.
- The worst path runs from ``u_aligner.ring_index``, below ``clkbuf_3_3_0_clk``, to ``u_aligner.line_address``, below the north half. ``ring_index[5]`` arrived at 337.4 ps late against 324.5 ps in route-28, and ``line_address[61]`` at 273.4 ps early against 276.6 ps, so the path lost 16 ps to the clock alone.
- In the ECO round, the electrical repair (20% slew margin, 60 ps) put two ``BUFx2`` repeaters on the output net of ``u_aligner.ring_index[9]``, which was at 65.6 ps with -7.5 ps of setup. That took setup from -18.1 to -39.1 ps, and the sizing got back only to -24.7 ps. Route-28's round did the same to a lesser degree.

.. code-block:: text

   eco: before the ECO: setup WNS -18.1 ps TNS -0.1 ns, hold WNS 15.8 ps (slow) -1.8 ps (fast), 277 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1 after repair_design: setup WNS -39.1 ps TNS -0.5 ns, hold WNS 11.7 ps (slow) -4.9 ps (fast), 0 slew, 0 capacitance, 0 fanout violators at SS

Those lines are route-29's.

Fix
---

- The stand-ins of the banks leave their tap nets before the move, and each chain is built after it. A chain starts with a ``BUFx12`` twin of the level-2 buffer, on that buffer's input net and beside it, followed by the two ``BUFx16f`` as before, so the stage count is kept and the level-2 buffer keeps the loads and place of the built tree (c150b7c).
- The ECO round's electrical repairs hold every net of a path within the setup margin (20 ps) whose pins are at 70 ps or less out of the repair, and release it afterwards. The threshold swap takes the driver of any pin over 70 ps to SL (6364ca0).

A scratch session of the round's first steps on route-29's routed database held 468 nets. Setup after the electrical repair stayed at -18.1 ps (TNS -0.15 ns), and after the sizing read -12.0 ps (TNS -0.05 ns), against -39.1 and -24.7 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-28
     - route-29
     - route-30
   * - tree, after setup repair
     - -0.7 ps
     - -4.5 ps
     - -7.7 ps
   * - ``ring_index[5]`` late / ``line_address[61]`` early, tree (placement estimates)
     - 324.5 / 276.6 ps
     - 337.4 / 273.4 ps
     - 326.1 / 272.7 ps
   * - global route, after setup repair
     - -33.0 ps
     - -41.5 ps
     - -40.2 ps
   * - global route, after hold repair
     - -20.4 ps
     - -39.4 ps
     - -29.2 ps, hold +1.6 ps
   * - detailed route
     - 0 violations after 10 passes
     - 0 violations
     - 0 violations, 62 min at 14 threads
   * - routed, before the ECO round
     - setup -13.2 ps, 259 slew
     - setup -18.1 ps, 277 slew
     - setup -4.3 ps, hold -8.2 ps at FF, 318 slew
   * - ECO round, after the electrical repair
     - not recorded
     - setup -39.1 ps
     - setup -31.7 ps, 571 nets held out
   * - ECO round, after sizing
     - not recorded
     - setup -24.7 ps
     - setup +1.7 ps
   * - ECO round, placed
     - not recorded
     - setup -25.0 ps
     - setup -0.4 ps, hold +3.6 ps at FF
   * - ECO round, routed
     - setup -9.6 ps, hold +5.6 ps at FF
     - setup -31.0 ps, hold +4.6 ps at FF (reroute 86.5 min)
     - setup -10.9 ps, hold +4.2 ps at FF, 0 slew (reroute 81.0 min)
   * - after the swap
     - setup +2.5 ps
     - setup -6.9 ps
     - setup +6.5 ps, hold +20.3 ps at SS and +4.2 ps at FF, 107 cells to SL
   * - cells, SLVT, utilization
     - 82,663, 3.5%
     - 82,586, 4.6%, 61.8%
     - 82,498, 3.9% (3,196), 61.7%

.. code-block:: text

   eco: before the ECO: setup WNS -4.3 ps TNS -0.0 ns, hold WNS -5.7 ps (slow) -8.2 ps (fast), 318 slew, 0 capacitance, 0 fanout violators at SS
   eco: 571 nets of 574 within 20 ps of setup kept out of the electrical repair
   eco: round 1 after repair_design: setup WNS -31.7 ps TNS -0.3 ns, hold WNS -5.7 ps (slow) -8.2 ps (fast), 0 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1 after sizing: setup WNS 1.7 ps TNS 0.0 ns, hold WNS -5.7 ps (slow) -8.2 ps (fast), 0 slew, 0 capacitance, 0 fanout violators at SS
   hold: 1202 delay cells for 1202 endpoints, 0 left
   eco: round 1 routed: setup WNS -10.9 ps TNS -0.1 ns, hold WNS 20.3 ps (slow) 4.2 ps (fast), 0 slew, 0 capacitance, 0 fanout violators at SS
   swap: 107 cells swapped to their SL twin
   eco: after the threshold swap: setup WNS 6.5 ps TNS 0.0 ns, hold WNS 20.3 ps (slow) 4.2 ps (fast), 0 slew, 0 capacitance, 0 fanout violators at SS

The tree alone gave back about 11 ps of the 16 ps on the worst path at the tree stage, and 10 ps at global route after hold repair. The routed layout started the ECO round at -4.3 ps, against -18.1 ps in route-29. The electrical repair still took setup to -31.7 ps with 571 nets held out, on a path that was not traced, and the sizing brought it to +1.7 ps. The reroute took 10.6 ps (-0.4 to -10.9 ps), more than route-29's 6 ps, and the swap took 107 cells to SL.

Clock
-----

``scripts/check_clock.tcl`` on the final database, at each corner in a session of its own:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - worst clock slew
     - 45.3 ps (``_76901__copy_4/CLK``)
     - 38.3 ps (``_76901__copy_4/CLK``)
     - 36.8 ps (``clock_split_9/A``)
   * - skew without the banks
     - 48.8 ps
     - 40.6 ps
     - 36.8 ps
   * - descriptor banks' lead
     - 60.1 to 70.7 ps (45 to 85)
     - 44.2 to 53.2 ps (no limit)
     - 35.4 to 43.7 ps (25 to 50)
   * - insertion delay
     - 291.5 to 340.3 ps
     - 221.5 to 262.1 ps
     - 182.4 to 219.1 ps

The check passes at all three corners. Route-29 had 45.6 ps at SS, 38.6 ps at TT and 37.0 ps at FF, and its banks led by 66.4 to 74.3 ps at SS. The south banks now lead by about 10 ps less than the north ones, because the twin drives one buffer and the south chain's wire is longer. ``scripts/check_clock_layers.py`` on the final DEF fails as before: 117 of 510 trunk nets run below M6 beyond 3 um, up to 10.2 um at ``clknet_6_61__leaf_clk``.

The other checks of ``make final-checks`` ran one by one on the final database and pass: cells and Vt mix, floorplan, scan shift of 16 chains on the final netlist (Verilator), the four-state check and the layout cases, among them ``clock_slew_typical``, which fails the clock check at TT on a damaged copy of the tree database.

Sign-off
--------

Three ``signoff run`` commands ran side by side in a worktree whose flow, scripts, constraints and RTL equal 6364ca0, on route-30's build: ``--only slack,electrical,corners,parasitics``, ``--only clocks`` and ``--only lvs,routing,drc``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 724 s
   PASS  parasitics   3 of 3 items passed, 731 s
   PASS  corners      11 of 11 items passed, 734 s
   FAIL  slack        39 of 40 items passed, 736 s
           fail pending/*: nothing fails under the pending row kofu_tme:slack: remove the row
   figures: period_ns=1.111 setup_slack_ns=0.006492 hold_slack_ns=0.004365
   PASS  lvs          7 of 7 items passed, 384 s
   PASS  drc          3 of 3 items passed, 1069 s
   PASS  routing      6 of 6 items passed, 1114 s

Every timing item passes, and the slack check failed only on route-29's pending row, which is removed. The worst slack of each report:

.. list-table::
   :header-rows: 1

   * - Mode
     - setup SS
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +6.5 ps
     - +20.3 ps
     - +12.5 ps
     - +4.4 ps
   * - ``shift``
     - +244.3 ps
     - +20.3 ps
     - +12.5 ps
     - +4.4 ps

Routing, DRC and LVS pass. The clocks check had not ended when this record was written. The bench, gate-level bench, coverage, mutants, equivalence, power, IR drop and record checks were not run on route-30, and no whole or recorded sign-off run was made, so the layout has no verdict. A whole run without ``--record`` on route-29, the same RTL and synthesis netlist, passed every check that ended (bench, coverage, gate-level bench, equivalence, rtl, LVS, DRC, routing and power among them) except setup, and was stopped before mutants, IR drop, clocks and record ended, because its DRC beside route-30's first detailed route ran the machine out of memory and the router was killed.
