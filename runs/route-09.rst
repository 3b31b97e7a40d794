route-09: one ECO round on route-08's routed database
=====================================================

Run route-09 is ``make final ECO_ROUNDS=1 ROUTE_THREADS=10`` in a copy of route-08's build at commit 48ea8a4, with the extraction of commit 68aa814 (on a copy of the database, in a process of its own) put in by hand, so that the round starts from the routed database with its patches. It is the first ECO round to run through its detailed route. Ten threads left room for the sign-off and documentation runs beside it, so its detailed route does not repeat at the Makefile's 14.

.. list-table:: The round, at SS with extracted wires (changed nets on estimates until the last row)
   :header-rows: 1

   * - Step
     - Minutes
     - Setup WNS / TNS
     - Hold WNS at SS / FF
     - Pins over the slew limit at SS
   * - before the round
     - 1.9 (extraction)
     - -100.9 ps / -79.6 ns
     - +13.2 / -0.8 ps
     - 223
   * - electrical repair
     - 0.8
     - -104.0 ps / -79.9 ns
     - +13.2 / -0.8 ps
     - 2
   * - setup repair by sizing
     - 12.4
     - -74.4 ps / -25.0 ns
     - +13.2 / -0.8 ps
     - 6
   * - setup repair with buffering
     - 13.0
     - -73.7 ps / -57.7 ns
     - +13.2 / -0.8 ps
     - 5
   * - hold cells, legalized and routed globally
     - 0.2
     - -73.7 ps / -57.7 ns
     - +16.0 / +3.0 ps
     - 6

The round kept 71,756 cells in place, changed 2,919 nets and took the wires off 2,349 of them. The buffering pass bought 0.7 ps of WNS and lost 32.7 ns of TNS, as the same pass did on route-05's database, so it costs more than it gains here.

The detailed route of the changed nets converged in five passes (7,145, 464, 299, 5 and 0 violations; 38.4 minutes with pin access, 31.9 minutes of passes, 31.9 GB at the peak). Its first pass visits the whole block. After the route and a new extraction the round ended at:

.. code-block:: text

   eco: round 1 routed: setup WNS -98.2 ps TNS -101.7 ns, hold WNS 16.0 ps (slow) 2.7 ps (fast), 29 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1 took 69.6 min

.. list-table:: Before and after the round, extracted wires
   :header-rows: 1

   * - Figure
     - route-08
     - route-09
   * - setup WNS / TNS at SS
     - -100.9 ps / -79.6 ns
     - -98.2 ps / -101.7 ns
   * - hold WNS at SS / FF
     - +13.2 / -0.8 ps
     - +16.0 / +2.7 ps
   * - pins over 75 ps at SS
     - 223
     - 29
   * - detailed route violations
     - 0
     - 0

The round repaired hold and nearly all slew, but not setup. The placement estimates of the changed nets promised -73.7 ps, and their routes cost 24.5 ps of it back, while TNS grew by 22 ns over route-08's. The repairs judged the new nets on placement estimates, and the sized cells took longer routes than those estimates. The buffering pass is dropped from the round (commit after this run), since it cost TNS here and on route-05's database.

.. image:: route-09.png
   :width: 300
   :alt: route-09 after one ECO round: macros, registers, logic and buffers

Sign-off on this database
-------------------------

``signoff run --only routing,drc,lvs,slack,electrical,clocks`` on route-09's final database. Its ``clocks`` check passes as well (it asks for the pending row of that checkout to go), and its hold slack figure is +2.2 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - route-08
     - route-09
   * - ``slack``
     - 3 of 39 items fail: setup at SS -100.9 ps (2,226 endpoints, 79.6 ns), hold at FF in both modes
     - 1 of 39 fails: setup at SS -98.2 ps (2,615 endpoints, 101.7 ns), from ``u_matcher.block_number[31]`` to a clock gate enable; hold passes at every corner
   * - ``electrical``
     - 6 of 13 fail: 221, 23 and 25 pins at SS, TT and FF
     - 2 of 13 fail: 27 pins at SS in each mode (worst ``eco_hold_1_5654463/Y`` 98.3 ps, a delay cell of the round); TT and FF pass
   * - ``routing``
     - 16 of 21 fail
     - every item passes
   * - ``lvs``
     - 28 M2 shapes missing
     - passes
   * - ``drc`` (85 of 425 windows)
     - 7 of 9 fail
     - 2 of 5 fail: V6 spacing (10,744) and V1 corner spacing (2)

The routing, lvs and DRC figures follow from the extraction on a copy, not from the round. The sign-off agrees with the round's own report on setup and hold. The worst slews are now the round's own delay cells, which no repair looked at after they went in.
