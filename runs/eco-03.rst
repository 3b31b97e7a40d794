eco-03: the ECO round on fresh estimates of the nets that it changes
====================================================================

Run eco-03 ran the final stage (``flow/lib/finish.tcl`` with ``ECO_ROUNDS=1``, 4 threads) twice on eco-02's routed database of commit 46a6f4c's design, with the round of commit 948cdb9 and a draft of it, and stopped each run in the round's detailed route. Its figures are the round's own, on estimates, before any reroute.

Cause
-----

A fresh placement estimate of eco-02's placed round (``eco_1_placed.odb``, the round's result before its reroute) read 97 pins over 75 ps at SS, among them ``wire54617/A`` at 102.7 ps and ``load_slew54618/A`` at 102.6 ps. These are the pins that route-16's sign-off found at 99.7 ps after the same round and reroute. The round itself had reported no pin over the limit. The round reads the extraction over the estimates at its start, and a net that a repair then splits keeps the extracted parasitics of its old pins, so its new loads were timed with almost no wire.

.. code-block:: text

   exp: placement: 97 internal pins over 75 ps at SS (0 port pins)
   exp: grt: 54 internal pins over 75 ps at SS (0 port pins)

Fix
---

After each repair the round drops the nets that it has changed from a copy of the extraction (``eco_kept_1.spef``) and estimates them from placement, and every other net keeps its extracted parasitics. After the hold step, hold and the electrical limits are repaired again on those estimates, three times at most.

.. code-block:: text

   eco: 3812 changed nets estimated from placement, 1674 left the extraction
   eco: round 1 after repair_design: setup WNS 1.8 ps TNS 0.0 ns, hold WNS -9.0 ps (slow) -19.4 ps (fast), 0 slew, ...
   eco: round 1 after sizing: setup WNS 21.5 ps TNS 0.0 ns, hold WNS -9.0 ps (slow) -19.4 ps (fast), 0 slew, ...
   eco: round 1 after hold: setup WNS 21.5 ps TNS 0.0 ns, hold WNS 1.3 ps (slow) -3.4 ps (fast), 85 slew, ...
   eco: round 1 repaired again 1: setup WNS 21.5 ps TNS 0.0 ns, hold WNS 16.1 ps (slow) -3.9 ps (fast), 0 slew, ...
   eco: round 1 repaired again 2: setup WNS 21.5 ps TNS 0.0 ns, hold WNS 16.1 ps (slow) 5.0 ps (fast), 5 slew, ...
   eco: round 1 repaired again 3: setup WNS 21.5 ps TNS 0.0 ns, hold WNS 16.1 ps (slow) 5.0 ps (fast), 5 slew, ...

.. list-table:: The round on eco-02's database, before its reroute
   :header-rows: 1

   * - Figure
     - stale parasitics (eco-02)
     - fresh estimates (eco-03)
   * - setup after the first electrical repair
     - -38.6 ps
     - +1.8 ps
   * - setup after sizing
     - +21.9 ps
     - +21.5 ps
   * - hold at FF before the reroute
     - +4.3 ps
     - +5.0 ps
   * - pins over 75 ps at SS before the reroute
     - none reported (97 on a fresh estimate)
     - 5

The fresh estimates make hold at FF read worse on the changed nets (-19.4 ps against -5.7 ps before the round), because the placement estimate has no coupling or detour, so the hold step adds more delay cells than the routed wires need. The 5 remaining pins are outputs of delay cells (``eco_hold_1_2_*``) at 90.7 ps, which the electrical repair leaves as they are (it resized none and added no buffer in its last two passes). Neither run reached the reroute, so the routed figures of the round come from the next full run (route-17).
