route-12: one ECO round with the whole-block reroute
====================================================

Run route-12 is ``make final ECO_ROUNDS=1`` in a copy of route-10's build folder, with the ECO scripts of commit b274920 (``flow/lib/eco_round.tcl``, ``flow/kofu_tme/eco.tcl``) and route-10's other scripts, at 14 threads. It tests the round that routes the whole block again after its repairs, since route-11 ended before its final stage. The design is route-10's, so the figures compare with route-10's sign-off, not with the current RTL.

Route-10's own round kept the wires of unchanged nets, and its detailed route stopped three times on ``DRT-1231`` at flop pins whose nets and neighbouring cells had not changed (``u_context_table.head\[213\]$_DFF_P_/SE`` on ``scan_enable_0_284``, among others). In this round every signal net loses its wires after the repairs and the legalization, and the router works from the global routes, as in the routing stage.

.. code-block:: text

   eco: before the ECO: setup WNS -117.3 ps TNS -88.5 ns, hold WNS 13.3 ps (slow) 0.2 ps (fast), 213 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1 after sizing: setup WNS -68.7 ps TNS -13.1 ns, hold WNS 13.3 ps (slow) -4.0 ps (fast), 1 slew, ...
   eco: round 1 after hold: setup WNS -81.7 ps TNS -17.9 ns, hold WNS 18.8 ps (slow) 4.4 ps (fast), 0 slew, ...
   eco: round 1 kept 71839 cells in place, 3648 nets changed
   eco: round 1 removed the wires of 71590 nets
   eco: round 1 detailed_route took 50.9 min
   eco: round 1 routed: setup WNS -90.2 ps TNS -26.3 ns, hold WNS 18.8 ps (slow) 1.6 ps (fast), 15 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1 took 62.5 min

The detailed route converged in nine passes (25,449, 5,710, 4,701, 225, 19, 9, 7, 7 and 0 violations; peak 33.5 GB), against route-10's eight passes and 56.3 minutes. No pin lacked an access point.

.. list-table:: Extracted figures at SS and FF, from the stage's own reports
   :header-rows: 1

   * - Item
     - route-10 as routed
     - after the round
   * - setup WNS / TNS at SS
     - -117.3 ps / -88.5 ns
     - -90.2 ps / -26.3 ns
   * - hold WNS at SS / FF
     - 13.3 / 0.2 ps
     - 18.8 / 1.6 ps
   * - data pins over 75 ps at SS
     - 213
     - 15

The reroute gave back 8.5 ps of the sizing's setup gain (-81.7 ps on the repaired estimates, -90.2 ps extracted) and left 15 pins over the slew limit despite the 10% margin. Sign-off was not run on this database, so TT and FF slew, DRC and LVS of the round are not known.
