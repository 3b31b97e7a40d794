cts-01: first clock trees
=========================

The first tree was built on the place-03 RTL with the stock builder, macros taken off the net before the build and put back on the nearest register leaf. After setup repair its WNS was -265.1 ps, and 13,193 endpoints missed hold at SS or FF. Four faults showed in its paths and in ``scripts/check_clock.tcl``, and each got a change in ``flow/kofu_tme/clock.tcl`` or the constraints.

- ``scan_en`` was timed at 1.111 ns in func mode, so after the tree it failed by up to 440 ps into the ``apb_pclk`` flops through the crossing bound (the input delay counts from the clk registers' mean arrival, 574 ps). ``scan_en`` is now 0 by case analysis in ``func.sdc``. The flow keeps it free with its setup cut, so that hold repair still sees the scan paths.
- Synthesized clock gates drive up to 372 registers, and the builder gave each a tree of three levels. The gates' clock pins then arrived about 130 ps before their registers, and enable paths failed the gating check by up to 225 ps. Each gate is now copied for every group of at most 24 nearby registers (516 copies), and gates are sized to ``ICGx2`` or ``ICGx4``, since the builder puts no buffer under a small gate and an ``ICGx1`` gave about 100 ps of slew.
- The builder left some sinks over 100 um from their leaf buffer (92 ps of slew at SS with the M5 wire estimate). ``repair_clock_nets -max_wire_length 40`` buffered 25 such nets.
- A macro clock pin is 25 fF, as much as 40 register clock pins, so a macro put on a leaf net slowed every register on it by about 40 ps. Each macro now gets its own copy of the leaf buffer, hung on that buffer's input.

Two tree trials on the place-06 netlist, without the last two changes, measured the spread (SS, placement wire estimate):

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion delay (ps)
     - Skew (ps)
     - Worst clock pin slew (ps)
   * - gates not copied
     - 496 to 638
     - 142
     - 68
   * - gates copied, ``-balance_levels``
     - 469 to 603
     - 134
     - 68

Sorting the registers showed the cause of the skew. The builder balances the ungated register tree against the clock gates' own pins, so the registers behind the gates came out about 80 ps later (median 564 against 483 ps). The flow now measures both medians after the build and puts ``BUFx12`` delay buffers ahead of the ungated tree's root until they are within 15 ps. In the build of run route-01 one buffer brought the medians to 501.6 and 502.0 ps.

Setup repair after the tree is limited to the worst endpoint (``-repair_tns 0``), because with propagated clocks a repair step took about a second. A repair of 20% of the endpoints ran for 30 minutes and moved WNS by 25 ps. Hold repair with both corners loaded ran for 28 minutes on 13,193 endpoints without a progress line and was stopped. After global routing it was tried at the fast corner alone (run route-01), where it showed no progress line in 12 minutes either, so the flow now only reports hold and the ECO stage is to repair it.
