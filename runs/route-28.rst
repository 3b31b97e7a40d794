route-28: the RTL that skips the carried post's position, to the final stage
============================================================================

Run route-28 is ``make final THREADS=4 ROUTE_THREADS=10`` on the RTL of commit 5e64319 with the flow of 56a43f9, in the working build that place-11 had started. It ran beside route-27's sign-off and the bench builds of sim-10, so the router had 10 threads instead of 14. It reached the final stage at 17:10.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-27 (5d03fec's RTL)
     - route-28
   * - synthesis
     - 49,980 cells
     - 49,426 cells
   * - placement
     - -23.7 ps
     - -0.3 ps
   * - global route, after hold repair
     - setup -4.4 ps, hold +5.0 ps
     - setup -20.4 ps at ``u_aligner.line_address[50]``, whose hold the repair left for its setup, hold 0.0 ps
   * - detailed route
     - 0 violations after 18 passes, 39.9 min at 14 threads
     - 0 violations after 10 passes, 46.0 min at 10 threads
   * - routed, before the ECO round
     - setup +6.9 ps, hold +0.6 ps at FF, 263 slew
     - setup -13.2 ps, hold -7.8 ps at FF, 259 slew
   * - after the ECO round, routed
     - setup +2.0 ps, hold +5.7 ps at FF, 22 slew
     - setup -9.6 ps, hold +5.6 ps at FF, 0 slew
   * - after the swap
     - setup +7.3 ps, 6 slew
     - setup +2.5 ps, hold +5.6 ps at FF, 0 slew

.. code-block:: text

   eco: before the ECO: setup WNS -13.2 ps TNS -0.0 ns, hold WNS -3.0 ps (slow) -7.8 ps (fast), 259 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1 routed: setup WNS -9.6 ps TNS -0.0 ns, hold WNS 20.9 ps (slow) 5.6 ps (fast), 0 slew, 0 capacitance, 0 fanout violators at SS
   swap: setup pass 4, 5 endpoints under 5 ps, 1 cells swapped, 0 back for hold, WNS 2.5 ps
   eco: after the threshold swap: setup WNS 2.5 ps TNS 0.0 ns, hold WNS 20.9 ps (slow) 5.6 ps (fast), 0 slew, 0 capacitance, 0 fanout violators at SS

The round added 1,260 delay cells for 1,266 hold endpoints, moved cells by up to 12.7 um in legalization, and routed the block again in 48.7 minutes and 10 passes. The reroute left no pin over the slew limit, where route-27's left 22. The swap took four cells on the worst setup paths and the drivers of eight pins over 70 ps to SL, 12 cells in all, and the setup went from -9.6 to +2.5 ps.

The figures are the flow's own, on its extraction. Project checks of the final layout
----------------------------------

``make final-checks`` ran on this database in a clean clone of 8085b2c with a copy of the build folder, and failed on the clock.

.. list-table::
   :header-rows: 1

   * - Check
     - route-27
     - route-28
   * - cells and Vt mix
     - pass, 83,571 cells, 3.6% SLVT
     - pass, 82,663 cells, 2,917 SLVT (3.5%), 61.8% utilization
   * - clock at SS
     - pass, skew 49.4 ps, worst slew 45.0 ps, banks 48.5 to 63.6 ps ahead
     - **fail**, skew 61.0 ps against 60, worst slew 57.8 ps at ``clkbuf_5_8_0_clk/A`` against 50, banks 2 and 3 only 35.8 and 33.6 ps ahead against 45 to 85
   * - clock at FF
     - pass, skew 33.6 ps, banks 26.6 to 39.1 ps ahead
     - **fail**, skew 44.6 ps, worst slew 53.9 ps at the same pin, banks 2 and 3 16.5 and 15.3 ps ahead against 25 to 50
   * - clock trunks on M6 and M7
     - fail, 145 of 528 nets, up to 7.9 um
     - fail, 127 of 506 nets, up to 8.5 um (``clknet_leaf_157_clk``)
   * - floorplan rules, scan shift (16 chains), four-state check, bad-input cases
     - pass
     - pass

.. code-block:: text

   clock clk slow: 14521 sinks, insertion delay 292.1 to 353.1 ps (mean 314.9), skew 61.0 ps, worst slew 57.8 ps at clkbuf_5_8_0_clk/A
   FAIL u_desc_bank2.u_ram leads by 35.8 ps, outside 45 to 85 ps
   FAIL clk slew 57.8 ps above 50 ps at clkbuf_5_8_0_clk/A

The same tree scripts gave route-27 a clean clock. Here one buffer of the tree's fifth level sees 57.8 ps at its input at SS, and the descriptor banks 2 and 3 lead by about 27 ps less than banks 0 and 1. The cause was not looked into in this round.

Sign-off
--------

``signoff run signoff/kofu_tme.toml --record`` was started at 17:23 on this database in the same clone, and had not ended when this record was written. Of its checks, size, structure, placement, design, crossings, grid, LVS, equivalence, rtl, parasitics, slack and corners had passed. Setup is +2.5 ps at SS, and hold +19.9 ps at SS, +11.9 ps at TT and +5.4 ps at FF, in func and shift mode (worst slack of each report). ``electrical`` failed only on the pending row of route-27's six slew pins, because no data pin of this layout is over the limit, and that row is removed. The remaining checks (bench, gate-level bench, coverage, mutants, power, IR drop, routing, DRC and the rest) had not ended, so the run has no verdict and wrote no record.
