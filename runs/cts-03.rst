cts-03: tree buffers moved towards their loads
==============================================

Run cts-03 rebuilds the clock tree on route-15's placement (``place.odb`` of route-15) and runs the tree, tree-hold, global-route and hold stages in two scratch builds at 4 threads. It tests a new step of ``flow/kofu_tme/clock.tcl`` against the slow clock nets that route-15's global routes gave.

Diagnosis of route-15
---------------------

``scripts/check_clock.tcl`` on route-15's global routes (``grt.odb``) already reads the failure of its final database:

.. code-block:: text

   clock clk slow: 14356 sinks, insertion delay 315.2 to 371.5 ps (mean 349.6), skew 56.2 ps, worst slew 63.1 ps at clock_split_23/A
   FAIL clk slew 63.1 ps above 50 ps at clock_split_23/A
   FAIL 1 trunks off M6 and M7 on the global route

The builder stands each buffer at the centre of its region of the H-tree. In the north band, where the punt counts and the APB registers are sparse, the level-6 buffers stood 30 to 80 um from their loads: ``clkbuf_6_47__f_clk`` at (62, 151) um drove six leaf buffers at x 79 to 85 um and y 210 to 233 um, ``clkbuf_6_58__f_clk`` at (139, 175) um seven loads at y 207 to 234 um. On the global routes these nets read 63 to 76 ps of slew. The global-route stage then gave each of them a second driver amid its far loads, which hangs a long branch on the net above, so that net became slow in the next pass. Over three passes the step made 26 splits and climbed to ``clknet_3_5_0_clk``, and the third pass left its last split unchecked.

Fix
---

After the build, each tree buffer whose loads lie far off moves from its driver towards the centre of its loads, to where its input wire and its longest output wire are about equal, if that shortens the longer of the two by 10 um or more. Levels are taken from the root down. Build c1 moves buffers at every level; build c2 leaves the first three levels in place, since they carry the H-tree's balance. c1 became commit 94f737d.

Results on the global routes
----------------------------

.. list-table:: clk after the hold stage, ``scripts/check_clock.tcl`` on ``grt.odb``
   :header-rows: 1

   * - Figure
     - route-15
     - c1 (every level)
     - c2 (from the fourth level)
   * - buffers moved
     - none
     - 84
     - 82
   * - nets split after the global route
     - 26 in 3 passes
     - 12 in 1 pass, all leaf nets
     - 10 in 1 pass, all leaf nets
   * - worst clock slew at SS
     - 63.1 ps
     - 45.0 ps
     - 44.9 ps
   * - skew at SS / FF
     - 56.2 ps / not read
     - 53.2 / 35.5 ps
     - 52.7 / 35.5 ps
   * - insertion at SS
     - 315.2 to 371.5 ps
     - 300.9 to 354.0 ps
     - 315.4 to 368.1 ps
   * - descriptor banks' lead at SS / FF
     - 57.9 to 64.6 ps / not read
     - 50.4 to 54.8 / 27.9 to 31.3 ps
     - 46.2 to 63.1 / 24.3 to 38.1 ps (fails the 25 ps floor)
   * - trunk wire below M6 on the global routes
     - 38.8 um on one net (fails)
     - 0.1 um on M5 (passes)
     - 0.1 um on M5 (passes)
   * - setup WNS / TNS after hold repair
     - -9.0 ps / -0.04 ns
     - -8.4 ps / -0.016 ns
     - -4.3 ps / -0.004 ns
   * - hold WNS after hold repair
     - +5.0 ps
     - +5.0 ps
     - +5.0 ps

c1 was kept: it passes every item of the check on the global routes, and the shorter wire towards the pin trims the insertion by about 15 ps. c2's better setup figure is within the spread that the hold repair gives, and its descriptor banks lead by less than the check's floor at FF.

Not checked
-----------

Detailed routing, extraction and sign-off were not run on these builds; route-16 is the first full run with the step. The split step after the global route is unchanged, so a chain of splits can still form where a tree net is slow for another reason. The insertion stays over the specification's 300 ps budget.
