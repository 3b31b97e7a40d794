cts-04: the descriptor banks tapped at one depth from the clock port
===================================================================

Route-19's clock check failed on ``u_desc_bank1``, clocked 91.1 ps ahead of the mean at SS against the specification's 45 to 85 ps. The clock stage lifts each bank's stand-in two buffers above its place in the built tree, and the builder had left bank 1's stand-in one buffer nearer the root than the others, so its tap landed on ``clknet_3_7_0_clk`` where the others landed on level-5 nets. Commit 8c5f51b taps every bank at one depth from the port instead, the deepest bank's leaf less two.

The run is ``make cts`` in a scratch clone that holds route-19's stages up to placement, with the new ``flow/kofu_tme/clock.tcl``, so only the clock stage ran again. ``scripts/check_clock.tcl`` at SS read both clock databases on placement estimates.

.. code-block:: text

   clock: clock_early_tap_7 tapped 1 levels above its leaf, 5 below the port, on clknet_5_29_0_clk
   clock: clock_early_tap_8 tapped 2 levels above its leaf, 5 below the port, on clknet_5_29_0_clk

.. list-table:: Bank lead at SS after the clock stage, placement estimates
   :header-rows: 1

   * - Bank
     - route-19
     - cts-04
   * - ``u_desc_bank0``
     - 58.1 ps
     - 55.0 ps
   * - ``u_desc_bank1``
     - 90.0 ps
     - 54.5 ps
   * - ``u_desc_bank2``
     - 47.3 ps
     - 45.5 ps
   * - ``u_desc_bank3``
     - 46.7 ps
     - 44.9 ps

Bank 3 reads 0.1 ps under the lower bound on these estimates. In route-19 the estimates of banks 2 and 3 rose by about 10 ps once routed (57.9 and 56.7 ps), but no layout with the new rule has been routed, so its routed leads, setup behind the banks and the check's verdict are not known. Skew and clock slew also fail at this stage on estimates in both databases (60.6 and 62.0 ps, 62.6 ps), as before the global route's net splits. The log line above comes from the first version of the change, whose message was then reworded.
