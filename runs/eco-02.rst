eco-02: pilot of the final stage on a routed copy of commit 46a6f4c's design
============================================================================

Run eco-02 rebuilt commit 46a6f4c's design (the RTL and flow of route-16 with commit 1a4e90b's constraint read after extraction) from a clean worktree to the detailed route, with ``make route`` at 4 threads for the stages and 10 for the router, and then ran ``make final`` at 6 threads with commit f0a2431's ECO round, which repaired the pins over the slew margin again after the round's legalization. The run was stopped in the round's detailed route, since the new design's full run (route-17) needed the cores, so it has no routed figures after the round.

The detailed route ended with no violation after 17 passes (61.8 min at 10 threads, peak 33.2 GB), and its antenna check found none.

.. code-block:: text

   eco: before the ECO: setup WNS 3.6 ps TNS 0.0 ns, hold WNS -0.7 ps (slow) -5.7 ps (fast), 250 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1 after sizing: setup WNS 21.9 ps TNS 0.0 ns, hold WNS -0.7 ps (slow) -5.7 ps (fast), 0 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1 after hold: setup WNS 21.9 ps TNS 0.0 ns, hold WNS 16.1 ps (slow) 4.3 ps (fast), 0 slew, 0 capacitance, 0 fanout violators at SS
   eco: round 1, 75 pins over the slew margin at SS after legalization 1
   eco: round 1, 75 pins over the slew margin at SS after legalization 2
   eco: round 1 kept 69169 cells in place, 5096 nets changed

Hold
----

With the constraints read again after the extraction (commit 1a4e90b), the stage reads hold at FF as -5.7 ps before the round, where route-16's stage had read +0.8 ps and route-16's sign-off -5.4 ps. The reference register of the port budgets is now picked as sign-off picks it, and the round's hold repair then reached +4.3 ps at FF on its estimates.

Slew after legalization
-----------------------

The 75 pins over the 20% margin (60 ps) after legalization are all output ports and the output buffers that drive them, from 60.1 to 66.2 ps with the ports' 10 fF load, under the 75 ps limit. No other pin was over the margin, and the second repair and legalization changed none of them. So the round's legalization does not push its nets past the margin, and route-16's 119 pins over 75 ps after its reroute come from the difference between the placement estimates and the routed wires of the nets that the round changed. Commit 58d1d52 removes the loop again. The cause of that difference was not traced further in this run.
