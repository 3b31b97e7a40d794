route-27: the two-key design, laid out and signed off
=====================================================

Run route-27 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit c989e92, which is the RTL of 5d03fec (two held unexpected keys, stalled slots counted in the command share) with the flow of 56a43f9. Every stage ran in that one command, with ``ROUTE_THREADS`` at 14 and ``THREADS`` at 4, from 12:45 to 16:15 on a machine shared with other jobs.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-26 (e571c30's RTL)
     - route-27
   * - synthesis
     - 50,027 cells
     - 49,980 cells
   * - placement
     - -11.4 ps
     - -23.7 ps
   * - detailed route
     - 0 violations after 29 passes
     - 0 violations after 18 passes, 39.9 min
   * - after the ECO round, routed
     - setup +2.0 ps, hold +5.8 ps at FF, 3 slew
     - setup +2.0 ps, hold +5.7 ps at FF, 22 slew
   * - after the swap
     - setup +5.3 ps, 0 slew
     - setup +7.3 ps, 6 slew
   * - sign-off, setup at SS
     - +5.3 ps
     - +7.3 ps, ``u_matcher.search_command`` to ``u_matcher.block_match[12]``
   * - sign-off, hold (func and shift)
     - +15.8 ps at SS, +10.8 at TT, +5.8 at FF
     - +23.5 ps at SS, +13.1 at TT, +5.7 at FF
   * - sign-off, slew at SS
     - no pin over
     - 6 pins over 75 ps, up to 81.2 ps

.. code-block:: text

   eco: round 1 routed: setup WNS 2.0 ps TNS 0.0 ns, hold WNS 23.5 ps (slow) 5.7 ps (fast), 22 slew, 0 capacitance, 0 fanout violators at SS
   swap: 31 drivers of pins over 70.0 ps swapped, 0 back for hold
   eco: after the threshold swap: setup WNS 7.3 ps TNS 0.0 ns, hold WNS 23.5 ps (slow) 5.7 ps (fast), 6 slew, 0 capacitance, 0 fanout violators at SS
   fail slew/func/SS: 6 pins over; worst hold_1_11454278/A 0.08119 ns (at most 0.075), hold_0_14852059/Y 0.08112 ns (at most 0.075)

The six pins are on nets between delay cells of the hold repair. On the round's estimates no pin was over the limit after its repair with a 20% margin, and after the reroute 22 pins were over it. The swap takes drivers of pins over 70 ps to their SL twin, which brought 16 under the limit and left these six between 77.3 and 81.2 ps. The flow's extraction and sign-off agree on all six. Route-26 left 3 pins after its reroute, and the swap cleared them. The six would need a stronger driver or a shorter net, which changes the placement and the wires on a routed database, and no such ECO was run, because the layout of the head's RTL (route-28) was started instead.

Sign-off
--------

``signoff run signoff/kofu_tme.toml --record`` gave SIGNOFF FAIL with 26 checks passed, and its one failure is ``electrical`` (the slew above, in func and shift mode at SS). Setup and hold pass at SS, TT and FF in both modes. Routing, LVS, DRC, equivalence, the rtl check, crossings, the bench, the gate-level bench, coverage, power (76.0 mW), IR drop (1.34% on VSS, 1.28% on VDD) and mutants pass. Mutants catch 28 of 30 over all logic and 19 of 20 over control logic, with the survivors 22, 26 and 96 of earlier runs. ``runs/signoff.csv`` is this run's record (2,230 excepted endpoints). The lock check had no lock folder beside the clone and gave N/A.

Project checks of the final layout
----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - cells and Vt mix
     - pass, 83,571 cells, 3,029 SLVT (3.6%), 62.4% utilization
   * - clock at SS
     - pass, skew 49.4 ps, insertion 283.9 to 333.3 ps, descriptor banks 48.5 to 63.6 ps ahead
   * - clock at FF
     - pass, skew 33.6 ps, insertion 176.1 to 209.7 ps, descriptor banks 26.6 to 39.1 ps ahead
   * - clock trunks on M6 and M7
     - fail, 145 of 528 nets below M6 beyond the 3 um allowance, up to 7.9 um (``clknet_leaf_23_clk``)
   * - floorplan rules on the final layout
     - pass
   * - scan shift, four-state check and bad-input cases
     - pass, 16 chains shift on the final netlist, 23 control outputs known after reset in the RTL and the synthesized netlist, and every bad-input case of the layout checks is caught

Route-27 is the layout of 5d03fec's RTL. Route-28 lays out the RTL that skips the carried post's position (5e64319 and later).
