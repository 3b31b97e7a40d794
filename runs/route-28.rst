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

The figures are the flow's own, on its extraction. ``signoff run signoff/kofu_tme.toml --record`` and ``make final-checks`` were started on this database at 17:23, in a clean clone of 8085b2c with a copy of the build folder, and had not finished when this record was written.
