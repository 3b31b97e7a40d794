route-28: the RTL that skips the carried post's position, to the final stage
============================================================================

Run route-28 is ``make final THREADS=4 ROUTE_THREADS=10`` on the RTL of commit 5e64319 with the flow of 56a43f9, in the working build that place-11 had started. It ran beside route-27's sign-off and the bench builds of sim-10, so the router had 10 threads instead of 14. Its sign-off was not run in this round.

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
     - running when this record was written
   * - after the swap
     - setup +7.3 ps, 6 slew
     - not reached when this record was written

.. code-block:: text

   eco: before the ECO: setup WNS -13.2 ps TNS -0.0 ns, hold WNS -3.0 ps (slow) -7.8 ps (fast), 259 slew, 0 capacitance, 0 fanout violators at SS

The figures are the flow's own, on its extraction. Sign-off, the project's checks of the final layout and the picture of this layout are for the next round, which can start from this database when the build folder is kept, since every stage is stamped by the content of its inputs.
